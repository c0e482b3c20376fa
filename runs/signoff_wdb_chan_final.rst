====================================
Whole sign-off of the last partition
====================================

The partition's layout of the last RTL (drain order fixed, commit 6ac25ef)
was rebuilt from synthesis to GDS (``make chan-gds``, about 7 minutes) and
run through the whole sign-off again (``signoff run signoff/wdb_chan.toml
-j 6``). The scan stitch's fix and the widened budgets were in.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    2 of 2 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       7 of 7 items passed
   OPEN  bench        11 of 12 items passed
           fail run/test=random,seed=2: BENCH FAIL, after: ERROR cycle 1402 channel 3:
           first-time offer of line 8 (bank group 1) follows round robin from bank group 1,
           not from 0 after the last bank group offered
   OPEN  coverage     1 of 2 items passed
   PASS  power        3 of 3 items passed
   PASS  routing      6 of 6 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.457 % (at most 0.4), 24.2 mV at u_line_store.g_bank[3].u_sram.g_depth64.u_macro
           fail drop/VSS: 2.9244 % (at most 0.4), 20.5 mV at u_line_store.g_bank[3].u_sram.g_depth64.u_macro
   OPEN  gatesim      0 of 18 items passed
           fail synth/test=workload: fails from seed3, ones: Assertion failed in
           wdb_tb.dut.u_ingress0.assert_tail_behind_head
   OPEN  mutants      0 of 1 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   OPEN  clocks       8 of 10 items passed
           fail slew/func/TT: 63.113 ps (at most 60), u_line_store.burst_q$_DFFE_PP_/CLK; 1 of 6675 pins over
           fail slew/shift/TT: 63.113 ps (at most 60), the same pin
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   OPEN  record       0 of 1 items passed
   figures: setup_slack_ns=0.019873 hold_slack_ns=0.011431 power_mw=87.299
   SIGNOFF OPEN wdb_chan (not signed off): 21 passed; open: bench, coverage, mutants, gatesim,
            ir, clocks, record

What changed against the first whole run
========================================

.. table:: Partition sign-off, first and last layout

   ============  ==============================  =====================
   Check         First run (9a245c7)             Last run (6ac25ef)
   ============  ==============================  =====================
   structure     fail, scan_out driven twice     pass
   rtl           fail, layout older than RTL     pass
   bench         4 runs fail                     1 run fails
   ir            3.46% on VDD                    3.46% on VDD
   ============  ==============================  =====================

The scan stitch now removes the tie and port buffer that drove each scan
output, so ``structure`` passes. With the layout built from the RTL it is
compared with, ``rtl`` passes.

The gate-level runs from the random and all-ones starts stop on an assertion
of the top's RTL (``wdb_ingress_port``), whose state is garbage until the
reset has acted: the assertion is disabled only while the synchronized reset
is unknown or low, and a random start can put it high. Such state assertions
must also wait for a reset seen since power-up. This is open, with the failing
testbench run, in ``signoff/pending``.

Every failure of this run is on the pending list, so the verdict is OPEN
(45 minutes). Port skew, which missed by 4.8 ps on the first layout, passes;
one clock pin (``u_line_store.burst_q``) misses the 60 ps slew at TT by 3.1 ps.
Setup at SS is +19.9 ps and hold at FF +11.4 ps by sign-off's own timing.
