=======================
CRC start value change
=======================

Release 1.1 starts each burst's CRC-8 from 0xFF instead of 0x00, so that a
burst of all zeros carries a CRC of 0xF5 and a write path stuck at zero fails
the memory's check (*Opuwo-WDB interface*, section CRC-8). The change was made
as an engineering change on the routed partition of release 1.0, and the
top's routed layout was used as it is. The 1.0 sources stay unchanged. The
RTL, reference model, vector and testbench changes are the patches in
``eco/``, which ``make eco-src`` applies to a copy of the sources under
``build/eco/src``. The figures below come from the development build of
commit d78f17f and later, on the 1.0 layouts of commit 37c3202.

Netlist change
==============

The CRC is linear in its start value, so every CRC of 1.1 is the 1.0 CRC of
the same burst with a constant added. ``scripts/eco_crc_flip.py`` takes that
constant from the two reference models on the all-zero burst and checks on
2,000 random bursts that the difference is always the same:

.. code-block:: text

   crc flip: all-zero burst gives 0xf5
   crc flip: 2000 random bursts give the same difference
   crc flip: bits 0 2 4 5 6 7 inverted, written to build/eco/crc_flip.txt

Given a model with another polynomial in place of the patched one, the script
failed on the first burst (``FAIL, burst 0 gives 0x8e, not 0xe3``).

The registers ``u_burst_pipe.check_crc_q[7:0]`` hold the CRC, so the
smallest netlist that equals the patched RTL inverts the data input of the
six registers whose bit is set in 0xF5. ``flow/wdb_chan/eco.tcl`` inserts one
inverter (``INVx1_ASAP7_75t_R``) between each of those registers and the
gate that drives it, on a new net. Folding the inversion into the driving
gates instead would have replaced six 1.0 cells (three XOR gates and three
full adders, whose sum output the kit has only inverted), and the frozen
placement rules that out. Bits 1 and 3 keep their 1.0 wiring.

The stage reads 1.0's final partition, finds the registers by query, takes
out the fill within 3 um and two rows of each register, and legalizes the
six inverters alone while every other cell is locked. It then puts back
each fill cell that the inverters leave free, under its old name and in its
old place, fills the three sites left beside the inverters with one-site
fill cells named by row and site as the flow names them, routes the twelve
changed nets incrementally and writes the database, netlist and parasitics.
The router ended with no violation after two passes over the twelve nets.

.. table:: Inverters and the registers that they drive

   ===  ============================  ===============  ===============
   Bit  Inverter                      Place (um)       Register (um)
   ===  ============================  ===============  ===============
   0    ``eco_crc_start_inverter_0``  41.742, 14.850   41.742, 14.580
   2    ``eco_crc_start_inverter_2``  44.820, 13.770   44.982, 13.770
   4    ``eco_crc_start_inverter_4``  44.820, 15.660   44.982, 15.660
   5    ``eco_crc_start_inverter_5``  45.414, 14.580   45.576, 14.580
   6    ``eco_crc_start_inverter_6``  45.468, 12.420   45.468, 12.690
   7    ``eco_crc_start_inverter_7``  41.472, 13.500   41.634, 13.500
   ===  ============================  ===============  ===============

.. figure:: eco_crc_start_area.png
   :width: 100%

   The change's area in the changed partition (``make eco-picture``, from
   ``scripts/eco_area_png.py``): the six inverters in red, the registers
   that they drive and the gates that drive them in dark blue, the twelve
   changed nets' wires in orange, other cells light blue and fill pale.

Frozen check and its goals
==========================

The partition's change configuration freezes 1.0's ports, pins, pin order,
outline, clock tree and placement, and bounds the frozen check's figures.
Each bound follows from the change: one cell for each set bit of 0xF5 is
added (6), no 1.0 cell is replaced, moved or resized because no repair is
needed, and each inverter changes two nets, the old one that now ends at the
inverter and the new one to the register (12).

The top's layout is 1.0's DEF itself, merged with the changed partition only
in its GDS. Its configuration first named 1.0's DEF as the frozen start too,
and the sign-off command stopped with ``error run: frozen.start is the final
layout itself``. It now starts from 1.0's final netlist of the top and
freezes its ports, netlist, clock tree and logic, with no cell added,
removed or resized. A netlist start gives no figures of moved cells or
rerouted nets, and the top's placement and wiring are not compared by the
check. They are 1.0's because the layout signed off is 1.0's file.

.. table:: Frozen check of both change configurations

   ==============  ==============  ========  ==============  ========
   Figure          Partition       Bound     Top             Bound
   ==============  ==============  ========  ==============  ========
   cells_added     6               6         0               0
   cells_removed   0               0         0               0
   cells_resized   0               0         0               0
   cells_moved     0               0         not measured    none
   nets_rerouted   12              12        not measured    none
   ==============  ==============  ========  ==============  ========

The frozen check leaves fill out of its figures. In the DEF, 12 fill cells
under the inverters are gone and 3 one-site fill cells are new, and every
other of the 163,589 fill cells of 1.0 has its old name, master and place.

Before and after
================

.. table:: Partition and block before and after the change

   ======================================  ================  ================
   Figure                                  1.0               1.1
   ======================================  ================  ================
   Partition setup at SS (sign-off)        +12.1 ps          +12.1 ps
   Partition hold at FF (sign-off)         +10.0 ps          +10.0 ps
   CRC paths, least setup at SS (flow)     +110.9 ps         +84.0 ps
   CRC paths, least hold at FF (flow)      +78.4 ps          +85.4 ps
   Flat timing, setup at SS / hold at FF   +13.2 / +10.3 ps  +13.2 / +10.3 ps
   Least port budget margin, flat          29.8 ps           29.8 ps
   Partition drop, VDD / VSS               0.34% / 0.28%     0.34% / 0.28%
   Partition power at TT (workload)        87.39 mW          87.39 mW
   Placed cells of a partition             36,523            36,529
   Top setup at SS / hold at FF            +97.2 / +9.6 ps   +97.2 / +9.6 ps
   Top drop, VDD / VSS                     1.49% / 1.60%     1.49% / 1.60%
   ======================================  ================  ================

The CRC path figures are the stage's own, from its extraction before and
after the change, over the six changed registers (report
``eco_crc_paths_after.tsv`` of the stage). Every inverter adds about 20 ps to
its path, which had more than 110 ps to spare, and the later arrival only
helps hold, so nothing needed repair. The stage checks this and stops if a
changed path falls under the flow's 10 ps margins or a slew, capacitance or
fanout limit is broken. The partition's worst setup and hold, in the flow
and in sign-off, are those of 1.0, because no worst path passes through the
CRC registers. The flat timing figures and every port margin equal 1.0's to
0.01 ps.

Proofs
======

Sign-off's ``equiv`` check proves the changed partition's netlist against the
synthesis of the patched RTL: 6,675 of 6,675 registers' next states, the
eight CRC registers among them. ``make eco-equiv-chan`` proves the final
netlist of the changed partition (without fill and taps) equal to the
patched RTL itself, with the scan outputs taken off and ``scan_en`` held at
0, and the proof was complete. These two proofs cover the CRC registers in full.
Sign-off's ``rtl`` check, as in 1.0, leaves 9 of its 22,363 compare points to
random runs, the ``check_crc_q`` bits among them, so it does not cover them
in full. ``make eco-equiv-released`` proves 1.0's partition against the
patched RTL and fails, with its first difference at ``phy_wrdata[322]``,
which shows that the proof sees the change.

The testbench sees the change
=============================

The testbench patch was written from the changed interface document by an
engineer who did not write the RTL patch. The partition's change
configuration plants a fault that puts the 0x00 start back into the RTL
patch (``tests/faults/eco_crc_zero_start.patch``), and its whole sign-off
caught it: ``caught by bench:run/test=random,seed=1: BENCH FAIL, after:
ERROR cycle 112 channel 1: CRC 00 on the bus, f5 computed from its data``.
On the 0x00 RTL every one of the eleven runs failed on its first burst, and
each wrong CRC differed from the expected one by 0xF5.

Sign-off runs
=============

Both change configurations were signed off whole in the development build,
one after the other.

.. code-block:: text

   SIGNOFF FAIL wdb_chan_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS opuwo_wdb_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The partition's first run failed only its record check, because
``runs/signoff.csv`` had no rows for it yet, and its second run, with
``--record``, passed. The top's first two runs failed their frozen check as
described above (a copy of 1.0's DEF as the layout did not help, since the
check compares contents), and its goals on the frozen figures, which that
check then did not give. The third run, from 1.0's netlist, passed. The
partition's mutants (28 of 30 and 19 of 20) and coverage (99.5% of lines and
99.4% of branches) are those of 1.0, with the draw taken from the patched
RTL.

Not checked
===========

* The design review's planted faults stay in the 1.0 configurations, whose
  RTL they patch, and were not planted again in the change configurations.
  Only the change's own fault is planted there.
* The partition's typical timing view was not compared arc by arc with 1.0's,
  because its table templates are numbered differently (one index of a
  template moved); the slow and fast views differ by at most 0.11 ps
  (``scripts/eco_view_delta.py``).
* The top's routed database was not rebuilt or timed again by the flow. Its
  sign-off, flat timing and scan shift read the changed partition's views
  and netlist.
