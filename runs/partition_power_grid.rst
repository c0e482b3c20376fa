====================
Partition power grid
====================

The whole sign-off of the partition at commit 6ac25ef failed its static drop
share of 0.4% on both rails, at the SRAMs of the lower row:

.. code-block:: text

   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.457 % (at most 0.4), 24.2 mV at u_line_store.g_bank[3].u_sram.g_depth64.u_macro
           fail drop/VSS: 2.9244 % (at most 0.4), 20.5 mV at u_line_store.g_bank[3].u_sram.g_depth64.u_macro

Cause
=====

The workload draws 87.3 mW at TT, of which 72 mW is in the nine SRAMs (5.5 mW
from their Liberty view and the 2.5 mW estimate each). Every SRAM spans one of
the reserved M6 bands, where the partition has no M6 strap. Its 18 M4 supply
pins reached the M6 straps only over the core's M5 straps, 0.12 um wide at a
5.4 um pitch, so two straps of each net over an 8.36 um macro, and up to
14 um from the band edge. The grid builder also skipped 54 M4 to M5 vias
where a strap only partly covered a pin.

Fix
===

The grid was changed at the pdn stage and judged by a drop analysis of the
placed partition (the layout tool's drop analysis on ``3_place``, the sign-off
run's instance powers mapped by name, both rails fed over their M6 pins, as
sign-off feeds a block). The experiments were run outside the flow on a
rebuilt grid each, so their figures are estimates that the next sign-off
checks.

.. table:: Drop on VDD of the placed partition, by grid

   ============================================================  =========
   Grid                                                          VDD drop
   ============================================================  =========
   Stock partition grid (M5 0.12 um, 5.4 um pitch)               3.46%
   SRAM grid: four M5 pairs over each SRAM, joined to M4 and M6  0.56%
   and core M5 straps 0.216 um wide                              0.40%
   and an M6 pair right below each band                          0.31%
   with the SRAM straps kept 0.6 um off both macro edges         0.34%
   ============================================================  =========

The last row was built into the flow (commit dee9f22). Its whole sign-off
(build of that commit, ``signoff run signoff/wdb_chan.toml -j 5``) read:

.. code-block:: text

   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 0.74 % (at most 0.4), 5.18 mV at rebuffer5158 (48.816, 55.89)
           fail drop/VSS: 0.53614 % (at most 0.4), 3.75 mV at rebuffer5158 (48.816, 56.16)

The worst cells stood in the channel between SRAM columns 2 and 3. The SRAM
grid keeps the core's M5 straps out of the macros' halos, so that channel had
a strap of each net on one side only, and a leaf clock buffer (BUFx12f, 23 uW)
sat 4 um from it along the rails, whose M1 and M2 (18 nm) have about 28 ohm/um
together. The placed estimate had missed it because the repair cells of the
routed layout were not in the placed database. A pair of M5 straps 0.1 um
outside the halo on each side of every SRAM column (commit 875088b) took the
same analysis of that routed layout to 0.34% on VDD (an SRAM of the upper
row, which is fed from below the upper band only) and 0.32% on VSS, against
0.34% for a core pitch of 2.7 um, which would cost twice the M5 tracks.

Result
======

The sign-off figures of the rebuilt partition are in the whole sign-off
record of this layout (*Runs* table). The grid builder still warns that the
rails in the SRAMs' halo have no via up along each SRAM (PDN-0257), because
the SRAM grid keeps the core's straps out of the halo. The drop analysis
includes those rails. Current density is not judged by sign-off and was not
checked.

Rows on a halo's edge
=====================

The whole sign-off of the partition of commit ad323fc still missed the share
on VSS:

.. code-block:: text

   OPEN  ir           1 of 2 items passed
           fail drop/VSS: 0.528 % (at most 0.4), 3.70 mV at clkbuf_leaf_5__07256_ (63.99, 31.32)

The worst points of its drop map all lay on one rail, at y = 31.32 um under
the enable SRAM (x = 60.93 to 69.29 um), which is exactly the lower edge of
that SRAM's halo. The SRAM grid keeps the core's M5 straps out of the halos,
so that rail had no via up along the SRAM, and the cells in the row below it
drew their VSS current along the 18 nm rail from beyond the SRAM's ends. The
same holds under every SRAM of the lower row. Under the upper row that row
lies inside the lower SRAMs' halo already, and the upper row's top halo edge
falls between rails.

The floorplan now puts a placement blockage over the row below each halo edge
that coincides with a rail, under the SRAM and its halo, and removes the two
taps that stood there (commit 8dc5221). The partition of commit 240ddfb, which
also has the LVT clock tree, was judged with ``signoff run
signoff/wdb_chan.toml --only ir,placement,slack,clocks,electrical``.

.. table:: Worst points of the partition's drop map (static, sign-off's engine)

   ======  =================================================  ===================================================
   Rail    Before (commit ad323fc)                            After (commit 240ddfb)
   ======  =================================================  ===================================================
   VSS     0.528%, clkbuf_leaf_5__07256_ (63.99, 31.32),      0.34%, clkbuf_leaf_31_clk (81.05, 90.18), in the
           then wr_data_n_q[178] (65.15, 31.32),              logic east of the SRAMs
           wr_be_n_q[63] (62.80, 31.32), hold12193 (65.99,
           31.32), all on the rail under the enable SRAM
   VDD     0.34%, the upper row's SRAMs at y = 76.56           0.35%, clkbuf_leaf_31_clk (81.05, 89.91)
   ======  =================================================  ===================================================

Both rails now pass the 0.4% share, and the pending row for the partition's
drop was removed. The blockage costs about 14 um\ :sup:`2` of rows (one row of
10.5 um under each SRAM of the lower row). The figures of the final layout are in its whole
sign-off record.
