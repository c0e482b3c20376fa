==========================
Ingress and launch latency
==========================

The testbench's workload run measures the block's ingress latency on each
channel and its launch latency, on the RTL at a 1.0 ns clock. This run repeated
it through the sign-off command at both levels on commit 06c99a4
(``06c99a4518ac36670021a20da28aea42fe6c546d``) on 2026-12-21. The tree had no
uncommitted change in ``rtl/`` or ``tb/``. Uncommitted edits to documents,
constraints, the partition's port budgets and the sign-off's pending list were
present, none of which the testbench reads. The RTL has not changed since the
final partition (commit ad323fc), and the testbench has changed since then only
outside its measurement code, so the figures are those of the final layouts'
RTL.

How the testbench measures
==========================

In the workload run both network ports offer a beat in every cycle, each a new
line with every byte enabled. In cycle *n* port 0 sends to channel *n* mod 4 and
port 1 to channel (*n* + 2) mod 4, so the two port heads never target one
channel in the same cycle. The command schedulers accept every offer at once
and, once six strobes are pending on a channel, strobe a burst in every cycle.
No PHY alert is raised. After 400 cycles of traffic the testbench measures for
2,000 cycles, in which both ports took a beat in every cycle (4,000 beats,
``ingress_gbps`` 128.00).

Ingress latency is counted in ``clk`` edges from edge 0, the edge that ends the
cycle in which ``nwN_valid`` and ``nwN_ready`` are both 1 and loads the port
register, to the edge at which the beat is written into its channel's line
store. A beat taken in cycle *n* with a latency of *L* is therefore written at
the edge that ends cycle *n* + *L*. The SRAM model records every write with its
edge, and the testbench matches each write to the older of the two ports' first
beats in flight to that channel whose data the write carries. Only beats taken in the measured cycles count, and
the few beats whose write lands after those cycles end are left out. The
testbench keeps the worst latency of each channel over the beats of both ports
together and prints it as ``ingress_latency_chC_cycles``. It prints no mean and
does not separate the two ports. ``ingress_latency_cycles`` is the worst of the
four channels.

Launch latency is counted in ``clk`` cycles from the cycle in which
``csC_launch_valid`` is 1 with a valid launch to the cycle in which its burst is
on the PHY bus with ``phyC_wrdata_en`` at 1. For every valid launch the
testbench's channel model takes the first unclaimed cycle with
``phyC_wrdata_en`` at 1 and fails the run unless it comes exactly 5 cycles after
the strobe and carries the model's data, CRC and mask. ``launch_latency_cycles``
is the worst over all four channels and the whole workload run, including the
first 400 cycles and the drain. The workload run prints the figure, but the
check of 5 cycles runs in all eleven runs of the testbench. Launch errors drive
no burst and are not counted.

Command
=======

These are the two commands of ``make bench``, each with its own output folder:

.. code-block:: sh

   signoff run -j 4 signoff/opuwo_wdb.toml --only lock,design,bench --out build/latency/opuwo_wdb
   signoff run -j 4 signoff/wdb_chan.toml --only lock,design,bench --out build/latency/wdb_chan

The partition's bench compiles the same top-level testbench around all four
partitions, so both runs simulate the same RTL and printed the same figures.
The simulator is the one that the sign-off command runs (Verilator 5.046), with
zero delays. The runs took 138 s and 126 s. Both passed ``lock``, ``design`` and
``bench``, and all eleven testbench runs of each passed. From the workload log
of the top's run (``bench/run.test=workload.log``):

.. code-block:: text

   FIGURE ingress_latency_ch0_cycles 5
   FIGURE ingress_latency_ch1_cycles 4
   FIGURE ingress_latency_ch2_cycles 4
   FIGURE ingress_latency_ch3_cycles 5
   FIGURE ingress_gbps 128.00
   FIGURE channel_drain_gbps 32.00
   FIGURE ingress_latency_cycles 5
   FIGURE launch_latency_cycles 5
   workload: 2579 cycles, 4800 SRAM writes, 0 errors
   BENCH PASS

Results
=======

.. table:: Latency in ``clk`` cycles, worst over the measured beats or launches

   ==================  ============  =========  ========  =====
   Figure              Instance      Partition  Measured  Limit
   ==================  ============  =========  ========  =====
   Ingress, channel 0  ``u_chan0``   far        5         6
   Ingress, channel 1  ``u_chan1``   near       4         6
   Ingress, channel 2  ``u_chan2``   near       4         6
   Ingress, channel 3  ``u_chan3``   far        5         6
   Ingress, worst      all           far        5         6
   Launch, worst       all           all        5         7
   ==================  ============  =========  ========  =====

The limits are the specification's (*Opuwo-WDB specification*, section
Targets). Each figure covers both network ports. The near channels' 4 and the
far channels' 5 are the edges that *Opuwo-WDB interface*, section Network write
ports, gives for a beat that does not wait at the crossbar, so no measured beat
waited. The launch figure is the *c* + 5 of the same document's section
Launches. The figures equal those already quoted for the final partition's
whole sign-off (commit ad323fc).

What the figures do not cover
=============================

* They are cycle counts of the RTL with zero delays. They are the same at every
  corner as long as the layout meets timing at 1.0 GHz, which sign-off checks
  on its own, and they hold no clock or port delay in ps.
* The gate-level runs were not part of these runs, so the netlists' cycle
  counts were not compared with the RTL's.
* The sign-off's ``goals`` check, which judges both figures against their
  limits at the top level, was not among the checks run. The comparison in the
  table was made by hand.
* The workload never lets the two port heads target one channel in the same
  cycle, and in the measured cycles no head waited for a credit either, as the
  figures show. A head that loses the crossbar or finds no credit waits, so the
  ingress latency under such load is longer and has no fixed bound. The runs that create such waits (random, backpressure, deep)
  measure no latency.
* The testbench keeps only the worst beat of each channel, with both ports
  together, from one seed of the workload.
