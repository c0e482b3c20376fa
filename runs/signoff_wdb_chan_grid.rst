=====================================
Whole sign-off of the final partition
=====================================

The partition of commit ad323fc (its own SRAM grid, the straps beside the
SRAM columns, the SRAM clock pins on leaves by their registers' middle, the
widened port budgets) was built from synthesis to GDS (``make chan-gds
chan-abstract``) and run through the whole sign-off (``signoff run
signoff/wdb_chan.toml -j 6``, 47 minutes). Its layout is the one in the
final top.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  macros       7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  bench        12 of 13 items passed
           fail pending/run/test=random,seed=2: nothing fails under the pending row
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   FAIL  coverage     3 of 4 items passed
           fail pending/*: nothing fails under the pending row wdb_chan:coverage
   PASS  routing      6 of 6 items passed
   PASS  power        3 of 3 items passed
   OPEN  ir           1 of 2 items passed
           fail drop/VSS: 0.528 % (at most 0.4), 3.7 mV at clkbuf_leaf_5__07256_ (63.99, 31.32)
   PASS  drc          3 of 3 items passed
   FAIL  gatesim      18 of 19 items passed
           fail pending/*: nothing fails under the pending row wdb_chan:gatesim
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  exceptions   3 of 3 items passed
   FAIL  clocks       10 of 11 items passed
           fail pending/*: nothing fails under the pending row wdb_chan:clocks
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL wdb_chan (not signed off): 21 passed; failed: bench, coverage, gatesim,
            clocks; open: mutants, ir, record

The four failures are pending rows of the earlier layouts whose items now
pass: the testbench run ``test=random +seed=2``, coverage (99.5% of lines and
99.4% of branches), the netlist runs from every start, and the clock-pin slew
(worst 54.1 ps against 60 at TT). The pending list was brought up to date
after this run. What stays open is listed there: the drop on VSS and the
mutant score of the testbench of that time.

Figures
=======

.. table:: Partition sign-off, last three layouts

   ==================  ====================  ====================  ====================
   Figure              6ac25ef (last round)  dee9f22 (SRAM grid)   ad323fc (final)
   ==================  ====================  ====================  ====================
   Setup at SS         +19.9 ps              +15.9 ps              +16.2 ps
   Hold at FF          +11.4 ps              +9.2 ps               +9.2 ps
   Drop, VDD / VSS     3.46% / 2.92%         0.74% / 0.54%         below 0.4% / 0.528%
   Clock-pin slew, TT  63.1 ps (fails)       72.7 ps (fails)       54.1 ps
   Power (workload)    87.3 mW               87.7 mW               87.6 mW
   Placed cells        36,813                n/a                   36,289
   Die                 126.36 x 105.84 um    126.36 x 105.84 um    126.792 x 105.84 um
   ==================  ====================  ====================  ====================

The layout of commit cc7e790 was run as far as the drop check (0.34% on VDD,
0.32% on VSS) and stopped for this one. The drop on VSS of the final layout
sits at a gated clock branch's leaf buffer in the row just below the enable
SRAM. The SRAM grid keeps the core's M5 straps out of the SRAMs' halo, so
those rows reach a strap only beyond the SRAM's ends, and which cell lands
there changes from layout to layout. The fix is to keep cells out of the
halo rows beside the SRAMs. It needs a new partition layout and was not made.
The mutant score is that of the testbench at the time of this run. The
testbench of the final commit catches 27 of 30 (90%) and 19 of 20 in control
logic in a mutants run of this level alone.
