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
register's setup included. The minimum is the earliest time at which an input
may arrive, or the time until which an output must hold (a negative minimum
output delay holds it past the edge).

The first cut below was derived from the floorplan before any layout, as the
top's worst path over the four placements with the 5% late derate and 30 ps
for the difference of the two levels' mean clock arrivals. The budgets now in
the constraints come from flat timing of two top layouts built from the same
partition with different placement settings (placement density 0.6 and 0.5).
Each port is to keep at least 20 ps under its budget, in both directions, in
every placement of both layouts. Every port does, in both modes. The 20 ps is the margin for the spread between top
layouts, which had moved single ports by up to 45 ps from one top layout to
the next (the flat timing record of the partition budgets). Where the
partition's own path leaves a register with room to spare, the top gets the
margin: the events left their registers with over 230 ps to spare in the
partition of commit 240ddfb and get 20 ps more, and the outputs that the top's short paths need held (events, offer and
write bus) are held past the edge by the partition. The top's own ports have
the specification's budgets (network 450 ps, PHY output and alert 400 ps,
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

.. table:: Budgets of ``wdb_chan`` in the func mode (ps), with the least margin of each port group in flat timing of the two top layouts and the partition's own setup slack at SS

   =====================================  =====  ===========  ==============  ==============  =========
   Ports                                  Dir    Budget       Setup margin    Hold margin     Partition
                                                 (min, max)   (first/second)  (first/second)  slack
   =====================================  =====  ===========  ==============  ==============  =========
   ``rst_n``                              in     0, 450       62.8 / 94.9     63.5 / 64.6     87.0
   ``cfg_*``                              in     0, 620       154.7 / 47.0    28.5 / 29.3     113.7
   ``in_*``, ``ft_in_*``                  in     0, 600       313.3 / 293.7   30.7 / 33.0     14.5
   ``ft_out_*``                           out    -30, 500     183.2 / 183.2   61.6 / 59.6     121.6
   ``evt_*``                              out    -30, 560     149.0 / 169.2   61.8 / 40.5     127.6
   ``in_credit``                          out    0, 790       71.4 / 131.1    39.1 / 31.1     21.1
   ``cs_offer_ready``                     in     -30, 615     68.4 / 68.2     30.1 / 30.4     17.8
   ``cs_launch_*``                        in     -30, 700     156.2 / 155.8   28.6 / 28.7     16.9
   ``cs_offer_valid``, ``cs_offer``       out    -20, 750     153.1 / 156.1   28.1 / 27.9     28.3
   ``phy_alert``                          in     -30, 600     157.4 / 156.9   28.4 / 28.5     74.3
   ``phy_wrdata*``                        out    -20, 620     135.6 / 139.0   34.0 / 33.8     95.6
   =====================================  =====  ===========  ==============  ==============  =========

The margins are the least over the ports of each group, the four placements
and SS and FF in both modes, from ``make flat-timing`` (``FLAT_MARGIN`` = 20)
on the top of commit ac4ca54 (first, density 0.6) and the same top placed at
density 0.5 in a build folder of its own (second). The partition's slack is
the worst setup slack of a path through a port of the group in the partition
alone at SS, on the partition of the same commit. Every port keeps its 20 ps in both
layouts and both modes (the scan ports in section Shift mode budgets).
On the layouts of release 1.0, which ``make signoff`` built at commit
7aafcf9, every port check keeps at least 29.8 ps (``cfg_threshold`` hold in
``u_chan1`` at FF), and the levels' mean clock arrivals lie within 7.7 ps at
SS and 20.1 ps at FF (*Whole sign-off from a clean clone*). On the layouts
of release 1.2 (commit ed1a6e8) every port check keeps at least 23.4 ps
(``scan_in`` hold in ``u_chan1`` at FF in the shift mode, the next being
``cs_offer`` hold at 29.5 ps), and the partitions' mean clock arrivals lie
within 7.9 ps of the top's at SS and 6.8 ps at FF (*Release 1.2*). On the
layouts of 1.5
every port check keeps at least 27.9 ps (``cs_offer`` hold in ``u_chan2`` at
FF in the shift mode), ``rst_n`` keeps 134.3 ps of setup, and the
partitions' mean clock arrivals lie within 2.8 ps of the top's at SS and
6.3 ps at FF (*Drain scheduler restarts and release 1.5*).

Seven groups changed from the budgets before. A far partition's
``cfg_timeout`` took 602 ps in one layout, because the top's repair sizes its
long buffered wire for the view's slack, not for the budget, so the
configuration gets 620 ps, which the partition's registers right behind the
pins afford. ``cs_offer_ready`` was 8.7 ps short in one layout and gets
615 ps, and ``in_credit`` kept 13 ps in another and gets 790 ps. The events,
whose counters sit right behind the spine's edge, needed up to 22 ps of hold
past the partition's mean edge at SS, where the spine's registers were
clocked up to 16 ps after the partitions'. They are held 30 ps past the edge,
and the offer and the write bus, which reach the top's ports through one port
buffer, 20 ps. The link and alert inputs may come 30 ps early (section Hold).

The tightest budgets are those of the command-scheduler link, because the
link's outside budget takes half the period. Should the top use a port order
that does not follow the mirrored pin order, the lateral wire would cost about
40 ps and break them.

Hold
====

Every minimum not named above is 0, so the top must deliver no other input
before the partition's mean clock edge and the partition must change no other
output before it. ``cs_offer_ready``, ``cs_launch_*`` and ``phy_alert`` have a
minimum input delay of -30 ps in both modes, because the far partitions'
registers can be clocked up to 25 ps after the top's at FF and these ports'
paths from the top's ports are short. At -20 ps a far partition's
``cs_offer_ready`` kept only 17.4 ps in flat timing of the shift mode. ``ft_out_*`` must not change until 30 ps
after the near partition's mean clock edge, so that a far partition whose
clock comes up to 30 ps later still holds its ``in_*`` registers. The flop's
own clock-to-output delay at FF (42 ps) covers this without hold buffers.

Shift mode budgets
==================

The top gives every port 4 ns of the 10 ns shift period. The worst top path to
or from a far partition at the first cut is that of the configuration inputs
with a port buffer in place of the register (237 ps, 279 ps with derate and
skew) or that of the events with an output port buffer at the end (245 ps,
287 ps). Every port of the partition therefore gets 4.5 ns in the shift mode,
with a minimum of 0 (``ft_out_*`` and the events keep -30 ps, the offer and
the write bus -20, the link inputs and the alert -30 ps). ``scan_in`` gets
5 ns and ``scan_out`` 4.85 ns, because a far
partition's chain starts and ends cross the near partition to the scan ports
beside the spine.

The top keeps the buffers on the paths from ``scan_in`` and to ``scan_out``
as placement left them, because the functional constraints hold ``scan_in``
constant and cut ``scan_out``, and timing repair would otherwise take those
buffers for cells with slack to spare and shrink them. Through release 1.1
only the ``scan_out`` buffers were kept. The shrunk ``scan_in`` buffers (two
HB1xp67 with 187 and 343 ps of slew on one layout's ``scan_in[30]``) left
``scan_in`` with 17.7 ps of hold into a near partition at a minimum of 0, so
its minimum was -10 ps then. With the buffers kept, the minimum is 0 again.
In flat timing of release 1.2 ``scan_in`` keeps 494.8 ps of setup and
23.4 ps of hold, and ``scan_out`` 415.7 ps and 37.9 ps.

Conditions on the top
=====================

The budgets hold only if the top keeps to these conditions. Flat timing across
both levels checks the first and, through the budgets, the rest.

* The mean clock arrival at the top's registers and at each partition's
  registers differ by at most 30 ps at every corner. The top's clock trunk
  (*Floorplan*, section Clock trees) kept them within 5.6 ps at SS and 21.5 ps
  at FF in the first layout of release 1.0, and within 7.9 and 6.8 ps in
  release 1.2.
* Each fly-over signal has a repeater in the channel at the far partition's
  inner edge and one at the spine's edge.
* Every ``csC_`` and ``phyC_`` port lies within 20 um of its partition pin, so
  the east partitions' ports follow the mirrored pin order.
* Each crossbar output register lies in the spine half next to its partition.
* The top's layout flow times the paths into each partition's ``rst_n`` and
  ``cfg_*`` pins against the budget less 30 ps (the 20 ps margin and 10 ps for
  the launching register's clock against the partition's mean), with a path
  delay that adds back the timing view's setup arc at the pin. The view alone
  leaves the partition's own slack behind the pin, so the top's repair had
  no reason to keep these long wires fast.
