==================================================
Top placement on the partition's clock-tree views
==================================================

This run took ``wdb_chan`` through its clock tree and placed ``opuwo_wdb`` on
the partition's abstract and timing views, with the committed constraints of
both levels. The raw resets now have their zero input delay in
``constraints/opuwo_wdb.async.sdc``, so the top reads its constraint files
unchanged and passes the check that every endpoint is constrained.

The partition's SRAM clock pins were taken off the clock net before the tree
was built and were then hung on the nearest ungated leaf net of the register
tree, one pin to a leaf (9 SRAMs, 18 pins, 18 to 49 um from the leaf buffer).
Each corner's view (slow, typical, fast) was written in a session of its own
from ``4_cts``, with the constraints read without their ``set_driving_cell``
lines. The top was run with ``make top-place CHAN_VIEW_STAGE=4_cts``.

Results
=======

.. table:: Setup at SS and hold at FF, placement estimates of the wires

   =========================  ==========  ==========  ========  ===========  =========================
   Stage                      Setup WNS   Setup TNS   Hold WNS  Utilization  Clocks
   =========================  ==========  ==========  ========  ===========  =========================
   ``wdb_chan`` 4_cts         +26.3 ps    0           +10.0 ps  56%          243 to 261 ps, skew 18 ps
   ``opuwo_wdb`` 3_place      +151.7 ps   0           -6.0 ps   83%          ideal
   =========================  ==========  ==========  ========  ===========  =========================

The top's utilization counts the four partitions as macros. Its routability
estimate after placement found no congestion. The hold misses are on the
ingress buffers (``u_ingress1.tail_data_q[452]``, -5.6 ps) with ideal clocks,
and are left to the repair after the top's tree.

.. code-block:: text

   u_core_cfg.count_high_q[367]/D          927.42  775.72  151.70 (MET)   clk, worst
   u_chan0/cs_offer_ready                  694.20  523.77  170.43 (MET)   into a partition
   u_crossbar.g_channel[3].credit_q[4]/D   928.79  749.31  179.48 (MET)   from a partition
   u_core_cfg.snapshot_q[1]/D              967.58  793.58  174.00 (MET)   crossing, 1 ns bound

The worst top path is the carry chain of the 64-bit event counters in
``u_core_cfg``, from ``event_q[22]`` through 13 OR gates to
``count_high_q[367]``. The partition's timing view carries its own clock
latency (about 240 ps of ``max_clock_tree_path`` at SS), so with ideal clocks
at the top the paths into a partition read that much too early and the paths
out of it that much too late. Both come right once the top's tree is balanced
against the partitions' insertion delay.

Mean clock arrival read before the wires
========================================

The first global route of the partition after this tree missed setup by
21 ps, on ``cs_offer_ready`` to ``u_line_dir.open_count[2]``. The path
report showed the input delay counted from a clock latency of 347 ps, while
the capturing register's clock came at 245 ps:

.. code-block:: text

   347.37  347.37   clock network delay (propagated)
   600.00  947.37 v input external delay
   ...
   245.19 1245.19   clock network delay (propagated)
   -21.00   slack (VIOLATED)

The constraints take the register nearest the mean clock arrival as the
reference pin of every port delay when they are read. The stages read them
before any wire was estimated, when the mean was 167 ps and the register
nearest it was one behind a clock gate (``wr_data_n_q[109]``). Over the
global route's wires the mean is 285 ps and that register lies far from it,
so every port budget lost about 60 ps. The clock-tree, global-route, final
and view stages now estimate or extract the wires first and read the
constraints after, and the global-route stage reads them again once the
clock nets are routed.

.. table:: ``wdb_chan`` before and after the fix (SS setup, FF hold)

   =======================  ===========  ===========
   Figure                   Before       After
   =======================  ===========  ===========
   4_cts setup WNS          +20.2 ps     +26.3 ps
   5_1_grt setup WNS        -21.0 ps     +8.4 ps
   5_1_grt setup TNS        -113 ps      0
   5_1_grt hold WNS         +10.0 ps     +10.1 ps
   =======================  ===========  ===========

Not checked
===========

The top's figures rest on the partition's views from its clock tree, not
from its routed layout, and on the SRAM's typical view, so they are
estimates. The top was not timed flat, and its clocks were ideal.
