====================================
Opuwo-WDB partition port budgets
====================================

One master of ``wdb_chan`` is placed four times: near and far from the spine,
in R0 on the west and MY on the east. Its constraints
(``constraints/wdb_chan.func.sdc`` and ``constraints/wdb_chan.shift.sdc``)
give every port one budget, an input or output delay counted from the mean
clock arrival at the partition's registers. This document derives each budget
from the top's floorplan so that it holds in all four placements. Flat timing
across both levels, with extracted parasitics at SS and FF in both modes, is
what finally proves them.

How a budget is built
=====================

For an input, the budget is the latest time after the mean clock edge at which
the top can deliver the signal to the partition pin. For an output, it is the
time before the next edge that the top needs from the pin onward, its capturing
register's setup included. In both cases you take the top's worst path over the
four placements and add:

* the 5% late derate that sign-off applies to every cell and wire,
* 30 ps for the difference between the mean clock arrival at the top's
  registers and at the partition's registers, which the top's clock tree must
  keep at every corner,

then round up to leave some margin. The partition keeps what is left of the
1000 ps period, less the 30 ps setup uncertainty. The top's own ports have the
specification's budgets (network 450 ps, PHY output and alert 400 ps,
command-scheduler link 500 ps), and a partition port that faces a top port
inherits that budget plus the top's port buffer.

Floorplan used
==============

The sizes are those of the *Opuwo-WDB specification*, section Floorplan.

.. table:: Distances on the worst path of each interface

   =============================================  ==========  ==========================================
   Path                                           Length      Route
   =============================================  ==========  ==========================================
   Spine register to the spine's edge             100 um      37.5 um across, up to 62.5 um along
   Spine edge to a far partition's inner edge     144 um      over the near partition (132 um) in the
                                                              reserved M6 bands, and the 12 um channel
   Crossbar register to a near partition's pin    140 um      inside the spine half by that partition
   Near ``ft_out_*`` to far ``in_*``              15 um       straight across the channel
   Top port to a ``cs_*`` or ``phy_*`` pin        20 um       north strip (8 um) or south strip (4 um),
                                                              with the port above or below its pin
   =============================================  ==========  ==========================================

R0 and MY placements are mirror images about the spine, so every distance is
the same on both sides. Far placements are the worst for every signal that
flies over the near partition (``rst_n``, ``cfg_*``, ``evt_*``, ``in_credit``
and ``scan_*``). Near placements see the crossbar directly and far ones see the
near partition's feedthrough register, so ``in_*`` is derived for both.

Delays used
===========

The cell delays were timed in OpenSTA on the kit's SS RVT libraries, with each
wire's capacitance as load. Wire delay is the Elmore delay of the wire on M6
(11.9 ohm/um, 0.176 fF/um) into its load pin.

.. table:: Cell and wire delays at SS

   ===========================================================  ========
   Element                                                      Delay
   ===========================================================  ========
   DFFHQNx1 clock to QN                                         71 ps
   BUFx4 driving 100 um of spine wire (19 fF)                   76 ps
   BUFx4 driving 140 um from a crossbar register (26 fF)        83 ps
   BUFx8 at the spine's edge driving 144 um (26 fF)             74 ps
   BUFx4 in the channel driving the far pin (2 fF)              53 ps
   BUFx4 in the channel driving 144 um toward the spine         79 ps
   BUFx4 port buffer into the partition pin (5 fF)              48 ps
   BUFx4 port buffer driving the 10 fF port load                56 ps
   Wire of 100, 140 and 144 um                                  11, 22, 23 ps
   Event register's reset gate and setup (top RTL, estimate)    63 ps
   Credit sum of 7 bits and setup (top RTL, estimate)           148 ps
   DFFHQNx1 clock to QN at FF (for hold)                        42 ps
   ===========================================================  ========

Every fly-over signal needs one repeater in the channel at the far
partition's inner edge and one at the spine's edge. The top cannot buffer over
the near partition, which is a hard block.

Functional mode budgets
=======================

.. table:: Budgets of ``wdb_chan`` in the func mode (ps, max; every min is 0 but ``ft_out_*``)

   =====================================  =====  =============================================  ===========  ======  ========
   Ports                                  Dir    Top's worst path                               With derate  Budget  Left in
                                                                                                and skew             partition
   =====================================  =====  =============================================  ===========  ======  ========
   ``rst_n``                              in     spine register, 3 buffers, 249 um: 308;        431          450     370
                                                 flat: 431
   ``cfg_*``                              in     as ``rst_n``; routed: 369                      369          550     420
   ``in_*``, ``ft_in_*`` (near)           in     crossbar register, buffer, 140 um: 176         215          600     370
   ``in_*`` (far)                         in     near ``ft_out_*`` at 470, 15 um: 472           502          600     370
   ``ft_out_*``                           out    15 um to the far ``in_*``                      502          500     470
   ``evt_*``                              out    2 buffers, 244 um: 189, event register: 63;    515          540     420
                                                 routed: 418; flat: 515
   ``in_credit``                          out    2 buffers, 244 um: 189, credit sum: 148;       672          750     220
                                                 routed: 672
   ``cs_offer_ready``                     in     top's 500, port buffer and 20 um: 48           580          600     370
   ``cs_launch_*``                        in     as ``cs_offer_ready``; routed: 647             647          700     270
   ``cs_offer_valid``, ``cs_offer``       out    top's 500, port buffer and 20 um: 56;          725          750     215
                                                 routed: 642; flat: 725
   ``phy_alert``                          in     top's 400, port buffer: 48; routed: 537        537          600     370
   ``phy_wrdata*``                        out    top's 400, port buffer: 56; flat: 596          596          620     340
   =====================================  =====  =============================================  ===========  ======  ========

The derate applies to the top's own delay, not to the budget of a top port.
For the far ``in_*``, the near partition's ``ft_out_*`` budget of 500 ps means
that the near partition drives the pin by 1000 - 500 - 30 = 470 ps after its
mean clock edge. The channel wire adds about 1 ps, and the far partition's
clock may come up to 30 ps earlier, so the data is at the far pin by 502 ps,
within its 600.

The first budgets were derived before any layout. Flat timing of the first
routed top (the flat timing run record) found twelve ports over them, most by
hold cells that the top's repair put on the link and PHY wires and by the
credit sum, a chain of full adders. Where the partition's side of such a port
is only a register and a buffer, the budget now gives the top what the routed
top needed, with some margin: ``cfg_*``, ``evt_*``, ``in_credit``,
``cs_launch_*``, ``cs_offer*`` and ``phy_alert``. ``rst_n`` and
``cs_offer_ready`` feed logic inside the partition and keep their budgets.

Flat timing of the second routed top, on the partition with its own SRAM
grid, found eight ports over these budgets by 22 to 76 ps in the func mode,
again by the top's hold cells on the PHY and link wires and by the long
reset and event wires of the far partitions, and ``scan_out`` over its shift
budget by 290 ps. Each of them now has the flat figure in the table above
with about 20 ps of margin, and the partition keeps 215 ps or more on each.

The tightest budgets are those of the command-scheduler link (20 ps of margin
in on ``cs_offer_ready``), because the link's outside budget takes half the
period. Should the top
use a port order that does not follow the mirrored pin order, the lateral wire
would cost about 40 ps and break them.

Hold
====

Every minimum is 0 but those of the link inputs, the alert and the
feedthrough, so the top must deliver no other input before the partition's
mean clock edge and the partition must change no output before it.
``cs_offer_ready``, ``cs_launch_*`` and ``phy_alert`` have a minimum input
delay of -20 ps in both modes, because flat timing found the near partitions'
registers up to 12.5 ps later than the top's at FF and 17 ps later at SS, and
these ports' paths from the top's registers are short. The other exception is ``ft_out_*``, whose minimum output delay is -30 ps: no bit may
change until 30 ps after the near partition's mean clock edge. A far partition
whose clock comes up to 30 ps later than the near one's then still holds its
``in_*`` registers. The flop's own clock-to-output delay at FF (42 ps) covers
this without hold buffers.

Shift mode budgets
==================

The top gives every port 4 ns of the 10 ns shift period. The worst top path to
or from a far partition is that of the configuration inputs with a port buffer
in place of the register (237 ps, 279 ps with derate and skew) or that of the
events with an output port buffer at the end (245 ps, 287 ps). Every port of
the partition therefore gets 4.5 ns in the shift mode, with a minimum of 0
(``ft_out_*`` keeps its -30 ps, and the link inputs and the alert their
-20 ps). ``scan_in`` gets 4.55 ns and ``scan_out`` 4.85 ns, because a far
partition's chain ends cross the near partition to the scan ports beside the
spine, which took 790 ps in flat timing of the second routed top, and the
chain starts 20 ps more than 4.5 ns in the third.

Conditions on the top
=====================

The budgets hold only if the top keeps to these conditions. Flat timing across
both levels checks all of them.

* The mean clock arrival at the top's registers and at each partition's
  registers differ by at most 30 ps at every corner, and so do the means of the
  near and far partition on each side.
* Each fly-over signal has a repeater in the channel at the far partition's
  inner edge and one at the spine's edge.
* Every ``csC_`` and ``phyC_`` port lies within 20 um of its partition pin, so
  the east partitions' ports follow the mirrored pin order.
* Each crossbar output register lies in the spine half next to its partition.
