=======================================
Routing margins and held-input buffers
=======================================

After the first route, both levels met setup and hold in the flow's own
timing, but sign-off of slack and electrical limits found the gaps below.
This record covers the builds that closed them. The partition's figures are
from ``signoff run signoff/wdb_chan.toml --only slack,clocks,electrical``, the
top's from ``--only slack,electrical``.

Top slew and an unbuffered scan input
=====================================

The top's first sign-off passed slack (setup +50.4 ps, hold +12.1 ps) but not
the electrical limits:

.. code-block:: text

   fail slew/func/SS: 12 pins over; worst u_core_cfg.count_low_q[430]/SE 0.3216 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[12]

The ``scan_en`` tree met its limit with 1.6 ps to spare in the flow and missed
it by as much in sign-off, and ``scan_in[12]`` runs straight from the port to a
partition pin. ``buffer_ports`` leaves out inputs held by case analysis, and
repair had buffered all the other scan inputs.

Every repair of slew and load now keeps 10% of each limit in hand, and a new
step puts a BUFx2 on every input that still drives anything other than
buffers. Put in at placement, that step drove whole long wires from the port
and broke the limit by up to 159 ps on 19 pins:

.. code-block:: text

   load_slew12150/A          0.320000    0.479149   -0.159149 (VIOLATED)
   scan_in_31__input6055/Y   0.320000    0.472312   -0.152312 (VIOLATED)

Repair does not buffer nets held by case analysis once they are driven by a
cell, so the step now runs in the global-route stage, after repair has
buffered the long scan inputs against the port's driver. There it found two
short ones. The same step had also put a buffer in front of the partition's
``scan_en`` tree, whose two top buffers then saw 0.347 ns of slew. An input
that drives only buffers is now left alone.

Partition setup after the margins
=================================

With the slew and load margins, the partition's routed repair ended at
+0.6 ps of setup on ``ft_in_data[1]``. The first sign-off had read the same
kind of path 6 ps slower than the flow (flow +5.6 ps, sign-off -0.4 ps on
``ft_in_data[351]``), so the routed repair now keeps 10 ps of setup in hand.

.. table:: Final figures (SS setup, FF hold)

   ==========================  ==================  ==================  ==================
   Figure                      ``wdb_chan``        ``wdb_chan``        ``opuwo_wdb``
                               without setup       final               final
                               margin
   ==========================  ==================  ==================  ==================
   6_final setup WNS           +0.6 ps             +10.8 ps            +49.6 ps
   6_final hold WNS            +12.4 ps            +12.2 ps            +11.7 ps
   Router violations           0                   0                   0
   Sign-off slack                                  36 of 36            36 of 36
   Sign-off electrical                             13 of 13            13 of 13
   Sign-off clocks                                 7 of 10             not run
   ==========================  ==================  ==================  ==================

Each partition rebuild after the last change came out byte for byte the same
(``6_final.def``), because the partition's own inputs drive only buffers.

Clock checks of the partition
=============================

The clocks check, which took 27 minutes, failed on the final partition:

.. code-block:: text

   FAIL  clocks       7 of 10 items passed, 1635 s
     fail port_skew/func/SS/clk: 0.054827 ns (at most 0.05), u_drain_sched.cs_offer[20]/CLK at 0.3092,
          mean 0.2544; 51 of 2086 port registers over
     fail slew/func/TT: 61.459 ps (at most 60), u_line_dir.state_q[40][2]/CLK; 3 of 6675 pins over

At TT and FF every port register lies within 34 ps of the mean. At SS, 51 of
them (``cs_offer`` among them) are clocked up to 55 ps after it, against a
limit of 50 ps, and three register clock pins end 1.5 ps over the 60 ps slew
limit at TT. Both worst pins sit on leaf nets that also carry an SRAM clock
pin: ``cs_offer[20]`` on ``clknet_leaf_71_clk`` with bank 7's ``wclk``, and
``state_q[40][2]`` on ``clknet_leaf_58_clk`` with bank 3's ``rclk``. Each SRAM
pin was hung on the nearest ungated leaf after the tree was built, 18 to
49 um from its buffer, and that wire and pin load slow the whole leaf.

Neither was repaired in this round. The next step is to give the SRAM pins
leaf buffers of their own, driven from the level above the leaves and placed
by the SRAMs, so that no register leaf carries them. The whole check takes
about half an hour, so a fix has to be judged with it run in the
background.

Not checked
===========

The top's clocks check, and every check other than slack, clocks and
electrical on either level, were not run. The top's figures rest on the
partition's timing views and the SRAM's typical view.
