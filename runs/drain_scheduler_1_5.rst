=========================================
Drain scheduler restarts and release 1.5
=========================================

The drain scheduler of 1.4 could still stop a channel's offers on legal
traffic: three older lines of one bank group merged in turn every second
cycle, beside younger candidates of that group and a candidate of the next
one, held back every other offer of the channel for as long as the writes
went on. The 1.4 layout also left ``rst_n`` of the far partition ``u_chan3``
only 8.5 ps inside its budget, under the 20 ps that flat timing asks. This
record covers the cause and fix of both, the test, the layout runs and the
sign-off of the result, which is 1.5.

Cause and fix
=============

When stage 3 does not load its choice, the selection restarts with a second
pick that starts at the bank group after the last one offered. That pointer
moves only when an offer is loaded. A line of the rotation can be picked again
four cycles after its write and is written again two cycles later, so at a
restart that falls between two lookups exactly one line of the rotation was
pickable, the one written a cycle later, and it was older than every other
candidate of its bank group. The restart took it, stage 3 dropped it for that
write, and the restart two cycles later met the next line of the rotation in
the same place. No choice was loaded, so the pointer never moved.

The restart pick now leaves out every line whose choice a merge has dropped
since the last offer was loaded (``dropped_q`` in ``wdb_drain_sched``). The
set empties when an offer is loaded, and when the selection holds neither a
pick nor a choice, so writes that reach only lines of the set cannot stop
the selection either. The stage 1 pick that follows a load takes every
candidate, so only a line merged since the previous load can be passed over.
The interface's order rule now states that exception, and its liveness bound
adds 2 cycles for each choice that a merge drops (*Opuwo-WDB interface*,
section Offers).

The ``rst_n`` margin was the top's repair. It times a path into a partition
against the partition's timing view, whose setup arc leaves the partition's
own slack behind the pin, so nothing kept the long wire to the far
partitions fast. The top's flow now adds a path delay on every partition's
``rst_n`` and ``cfg_*`` pins of the budget less 30 ps, counted from the
launching register's clock pin, with the view's setup arc added back
(``flow/opuwo_wdb/setup.tcl``).

Test
====

The new directed test ``merge_rotation`` runs the case above on every
channel in both parities of the restarts against the writes. The channel
model's checks follow the new rules: the order check exempts a line merged
with a lookup in or after the cycle that loaded the previous offer, and the
liveness limit is 12 cycles plus 2 for each merge into another line since 2
cycles before the stretch, at most four of each line.

.. table:: ``merge_rotation +seed=12`` alone

   ===========================  ================================================================
   Drain scheduler              Result
   ===========================  ================================================================
   1.4 (commit abdc713)         fails with 32 errors on all four channels in the stopping
                                parity, first at cycle 194 on channel 0: no offer for 36 cycles
                                while line 1 (bank group 0) had been a candidate since cycle
                                115, bound 36 cycles for 12 merges into other lines
   1.5                          passes; no stretch without an offer exceeds 5 cycles
   ===========================  ================================================================

On 1.4 the other parity passes, and of the twelve sign-off runs only the
shared directed run fails, on ``merge_rotation`` alone. The order check still
fails a restart pick that skips an unmerged line (40 errors in the shared
run), and without the exemption it fails five runs on 1.5. The channel's unit
bench allows the same exception and fails the same faulty pick.

Four more testbench changes came out of the sign-off of the new layouts:

* The restart set of DR23 alone keeps a channel offering, so the planted
  faults of DR19 and DR22 passed the shared run. Each now also takes the set
  out, and ``write_rotation`` got a steady pass on every channel that
  rewrites four lines for 160 cycles with nothing new arriving, longer than
  the 44 cycles that the liveness bound allows for four rewritten lines.
  With it the DR22 fault fails (no offer for 44 cycles on channel 0 at cycle
  6919).
* Mutants 23 and 27 of the partition, in the merge history's own lookup
  compare, survived. The scheduler now asserts that its compare agrees with
  the line directory's merge decision, and ``address_neighbors`` sends a beat
  one bit away from an OPEN line for each line address bit (*Mutant
  survivors*, section Survivors of 1.5).
* The shared run's name passed the 100 characters at which the sign-off cuts
  run names, so the planted faults that name it matched nothing. The six
  directed tests now run as ``+test=directed +seed=12``.
* The gate-level simulation of the top failed every run from one of its
  random start states, because the testbench held the resets at power-up
  for 12 ``clk`` cycles, 1.2 periods of ``apb_pclk``, where the integration
  notes ask for four periods of each clock. The testbench now holds both for
  48 ns, and the top's gate-level runs pass from all four start states (48 of
  48, where 12 failed before).

On 1.5 all twelve runs pass, as do seeds 21 to 24 of ``random``,
``backpressure`` and ``deep``, and no run has a stretch without an offer
longer than 6 cycles, so the allowance for dropped choices was never used.

Layout
======

Each row is one layout from the stage that changed, at eight layout threads,
with the flow's own figures after the final stage and the result of the
checks that followed. Rows 6 to 10 and 12 redo the top alone.

.. table:: Layout runs of 1.5

   ===  ============================================  ============  ===========  ==========  ==================================================
   Run  Change                                        Setup, part.  Hold, part.  Setup, top  Result
   ===  ============================================  ============  ===========  ==========  ==================================================
   1    new drain scheduler, top path delays          +11.61 ps     +8.90 ps     -33.85 ps   path delays short by the views' setup arcs
   2    views' setup arcs added back                  +11.61 ps     +8.90 ps     +68.43 ps   flat timing passed; top slew 0.240 ns at the
                                                                                             partitions' ``scan_in`` pins
   3    first delay cell at the scan port             +8.53 ps      +8.38 ps     +74.27 ps   partition slew 0.417 ns behind that cell
   4    port buffer ahead of the delay cells          +11.53 ps     +10.08 ps    +74.41 ps   slack and electrical passed at both levels
   5    port buffer's net named apart                 +11.53 ps     +10.08 ps    +74.41 ps   partition sign-off: slew 0.327 ns at a delay line
   6    BUFx4f port buffers                           +11.31 ps     +9.92 ps     +86.21 ps   far partitions 12.6 to 15.2 ps after the top
   7    BUFx2 port buffers at the top                 same          same         n/a         far partitions up to 15.1 ps after the top
   8    one delay cell flavor step a round            same          same         n/a         far partitions up to 11.2 ps after the top at FF
   9    every flavor mix timed in place               same          same         n/a         stopped: one round took over 17 minutes
   10   flavor mixes foretold from single swaps       same          same         +69.53 ps   flat timing passed; partition slew 0.330 ns
   11   a repeater every 60 um on the scan inputs     +11.94 ps     +10.07 ps    +82.99 ps   top sign-off: slew 0.219 ns at near ``scan_en``
   12   a BUFx4f in front of each partition           same          same         +82.92 ps   the layouts signed off below
        ``scan_en``
   ===  ============================================  ============  ===========  ==========  ==================================================

In run 1 the path delay on a partition pin still subtracted the view's setup
arc (297.5 ps on ``rst_n`` at SS), which left 122.5 ps where the budget
allows 420. The flow now reads that arc at SS and adds it back.

Runs 2 to 5 and 10 to 11 are the scan input wires. The partition's delay
line stood at each chain's first flop, so a ``scan_in`` pin carried the wire
across the partition (31 fF), which the top's BUFx2 could not drive in time.
With a port buffer at the port, the wire to the delay line, up to 170 um and
40 fF, still reached 0.33 ns behind a BUFx4f, because repair leaves nets that
the functional constraints hold constant alone. Repeaters every 60 um mend
it. The same holds for each partition's ``scan_en`` pin (29 fF), which the
top now drives with a buffer of its own.

Runs 6 to 10 are the top's clock balance. With the partition's new latency
the far partitions came 13 to 15 ps after the spine's registers at FF, where
a whole delay cell moves the registers by 26 ps at SS and 13 ps at FF. The
balance now also tries mixes of the BUFx4f flavors on the register delay
cells, foretold from each cell's swap tried in place. Flat timing of run 12
keeps the far partitions between 2.8 ps before and 6.3 ps after the top's
registers.

Sign-off
========

Both levels were signed off in the development build on the layouts of run
12 (commit a773388), with the testbench of commit e8aaeba, both SIGNOFF PASS
with ``--record`` (rows 64 and 65 of the runs table).

.. table:: Whole sign-offs of 1.5

   ==========================  ====================  ====================
   Figure                      ``wdb_chan``          ``opuwo_wdb``
   ==========================  ====================  ====================
   Setup at SS                 +18.9 ps              +85.4 ps
   Hold at FF                  +8.6 ps               +7.4 ps
   Cell area                   5,121.5 um2           4,741.0 um2
   Power                       86.82 mW              365.31 mW
   IR drop, VDD / VSS          0.34% / 0.26%         1.48% / 1.59%
   Coverage, lines / branches  99.5% / 99.4%         99.7% / 99.6%
   Mutants, all / control      86.7% / 95%           96.7% / 95%
   Planted faults              17 of 17              5 of 5
   ==========================  ====================  ====================

Before them, the partition's first whole sign-off of run 5 failed on the
scan input slew and on the planted faults of DR19 and DR22 (the restart set
of DR23 kept those channels offering), and the one of run 11 on four planted
faults whose run name the sign-off had cut. A top sign-off of run 11 failed
on the near partitions' ``scan_en`` slew and on the gate-level runs from one
random start (section Test).

The verdict lines and a few checks of the two logs, the partition first::

   PASS  electrical   13 of 13 items passed, 123 s
   PASS  slack        36 of 36 items passed, 124 s
   PASS  lvs          7 of 7 items passed, 168 s
   PASS  drc          3 of 3 items passed, 440 s
   PASS  gatesim      24 of 24 items passed, 467 s
   PASS  mutants      2 of 2 items passed, 543 s
   PASS  faults       17 of 17 items passed, 382 s
   SIGNOFF PASS wdb_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   PASS  electrical   13 of 13 items passed, 87 s
   PASS  slack        36 of 36 items passed, 88 s
   PASS  gatesim      24 of 24 items passed, 298 s
   PASS  lvs          7 of 7 items passed, 374 s
   PASS  drc          3 of 3 items passed, 888 s
   PASS  mutants      2 of 2 items passed, 896 s
   PASS  faults       5 of 5 items passed, 169 s
   SIGNOFF PASS opuwo_wdb: 30 passed; not applicable: frozen, antenna, rebuilt, record


Own checks
==========

``make own-checks`` on the layouts of run 12 passed: flat timing (every slack
met, setup +14.0 ps at SS and hold +9.9 ps at FF, every port check at least
27.9 ps inside its budget, ``rst_n`` 134.3 ps, the far partitions within
6.3 ps of the top's registers), the scan shift of all 40 chains through the
final netlists, the four-state reset simulation, the target checks (166,706
placed cells without spares against 172,000, 16.40% SLVT in the partition)
and the pin order check.

What is left
============

* Mutants 23 and 27 of the partition are caught by the new assertion and
  test only when assertions run, so they stay survivors in the sign-off's
  report, and mutant 25 of the top has no test (*Mutant survivors*).
* No run needed the liveness bound's allowance for dropped choices, so the
  bound of four drops of each other line rests on the specification's
  argument and on the runs that stay inside it, not on a case that reaches
  it.
* 1.5 was not built from a clean clone, and ``make release`` was not run on
  it. No scan pattern set was generated.
