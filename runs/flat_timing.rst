===============================
Flat timing of both levels
===============================

This run timed ``opuwo_wdb`` flat on the final netlists of both levels, with
each level's parasitics extracted from its final DEF and the partition's read
into all four placements (``make -j2 flat-timing``, 78 s). It was run on two
builds of the top: first the one routed before the top's last build, then the
last. Every slack of the last build is positive at SS and FF in both modes,
but twelve port checks are over the partition's budget in at least one
placement, so the check fails.

Slack
=====

.. table:: Whole design (ps)

   ========  =========  =========  ========  ========
   Session   Setup WNS  Setup TNS  Hold WNS  Hold TNS
   ========  =========  =========  ========  ========
   SS func   +17.2      0          +29.4     0
   SS shift  +155.3     0          +29.9     0
   FF func   +218.1     0          +12.2     0
   FF shift  +595.0     0          +12.2     0
   ========  =========  =========  ========  ========

.. table:: Worst slack of the paths across each partition's edge, func mode (ps)

   =======================  ========  ========  =======  =========  ========
   Placement                Session   In setup  In hold  Out setup  Out hold
   =======================  ========  ========  =======  =========  ========
   u_chan0, west far R0     SS func   +52.8     +29.4    +129.6     +126.3
   u_chan0, west far R0     FF func   +221.3    +34.8    +308.6     +35.4
   u_chan1, west near R0    SS func   +46.4     +34.2    +119.0     +74.6
   u_chan1, west near R0    FF func   +222.8    +31.8    +318.6     +52.4
   u_chan2, east near MY    SS func   +49.9     +29.7    +98.7      +72.6
   u_chan2, east near MY    FF func   +223.7    +30.5    +292.7     +33.2
   u_chan3, east far MY     SS func   +45.3     +35.0    +105.8     +72.0
   u_chan3, east far MY     FF func   +218.1    +36.8    +299.7     +29.2
   =======================  ========  ========  =======  =========  ========

In the shift mode every boundary path has at least 5,198 ps of setup slack and
29.8 ps of hold slack. The worst boundary paths are the command-scheduler
link, ``csN_offer_ready`` into ``open_count`` (setup) and into
``cs_offer_valid`` (hold). Inside each placement the worst register-to-register
path is the partition's own, with the same slack as the partition alone
(+17.2 ps setup at SS, +12.2 ps hold at FF), so the top's clock tree changes
nothing inside the partition.

The mean clock arrivals of the top's registers and the four placements' lie
within 23.4 ps of each other at SS and 12.5 ps at FF, inside the 30 ps that
the budgets allow.

Budgets
=======

Each pin of a placement was measured against the partition's mean clock
arrival and compared with the same pin of the partition timed alone against
its own constraints. These ports are over budget in the last build:

.. table:: Ports over budget (worst placement, ps)

   ==================  =====  ======  =========  ========  ==========================================
   Port                Check  Margin  Placement  Over in   Top's path from or to the pin
   ==================  =====  ======  =========  ========  ==========================================
   in_credit           setup  -221.9  u_chan0    all four  3 buffers and the credit adder, 617 ps
   cfg_enable          setup  -62.9   u_chan3    u_chan3   6 buffers, 2 of them HB1xp67, 369 ps
   cs_launch_line      setup  -46.9   u_chan3    all four  port buffer and 2 to 3 hold cells, 123 ps
   cfg_window          setup  -45.1   u_chan3    u_chan3   as cfg_enable
   phy_alert           setup  -36.6   u_chan1    all four  port buffer and 3 hold cells, 113 ps
   cfg_threshold       setup  -29.3   u_chan0    u_chan0   5 buffers, 325 ps
   cs_offer            setup  -21.7   u_chan2    2 and 3   2 hold cells and port buffer, 111 ps
   evt_merge           setup  -18.2   u_chan0    u_chan0   5 buffers, 3 of them HB1xp67, 344 ps
   cs_launch_valid     setup  -16.0   u_chan1    u_chan1   port buffer and 2 hold cells, 96 ps
   cs_launch_burst     setup  -14.5   u_chan1    u_chan1   as cs_launch_valid
   evt_write           setup  -1.8    u_chan3    u_chan3   as evt_merge
   cs_offer_ready      hold   -0.8    u_chan2    u_chan2   port buffer, 15 ps, at FF
   ==================  =====  ======  =========  ========  ==========================================

The other 64 port checks keep at least 2.3 ps. The credit return is the
largest miss. The budget took 148 ps for the top's credit sum, and the adder
as built is a ripple of full adders behind the buffered wire from the far
partition:

.. code-block:: text

     93.4  630.2 ^ u_chan0/in_credit[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
     33.7  683.3 v u_chan0/output4051/Y (BUFx2_ASAP7_75t_R)
     39.9  723.2 v rebuffer64/Y (BUFx10_ASAP7_75t_R)
     59.8  872.5 ^ _39670_/SN (FAx1_ASAP7_75t_L)
     62.6 1267.9 ^ _39685_/SN (FAx1_ASAP7_75t_R)
          1300.3   data arrival time
    129.6   slack (MET)

The link and PHY ports miss because the top's hold repair put HB1xp67 delay
cells between the port buffer and the partition pin, where the budgets allow
only the port buffer (48 ps in, 56 ps out):

.. code-block:: text

    500.0 1064.8 ^ input external delay
     32.0 1097.8 ^ input3042/Y (HB1xp67_ASAP7_75t_R)
     31.3 1129.0 ^ hold11320/Y (HB1xp67_ASAP7_75t_R)
     27.8 1156.8 ^ hold19581/Y (HB1xp67_ASAP7_75t_R)
     32.0 1188.8 ^ hold24199/Y (HB1xp67_ASAP7_75t_R)
     52.1 1240.9 ^ u_chan3/input2727/Y (HB1xp67_ASAP7_75t_R)

The configuration and event wires to the far partitions take 325 to 369 ps,
where the budgets estimated 308 ps (configuration) and 252 ps (events), partly
on HB1xp67 cells that the repair used as buffers. The hold miss on
``cs2_offer_ready`` comes from the clock: ``u_chan2``'s registers are the
latest at FF, 12.5 ps after the top's, and the minimum input budget of 0
leaves no room for that.

Earlier build
=============

In the top routed before its last build, three to four hold cells also sat
between ``u_chan1``'s ``cs_offer`` and ``phy_wrdata*`` pins and their ports,
and ten HB1xp67 cells carried ``u_chan0``'s ``scan_out`` to the spine. The
last build has only the port buffer on the PHY outputs (60 ps).

.. table:: Margins of the two builds (worst placement, ps)

   ===================  =====  ========  ==============  ==========
   Port                 Check  Session   Earlier build   Last build
   ===================  =====  ========  ==============  ==========
   in_credit            setup  SS func   -184.6          -221.9
   cs_offer             setup  SS func   -119.3          -21.7
   cfg_timeout          setup  SS func   -111.4          +2.9
   phy_wrdata           setup  SS func   -111.1          +26.8
   scan_out             setup  SS shift  -218.7          +126.1
   cfg_run              setup  SS func   -91.5           +36.8
   Ports over budget                     18              12
   Setup WNS, whole     setup  SS func   +17.2           +17.2
   Hold WNS, whole      hold   FF func   +12.0           +12.2
   ===================  =====  ========  ==============  ==========

Open
====

The budgets are not fixed by this run. Either the top's paths must shrink or
the budgets must move to where the partition has room. The partition's own
share is small on most of the ports that miss: ``in_credit`` leaves a register
and a buffer (about 160 ps of the 520 that it may use), and the configuration
inputs are registered inside with about 250 ps or more to spare. The link and PHY ports have no
such room (the link keeps 20 ps in and 31 ps out), so there the top's hold
cells must go, or the hold need that put them there must be found. The
minimum input budget of 0 takes no account of the top's clock coming before a
partition's at FF.

The parasitics come from the layout tool's extraction. It gave 7 to 9% more
capacitance than the sign-off command's. Couplings between the top's M6 wires
over a partition and the partition's own wires are not counted. The sign-off
of the top on these layouts was not rerun here.
