=========================
Opuwo-WDB synthesis runs
=========================

The first synthesis of both levels was at full size with ``LINES`` = 64, against the
functional constraints at the SS corner, with the RVT, LVT and SLVT libraries
and the SRAMs' typical view. You get the netlists, reports and counts with::

    make synth-chan synth-top synth-flat counts
    make equiv-chan

``synth-chan`` builds the partition alone and ``synth-top`` the top with
``wdb_chan`` as a black box. Both are flat and go on to layout. ``synth-flat``
builds the whole design with its modules kept apart, for the counts by unit
only. The counts are in ``runs/cell_counts.csv``.

Cell counts
===========

.. table:: Cells after synthesis, before scan, clock tree and repair

   ===================================  =======  =========  ==========  =====  =======  ======
   Netlist                              Cells    Registers  Area (um2)  SLVT   Plan     Limit
   ===================================  =======  =========  ==========  =====  =======  ======
   ``wdb_chan`` alone                   32,062   7,923      6,832       14.0%  24,000   72,000
   ``opuwo_wdb``, partitions as boxes   22,040   6,275      3,177       0.1%   15,000   45,000
   Whole design, modules kept apart     158,647  37,967     31,400      11.7%  111,000
   ===================================  =======  =========  ==========  =====  =======  ======

The limits are 1.5 times the cells of the locked limits, which sign-off allows
for the synthesized netlist. Both levels are within them, but 34% (partition)
and 47% (top) over the plan, which counts the partition's 3,000 hold buffers
too. Layout adds those and the clock tree, and the scan swap keeps the count.
About a fifth of every level is the inverter after each QN-only flop (6,945
buffers and inverters in the partition).

.. table:: Largest units of one partition (counting run)

   =======================  ======  =========
   Unit                     Cells   Registers
   =======================  ======  =========
   ``u_line_dir``           8,431   3,663
   ``u_burst_pipe``         6,411   955
   ``u_drain_sched``        5,863   582
   ``u_sent_queue``         1,867   938
   ``u_feedthrough``        617     615
   ``u_line_store``         717     1
   partition's own logic    9,841   1,234
   =======================  ======  =========

A channel therefore holds about 33,700 cells in the counting run, and the
top's own logic about 23,100, most of it the crossbar (8,573), the core
configuration and counters (4,828) and the two ingress ports (3,102 each).

Timing at SS
============

The synthesis estimate counts wires, a clock tree and the buffers that layout
will add. By that estimate the partition meets 1000 ps with 19 ps to spare and
the top with 8 ps.

.. table:: Worst paths by the synthesis estimate

   =========  ======================================================================  =====
   Level      Path                                                                    Slack
   =========  ======================================================================  =====
   partition  ``u_line_dir.state_q[26][1]`` to ``u_drain_sched.choice_valid_q``       19 ps
   partition  ``cs_offer_ready`` (600 ps budget) to ``u_line_dir.state_q[18][2]``     22 ps
   partition  ``u_burst_pipe.check_data_q[252]`` to ``u_burst_pipe.phy_wrdata[321]``  23 ps
   top        ``u_core_reset.stage2_q`` to ``u_core_cfg.count_low_q[27]``             8 ps
   top        ``u_ingress1.head_addr_q[1]`` to the enable of ``u_head_gate``          13 ps
   =========  ======================================================================  =====

The timing report of the netlist itself (``paths.txt``) reads much worse,
-637 ps in the partition, because synthesis leaves high-fanout nets unbuffered
for layout::

    713.1   809.4 ^     75   102.5  1447.9  _34992_/A -> Y (INVx1_ASAP7_75t_R) _10762_

Such nets are the partition's ``launch_line_q`` decode and the top's core
reset, which reaches every register with a reset in the top and in four
partitions from one flop. Both should be watched after placement.

Runs that decided something
===========================

The first partition build kept every module apart so that cells could be
counted by unit. Modules that repeat (the 24 encoders of the burst pipeline)
were then built once for all their places, and the estimate missed the clock
by 17 ps on a path across two encoder borders. Building the layout netlist flat
met it, and only the counting run keeps the modules.

.. table:: Partition, modules kept against flat (first RTL)

   =====================  =======  ==============
   Build                  Cells    Estimate
   =====================  =======  ==============
   Modules kept apart     36,039   -17 ps
   Flat                   35,664   +10 ps
   =====================  =======  ==============

The first equivalence run of the current partition failed on ``cs_offer[10]``.
The drain scheduler's source had been saved while synthesis was reading the
RTL, so the reference and the netlist came from different text. A clean
rebuild proved equal.

.. table:: Equivalence of the partition netlist with its RTL

   ======================  ================  ======
   Netlist                 Verdict           Time
   ======================  ================  ======
   Built from older RTL    NOT-EQUIVALENT    3 min
   Rebuilt                 EQUIVALENT        24 s
   ======================  ================  ======

The check holds ``scan_en`` at 0 and takes the reference's open values as
don't-care, because the partition's reference has an ``x`` constant.

Not run or not checked
======================

* The top's netlist and the counting netlist were not checked for
  equivalence.
* Hold is not timed in synthesis. The SRAM inputs' hold buffers are not in the
  counts.
* The constraints' check before layout (``signoff run --early``) was run from
  draft sign-off configurations, not the project's. The top's netlist passed
  it, with the partitions as black boxes. The partition's netlist passed every
  item but one: its scan_out false path matches no path until layout stitches
  the chains. ``make early-chan`` therefore judges the placed partition, which
  has not been run yet.

Choice of LINES
===============

``LINES`` sets the partition's size, from 48 to 128. Below 48 a channel cannot
keep its drain rate with a 48-cycle window (DR11 of the design review), and
every step up adds lines to the directory, the ranks and the sent queue. The
planned partition is 24,000 placed cells with its hold buffers.

.. table:: Partition cells against LINES (``make synth-chan``)

   =====  ======  ==============================================  ==============
   LINES  Cells   RTL                                             Estimate slack
   =====  ======  ==============================================  ==============
   64     32,062  first partition RTL                             +19 ps
   48     25,382  same RTL, LINES = 48                            +6 ps
   48     27,161  drain order fixed (round robin, rank compare)   -34 ps
   =====  ======  ==============================================  ==============

48 comes nearest the plan, so ``LINES`` is 48. The partition is still over the
plan: 27,161 cells after synthesis and 36,813 placed on the routed layout of
the last RTL, 5,040 of them hold buffers. The largest units at 48 lines are
the burst pipeline (6,356 cells, fixed by the burst width) and the drain
scheduler (5,891). No function was cut or padded to reach the plan. The counts
by unit are in ``runs/cell_counts.csv``, which ``make counts`` writes.
