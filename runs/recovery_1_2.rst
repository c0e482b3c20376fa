=====================================
Area and power recovery (release 1.2)
=====================================

Release 1.2 is a new layout of the release 1.1 design, with the CRC start
value of 0xFF folded into the RTL. Function, ports, pins, outlines and the
specification's limits are those of 1.1. The job is to take out the cells
that layout adds without a cause that the design needs: 9,544 of a
partition's 36,529 placed cells and 16,987 of the top's 38,813 in 1.1, or
184,929 placed cells in the block.

The starting point is trial T0 (rows 40 and 41 of the runs table), the 1.1
flow on the folded sources (commit f5aab2d): 36,070 placed cells a
partition with 3,062 hold cells, and 37,797 at the top with 3,926, 182,077
in the block. Its counts differ from 1.1's because the CRC logic is
synthesized anew.

Causes
======

Each stage now writes the endpoints under the hold margin before its hold
repair (``reports/STAGE_hold_endpoints.tsv``), and ``scripts/added_cells.py``
traces every added cell of a final netlist to the endpoint that it serves.
The groups below come from those files of T0.

.. table:: Endpoints under the 10 ps hold margin before each repair, T0

   =========  ============  ==================================  =========  ===============
   Level      Stage         Endpoint group                      Endpoints  Worst, median
   =========  ============  ==================================  =========  ===============
   wdb_chan   clock tree    SRAM inputs from registers          546        -68.2, -5.2 ps
   wdb_chan   clock tree    registers from input ports          319        -34.5, +7.4 ps
   wdb_chan   clock tree    scan inputs (SI)                    240        -6.4, +6.8 ps
   wdb_chan   global route  registers from registers            210        -1.1, +6.6 ps
   wdb_chan   global route  scan inputs (SI)                    183        0.0, +6.7 ps
   wdb_chan   global route  registers from input ports          55         +0.1, +3.5 ps
   opuwo_wdb  clock tree    registers from network inputs       1,665      -21.6, -3.8 ps
   opuwo_wdb  clock tree    scan inputs (SI)                    137        -5.5, +9.0 ps
   opuwo_wdb  clock tree    far partitions' link inputs         22         -25.4, -22.7 ps
   opuwo_wdb  global route  registers from network inputs       268        0.0, +6.6 ps
   opuwo_wdb  global route  scan inputs (SI)                    159        +2.7, +8.1 ps
   =========  ============  ==================================  =========  ===============

SRAM inputs
  Each SRAM's two clock pins were hung on the nearest leaf of the register
  tree, whose driver was upsized for the pins' load. The leaf then came late:
  at the clock tree stage bank 7's ``wclk`` arrived at 157 to 180 ps at FF
  against the registers' mean of 115.6 ps, so its write data, which needs
  50 ps of hold in the typical-only view, missed by up to 68 ps. The 1.1
  partition had 479 hold cells on SRAM inputs, most of them HB4xp67.

Input ports and network inputs
  A port budget counts from the mean clock arrival and has a minimum of 0.
  The port buffer (BUFx2) alone gives about 15 ps at FF, short of the
  register's hold, the 8 ps uncertainty and the 10 ps margin, so hold repair
  put one or two more cells behind it: 1,375 in the 1.1 partition and 2,299
  at the 1.1 top.

Scan inputs and register paths
  Neighbouring flops of a chain sit on neighbouring leaves, and the skew
  between leaves is larger on global routes than in the tree's own estimate.
  These ends miss by a few ps, and the 1.1 layouts took about one cell an end
  (1,144 a partition and 1,131 at the top, counted with the SRAM and register
  paths that share their nets).

Padding of ends that meet the margin
  The repair also pads ends that meet the hold margin narrowly. In one trial
  at the partition's global route it added 1,631 hold cells for the 553 ends
  under the margin.

Far partitions
  The far partitions' ``clk`` pins get most of their lead from a long M6 wire,
  whose delay hardly changes from SS to FF, while the RVT delay buffers that
  balance the spine's registers double. The 1.1 top balanced SS to within
  4 ps and left the far partitions 24 ps late at FF in the flow's estimate
  (19.9 to 22.2 ps in flat timing), which is where the 22 link inputs missed
  hold by 25 ps.

Ties
  Repair gives every tied pin of a hardened block a tie cell of its own:
  ``RSZ-9912`` reports 1,229 added at the top's placement, one for each
  ``ft_in_*`` pin of the two far partitions.

scan_in
  Functional repair shrinks the buffers on the wires from ``scan_in`` to the
  partitions, which the functional constraints do not time, so the shift
  budget of the partition's ``scan_in`` had to allow 10 ps early.

Other classes
  Port buffers (1,761 and 3,076) are the sign-off rule of one buffer between
  each switching port and the logic, and stay. Setup repair cells (3,627 a
  partition, 2,385 at the top) and slew repair on the top's long wires (4,976
  cells, 52.8 um from driver to load on average) are left for a later round.

Plan
====

.. table:: Fixes and their foretold effect

   ====  =================================================  ===========================================
   Fix   Change                                             Foretold
   ====  =================================================  ===========================================
   F1    SRAMs on a two-level branch off the partition's    SRAM class to 0, no hold cell on an SRAM
         root net, ahead of the registers                   input; read path gains as much
   F2    Input port buffers become HB2, HB3 or HB4 delay    port and network classes to under 100 a
         cells where hold asks, while setup keeps 10 ps     level
   F3    Hold repair pads only the ends under the margin    a third fewer cells in the other classes
   F4    Ties of the far partitions' pins shared, 20 pins   1,230 ties to about 62
         to a tie, placed at the middle pin
   F5    Delay flavor of the spine's register tree chosen   far partitions within 10 ps at SS and FF,
         by the gaps at both corners                        link inputs need no hold cells
   F6    Buffers from ``scan_in`` kept as placed            shift budget minimum of ``scan_in`` back to
                                                            0 with 20 ps in flat timing
   F7    Spare groups, 33 a partition and 30 at the top     about 1% of cells, counted apart
   ====  =================================================  ===========================================

Foretold counts: about 1,500 hold cells a partition and 2,000 at the top, 62
ties, and about 170,000 placed cells in the block without spares. Cell area
falls by the hold cells' share (an HB1xp67 is 0.058 um\ :sup:`2`), and power
with them, while the spares add about 0.1 um\ :sup:`2` each.

Fixes and attempts
==================

Every trial below is a full flow of both levels, or of the top on the last
partition, with the flat timing and the project's target check on its final
layouts. Trials T1 to T11 were made on the working tree between commits
cd75ca8 and 3245dcb, and only the last is kept (rows 42 and 43 of the runs
table).

.. table:: Recovery trials (placed cells of the block without spares)

   ===  =============================================  =======  ==========  =========  =========  ====================================
   Try  Change                                         Block    Hold, chan  Hold, top  SLVT, top  Outcome
   ===  =============================================  =======  ==========  =========  =========  ====================================
   T0   1.1 flow on the folded sources                 182,077  3,062       3,926      2.27%      start
   T1   F1 to F7                                       173,985  1,550       2,573      2.57%      block and SLVT over
   T2   power recovery at both levels                  172,447  1,475       2,291      met        rst_n budget -60.7 ps in flat timing
   T3   power recovery at the partition only           172,871  1,475       2,199      2.44%      block and SLVT over
   T4   network input registers clocked later          174,652  1,475       4,120      2.42%      wrong way, taken back
   T5   port buffers stepped up at global route too    170,493  1,296       917        2.35%      SLVT over
   T6   top power recovery, partition paths kept       170,637  1,302       919        2.58%      more SLVT, taken back
   T7   top SLVT cells back to LVT after the route     170,640  1,302       915        0.34%      far partitions 10.6 ps late at FF
   T8   far clock repeated beside its pin              n/a      n/a         n/a        n/a        balance 13.5 ps off at SS
   T9   RVT trunk, balance on extracted wires          n/a      n/a         n/a        n/a        in_credit hold margin 19.9 ps
   T10  partition outputs stepped up for hold          n/a      n/a         n/a        n/a        in_credit 16.4 ps, not the cause
   T11  T9 with credit outputs held longer at the top  170,620  1,296       982        0.25%      every target met
   ===  =============================================  =======  ==========  =========  =========  ====================================

F1, SRAM clocks
  The SRAMs hang on a branch off the partition's root net, one BUFx12f at the
  middle of their clock pins and one beside each SRAM. The clock stage of run
  51 prints them 16 to 20 ps ahead of the registers' mean at FF and 29 to 33
  ps at SS. Before its hold repair 20 SRAM endpoints are under the 10 ps
  margin, the worst at +0.9 ps, where T0 had 546 down to -68.2 ps. A first try put each SRAM's buffer straight on the
  root net, which loaded it with nine long wires and put 27 ps on every
  register's latency at SS.

F2, port delay cells
  Each input port buffer steps up from BUFx2 to HB4xp67 while its registers'
  hold at FF is under the margin and setup keeps its margin, before the clock
  stage's and the global route's hold repairs. Stepped up at the clock stage
  alone (T1 to T3), they were made fast again by setup repair on the global
  routes, 349 of them SLVT in T2, and 1,249 network-input ends were under the
  hold margin before that stage's hold repair in T1. Stepping them up once
  more at the global route took the top from 2,199 to 917 hold cells (T5). At the
  global route of T11 the top's input port buffers come out as 383 HB4xp67,
  152 HB3xp67, 184 HB2xp67 and 529 BUFx2 or HB1xp67 cells. They are port
  buffers that sign-off asks for anyway, and they are counted as such.

F3, hold margin
  The hold repair pads only the ends under the 10 ps margin. The margin
  itself is unchanged.

F4, ties
  62 tie cells of 20 pins each on the far partitions' ``ft_in_*`` pins, kept
  from repair once wired. The repair warns that they hold many pins and
  leaves them (``RSZ-9918``). The library gives tie cells no fanout or
  capacitance limit, and sign-off's electrical check reports that neither
  Liberty nor the SDC limits fanout.

F5, clock balance
  The spine's register tree takes a row of SLVT delay cells, whose delay grows
  from FF to SS as the partitions' trees do. That left the far partitions
  10.6 ps after the spine at FF in flat timing, where the clock stage saw
  3.9 ps (T7), because the far pin's 140 um wire gave the far partition's
  tree a slow edge and made it 7 ps slower than its view states. A BUFx12f in
  the channel beside each far pin now repeats the clock, the trunk is RVT,
  and the route stage balances again on the extracted wires: in T11 it
  took one delay cell out in front of each near pin and left a worst gap of
  5.9 ps. Flat timing then reads the far partitions 3.1 to 3.4 ps after the
  spine at SS and 6.3 to 6.8 ps at FF.

F6, scan_in
  The buffers on the top's ``scan_in`` wires are kept as placed (35 of them),
  and the partition's ``scan_in`` minimum in the shift mode is 0 again. Flat
  timing keeps 23.4 ps of hold on ``scan_in`` at FF, the least margin of all
  port checks.

F7, spares
  33 groups of ten cells in the partition and 30 at the top, counted apart.
  The flow's timing setup check and the scan check name the spare flops and
  still fail on any other unclocked or unchained flop. Sign-off's structure,
  clocks, constrained and electrical checks pass with them.

Power recovery and threshold flavor
  Power recovery before the partition's detailed route takes the partition
  from 21.1% to 19.2% SLVT (T2 on). At the top it broke the far
  partitions' ``rst_n`` budget by 60.7 ps in flat timing (T2), because the
  top times a path into a partition against the partition's view, which is
  far looser than the budget, and with those paths kept it chose more SLVT
  cells (T6). The top instead takes SLVT cells back to LVT after the
  route, where the setup slack through them is over 30 ps and stays over the
  margin, off the clock and off the paths into the partitions: 727 cells in
  T11, which leaves 0.25% SLVT.

Credit outputs
  The budget of ``in_credit`` lets it change at the partition's mean clock
  edge, while the top's hold repair times it from the view's clock-to-output
  arc, 46 ps later at FF. The three cells from the pin to the credit counter
  kept 16.4 to 19.9 ps of the 20 ps that flat timing asks (T2 to T10).
  Stepping up the partition's output buffers did not move it (T10), since
  the margin is set by the top's side. One HB2xp67 in front of each credit
  pin's loads at the top gives it 20 ps more.

Results
=======

The figures of 1.2 are those of the whole sign-offs of commit 3245dcb (rows
44 and 45 of the runs table), flat timing and the target check on the same
layouts. Those of 1.1 are its release's (commit d620c9b).

.. table:: Release 1.2 against 1.1

   ===================================  =====================  =====================
   Figure                               1.2                    1.1
   ===================================  =====================  =====================
   Placed cells, block, without spares  170,620                184,929
   Placed cells, partition / top        34,290 / 33,460        36,529 / 38,813
   Hold cells, partition / top          1,296 / 982            3,283 / 4,762
   Ties at the top                      62                     1,230
   Port buffers, partition / top        1,835 / 3,075          1,761 / 3,076
   Repair cells, partition / top        3,847 / 6,975          3,817 / 7,365
   Clock cells, partition / top         324 / 211              350 / 239
   Spare cells, partition / top         330 / 300              0 / 0
   Cell area, partition / top           5,206.4 / 4,634.4 um2  5,324.5 / 4,909.3 um2
   Power, partition / top               87.10 / 366.44 mW      87.39 / 368.44 mW
   Setup at SS, partition / top         +13.6 / +74.8 ps       +12.1 / +97.2 ps
   Hold at FF, partition / top          +6.7 / +8.0 ps         +10.0 / +9.6 ps
   Flat timing, setup / hold            +12.2 / +10.1 ps       +13.2 / +10.3 ps
   Least port margin to a budget        23.4 ps                29.8 ps
   Drop, partition (VDD / VSS)          0.34 / 0.26%           0.34 / 0.28%
   Drop, top (VDD / VSS)                1.49 / 1.61%           1.49 / 1.60%
   SLVT share, partition / top          19.21 / 0.25%          20.89 / 2.25%
   Clock latency, top, SS / FF          325.9 / 186.5 ps       292.1 / 160.7 ps
   Clock latency, partition, SS / FF    194.2 / 113.3 ps       200.8 / 117.0 ps
   Far partitions after the top, SS     3.1 to 3.4 ps          about 8 ps
   Far partitions after the top, FF     6.3 to 6.8 ps          19.9 to 22.2 ps
   ===================================  =====================  =====================

The goals of cell area and power in both sign-off configurations are 1.1's
figures rounded down (5,324 and 4,909 um\ :sup:`2`, 87.3 and 368.4 mW), so
that each level must come out below 1.1 on the same workload. The hold cells
that the recovery took out are mostly HB1xp67 (0.058 um\ :sup:`2`), the
spare cells add about 0.07 to 0.3 um\ :sup:`2` each, and the top's threshold
swaps add no area. The partition's power fell by less than its cell area,
because the SRAMs (72.5 mW of 87.4 at TT, an estimate) dominate it.

What was not done
=================

The scan-input and register-to-register hold cells of the partition (about
1,000) and the top's 4,500 slew buffers on its long wires were not taken on.
The first are ends that miss the margin by a few ps where neighbouring leaves
of the tree differ on global routes. A stitch order that keeps a chain's
neighbours on one leaf, or a tree balanced on global routes, would take most
of them. The route stage's clock balance and threshold swaps are edits of
the routed top, so the router's violation count after them is the detailed
route's own, and sign-off's DRC and LVS judge the result.
