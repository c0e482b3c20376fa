===============================
Whole sign-off of the final top
===============================

The top of commit 797fa9c, on the final partition (commit ad323fc), had its
first whole sign-off (``signoff run signoff/opuwo_wdb.toml -j 7``, 52
minutes, the partition's whole run finished before it).

.. code-block:: text

   PASS  size, design, structure, parasitics, electrical, corners, slack,
         equiv, grid, rtl, bench, placement, macros, coverage, routing, lvs,
         power, gatesim, ir, exceptions, clocks, constrained, sdc, mutants
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 287 crossings with no [[crossing]] entry: apb_presetn (asynchronous)
           to u_apb_reset.stage1_q (apb_pclk), rst_n (asynchronous) to u_core_reset.stage1_q (clk), ...
   FAIL  drc          3 of 5 items passed
           fail rule/M6.W.2: 259 of 'Max. vertical width of M6 : 640nm' at (282.40, 75.08) ...
           fail rule/V7.M7.EN.1: 58 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   FAIL  levels       0 of 1 items passed
           fail wdb_chan: build/signoff/wdb_chan/report.json says FAIL
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL opuwo_wdb (not signed off): 26 passed; failed: crossings, drc, levels; open: record

.. table:: Top figures of this run

   =====================  ==================================
   Figure                 Value
   =====================  ==================================
   Setup at SS            +64.8 ps (shift +110.2 ps)
   Hold at FF             +10.1 ps
   Drop, worst rail       1.70% (11.9 mV), limit 2.1%
   Power (workload)       370 mW, the partitions included
   Clock-pin slew, TT     26.2 ps
   Coverage               98.4% lines, 98.4% branches (9 runs)
   Mutants                29 of 30, 18 of 20 in control logic
   Placed cells           43,398 of the top's own
   Die                    607.176 x 117.990 um
   =====================  ==================================

Causes and fixes
================

* ``crossings``: the top's configuration had no [[crossing]] entry, and no
  earlier run had reached this check. The entries now name the handshake
  levels (synchronizers), the shadow registers and counter snapshot (held
  data qualified by them), the two resets, and the apb_pclk chain ends into
  ``scan_out`` (commit ae5036c). ``signoff run signoff/opuwo_wdb.toml --only
  crossings`` then passed 8 of 8 on this layout.
* ``drc``: the new M5 to M8 via stacks. Their M6 pads were as tall as an M8
  strap (1.6 um) against the deck's 640 nm limit on an M6 shape's height, and
  their M7 pads as narrow as the 0.12 um M5 straps, too narrow for the V7
  cuts' enclosure. The stacks now have at most six rows of cuts, and the top's
  M5 straps are 0.216 um wide (commit d16696c). The rebuilt top was
  checked again with ``--only`` as recorded below.
* ``levels``: the partition's own report ends FAIL, because its whole run
  read pending rows of earlier layouts whose items had come to pass. The
  pending list was brought up to date after that run; the partition's whole
  run was not repeated.

The drop check passed with the partitions' power (87.6 mW each) fed into
their supply pins in 10.8 um pieces, as the *Top-level power grid* record
explains.

Final top
=========

The top rebuilt with those stacks (commit d16696c) was judged on the checks
that the change touches (``signoff run signoff/opuwo_wdb.toml --only
drc,routing,power,ir,slack,electrical,crossings,placement,lvs -j 8``, 33
minutes):

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  crossings    8 of 8 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: setup_slack_ns=0.066895 hold_slack_ns=0.012288 ir_drop_pct=1.635 drc_violations=0
   SIGNOFF PARTIAL opuwo_wdb (not signed off): 9 passed

The checks left out (design, bench, coverage, mutants, netlist runs,
equivalence, clocks and the constraint checks) depend on the RTL, the
testbench and the constraints, which the change did not touch, or on the
clock tree, which it rebuilt with the same settings. They were not run on
this layout.
