=================================
Top clock trunk and boundary hold
=================================

The top's clock tree of the layouts of commit 9c95352 took the four
partitions' ``clk`` pins as sinks with their views' latency behind them, and
the tree builder padded the spine's whole tree up to them. The spine's
registers were clocked 533.3 ps after the root at SS and 292.4 ps at FF, and
the partitions' pins 315 to 319 ps at SS, with four delay buffers in front of
each pin (the floorplan document at commit 9c95352). Every path across a
partition's edge and every port path then ran from a clock 530 ps deep at SS, and the 5% early and late derates over it cost about
55 ps of hold against the mean-arrival reference of the port budgets. Of the
1,716 link and PHY wires between a top port and a partition pin, 613 carried
two to four hold cells, while flat timing showed about 30 ps of hold to spare
across the partition edges.

Causes and fixes
================

The clock is now built from the floorplan (commit aaeb977, *Floorplan*,
section Clock trees). The partitions' pins come off the clock net before the
tree builder runs, and a trunk drives them: a root buffer at the spine's
center at the pins' height and one BUFx12f a pin at the spine's edges, the far
partitions' wires in the middle M6 band across the near partitions. The
spine's register tree is built alone and delayed up to the partitions'
registers. Clock buffers are LVT at both levels, which took the partition's
mean latency at SS from 223 to 178 ps.

Two faults of the estimate turned up on the way. The trunk's nets were
estimated as average signal wires, almost three times M6's resistance, which
put 65 ps on a far wire of 28 ps, so the balance is judged with M6 wires. The
far wires' delay hardly changes between corners and a buffer's does, so the
balance works on both corners at once, and the register tree is delayed while
that makes the worst gap over SS, FF and all four partitions smaller.

The hold cells on the boundary wires had a second cause. A partition's timing
view is written with the partition's own derates in its arcs, and the top's
constraints derated its clock-to-output arcs again: 172.9 ps instead of
182.1 ps for ``u_chan0/phy_wrdata[0]`` at FF, about 9 ps of hold on every
partition output that flat timing does not see (commit 8952b9a). The top now
sets the views' cell derate to 1.0, and their check arcs, which were never
derated again, are unchanged. Sign-off's own top-level run times the views as
the constraints give them, so it keeps the extra derate as pessimism. Finally
the top's hold repair, with its 10 ps of margin over the views, still put one
79 ps hold cell on a far partition's ``cs_offer_ready`` wire, so the 44 link
and alert input wires keep only their port buffers (commit 6dfbbf9) and flat
timing judges their hold.

Results
=======

.. table:: Clock and hold before and after (flow figures at the clock stage, cell counts of the final layouts)

   ==========================================  =========================  =========================
   Figure                                      Before (9c95352)           After (ac4ca54)
   ==========================================  =========================  =========================
   Spine's registers, mean, SS / FF            533.3 / 292.4 ps           304.7 / 167.4 ps
   Partition pins, SS                          315 to 319 ps              126.2 to 129.9 ps
   Partition pins, FF                          169 to 176 ps              68.6 to 83.2 ps
   Partition's mean inside, SS / FF            222.9 / 126.4 ps           178.1 / 108.2 ps
   Spine against partitions, SS                -8.3 to -4.2 ps            -3.3 to +0.4 ps
   Spine against partitions, FF                -10.0 to -2.5 ps           -24.0 to -9.4 ps
   Delay buffers                               4 a pin                    1 a near pin, 5 at the
                                                                          register tree
   Levels' means in flat timing, spread SS     29.0 ps                    5.6 ps
   Same, FF                                    13.6 ps                    21.5 ps
   Link and PHY wires with hold cells          613 of 1,716               none
   Top's hold cells (``hold*``)                9,828                      3,919
   Top's HB cells, hold and other              12,205                     5,920
   Top's placed standard cells                 44,181                     37,704
   Partition's hold cells                      3,118                      3,363
   Partition's placed standard cells           36,289                     36,450
   ==========================================  =========================  =========================

A negative gap means that the partitions' registers are clocked after the
spine's. The figures before are those of the floorplan document at commit
9c95352 and of ``scripts/port_wire_cells.py`` on that layout's DEF. Of the top's
hold cells, 1,755 followed a partition output before and none does now, and
those behind the network ports fell from about 2,880 to 2,002. The second top
layout, placed at density 0.5 on the same commit, has 6,328 hold cells and
40,798 placed cells, and its link and PHY wires carry no hold cell either.
The partition's hold cells rose by about 250 with its faster tree and the
outputs that it now holds past the edge.

What was not done: the far partitions' wires were not given a wider
non-default rule, which would shrink the 21.5 ps spread at FF. Skew at the
port registers is judged by sign-off's clock check, whose figures are in the
whole sign-off record of these layouts.
