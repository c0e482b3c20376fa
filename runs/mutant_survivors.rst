================
Mutant survivors
================

The sign-off command's mutants check draws stuck-at and inverted faults from
the RTL of each level and runs the testbench on each. On commit 7aafcf9 the
partition's draw left four mutants alive and the top's draw one, the same
five as on commit a8a8516, since the draw follows the design. This record
answers each of them. One got a better test, and the other three change no
behaviour that the block's ports or its SRAM pins can show after a reset,
for the reasons given below.

.. table:: Survivors of the mutants check on commit 7aafcf9

   =====  =====  =======  ============================================  ===================================
   Level  No.    Draw     Change                                        Answer
   =====  =====  =======  ============================================  ===================================
   chan   9      all      bank 4's ``ren_in`` stuck at 1                caught by the SRAM read check
   chan   12     all      line 36's rank bit 5 stuck at 0 in a digit    no reachable rank shows it
                          compare of the oldest pick
   chan   20     all      ``state_q`` bit 0 stuck at 0 in               no reachable state shows it
                          ``replay_lines``
   chan   99     control  SENT case match stuck at 1                    no reachable state shows it
   top    102    control  mutant 99 in a channel of the top             no reachable state shows it
   =====  =====  =======  ============================================  ===================================

SRAM reads
==========

Mutant 9 reads data SRAM 4 at every edge. The pipeline still captures the
right word, so nothing changed at the ports. The launch pipeline of the
*Opuwo-WDB specification* reads the four data SRAMs of a burst and the
byte-enable SRAM in stage 2 of a valid launch, and in no other cycle.

The testbench's SRAM models now record each read as well as each write, and
the scoreboard checks every cycle against the reference model: a valid launch
must read exactly its burst's data SRAMs (0 to 3 for burst 0, 4 to 7 for
burst 1) and the byte-enable SRAM, all at its line's word, and any other cycle
must read nothing. An SRAM whose instance name gives no role fails the run,
and the names of the flattened netlist are read as well as the RTL's. The
check runs in all 11 tests.

.. code-block:: text

   ERROR cycle 12 channel 1: SRAMs read: data 4 at word 0; expected none, with no valid launch

With mutant 9 written by hand as a patch, all 11 runs fail with lines like the
one above. On the clean RTL all 11 pass.

Unreachable states
==================

Mutants 20, 99 and 102 differ from the design only when a line's 3-bit state
holds 7. Its seven states are 0 to 6 (REPLAY is 6), every assignment in the
line directory's state step writes one of them, and its default item sends
any other value to FREE. Mutant 20 reads ``{state[2], state[1], 0} == 6``
for REPLAY, which is true also for 7. Mutant 99 makes the SENT item match
always, but the case items before it keep their priority, so only the default
item's value 7 reaches it. After reset no line is in state 7, and the
testbench judges nothing before reset.

The other reading of mutant 99, in which an alert sends a line of any state
to REPLAY, was written too: 10 of the 11 present runs fail on it, so it is
not the survivor.

Mutant 12 sits in one of the four compares of rank digit 2 (bits 5 and 4) in
the drain scheduler's oldest pick, and forces bit 5 to 0 in it. Against the
value 0 or 2 the present tests catch it (five runs fail each). Against the
value 1 or 3 it differs only where bits 5 and 4 are both 1, a rank of 48 or
more. The age ranks of the allocated lines are 0 to the count less one, the
count never exceeds the 48 lines, and the assertions ``rank_in_range`` and
``free_line_for_beat`` hold in every run. A rank of 48 would need a beat
without a credit, which the crossbar's credit rule forbids.

The mutants check could not prove these three equivalent, since the proof
needs the reachable states or the credit rule, so they stay survivors in its
report. They are listed there and here, and no test can catch them.

Runs
====

.. table:: Runs of this record

   ====================================================  ========================================
   Run                                                   Result
   ====================================================  ========================================
   Testbench, clean RTL of 7aafcf9, old and new          11 of 11 pass, 18.9 s in all (new)
   Each survivor's patch on the old testbench            every run passes (all five survive)
   Mutant 9's patch on the new testbench                 11 of 11 fail
   Mutants 12 (value 1), 20 and 99 on the new testbench  every run passes, as argued above
   Mutant 12 against 0 or 2, and 99's other reading      5, 5 and 10 runs fail on the old testbench
   ====================================================  ========================================

The patches were hand-written against the RTL in a scratch copy and are not
kept.

The sign-off command then ran its bench, gate-level simulation, coverage and
mutants checks on the new testbench (``--only``, both levels, layouts of
commit 791623d in the main build folder). All passed. Mutant 9 is caught, and
the survivors are the three above.

.. table:: Mutants check before and after the SRAM read check

   =====  ========================  ========================  =========================
   Level  Commit 7aafcf9 (all)      New testbench (all)       Control draw, both
   =====  ========================  ========================  =========================
   chan   90.0% (27 of 30)          93.3% (28 of 30)          95% (19 of 20)
   top    100% (30 of 30)           100% (30 of 30)           95% (19 of 20)
   =====  ========================  ========================  =========================

The line and branch coverage is unchanged (99.5% and 99.4% at the partition).
Its two missed lines are the line directory's default item, the state 7 of
the section above.

Survivors of 1.4
================

On the RTL of 1.4 (layouts of commit ff563af, the partition's whole sign-off
in row 62 of the runs table), the partition's draw caught 26 of 30 mutants
(86.7%) and 19 of 20 of the control draw (95%). The top's draw caught 29 of 30 (96.7%)
and 19 of 20 of the control draw (95%) in row 63. The numbers follow the
draw, which follows the design.

.. table:: Survivors of the mutants checks on 1.4

   =====  =====  =======  ==============================================  ============================================
   Level  No.    Draw     Change                                          Answer
   =====  =====  =======  ==============================================  ============================================
   chan   12     all      line 36's rank bit 5 stuck at 0 in a digit      mutant 12 above: no reachable rank shows it
                          compare of the oldest pick
   chan   20     all      ``state_q`` bit 0 stuck at 0 in                 mutant 20 above: no reachable state shows it
                          ``replay_lines``
   chan   23     all      bit 13 of one line's lookup compare stuck at    open: no test catches it
                          0 in the drain scheduler
   chan   27     all      one line's lookup compare never matching in     open: no test catches it
                          the drain scheduler
   chan   100    control  the SENT case match stuck at 1                  mutant 99 above: no reachable state shows it
   top    25     all      bit 5 of the line number in one line's decode   open: no test catches it
                          of the older merge register inverted
                          (``u_chan3``)
   top    101    control  mutant 100 in ``u_chan3``                       mutant 99 above: no reachable state shows it
   =====  =====  =======  ==============================================  ============================================

Mutants 23 and 27 of the partition and 25 of the top sit in the drain
scheduler's history of recent merges. Mutants 23 and 27 sit in the compare of the lookup address against one
line's address, which in 1.4 only marks whether the lookup merged, for the
drain scheduler's history of recent merges. Mutant 23 takes a lookup whose
address differs from that OPEN line only in bit 13 for a merge, so the line
that the lookup allocates stays out of the picks for two more cycles.
Mutant 27 never records a merge into that line, so the line is not left out
of the picks in the two cycles after its merges. Both change only when lines
are offered, and only around that one line, which no present test writes in
the patterns that show it. Mutant 27 with that line merged every second cycle
would stop its channel's offers as in DR19. Mutant 25 of the top makes one
line's decode of the older merge register match the line whose number
differs in bit 5, so that line, rather than the merged one, is left out of
the picks for one cycle. Catching them needs a test that
merges into each line index in turn, every second cycle and beside waiting
candidates, and writes an address one bit away from an OPEN line's; that
test is not written yet, and the three are listed among the open items of
the README.

Survivors of 1.5
================

On the RTL of 1.5 the partition's draw is the same as on 1.4 and catches 26
of 30 mutants (86.7%) and 19 of 20 of the control draw (95%), with mutants
12, 20, 23, 27 and 100 left, as in the table above. The top's draw catches 29
of 30 (96.7%) and 19 of 20 of the control draw (95%), with mutants 25 and 101
left, as on 1.4. These figures are from the whole sign-offs in rows 64 and 65
of the runs table.

Mutants 23 and 27 now have a test that catches them. The drain scheduler
holds its own lookup compare to the line directory's merge decision in every
lookup (assertion ``merge_seen_as_merge``), and the directed test
``address_neighbors`` sends, on every channel, a beat one bit away from an
OPEN line for each of the 38 line address bits, each followed by a merge into
that line. With mutant 23 written by hand the shared directed run fails on
the assertion, in ``address_neighbors`` only, and with mutant 27 already in
``merge_stream``. The sign-off's mutants check runs the RTL without its
assertions, and at the ports both mutants change only how long a line waits
before its pick (two cycles at most), which the interface leaves free. They
therefore stay survivors in its report, caught by the testbench only when
the assertions run.

Mutant 25 of the top is still open. It makes one line's decode of the older
merge register in ``u_chan3`` match the line whose number differs in bit 5,
so that line, rather than the merged one, is left out of the picks for one
cycle. Neither the assertion nor any port check sees it, because that shift
lies inside the selection delay that the interface allows.
