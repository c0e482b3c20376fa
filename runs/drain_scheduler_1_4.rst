==============================
Drain scheduler repair and 1.4
==============================

Directed tests of the selection rules found that the drain scheduler of
release 1.3 could stop a channel's offers and present stale choices, and that
the APB rule assertions fired on a legal reset (*Opuwo-WDB design review*,
section Drain scheduler and APB rules, DR19 to DR22). The repair changes the
RTL of the partition's drain scheduler and the assertions of the top's APB
register file, so both levels were laid out again from the sources, which now
also hold release 1.3's odd offer parity and ``ID``. This record covers the
causes and fixes, the testbench, the layout runs and the sign-off of the
result, which is 1.4.

Causes and fixes
================

Stage 1 and the restart pick took OPEN lines without the pending-write test
that stage 3 applies. A line written in every cycle or every second cycle was
chosen, dropped by stage 3 and chosen again by the restart, which started
from the same bank group with the same set, so the channel offered nothing
while the writes went on. Both picks now leave out the line in the write
register and the lines of the two merges before it. A first version also left
out the line in the lookup stage, found by the lookup's address compare
against every line; four lines rewritten in turn were then still picked just
before their next write and dropped in turn (DR22), and the compare in front
of the pick cost the layout about 1,600 repair cells. The merge history
closes DR22 and keeps the compare off the pick's path.

While the offer register was full and not accepted, the choice and the pick
behind it were held, and the held choice was presented after the handshake
however old it was. A choice that is not loaded now restarts the selection
like a dropped one, so every offer is presented exactly 3 cycles after its
pick.

The four APB rule assertions were disabled only by ``apb_rst_n``, which takes
hold 2 or 3 edges after ``apb_presetn`` falls, while a master reset with the
block leaves its access at once. The two that a left access breaks now judge
it four edges later and only while ``apb_rst_n`` stayed high. A small bench of
the register file alone showed the old assertions fire on a reset in the
setup phase and in a waiting access phase in Verilator, and the new ones fire
on a master that leaves an access or changes the address with no reset, in
Verilator and in the simulator.

Writes that keep reaching each new choice within two cycles of its pick can
still hold a channel's offers back, for example three lines merged in turn
every second cycle. This is listed as an open item.

Testbench
=========

The offer liveness check fails when, with no offer presented, a line has been
a candidate for 12 cycles; only the line ceasing to be a candidate resets its
count. The order check fails an offer that passes over a line that has been a
candidate for the 6 cycles before, however long the register was full. Four
directed tests share one run (``+test=merge_stream,stalled_offer,
write_rotation,apb_reset_access +seed=12``). Each was run alone on the RTL of
release 1.3 with seed 12.

.. table:: New tests on the RTL of release 1.3

   ====================  =====================================================================
   Test                  First failure
   ====================  =====================================================================
   ``merge_stream``      cycle 127, channel 1: no offer for 12 cycles while line 1 (bank group
                         2) had been a candidate since cycle 115
   ``stalled_offer``     cycle 187, channel 0: an offer of bank group 2 passed over line 3
                         (bank group 0), a candidate since cycle 166, with the round robin
                         starting at bank group 3
   ``write_rotation``    cycle 1670, channel 2, in the phase with ready low most of the time:
                         order. Its phases with ready high do not fail on 1.3, and seed 11 did
                         not fail at all
   ``apb_reset_access``  445 ns: ``assert_setup_then_access`` stopped the run in Verilator
   ====================  =====================================================================

On the same RTL, ``backpressure``, ``reset_apb`` and ``deep`` also fail on the
order check. On the RTL of commit e07ffa4, whose picks left out pending writes
only, ``write_rotation`` failed the liveness check at cycle 718. On the final RTL all twelve runs pass in Verilator and in the
simulator, and seeds 21 to 26 of ``random``, ``backpressure``, ``deep`` and
``reset_apb`` pass as well.

The bench read its vectors from the build's copy of the 1.3 patched sources,
which the folded sources no longer make, and its drain step could end before
the models, which run seven cycles behind, had seen the last beat. Both were
mended with the checks.

Layout
======

Each row below is one complete ``make results`` at six layout threads, with
the flow's own figures after the final stage. Each change was made for a
cause read in the reports of the run before it.

.. table:: Layout runs of 1.4, flow figures

   ===  ====================================================  ============  ===========  ==========  ============  ===========
   Run  Change                                                Setup, part.  Hold, part.  Setup, top  Block cells   SLVT, part.
   ===  ====================================================  ============  ===========  ==========  ============  ===========
   1    RTL with the lookup compare in the picks              -0.99 ps      +8.30 ps     +76.8 ps    n/a           n/a
   2    timing change stage after the route                   +10.33 ps     +8.30 ps     +83.1 ps    182,259       29.97%
   3    lookup compare out of the picks                       +9.37 ps      +9.72 ps     +78.0 ps    173,565       20.86%
   4    synthesis at high effort, both levels                 +13.55 ps     +7.17 ps     +83.1 ps    163,359       20.06%
   5    BUFx12f scan_en branches, third scan_in delay cell    -2.94 ps      +7.53 ps     +57.8 ps    n/a           n/a
   6    timing change on port buffers, 6 ps of hold kept      +5.57 ps      +6.95 ps     +47.5 ps    165,446       19.57%
   7    two scan_in delay cells again, top at medium effort   +11.16 ps     +10.05 ps    +82.5 ps    162,210       13.99%
   8    six children a scan_en branch, top scan_in delay      +11.12 ps     +0.95 ps     +70.0 ps    168,164       19.91%
   9    top scan_in delay as a BUFx2                          +11.12 ps     +0.95 ps     +70.0 ps    168,164       19.91%
   ===  ====================================================  ============  ===========  ==========  ============  ===========

Run 1 missed setup by 0.99 ps on two ``cs_launch_line`` inputs, whose hold
pads the route repair could not shorten without breaking hold on the next
end. The timing change stage (``flow/wdb_chan/eco.tcl``) gives such pads the
next faster delay cell while setup gains and hold keeps its margin. Run 2
then met timing but placed 182,259 cells against the 172,000 bound, with
29.97% SLVT in the partition: the address compare in front of the pick and
a synthesis estimate that missed the clock by 50 ps on the stage-2 path of
the drain scheduler were repaired with cells. Taking the compare out (run 3)
and synthesis at high effort (run 4) brought the block to 163,359 cells.

In run 4 sign-off found 13 scan enable pins of the partition over the slew
limit (0.43 ns at SS against 0.32 ns) behind a branch buffer whose net spans
half the partition, and flat timing left ``scan_in`` 14.6 ps of hold margin
to its budget. Run 5 gave the branch buffers BUFx12f and each scan input a
third delay cell. Its routed clock left a ``cs_launch_line`` path 2.94 ps
short behind a port buffer stepped to HB4xp67, since that register's clock
arrives 11 ps before the mean at SS and 40 ps after it at FF; run 6 let the
timing change step port buffers and keep 6 ps of hold, the gap seen between
the flow's extraction and sign-off's. Flat timing of run 6 then showed the
far partitions' ``in_credit`` 12.3 ps past its budget through the top's
credit adders, which the top's high-effort netlist had built from slow
full-adder cells with slew buffers between them, and ``scan_in`` at 12.4 ps:
the third delay cell had not moved that margin, which the top's path to the
pin sets. Run 7 took the third cell out and synthesized the top at medium
effort again; every ``in_credit`` margin came back to 25.6 ps or more. Sign-off then still found
three scan enable pins at 0.336 ns, so run 8 gave each branch six children
instead of twelve, and the top put an HB2xp67 in front of each partition
scan input for the 19.7 ps hold margin that flat timing still showed. That
cell drove the pins at 0.39 ns against the view's 0.27 ns, which run 9
mended with a BUFx2.

Run 9's partition is run 8's; its hold of +0.95 ps in the flow is on
``cs_launch_line[0]``, whose pads are at HB3xp67 and HB4xp67 with under
25 ps of setup, so the timing change found no step that keeps both margins.

Sign-off
========

Both levels of run 9 were signed off whole with ``--record``, the partition
first (rows 62 and 63 of the runs table).

.. table:: Whole sign-offs of 1.4

   =====================  ==================  ==================
   Figure                 ``wdb_chan``        ``opuwo_wdb``
   =====================  ==================  ==================
   Verdict                SIGNOFF PASS        SIGNOFF PASS
   Setup at SS            +13.5 ps            +72.4 ps
   Hold at FF             +0.9 ps             +8.5 ps
   Cell area              5,161.7 um2         4,719.5 um2
   Power                  87.19 mW            367.01 mW
   IR drop, VDD / VSS     0.34% / 0.32%       1.49% / 1.62%
   Coverage, lines        99.5% / 99.4%       99.7% / 99.6%
   and branches
   Mutants, all and       86.7% / 95%         96.7% / 95%
   control
   Planted faults         16 of 16            5 of 5
   =====================  ==================  ==================

Every planted fault was caught by the run it names, the new ones by the
shared run of the four directed tests: ``dr19_pick_pending`` at cycle 127 of
it ("no offer presented for 12 cycles while line 1 (bank group 2) is a
candidate since cycle 115"), ``dr20_choice_kept`` and
``dr22_recent_merges`` later in it, and ``dr21_apb_rules_reset`` on
``assert_setup_then_access``. A first whole run of the top ended SIGNOFF
FAIL on its levels check alone, because the make that laid out run 9's top
had written the partition's GDS again from the same database after the
partition's run; both levels were then signed off again in order, and their
figures equal those of the first runs, but the top's power, which the
failed run gave without the partitions (18.24 mW).

Own checks
==========

``make own-checks`` on the layouts of run 9 passed the scan shift of all 40
chains through the final netlists, the four-state reset simulation, the
target checks (168,164 placed cells without spares against 172,000, 19.91%
SLVT in the partition) and the pin order check. Flat timing met every slack
(setup +11.5 ps at SS, hold +10.1 ps at FF) and every budget with a margin of
27.5 ps or more but one: ``rst_n`` reaches ``u_chan3`` 8.5 ps inside its
setup budget, under the 20 ps that the check asks, so ``make flat-timing``
and ``make own-checks`` fail. The margin is positive, so the partition's
sign-off covers that placement.

What is left
============

* The partition's hold of +0.9 ps at FF is on ``cs_launch_line[0]``, whose
  register's clock comes 40 ps after the mean at FF.
* ``rst_n`` at ``u_chan3`` keeps 8.5 ps of the 20 ps budget margin.
* Mutants 23 and 27 of the partition and 25 of the top survive, and no test
  catches them yet (*Mutant survivors*).
* Writes that keep reaching each new choice within two cycles of its pick
  can still hold a channel's offers back.
* 1.4 was not built from a clean clone, ``make handoff`` and ``make
  release`` were not run on it, and no scan pattern set was generated.
