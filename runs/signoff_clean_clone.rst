==================================
Whole sign-off from a clean clone
==================================

``make signoff SIGNOFF_RECORD=1 JOBS=8 FLOW_THREADS=6`` ran in a fresh clone
of commit 7aafcf9 with an empty build folder, started at 08:49 UTC on
2026-12-21. It synthesized both levels, rebuilt the partition and the top to
GDS with their views, feed points, pictures and cell counts, ran the whole
sign-off of each level, the partition first, with every check and both
modes, and then the project's own checks. Both levels gave SIGNOFF PASS and
every own check passed. The target ended at 10:53 UTC after 7,485 s
(2 h 5 min) with exit code 0:

.. code-block:: text

   signoff: both levels SIGNOFF PASS, own checks passed

The layouts that it built are those of release 1.0. Their placed cells are
36,523 a partition and 38,813 of the top's own. ``runs/signoff.csv``, the
placed counts and the routed pictures are the files that this run wrote,
committed unchanged in commit 20d8c4f. The release's own clean clone of
commit 37c3202 rebuilt them equal, byte for byte, and repeated this run's
verdicts and figures (*Release 1.0*).

Partition
=========

.. code-block:: text

   PASS  placement    4 of 4 items passed, 70 s
   PASS  slack        36 of 36 items passed, 330 s
   PASS  lvs          7 of 7 items passed, 484 s
   PASS  crossings    2 of 2 items passed, 489 s
   PASS  coverage     3 of 3 items passed, 869 s
   PASS  bench        14 of 14 items passed, 1053 s
   PASS  ir           2 of 2 items passed, 1415 s
   PASS  gatesim      22 of 22 items passed, 1545 s
   PASS  drc          3 of 3 items passed, 1612 s
   PASS  mutants      2 of 2 items passed, 1737 s
   PASS  clocks       10 of 10 items passed, 2210 s
   PASS  faults       11 of 11 items passed, 591 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wdb_chan: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The other checks (design, size, structure, grid, parasitics, electrical,
corners, macros, equiv, rtl, power, routing, exceptions, constrained, sdc,
goals) passed too. Lock is not applicable in a clone, where the sign-off command
finds no locked limits to compare, and the kit has no antenna rules.

.. table:: Partition figures of the run

   ==============================  ==================  =================================
   Figure                          Value               Limit
   ==============================  ==================  =================================
   Setup at SS, func               +12.1 ps            0
   Hold at FF, func                +10.0 ps            0
   Clock slew at TT                47.4 ps             60 ps
   Port skew at FF                 25.0 ps             50 ps
   Drop, VDD and VSS               0.34% and 0.28%     0.4%
   Power                           87.4 mW             estimate, SRAMs at 2.5 mW assumed
   Coverage, lines and branches    99.5% and 99.4%     90%
   Mutants, all and control        90% and 95%         85% and 70%
   Planted faults                  11 of 11 caught     all
   ==============================  ==================  =================================

Top
===

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 294 s
   PASS  slack        36 of 36 items passed, 323 s
   PASS  crossings    8 of 8 items passed, 470 s
   PASS  bench        15 of 15 items passed, 952 s
   PASS  coverage     3 of 3 items passed, 1044 s
   PASS  gatesim      22 of 22 items passed, 1129 s
   PASS  lvs          7 of 7 items passed, 1328 s
   PASS  ir           2 of 2 items passed, 1791 s
   PASS  clocks       16 of 16 items passed, 2244 s
   PASS  mutants      2 of 2 items passed, 2921 s
   PASS  drc          3 of 3 items passed, 3477 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 208 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS opuwo_wdb: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

The other checks (size, design, structure, parasitics, electrical, corners,
placement, rtl, grid, macros, routing, power, exceptions, constrained, sdc)
passed too.

.. table:: Top figures of the run

   ==============================  ==================  =================================
   Figure                          Value               Limit
   ==============================  ==================  =================================
   Setup at SS, func               +97.2 ps            0
   Hold at FF, func                +9.6 ps             0
   Clock slew at TT                28.5 ps             60 ps
   Port skew of clk at SS          3.8 ps              50 ps
   Drop, VDD and VSS               1.49% and 1.60%     2.1%
   Power                           368 mW              estimate, SRAMs at 2.5 mW assumed
   Coverage, lines and branches    99.7% and 99.6%     90%
   Mutants, all and control        100% and 95%        85% and 70%
   Planted faults                  3 of 3 caught       all
   Goals                           128 GB/s, 32 GB/s,  128, 32, 6, 7, 71,641 um2
                                   5 and 5 cycles,
                                   71,641 um2
   ==============================  ==================  =================================

Own checks
==========

.. code-block:: text

   scan shift: PASS (8 chains, 6675 flops)
   scan shift: PASS (40 chains, 32971 flops)
   xcheck: PASS, 52 signals known in all 1319 samples
   budgets: PASS, 0 port checks with less than 20 ps in some placement
   clock means: PASS, 0 sessions spread over 30 ps
   flat timing: PASS
   check targets: 0 failed
   pin order: doc/pin_order.rst matches the final layouts

Scan shift went through every chain of both final netlists, and the
four-state simulation through the RTL and both synthesized netlists. Flat
timing of both levels gave +13.2 ps of setup at SS and +10.3 ps of hold at
FF, every port check at least 29.8 ps under its budget (``cfg_threshold``
hold in ``u_chan1`` at FF), and mean clock arrivals that spread 7.7 ps at SS
and 20.1 ps at FF between the top and the four placements. The layout
targets gave 20.9% SLVT in the partition, 2.2% in the top's own cells and
17.0% over the block, 52.7% partition utilization at the start, channels of
11.0 um, and no M6 shape of either level in a reserved band.

First run
=========

``make signoff SIGNOFF_RECORD=1 JOBS=8 FLOW_THREADS=6`` first ran in a fresh
clone of commit a8a8516 with an empty build folder, started at 06:06 UTC on
2026-12-21. It synthesized both levels, rebuilt the partition and the top to
GDS with their views, feed points, pictures and cell counts (14 minutes),
and then ran the whole sign-off of each level, the partition first, with
every check and both modes. The rebuilt layouts equal those of commit ac4ca54
in the main build folder, cell for cell (36,450 and 37,704 placed cells).
Both levels failed on one check each, fixed in commits 06e25fc and 791623d
before the run above.

Partition of the first run
--------------------------

.. code-block:: text

   PASS  placement    4 of 4 items passed, 43 s
   PASS  slack        36 of 36 items passed, 232 s
   PASS  lvs          7 of 7 items passed, 306 s
   PASS  bench        14 of 14 items passed, 661 s
   PASS  coverage     3 of 3 items passed, 1032 s
   PASS  gatesim      22 of 22 items passed, 1124 s
   PASS  drc          3 of 3 items passed, 1152 s
   PASS  ir           2 of 2 items passed, 1186 s
   PASS  mutants      2 of 2 items passed, 1296 s
   FAIL  clocks       8 of 10 items passed, 2121 s
           fail slew/func/TT: 61.346 ps (at most 60), u_sent_queue.read_ptr_q[3]$_SDFFE_PP0P_/CLK; 4 of 6675 pins over
           fail slew/shift/TT: 61.346 ps (at most 60), u_sent_queue.read_ptr_q[3]$_SDFFE_PP0P_/CLK; 4 of 6675 pins over
   PASS  faults       11 of 11 items passed, 529 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL wdb_chan (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, record

The other checks (size, structure, grid, design, parasitics, electrical,
corners, equiv, macros, crossings, rtl, routing, power, exceptions,
constrained, sdc, goals) passed. Lock is not applicable in a clone, where
the sign-off command finds no locked limits to compare. The main figures: setup +16.3 ps at SS, hold
+6.6 ps at FF, drop 0.34% on VDD and 0.28% on VSS, 87.4 mW, coverage 99.5% of
lines and 99.4% of branches, 90% of mutants and 95% of control mutants caught,
128 GB/s of ingress and 32 GB/s of drain per channel.

The four registers over the clock slew limit sit on one leaf, the largest of
the tree (37 registers), which the clock stage had also given SRAM bank 5's
``wclk`` pin 31.8 um away, because it picked the nearest leaf by distance
alone. The stage now takes for an SRAM pin only leaves of at most 28
registers (commit 791623d), which moved that pin to a leaf of 9. The rebuilt
partition has 36,523 placed cells, +12.1 ps of setup and +10.0 ps of hold. The rebuilt
partition was judged with ``signoff run signoff/wdb_chan.toml --only
clocks,slack,electrical,placement,ir,routing``. Every item of the clock check
passed (47.4 ps of clock slew at TT, 25.0 ps of port skew at FF against 50),
and the row that the pending list held for the slew was removed after it:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 40 s
   PASS  electrical   13 of 13 items passed, 668 s
   PASS  slack        36 of 36 items passed, 670 s
   PASS  routing      6 of 6 items passed, 952 s
   PASS  ir           2 of 2 items passed, 1295 s
   FAIL  clocks       10 of 11 items passed, 2483 s
           fail pending/*: nothing fails under the pending row wdb_chan:clocks: remove the row

Top of the first run
--------------------

.. code-block:: text

   PASS  size         2 of 2 items passed, 84 s
   PASS  structure    6 of 6 items passed, 95 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  parasitics   3 of 3 items passed, 262 s
   PASS  electrical   13 of 13 items passed, 266 s
   PASS  corners      11 of 11 items passed, 268 s
   PASS  placement    4 of 4 items passed, 270 s
   PASS  slack        36 of 36 items passed, 278 s
   PASS  grid         7 of 7 items passed, 287 s
   FAIL  crossings    6 of 8 items passed, 309 s
           fail unlisted/func: 2 crossings with no [[crossing]] entry: u_apb_regs.shadow_timeout_q[2] (apb_pclk) to scan_out[39] (clk), u_apb_regs.threshold_q[21] (apb_pclk)
           fail other/u_apb_regs.shadow_threshold_q: u_apb_regs.shadow_threshold_q, u_apb_regs.window_q, scan_out: matches no crossing that an earlier entry has not taken; s
   PASS  bench        15 of 15 items passed, 674 s
   PASS  macros       7 of 7 items passed, 804 s
   PASS  rtl          6 of 6 items passed, 844 s
   PASS  coverage     3 of 3 items passed, 849 s
   PASS  routing      6 of 6 items passed, 857 s
   PASS  gatesim      22 of 22 items passed, 923 s
   PASS  power        4 of 4 items passed, 1017 s
   PASS  lvs          7 of 7 items passed, 1206 s
   PASS  ir           2 of 2 items passed, 1497 s
   PASS  exceptions   3 of 3 items passed, 1740 s
   PASS  clocks       16 of 16 items passed, 1741 s
   PASS  constrained  19 of 19 items passed, 1741 s
   PASS  sdc          23 of 23 items passed, 1748 s
   PASS  mutants      2 of 2 items passed, 2648 s
   PASS  drc          3 of 3 items passed, 3351 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail wdb_chan: build/signoff/wdb_chan/report.json says FAIL
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 204 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL opuwo_wdb (not signed off): 27 passed; failed: crossings, levels; not applicable: lock, frozen, antenna, rebuilt, record

The main figures: setup +87.3 ps at SS, hold +10.3 ps at FF, drop 1.49% on
VDD and 1.62% on VSS with the feed points 48 um apart, 368 mW, DRC clean,
coverage 99.7% of lines and 99.6% of branches, 100% of mutants and 95% of
control mutants caught, 7.5 ps of port skew at the registers. The levels
check failed because the partition's report says FAIL.

The crossing check failed on its entry for the two apb_pclk chains' ends. It
named the last flops of an earlier layout, and the stitch by location picks
other ones in each layout. The entry now names the units (commit 06e25fc),
and ``signoff run signoff/opuwo_wdb.toml --only crossings`` on the top
rebuilt on that commit's partition passes it.

Own checks of the first run
---------------------------

The own checks of the same run all passed: scan shift through the final
netlists (8 chains of the partition, 40 of the top, 32,971 flops), the
four-state simulation of the RTL and both netlists, flat timing with its
20 ps budget margin, the layout targets of both levels, and the pin order,
which equals the committed document. ``make signoff`` ended at 08:06 UTC
after 7,182 s (2 h 0 min) with exit code 2, failing only on the two levels'
sign-off verdicts.

Flat timing of the layouts rebuilt on commit 791623d, on both tops (placement
density 0.6 and 0.5), passes: setup +13.2 ps and hold +10.3 ps at the worst
point, every port check at least 29.8 and 28.3 ps under its budget, and the
levels' mean clock arrivals within 7.7 ps at SS and 20.1 ps at FF. Scan shift
through the final netlists, the four-state simulation, the layout targets and
the pin order passed on the layouts of commit ac4ca54 in the main build
folder.
