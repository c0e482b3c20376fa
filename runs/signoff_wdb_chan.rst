==============================
First whole sign-off, wdb_chan
==============================

The partition's routed layout of commit 9a245c7 was run through the whole
sign-off (``signoff run signoff/wdb_chan.toml -j 6``, 40 minutes). The RTL had
moved on by then (the drain scheduler's fix was in the working tree), so the
checks that compare with the RTL or run the testbench judged a newer RTL than
the layout.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   FAIL  structure    5 of 6 items passed
           fail drivers: 8 nets with drivers that can fight not listed under [[allow]]
           what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  lvs          7 of 7 items passed
   PASS  crossings    2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  macros       7 of 7 items passed
   PASS  routing      6 of 6 items passed
   FAIL  rtl          5 of 6 items passed
           fail registers: 298 of 6668 registers' next states differ from the RTL:
           u_drain_sched.choice_onehot_q[0], ...
   PASS  power        3 of 3 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.4576 % (at most 0.4), 24.2 mV at u_line_store.g_bank[3].u_sram.g_depth64.u_macro
           fail drop/VSS: 2.9251 % (at most 0.4), 20.5 mV at u_line_store.g_bank[3].u_sram.g_depth64.u_macro
   PASS  drc          3 of 3 items passed
   FAIL  clocks       7 of 10 items passed
           fail port_skew/func/SS/clk: 0.054827 ns (at most 0.05), u_drain_sched.cs_offer[20]$_SDFFE_PP0P_/CLK
           at 0.3092, mean 0.2544; 51 of 2086 port registers over
           fail slew/func/TT: 61.459 ps (at most 60), u_line_dir.state_q[40][2]$_SDFFE_PP0P_/CLK; 3 of 6675 pins over
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   figures: setup_slack_ns=0.010227 hold_slack_ns=0.012045 power_mw=86.423 die_area_um2=12962
            cell_area_um2=5039.6 synth_cells=25373 wire_length_um=3.5183e+05
   SIGNOFF FAIL wdb_chan (not signed off): 19 passed; failed: bench, coverage, mutants, gatesim, rtl,
            structure, ir, clocks, record

Diagnosis and what followed
===========================

* ``structure``: the scan stitch took each ``scan_out`` port off its tie but
  left the port buffer that synthesis had put behind the tie, on a net that
  kept the port's name. Written out as Verilog, that net became a second
  driver of the port. The stitch now removes the whole unloaded chain back to
  the tie. Not yet confirmed by a whole run.
* ``rtl``: the layout is older than the RTL (the drain scheduler changed
  after it was built), as expected. The flow rebuilds from the new netlist.
* ``ir``: the partition's grid is fed only over its twelve M6 pin shapes a
  rail, and bank 3 sits in the middle of the SRAM half, far from them. The
  drop is about nine times the partition's share. Denser straps over the SRAM
  columns and more pins for the top's grid to land on are the next step.
* ``clocks``: the worst port registers and clock pins hang on leaves that
  also carry an SRAM clock pin. Giving the SRAM pins leaf buffers of their own
  is the fix to try.
* ``bench``, ``coverage``, ``mutants``, ``gatesim``: random seed 2 of the
  testbench fails on the drain order (see ``signoff/pending``), and the other
  three need every run to pass.
* ``record``: no row in ``runs/signoff.csv`` yet; it is written by a whole run
  that passes, with ``--record``.

Not run: the top's whole sign-off.
