====================================
First route of both levels to GDS
====================================

This run took ``wdb_chan`` from its clock tree through global and detailed
routing, fill and the GDS merge, wrote its views from the routed layout, and
then took ``opuwo_wdb`` from its floorplan to GDS on those views. It was the
first pass of the new stages (``chan-grt`` to ``chan-gds``, ``top-cts`` to
``top-gds``), and the partition's sign-off of slack, clocks and electrical
limits was run on its routed layout.

Partition
=========

The global route left overflow only against the 25% of each layer that is
held back for the detailed router. M6 carried most of the crossing wires:

.. code-block:: text

   Overflow of the first routes: 34370 tracks on 18197 gcell edges
   400 gcell edges exceed the adjusted capacity by 408 tracks; all have free tracks.
   M4   281898  170840  60.60%
   M6   135786   96235  70.87%
   Tightest area (50.2, 45.6) (52.4, 47.9) um: 107% of what detailed routing can fill

Detailed routing closed with no violation, but the extracted layout missed
setup by 44 ps on the feedthrough inputs, which cross the SRAM half from the
inner edge to the feedthrough register by the outer edge:

.. code-block:: text

   ft_in_be[41] (in)                 2.38   880.22
   hold4316/Y (HB2xp67)             43.85   924.07
   rebuffer2322/Y (BUFx2)   30.16   89.52  1013.58   slew 251.79
   hold7456/Y (HB1xp67)            161.61  1175.19
   -43.85   slack (VIOLATED)

A BUFx2 left by the repair after global routing drove 30 fF of routed wire,
and the hold cell behind it took 162 ps on that slew. The route stage now
extracts the wires, reads the constraints against the routed clock, repairs
timing and hold on them and routes the changed nets again.

.. table:: ``wdb_chan`` (SS setup, FF hold)

   ======================  ==========  ==========  =========  ==========
   Stage                   Setup WNS   Setup TNS   Hold WNS   Violations
   ======================  ==========  ==========  =========  ==========
   5_1_grt                 +8.4 ps     0           +10.1 ps
   6_final, no repair      -43.9 ps    -63 ps      +3.2 ps    0
   6_final, repaired       +5.6 ps     0           +11.4 ps   0
   ======================  ==========  ==========  =========  ==========

Sign-off on the routed partition
================================

``signoff run signoff/wdb_chan.toml --only slack,clocks,electrical`` on that
layout gave:

.. code-block:: text

   FAIL  electrical   6 of 13 items passed
     fail slew/func/SS: 9 pins over; worst scan_en_buffer_1_8/A 0.4696 ns (at most 0.32)
     fail port_buffers: 40 ports meet logic with no buffer or pad between: cfg_enable, cfg_run, ...
   FAIL  slack        32 of 36 items passed
     fail setup/func/SS: -0.00042 ns, ft_in_data[351] to u_feedthrough.out_data[351]/D
     fail hold/shift/SS: -0.042583 ns, scan_in[4] to u_line_dir.g_line[11].addr_line_n_q[7]/SI

Each has its own cause:

* The upper nets of the ``scan_en`` tree span the partition, and the stitch
  script had set them ``dont_touch``, so repair never buffered them. The tree
  is now left to repair.
* The flow put no buffer on the ports. Placement now runs ``buffer_ports``
  with BUFx2, named because the smallest buffer of the libraries is a hold
  cell (HB1xp67), which the first try picked.
* The scan inputs' budget counts from the mean clock arrival, and the first
  flop of each chain sees its clock later than that by the derate of its
  285 ps clock path. The flow times the functional mode only, where
  ``scan_in`` is held, so hold repair never saw the path. Each scan input now
  passes two HB4xp67 delay cells (about 140 ps at SS, 70 at FF).
* The setup miss of 0.4 ps on one feedthrough input is within the difference
  between the flow's extraction and sign-off's.

The delay cells were first removed by repair, which sees them as buffers, and
five scan inputs still missed. They are now ``dont_touch``. The same sign-off
run on the rebuilt partition (6_final +6.6 ps setup, +11.2 ps hold) gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed

.. table:: Partition sign-off items before and after the fixes

   ==========================  ============  ======
   Item                        First route   Now
   ==========================  ============  ======
   electrical                  6 of 13       13 of 13
   slack                       32 of 36      36 of 36
   worst slew (scan_en tree)   0.470 ns      within limits
   ports without a buffer      40            0
   shift hold at SS            -42.6 ps      met
   ==========================  ============  ======

Top level
=========

The top's tree drove the partitions' ``clk`` pins as sinks with the insertion
delay of their views. The partition pins were clocked 272 to 314 ps after the
root at SS (153 to 175 ps at FF), with the top's registers at a mean of
588 ps (325 ps at FF). With a partition mean latency of about 254 ps at SS,
their registers came about 40 ps before the top's, over the 30 ps that the
budgets allow. The top clock balance record follows that up.

.. table:: ``opuwo_wdb`` on the routed partition's views (SS setup, FF hold)

   ======================  ==========  ==========  =========  ==========
   Stage                   Setup WNS   Setup TNS   Hold WNS   Violations
   ======================  ==========  ==========  =========  ==========
   3_place (ideal clocks)  +139.0 ps   0           -6.0 ps
   4_cts                   +8.7 ps     0           +10.0 ps
   5_1_grt                 -2.8 ps     -5.5 ps     +10.3 ps
   6_final                 +9.3 ps     0           +14.7 ps   0
   ======================  ==========  ==========  =========  ==========

The global route began with 1,885 tracks of overflow and cleared it. After
the repair on extracted wires 18 pins were at or over a slew or load limit,
which the top's sign-off has still to judge.

Not checked
===========

The top's sign-off was not run, and neither level was checked for DRC or LVS.
The clocks check of the partition's sign-off had not ended when this record
was written.
The timing of both levels rests on the SRAM's typical view, and the top's on
the partition's timing views, so it is an estimate until flat timing is run.
