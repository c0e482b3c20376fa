==========================================
Sign-off checks of the last routed top
==========================================

The top was rebuilt on the last partition's views and routed to GDS (``make
top-gds``, commit 6ac25ef), then judged by the sign-off command on placement,
routing, slack and electrical limits only (``signoff run
signoff/opuwo_wdb.toml --only slack,electrical,placement,routing``, 13
minutes). Its whole sign-off has not been run.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   FAIL  electrical
           fail slew/func/SS: 11 pins over; worst load_slew16324/A 0.3242 ns (at most 0.32),
           u_core_cfg.timeout_q[19]$_SDFFE_PP0P_/SE 0.3242 ns (at most 0.32)
           fail slew/shift/SS: 11 pins over (the same pins)
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   figures: die_area_um2=71437 core_area_um2=69829 setup_slack_ns=0.07531 hold_slack_ns=0.010193

Setup at SS is +75.3 ps and hold at FF +10.2 ps, timed on the partition's
views. Eleven scan-enable pins at the end of the ``scan_en`` tree in
``u_core_cfg`` miss the 320 ps slew limit by 4.2 ps; the tree's last buffer
drives too many of them. The top's own cells are 41,521 placed standard cells
(9,351 of them hold buffers, 1.8% SLVT), without fill and taps.
