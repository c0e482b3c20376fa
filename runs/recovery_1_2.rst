=====================================
Area and power recovery (release 1.2)
=====================================

Release 1.2 is a new layout of the release 1.1 design, with the CRC start
value of 0xFF folded into the RTL. Function, ports, pins, outlines and the
specification's limits are those of 1.1. The job is to take out the cells
that layout adds without a cause that the design needs: 9,544 of a
partition's 36,529 placed cells and 16,987 of the top's 38,813 in 1.1, or
184,929 placed cells in the block.

The starting point is run 40, the 1.1 flow on the folded sources (commit
f5aab2d): 36,070 placed cells a partition and 37,797 at the top, 182,077 in
the block. Its counts differ from 1.1's because the CRC logic is synthesized
anew, and its hold cells differ from run to run of the flow by a few hundred
for the same reason.

Causes
======

Each stage now writes the endpoints under the hold margin before its hold
repair (``reports/STAGE_hold_endpoints.tsv``), and ``scripts/added_cells.py``
traces every added cell of a final netlist to the endpoint that it serves.
The groups below come from those files of run 40.

.. table:: Endpoints under the 10 ps hold margin before each repair, run 40

   =========  ===========  ==================================  =========  ==============
   Level      Stage        Endpoint group                      Endpoints  Worst, median
   =========  ===========  ==================================  =========  ==============
   wdb_chan   clock tree   SRAM inputs from registers          546        -68.2, -5.2 ps
   wdb_chan   clock tree   registers from input ports          319        -34.5, +7.4 ps
   wdb_chan   clock tree   scan inputs (SI)                    240        -6.4, +6.8 ps
   wdb_chan   global route registers from registers            210        -1.1, +6.6 ps
   wdb_chan   global route scan inputs (SI)                    183        0.0, +6.7 ps
   wdb_chan   global route registers from input ports          55         +0.1, +3.5 ps
   opuwo_wdb  clock tree   registers from network inputs       1,665      -21.6, -3.8 ps
   opuwo_wdb  clock tree   scan inputs (SI)                    137        -5.5, +9.0 ps
   opuwo_wdb  clock tree   far partitions' link inputs         22         -25.4, -22.7 ps
   opuwo_wdb  global route registers from network inputs       268        0.0, +6.6 ps
   opuwo_wdb  global route scan inputs (SI)                    159        +2.7, +8.1 ps
   =========  ===========  ==================================  =========  ==============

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
