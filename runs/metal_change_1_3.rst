==========================
Release 1.3 metal change
==========================

Release 1.3 makes the offer parity odd (partition) and puts 0x5744_4232 into
``ID`` (top) as a metal-only change on the signed-off layouts of release 1.2.
The plan, with the logic, nets and spares of each level, is *Release 1.3
metal change* in ``doc/``. This record gives what the runs gave. Unless a
row says otherwise, the figures come from the development build of commits
31c2bfe to 3f38398, whose 1.2 layouts were rebuilt from committed files and
equal the 1.2 release build's DEF digests (``make metal-start-check``: both
``OK``).

Changes at each level
=====================

.. table:: Cells and nets of the change

   =========  ==========================================  ==================================================  =====
   Level      Spare cells used                            Nets changed                                        Nets
   =========  ==========================================  ==================================================  =====
   Partition  ``spare_17_inv_1`` (INVx2), between          ``_22043_``, ``metal_offer_parity`` (new),          3
              ``_22043_`` and the XOR cell ``_42660_``     ``spare_17_low``
   Top        ``spare_22_mux`` (AO22) for bit 1,           ``net9217``, ``_11503_``, ``metal_id_bit_1``,       7
              ``spare_22_inv_0`` and ``spare_22_nor_0``    ``_11476_``, ``metal_id_bit_0_inverted``,
              for bit 0                                    ``metal_id_bit_0``, ``spare_22_low``
   =========  ==========================================  ==================================================  =====

The partition's stage found 26 nets that feed only the parity tree and chose
``_22043_`` (M3, 99.8 ps of setup, 8.10 um of detour). The top's stage found
the ``ID`` term ``_11633_`` routed up to M7 and took its buffered copy
``net9217`` (M4), and chose spare group 22 for 79.41 um of added wire. Both
stages held every other net as special wiring while the router ran (36,293
nets at the partition, 37,846 at the top) and found each of them unchanged
afterwards. Every changed net stays on M4 or below (the stage logs' ``up to
level`` lines).

.. table:: Wire of the changed nets, flow extraction of the stage runs

   ==============================  ==========  ==========
   Net                             1.2 (um)    1.3 (um)
   ==============================  ==========  ==========
   ``_22043_``                     2.16        6.70
   ``metal_offer_parity``          new         8.02
   ``spare_17_low``                6.37        7.72
   ``net9217``                     4.90        16.63
   ``_11503_``                     0.95        20.65
   ``metal_id_bit_1``              new         21.33
   ``_11476_``                     0.70        20.34
   ``metal_id_bit_0_inverted``     new         0.65
   ``metal_id_bit_0``              new         19.88
   ``spare_22_low``                3.26        3.11
   ==============================  ==========  ==========

.. table:: Free spare cells by kind, before and after the change

   ========  ===========  ===========
   Kind      Partition    Top
   ========  ===========  ===========
   NAND2     66 / 66      60 / 60
   NOR2      66 / 66      60 / 59
   INVx2     66 / 65      60 / 59
   BUFx4f    33 / 33      30 / 30
   AO22      33 / 33      30 / 29
   DFF       33 / 33      30 / 30
   ========  ===========  ===========

The partition's figures count one master, so each of the four placements
has the same spares left.

Layers that changed
===================

Only M1 to M4 and V1 to V3 changed. Sign-off's ``frozen`` check compared each
changed layout with its 1.2 start and found 0 changes in ports, pins, pin
order, outline, base layers, clock tree, and each of V0, V4, M5 to M9, V5 to
V9 and Pad, at both levels (19 of 19 items).

Before and after
================

.. table:: Figures of 1.2 and 1.3

   ================================================  =====================  =====================
   Figure                                            1.2                    1.3
   ================================================  =====================  =====================
   Partition nets rerouted (sign-off ``frozen``)     n/a                    3 (goal: at most 3)
   Top nets rerouted (sign-off ``frozen``)           n/a                    7 (goal: at most 7)
   Cells added, removed, moved, resized              n/a                    0, 0, 0, 0 at both
   Partition wire length (sign-off)                  385,251 um             385,265 um
   Top wire length (sign-off)                        303,634 um             303,726 um
   Partition setup at SS / hold at FF (sign-off)     +13.6 / +6.7 ps        +14.3 / +6.8 ps
   Top setup at SS / hold at FF (sign-off)           +74.8 / +8.0 ps        +74.9 / +8.0 ps
   Changed partition path, XOR input (flow)          99.8 / 163.1 ps        72.4 / 177.3 ps
   ``cs_offer[47]`` data input (flow)                29.4 / 32.0 ps         29.4 / 32.0 ps
   ``prdata_q[0]`` data input (flow)                 755.7 / 65.2 ps        666.8 / 94.9 ps
   ``prdata_q[1]`` data input (flow)                 811.8 / 64.3 ps        699.4 / 94.6 ps
   Flat timing, setup at SS / hold at FF             +12.2 / +10.1 ps       +12.2 / +10.1 ps
   Least port margin to a budget, flat               23.43 ps               23.16 ps
   Partition power at TT (sign-off, workload)        87.104 mW              87.104 mW
   Top power at TT (sign-off, workload)              366.445 mW             366.447 mW
   Partition drop, VDD / VSS                         0.34% / 0.26%          0.34% / 0.26%
   Top drop, VDD / VSS                               1.49% / 1.61%          1.49% / 1.61%
   Placed cells, partition / top (sign-off)          34,620 / 33,760        34,620 / 33,760
   ================================================  =====================  =====================

The 1.2 sign-off figures are those of runs/signoff.csv (rows of
``wdb_chan`` and ``opuwo_wdb``), and the 1.3 ones those of the whole
sign-offs below. The changed-path rows are setup / hold, the worst of SS and
FF at the pin, from each stage's own extraction before and after its edit.
Both stages require the level's worst flow slack to stay as it was (12.2 /
10.1 ps at the partition, 74.0 / 10.0 ps at the top), and it did.

The partition's worst setup path at SS is the same in both (``cs_launch_line[2]``
to ``launch_line_q[2]``, an input path far from the change), and moved by
0.7 ps because its input delay counts from another reference register. The
constraints take the register nearest the mean clock arrival, and the new
wires changed the coupling on two clock nets by 0.02 to 0.05 fF, which was
enough to change that choice: ``u_burst_pipe.phy_wrdata[13]`` became
``u_burst_pipe.read_data_q[150]`` at SS and ``u_feedthrough.out_data[297]``
became ``u_feedthrough.out_data[72]`` at FF (the ``effective.sdc`` of a 1.2
``--only slack`` run and of the 1.3 whole sign-off). Every port budget of the
partition counts from those registers, so the margins of flat timing move
with them although no port path changed: the largest moves were 20.6 ps on
``scan_out`` setup (415.7 to 395.1 ps), 9.8 ps on ``cs_offer_valid`` setup
and 4.6 ps on ``cs_offer`` hold at FF (29.5 to 24.9 ps). The least margin,
``scan_in`` hold at FF in ``u_chan1``, went from 23.43 to 23.16 ps, still
over the budgets' 20 ps.

Port timing against 1.2
=======================

``make metal-port-delta`` timed both levels' final layouts in both modes
with the flow's constraints at SS and FF, on 1.2 and on 1.3, and compared
every port's slack:

.. code-block:: text

   port delta: wdb_chan.func setup: 2306 timed ports, largest change 0.15 ps, least port slack 13.1 -> 13.1 ps
   port delta: wdb_chan.func hold: 2306 timed ports, largest change 0.06 ps, least port slack 10.2 -> 10.2 ps
   port delta: opuwo_wdb.func setup: 3035 timed ports, largest change 84.12 ps, least port slack 74.0 -> 74.0 ps
   port delta: opuwo_wdb.func setup: apb_paddr[2] 5411.38 -> 5327.27 ps
   port delta: opuwo_wdb.func hold: 3033 timed ports, largest change 0.48 ps, least port slack 10.0 -> 10.0 ps

The shift mode gave the same largest changes. The ``apb_paddr`` inputs lose
up to 84 ps of their 5.4 ns of setup slack at the 10 ns APB clock, through
the ``ID`` decode whose term now drives three more pins. No other top port
moved by more than 0.5 ps, and no partition port by more than 0.15 ps.

Proofs
======

* Sign-off ``equiv`` proved each changed netlist equal to the synthesis of the
  patched RTL (partition: 6,675 of 6,675 registers' next states and 1,042 of
  1,042 outputs), and ``rtl`` compared it with the patched RTL, leaving 9 of
  22,363 compare points (the CRC registers) to 64 random runs of 20,000
  cycles, as in 1.2.
* ``make metal-equiv`` proved the changed final netlists equal to the
  patched RTL: the partition's, and the top's with the partition a black
  box on both sides, compared at the pins of its four placements, in 42 s
  for both. Both verdicts were EQUIVALENT with ``scan_en`` held at 0 and the
  scan outputs taken off.
* ``make metal-equiv-released`` proved the 1.2 final netlists against the
  patched RTL and passed because both proofs failed where the change
  expects: ``the designs differ at cs_offer[47] in frame 14`` and ``the
  designs differ at apb_prdata[0] in frame 11``.
* ``make eco-equiv-synth`` proved the patched synthesized netlists equal to
  the patched RTL at both levels.

Own checks on the changed layouts
=================================

.. code-block:: text

   scan shift: PASS (8 chains, 6675 flops)
   scan shift: PASS (40 chains, 32971 flops)
   xcheck: PASS (the RTL and both changed netlists)
   flat timing: PASS
   check targets: 0 failed, 0 open   (partition, top and recovery levels)
   pin order: doc/pin_order.rst matches the final layouts
   eco-model-tests: 34 passed; eco-unit: every unit bench passed

Sign-off runs
=============

Both change configurations were signed off whole in the development build,
one after the other, with ``--record``:

.. code-block:: text

   SIGNOFF PASS wdb_chan_metal: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS opuwo_wdb_metal: 31 passed; not applicable: antenna, rebuilt, record

The partition's planted faults were 13 of 13 caught: the eleven of the design
review, the CRC start value of 1.0 (``crc_zero_start``) and the even parity
put back into the RTL patch (``metal_even_parity``); the top's 4 of 4, the ``ID`` of 1.2 among them
(``metal_id_1_2``). Coverage (99.5% / 99.4% and 99.7% / 99.6%) and mutants
(93.3% / 95% and 100% / 95%) are those of 1.2. The frozen figures were
recorded again by a run of ``frozen``, ``goals``, ``placement`` and
``power`` on the partition, since the first whole run gave them before the
configurations named them as recorded goals.

What failed or went unchecked
=============================

* A trial that routed the partition's three nets with the rest of the design
  left as it was changed 21 other nets, so the stages hold every other net
  as special wiring (the plan, section Routing with every other wire held).
* With 1.2's synthesis as hints, the proof of the changed partition netlist
  ended INCONCLUSIVE at its 1,200 s budget, and the top's, joined with the
  partition's netlist, ended INCONCLUSIVE with no relation found between the
  registers. The hints of the patched synthesis and a proof with the
  partition as a black box settled both.
* The partition's and the top's Liberty views could not be compared table by
  table with 1.2's, because the model writer chose other table indices for
  some arcs. The port timing above takes their place.
* The 1.2 scan patterns fail on 1.3 (design review, MR7). No pattern set is
  generated here; the scan shift check covers the chains only.
* The top's power grid and drop were analyzed again by sign-off only; no
  cell changed, so the drop is 1.2's to the third digit.
