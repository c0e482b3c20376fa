=====================================
Flat timing and the partition budgets
=====================================

Flat timing (``make -j2 flat-timing``) was run four times on layouts of
this round, all built with the partition's own SRAM grid: on commit 2b9cc83,
on commit cc7e790 after the func budgets below were widened, on the partition
of commit ad323fc with the top of commit 797fa9c after the shift budgets were
widened too, and on the same partition with the final top (commit d16696c).
Every slack of every run is positive at SS and FF in both modes. The last run
passes: every port is within its budget in all four placements.

First run: eight ports over budget
==================================

.. code-block:: text

   Port             Dir     Check  Margin  Placement  Session   Worst bit            Flat     Alone
   scan_out         output  setup  -290.2  u_chan0    SS shift  scan_out[4]          5174.92  5465.12
   phy_wrdata       output  setup  -75.7   u_chan2    SS func   phy_wrdata[124]      363.03   438.75
   phy_wrdata_mask  output  setup  -75.2   u_chan2    SS func   phy_wrdata_mask[26]  363.53   438.75
   phy_wrdata_en    output  setup  -73.6   u_chan2    SS func   phy_wrdata_en        365.11   438.75
   evt_offer        output  setup  -65.0   u_chan3    SS func   evt_offer            443.71   508.75
   cs_offer         output  setup  -44.6   u_chan2    SS func   cs_offer[17]         240.52   285.12
   rst_n            input   setup  -31.1   u_chan1    SS func   rst_n                453.40   422.34
   evt_merge        output  setup  -22.1   u_chan3    SS func   evt_merge            486.68   508.75

Each of these ports leaves or enters a register of the partition with 215 ps
or more to spare, so its budget was set to the flat figure with about 20 ps of
margin (commit 5b4dd0b): ``rst_n`` 450 ps, ``evt_*`` 540, ``cs_offer*`` 750,
``phy_wrdata*`` 620, and ``scan_out`` 4.85 ns in the shift mode. The
partition port budgets document holds the derivation.

Second run: func budgets hold, eight shift-mode checks miss by 13 ps or less
============================================================================

.. code-block:: text

   Session   Setup WNS  Setup TNS  Hold WNS  Hold TNS
   SS func   +10.8      +0.0       +26.1     +0.0
   SS shift  +123.8     +0.0       +26.1     +0.0
   FF func   +224.5     +0.0       +10.4     +0.0
   FF shift  +577.8     +0.0       +10.4     +0.0

   Port             Dir     Check  Margin  Placement  Session   Worst bit          Flat     Alone
   cs_offer_ready   input   hold   -13.0   u_chan2    SS shift  cs_offer_ready     -33.27   -20.27
   phy_alert        input   hold   -5.5    u_chan2    SS shift  phy_alert          -25.74   -20.27
   scan_in          input   setup  -2.8    u_chan3    SS shift  scan_in[7]         4523.07  4520.27
   cs_launch_line   input   hold   -1.4    u_chan2    SS shift  cs_launch_line[2]  -21.66   -20.27
   cs_launch_valid  input   hold   -1.1    u_chan2    SS shift  cs_launch_valid    -21.40   -20.27
   cs_offer         output  hold   -0.9    u_chan3    SS shift  cs_offer[39]       6.72     5.78
   cs_offer_valid   output  hold   -0.8    u_chan3    SS shift  cs_offer_valid     6.55     5.78
   cs_launch_burst  input   hold   -0.6    u_chan2    SS shift  cs_launch_burst    -20.91   -20.27

   68 other port checks keep at least 11.3 ps.

Every func-mode budget held in all four placements. The remaining misses
were hold budgets of the shift mode at SS, where the near partitions' mean
clock arrival (504 and 506 ps) was up to 17 ps later than the top's (490 ps),
so the top's link and alert inputs arrived up to 13 ps before the partition's
mean edge, against the shift budget's minimum of 0. These inputs now have a
minimum of -20 ps in both modes (the func mode had it for ``cs_offer_ready``
already), against which the partition's flow repairs hold, and ``scan_in``
4.55 ns (commit ad323fc).

Third run: four func-mode outputs of the east near partition miss
===================================================================

.. code-block:: text

   Session   Setup WNS  Setup TNS  Hold WNS  Hold TNS
   SS func   +10.8      +0.0       +21.9     +0.0
   SS shift  +90.3      +0.0       +21.9     +0.0
   FF func   +234.2     +0.0       +10.2     +0.0
   FF shift  +562.4     +0.0       +10.2     +0.0

   Port             Dir     Check  Margin  Placement  Session  Worst bit            Flat    Alone
   phy_wrdata       output  setup  -45.0   u_chan2    SS func  phy_wrdata[279]      301.45  346.44
   phy_wrdata_en    output  setup  -19.3   u_chan2    SS func  phy_wrdata_en        327.18  346.44
   phy_wrdata_mask  output  setup  -18.4   u_chan2    SS func  phy_wrdata_mask[23]  327.99  346.44
   cs_offer         output  setup  -15.3   u_chan2    SS func  cs_offer[31]         192.77  208.10

   72 other port checks keep at least 6.8 ps.

The shift budgets held. The PHY and link outputs of the east near partition
needed up to 45 ps more than their budgets on that top, because the top's
repair puts a different number of cells on those wires in each layout.

Final layouts: every budget holds
=================================

.. code-block:: text

   Session   Setup WNS  Setup TNS  Hold WNS  Hold TNS
   SS func   +10.8      +0.0       +22.4     +0.0
   SS shift  +125.8     +0.0       +22.4     +0.0
   FF func   +233.6     +0.0       +10.2     +0.0
   FF shift  +583.5     +0.0       +10.2     +0.0

   Every port is within its budget.
   76 other port checks keep at least 2.2 ps.
   flat timing: PASS

On the final top the same outputs are within budget, but the smallest margin
is 2.2 ps, and the third run shows that a new top layout can move them by
tens of picoseconds. The partition keeps 346 ps on the PHY outputs and 208 ps
on ``cs_offer``, so the next partition layout should take the third run's
figures into the budgets.

.. table:: Mean clock arrival at the registers, second run (ps)

   ========  =====  =======  =======  =======  =======  ======
   Session   Top    u_chan0  u_chan1  u_chan2  u_chan3  Spread
   ========  =====  =======  =======  =======  =======  ======
   SS func   489.6  484.8    504.2    506.2    482.8    23.5
   FF func   272.1  268.6    279.9    279.6    267.5    12.4
   ========  =====  =======  =======  =======  =======  ======
