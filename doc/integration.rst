================================
Opuwo-WDB integration notes
================================

Opuwo-WDB is delivered as one hard block, ``opuwo_wdb``, for each memory
controller. It sits along the die's south edge with its south side toward the
four PHYs of its channels and its north side toward the network, the command
scheduler and the APB. The four channel partitions are inside the block and
are not placed by you. These notes tell you what the block needs from the
chip around it. The ports and their rules are in *Opuwo-WDB interface*.

Placing the block
=================

Place ``opuwo_wdb`` in R0, or in MY if the controller's PHYs run the other
way. MY swaps the physical positions of channels 0 and 3, and of 1 and 2, but
not their port names. The block uses every layer up to M9 (M8 and M9 for its
power mesh), so chip wiring may pass over it only above M9.

Inside the block the four copies of ``wdb_chan`` stand in a row, two on each
side of the spine that carries the network and APB ports.

.. table:: Partition copies inside the block

   ===========  ============  ====================================
   Instance     Orientation   Position
   ===========  ============  ====================================
   ``u_chan0``  R0            west end, far from the spine
   ``u_chan1``  R0            west of the spine
   ``u_chan2``  MY            east of the spine
   ``u_chan3``  MY            east end, far from the spine
   ===========  ============  ====================================

Channel C's ``csC_`` pins lie on the north edge above ``u_chanC`` and its
``phyC_`` pins on the south edge below it, so each PHY and each command
scheduler link connects straight down or up. The block's size and the
partitions' origins are in *Floorplan*, section Top level. The abstract (LEF)
is the reference for pin positions.

Power feed
==========

The block's static IR-drop budget assumes that each rail is fed from the chip's
grid above M9 at sources of pad width (16 um) on the block's M9 straps, with
feed points at most 50 um apart across the whole block. Point feeds at that
spacing are not enough for the SRAMs' power density, as *Opuwo-WDB
specification*, section Power, shows. You must provide this feed or tell the
block owners which feed you provide, so that the drop can be checked again.

Of the 2.5% of static drop that each rail may lose to the block, the block
takes 0.4% inside a partition and 2.1% across the top's grid. Sign-off fed
the top at pad-width points 48 um apart (``make power-sources``) and read
1.49% on VDD and 1.61% on VSS across the top, and 0.34% and 0.26% inside a
partition, on the layouts of release 1.2 (*Release 1.2* in ``runs/``; 1.0
read 1.60% and 0.28% on VSS). Every drop figure rests on the SRAM's
typical-only view and an assumed 2.5 mW a macro, so it is an estimate.

Clocks and resets
=================

``clk`` (1.0 GHz) and ``apb_pclk`` (100 MHz) are independent. Both must run
whenever their reset is asserted, because every register resets synchronously
and each reset passes a two-flop synchronizer in its own domain.

* Hold ``rst_n`` low for at least two ``clk`` periods and ``apb_presetn`` low
  for at least two ``apb_pclk`` periods. Either may be asserted and released
  at any time, alone or together, in any order.
* Either clock may stop while its reset is released. A configuration transfer
  or a counter read then waits until both run.
* At power-up, hold each reset for at least four periods of its own clock.
  Every register starts unknown, and the four-state check (see *Scan and
  four-state checks*) showed ``apb_pready`` and ``apb_pslverr`` unknown
  for a few APB cycles after a reset of two periods, and the synthesized
  netlists' ``nwN_ready`` unknown for good. Three periods passed there.
* A core reset need not last an ``apb_pclk`` period. The core keeps asking for
  its configuration until it has loaded one, so the APB side always answers,
  however short the reset was.
* A core reset clears every line. Data still in the buffer is lost, and so are
  the offers and accepted lines that the command scheduler holds, which it must
  drop with every launch it holds for them (see Command scheduler). An APB
  reset alone loses no data and returns the registers to their reset values.

After either reset ends, the network ports and new offers stay off until the
configuration has been sent to the core again, for a bounded time given in
*Opuwo-WDB interface*, section Configuration transfer and resets. You do not
have to wait for it before driving traffic, because ``nwN_ready`` simply stays
low until then.

Configuration bring-up
======================

The reset values give a working block: every channel enabled, a window of 48
cycles and draining at once. Nothing needs to be programmed before traffic.

To change the configuration, write the channel registers and then read
``STATUS`` until ``cfg_pending`` is 0. From then on the core uses exactly the
values that the registers read. A transfer carries all four channels at once,
and writes that arrive during a transfer are carried by the next one.

* Set ``WINDOW`` no lower than the latency of the PHY's alert (see PHY alert).
  A write above 48 is refused with ``apb_pslverr``.
* ``DRAIN_THRESHOLD`` and ``DRAIN_TIMEOUT`` hold lines back to gather merges.
  Either at 0 drains at once.
* Clearing ``CTRL.enable`` stops only new first-time offers of that channel.
  Beats to the channel are taken while its credits last, and then the network
  port whose head targets that channel waits, which also holds that port's
  beats for the other channels. If you disable a channel for long, stop sending
  to it first.
* A configuration write while ``rst_n`` is low is kept and reaches the core
  after its reset. A counter read while ``STATUS.core_reset`` is 1 ends at once
  with ``apb_pslverr``, so a processor never hangs on the block while it holds
  the core in reset.

Command scheduler
=================

The command scheduler owns a line from the handshake that accepts its offer to
the launch of its second burst. The block relies on the scheduler for the
following.

* Check the parity bit of every offer.
* Launch only lines that you have accepted, and launch each of the two bursts
  exactly once after each acceptance. A strobe may share its cycle with the
  handshake that accepts the line.
* Launch both bursts of every accepted line in the end. A line with a burst
  outstanding is never freed, and its credit never returns.
* Treat a replay offer (replay bit 1) as a new write of the same line. The
  block keeps at most one line of an address in your hands, so you may order
  lines freely.
* When you accept a new offer of a line number, replace your record of that
  line and issue no launch queued under an earlier offer of it.
* Drop every launch that you hold for a channel, issued or queued, and every
  accepted line when the block's core reset is asserted. Share ``rst_n`` with
  the block or reset the scheduler's link state together with it. A launch
  held from before the reset is caught as a launch error only until its line
  number has been allocated, offered and accepted again. After that the block
  takes it as a valid launch of the new offer, sends the new line's data under
  the old command and cannot see the fault.

``csC_offer_ready`` may be held low for as long as you need, and an offer that
is presented stays unchanged until you take it. ``LAUNCH_ERRORS`` counts every
strobe the block refused, and it should stay 0 in a working system.

PHY alert
=========

``phyC_alert`` is a level synchronous to ``clk``. In every cycle in which it is
high, every line of the channel whose data has gone out and whose window is
still open is sent again. It covers the whole channel, not one line.

* Raise the alert no later than ``WINDOW`` cycles after the cycle in which the
  failed burst was on the bus (``phyC_wrdata_en`` at 1). Later alerts do not
  replay the line, because it may already be freed.
* Lower it again. While the alert stays high no line of the channel is freed,
  and the channel stops once all its lines are in use.
* Sample ``phyC_wrdata`` and ``phyC_wrdata_mask`` only when
  ``phyC_wrdata_en`` is 1. A mask bit of 1 means that the byte must not be
  written, and the byte is sent as 0.

Latency
=======

A beat that does not wait at the crossbar is written into its line store 4
cycles after its port register loads on channels 1 and 2, and 5 cycles after
on channels 0 and 3, which lie at the block's ends. A valid launch strobe puts
its burst on the PHY bus 5 cycles later on every channel. The specification's
limits are 6 cycles for ingress and 7 for launch. *Ingress and launch latency*
records how the testbench measures both and the figures on the current RTL.
They are cycle counts, so they do not change with the corner. A beat whose head
loses the crossbar to the other port, or finds its channel without a credit,
waits longer, so do not take the ingress figure as a bound when both ports
load one channel.

Scan
====

The block has 40 scan chains, each with its own pair of ports. Shift with
``scan_en`` at 1 and both clocks at 10 ns. In functional mode ``scan_en`` must
be held at 0.

.. table:: Scan chains

   ============  ==============  ===============  ==============================
   Port bits     Clock           Chains           Length
   ============  ==============  ===============  ==============================
   0 to 31       ``clk``         ``u_chanC``      an eighth of the partition's
                                 chain k, bit     flops
                                 8C + k
   32 to 37      ``clk``         top              a sixth of the top's ``clk``
                                                  flops
   38 and 39     ``apb_pclk``    top              half of the top's
                                                  ``apb_pclk`` flops
   ============  ==============  ===============  ==============================

Chain k of partition C uses ``scan_in[8C+k]`` and ``scan_out[8C+k]``, and
each top chain uses the ``scan_in`` and ``scan_out`` bits of the same number.
Stitching sets the exact lengths, which the routed netlist shows. No chain
holds much more than 1,000 flops, so a full load takes about 10 us. Every clock
gate is open while ``scan_en`` is 1.

Hand-off views
==============

The block is handed over as two folders, one for ``opuwo_wdb`` and one for
``wdb_chan``, which ``make handoff`` builds from the final layouts of both
levels. The ``opuwo_wdb`` folder is all that you need to place the block and
time the chip. The ``wdb_chan`` folder serves when you time the block down to
the partitions' netlists.

.. code-block:: sh

   make handoff -j2 FLOW_THREADS=2

By default the target reads the layouts in ``build/flow``, brings any stale
layout stage up to date first, and writes to ``build/handoff``. To hand off
frozen layouts, name their folders and an output folder of your own:

.. code-block:: sh

   make handoff -j2 FLOW_THREADS=2 HANDOFF_CHAN_DIR=saved/wdb_chan \
       HANDOFF_TOP_DIR=saved/opuwo_wdb HANDOFF_DIR=saved/handoff

On the final layouts the run takes about three and a half minutes on four
threads. The
sessions' logs are kept in ``logs`` beside the two folders.

.. table:: Files of each folder, with ``D`` for ``opuwo_wdb`` or ``wdb_chan`` and ``C`` for ``slow``, ``typical`` or ``fast``

   ============================  ==============================================================
   File                          Content
   ============================  ==============================================================
   ``D.gds``                     Final layout. The top's has the partitions and SRAMs merged.
   ``D.lef``                     Abstract with signal and power pins. The top's blocks every
                                 layer up to M9, the partition's leaves its three M6 bands open.
   ``D_C.lib``                   Timing model at SS, TT or FF, from the func constraints.
   ``D.v``                       Final netlist without fill and tap cells. The top instantiates
                                 ``wdb_chan`` as a module, whose netlist lies beside it.
   ``D_C.spef``                  Parasitics of the level's own nets.
   ``D.func.sdc``                Stand-alone constraints of the functional mode.
   ``D.shift.sdc``               Stand-alone constraints of the scan shift mode.
   ``scan_chains.csv``           Each scan chain with its clock, length and ports.
   ``sdc_check.txt``             Timing with the stand-alone constraints against the flow's.
   ``MANIFEST``                  Size, SHA-256 and make target of each file, and the commit.
   ============================  ==============================================================

The top's timing models are written as the partition's are, one corner in
each session and from constraints without ``set_driving_cell``, because the
model writer would count the clock port's driving cell into every arc. The kit
has one set of extraction rules, so the three SPEF files of a level hold the
same extraction, the one that the final stage times at every corner. The SRAM
model has a typical view only, so every figure that rests on it (SRAM access
time and hold, power and IR drop) is an estimate, and the timing models carry
it at every corner.

The scan chain list is traced through the delivered netlists from each
``scan_in`` bit, through the partitions' own chains at the top, and must agree
with the lengths that stitching reported. On the layouts below the top has 40
chains of 32,971 flops in all. Chains 0 to 31 hold 834 or 835 flops, 32 to 37
hold 1,007 or 1,008, and 38 and 39 hold 114 each.

The target writes a folder's ``MANIFEST`` only after these checks pass:

* Each Liberty's pins and the LEF's signal pins equal the netlist's ports in
  name and direction, with buses expanded (``scripts/check_handoff_pins.py``).
* The final layout, timed from its DEF and the delivered SPEF at SS and FF
  with the written constraints alone, gives the same figures as with the
  flow's constraints, each within 1 ps (``sdc_check.txt``). The figures are
  the worst setup and hold slack, the total negative slack, the worst slack
  from inputs and to outputs at each corner, and the setup and hold slack of
  every port.
* The top's LEF, timing models and netlist open in fresh sessions of the
  layout tool and of the timer, which link the netlist with the partitions as
  blocks and report its paths.

Stand-alone constraints
-----------------------

The flow's constraints count each port budget from the mean clock arrival at
the registers, which they find through the sign-off helper of the build
machine. The delivered files need no such helper. They inline every file that
the flow's constraints source, set the clocks propagated, and name for each
clock the register nearest that mean at SS and FF. Every port delay keeps the
flow's plain value and takes that register as its ``-reference_pin``, so the
budgets follow the clock tree at every corner. Read them after the clock tree
is built. The top's files also take the top's derate off the partitions'
timing views, as the flow does, because the views already carry the
partitions' own derates. The shift files use OpenSTA's ``delete_from_list``.

The table gives the latency that the budgets assume, counted from the clock
edge at the driving cell that the constraints put in front of the clock port.
It is the same in both modes. The figures are those that the clock sessions
print for the layouts of release 1.2 (``make handoff`` in the release's
clean clone, commit ed1a6e8). Each delivered SDC repeats them for its own
layouts.

.. table:: Clock latency to the registers' mean, with the reference register's in parentheses (ps)

   =============  ============  =============  =============  =============  ============================================================
   Level          Clock         SS             TT             FF             Reference register
   =============  ============  =============  =============  =============  ============================================================
   ``wdb_chan``   ``clk``       194.0 (193.9)  141.4 (141.6)  112.9 (113.0)  ``u_drain_sched.u_age_rank.g_line[24].line_rank_q[1]$_DFFE_PP_``
   ``opuwo_wdb``  ``clk``       326.9 (326.9)  237.9 (238.0)  186.9 (186.9)  ``u_ingress0.tail_be_q[17]$_DFF_P_``
   ``opuwo_wdb``  ``apb_pclk``  80.7 (80.7)    58.1 (58.2)    45.9 (45.9)    ``u_apb_regs.u_core_reset_sync.stage1_q$_DFF_P_``
   =============  ============  =============  =============  =============  ============================================================

The chip's clock tree must deliver ``clk`` and ``apb_pclk`` to the block's
ports with these latencies behind them: the top's registers see ``clk``
about 327 ps after the port at SS and 187 ps at FF, and the partitions'
registers within 10 ps of that (*Floorplan*, section Clock trees). Release
1.0 and 1.1 had 292.6 ps at SS and 160.9 ps at FF at the top, and 202.2 and
117.4 ps in a partition.

On the same layouts the written constraints alone and the flow's gave the
figures below, and no port's slack differed by more than 0.001 ps.

.. table:: Worst slack with the stand-alone constraints (ps)

   =============  ======  ===========  ==========  =======
   Level          Mode    Setup at SS  Hold at FF  Ports
   =============  ======  ===========  ==========  =======
   ``wdb_chan``   func    12.19        10.06       2,323
   ``wdb_chan``   shift   4,511.49     10.06       2,323
   ``opuwo_wdb``  func    73.98        10.02       3,116
   ``opuwo_wdb``  shift   107.53       10.02       3,116
   =============  ======  ===========  ==========  =======

Release 1.1
===========

Release 1.1 changes one thing: each burst's CRC-8 starts from 0xFF instead
of 0x00 (*Opuwo-WDB interface*, section CRC-8). A burst of all zeros then
carries a CRC of 0xF5, so a write path stuck at zero no longer passes the
memory's check. Each CRC of 1.1 is the CRC of 1.0 over the same burst with
0xF5 added, so a PHY or memory model that checks the CRC needs the new start
value, and nothing else in its checker changes.

Nothing changed at the pins. The ports, their positions, the registers, the
latency and the throughput are those of 1.0, and both abstracts (LEF) are
equal byte for byte to 1.0's. The change was made on 1.0's routed partition,
which gained one inverter in front of six of the eight CRC registers, and the
top's routed layout was not rebuilt (*CRC start value change* in
``runs/``).

.. table:: Hand-off files of release 1.1 against 1.0

   =================================================  ======================================================================================
   Files                                              Change
   =================================================  ======================================================================================
   ``opuwo_wdb.gds``                                  Replace. The four partitions are merged in again.
   ``opuwo_wdb_C.lib``                                Replace. Written again on the partition's new views; the arcs change by rounding only.
   ``wdb_chan.gds``, ``wdb_chan.v``                   Replace, in both folders. Six inverters and their nets are added.
   ``wdb_chan_C.spef``, ``wdb_chan_C.lib``            Replace. The partition's own extraction and timing views.
   ``wdb_chan.func.sdc``, ``wdb_chan.shift.sdc``      Same constraints and latencies; only the layout folder named in the header differs.
   ``opuwo_wdb.lef``, ``wdb_chan.lef``                Unchanged, byte for byte.
   ``opuwo_wdb.v``, ``opuwo_wdb_C.spef``              Unchanged, byte for byte.
   ``opuwo_wdb.func.sdc``, ``opuwo_wdb.shift.sdc``    Unchanged, byte for byte.
   ``scan_chains.csv``, ``sdc_check.txt`` of the top  Unchanged, byte for byte.
   =================================================  ======================================================================================

The partition's timing at its ports did not move. In flat timing of both
levels with the changed partition in all four placements, every port check
keeps the same margin to its budget as in 1.0 to 0.01 ps, the least being
29.8 ps, and the worst flat slack stays +13.2 ps of setup at SS and +10.3 ps
of hold at FF. The partition's timing views at SS and FF differ from 1.0's
by at most 0.11 ps in any arc, a rounding of the new extraction. The clock
latencies in the table above are unchanged.

The views of 1.1 are built by ``make handoff`` in a clone of its commit
(d620c9b), and each ``MANIFEST`` names the release and the commit.

Release 1.2
===========

Release 1.2 has the function, ports, registers, latency and throughput of
1.1, with the CRC start value of 0xFF now in the RTL itself. It is a new
layout of both levels, which takes out about 14,000 of the cells that layout
had added (*Area and power recovery* in ``runs/``) and adds spare cell groups
for later metal-only changes (*Opuwo-WDB floorplan*, section Spare cells).
The die, the partition's outline and every pin of both levels are those of
1.1: the pin order check holds both final layouts to ``doc/pin_order.rst``,
which did not change.

Every hand-off file changes, since both levels were placed and routed anew,
so replace all of them: the GDS, netlists, SPEF, timing views and
constraints of both folders. The abstracts (LEF) keep their pins and
outlines, and their obstructions follow the new routing.

.. table:: Figures at the ports, release 1.2 against 1.1

   ==========================================  ==================  ==================
   Figure                                      1.2                 1.1
   ==========================================  ==================  ==================
   ``clk`` latency to the top's registers, SS  325.9 ps            292.1 ps
   ``clk`` latency to the top's registers, FF  186.5 ps            160.7 ps
   Partition ``clk`` latency, SS / FF          194.2 / 113.3 ps    200.8 / 117.0 ps
   Least port margin to a budget, flat         23.4 ps             29.8 ps
   Far partitions against the top, FF          6.3 to 6.8 ps       19.9 to 22.2 ps
   Power of the block (top's figure)           366.4 mW            368.4 mW
   Power of one partition                      87.1 mW             87.4 mW
   ==========================================  ==================  ==================

The chip's clock tree must now deliver ``clk`` to the block's port about
34 ps earlier at SS than for 1.1, because the top's own tree is deeper: its
register tree carries delay cells that balance it against the partitions at
both corners, and the partitions' trunk is RVT with a repeater at each far
partition. The budgets of the network ports count from that mean arrival, as
before. Latencies are sign-off's mean clock arrival at each level's registers, and
power is sign-off's figure on the testbench's sustained workload at TT, with
the SRAMs' assumed 2.5 mW each, so it is an estimate.

Release 1.3
===========

Release 1.3 makes two changes to the function of release 1.2, both in metal
on 1.2's layouts (*Release 1.3 metal change*):

* Bit 47 of ``csC_offer`` makes the 48 bits odd parity whenever
  ``csC_offer_valid`` is 1, so the command scheduler must check odd parity
  (*Opuwo-WDB interface*, section Offer word).
* ``ID`` reads 0x5744_4232; releases 1.0 to 1.2 read 0x5744_4231
  (*Opuwo-WDB interface*, register map).

No cell was added, removed, moved or resized at either level, and only M1 to
M4 and the vias V1 to V3 changed. The masks of V0, V4 and every layer above,
and the base layers, are those of 1.2. Pins, pin order, outlines, latency and
throughput are unchanged: the pin order check holds both changed layouts to
``doc/pin_order.rst``, and the partition's abstract (LEF) equals 1.2's byte
for byte.

.. table:: Hand-off files of release 1.3 against 1.2

   =================================================  ====================================================================
   Files                                              Change
   =================================================  ====================================================================
   ``opuwo_wdb.gds``, ``wdb_chan.gds``                Replace. M1 to M4 and V1 to V3 change; the partition's four
                                                      placements take its one changed master.
   ``opuwo_wdb.v``, ``wdb_chan.v``                    Replace. Spare cells are connected (one at the partition, three at
                                                      the top); no instance is added or removed.
   ``*_C.spef``                                       Replace, at both levels.
   ``*_C.lib``                                        Replace, at both levels. Written again on the changed layouts.
   ``wdb_chan.lef``                                   Unchanged, byte for byte.
   ``*.func.sdc``, ``*.shift.sdc``                    Replace. The reference registers of the port delays can differ
                                                      (below); sign-off's mean clock arrivals are 1.2's.
   ``scan_chains.csv``                                Same chains, lengths and order.
   =================================================  ====================================================================

Scan patterns of 1.2 must not be reused: the chains are unchanged, but bit
47 of the offer word and bits 1:0 of the read data capture other values, so
patterns and their expected responses have to be generated again from the
1.3 netlists.

Timing at the ports moved little. Timed with the flow's constraints at SS and
FF in both modes, no port of the partition moved by more than 0.15 ps and no
port of the block by more than 0.5 ps, except the ``apb_paddr`` inputs,
which lose up to 84 ps of their 5.4 ns of setup slack through the ``ID``
decode (``make metal-port-delta``). In flat timing with the changed
partition in all four placements, the worst slack stays +12.2 ps of setup
at SS and +10.1 ps of hold at FF, and the least port margin to a budget is
23.16 ps (23.43 ps in 1.2). The budgets count from the register nearest the
mean clock arrival, and the change of coupling on two of the partition's
clock nets moved that choice to another register at SS and at FF, so
partition port margins move by up to 20.6 ps although no port path changed.
Power and drop are those of 1.2 (366.4 mW for the block, 1.49% and 1.61%
across the top).

The views of release 1.3 come from ``make handoff`` in the release's clean
clone (commit 2220cb1, *Release 1.3* in ``runs/``). Their clock sessions give
the latencies of the table in section Hand-off views within 0.1 ps (the
partition's ``clk`` at FF reads 113.0 ps to the mean and 113.1 ps to the
reference register), and their stand-alone constraints reproduced the flow's
slack on every port: setup at SS 12.19 and 4,511.48 ps at the partition and
74.00 and 107.66 ps at the top (func and shift), hold at FF 10.06 and
10.02 ps.

Release 1.4
===========

Release 1.4 mends the drain scheduler and carries the function of 1.3 (odd
offer parity, ``ID`` 0x5744_4232) in its sources. Both levels were laid out
again from the sources.

* In 1.3, a line written in every cycle or every second cycle could stop all
  other offers of its channel for as long as the writes went on, and an offer
  presented after a stall could be a choice made before the stall. 1.4 mends
  both. Lines merged in turn can still stop a channel's offers in 1.4 (see
  Release 1.5).
* A line merged in the last three cycles can be offered up to two cycles
  later than in 1.3, and the first offer after a stall can come one cycle
  later. Neither changes the latency or the throughput targets.
* The APB rule assertions no longer fire when ``apb_presetn`` falls during an
  access. They are simulation checks only.

Every hand-off file changes, since both levels were placed and routed anew,
so replace all of them. The die, the partition's outline and every pin of
both levels are those of 1.3: the pin order check holds both final layouts to
``doc/pin_order.rst``, which did not change. Scan patterns must be generated
from the 1.4 netlists.

.. table:: Figures at the ports, release 1.4 against 1.3

   ==========================================  ========================  ==================
   Figure                                      1.4                       1.3
   ==========================================  ========================  ==================
   ``clk`` latency to the top's registers, SS  331.8 ps                     325.9 ps
   ``clk`` latency to the top's registers, FF  190.0 ps                     186.5 ps
   Partition ``clk`` latency, SS / FF          191.9 / 116.5 ps          194.2 / 113.3 ps
   Least port margin to a budget, flat         8.5 ps (``rst_n``,        23.2 ps
                                               ``u_chan3``)
   Power of the block (top's figure)           367.0 mW                   366.4 mW
   Power of one partition                      87.2 mW                   87.1 mW
   ==========================================  ========================  ==================

The latencies and power are sign-off's, as for release 1.2. The ``rst_n``
margin is under the 20 ps that the budgets keep in hand but positive, so the
partition's sign-off still covers it.

Release 1.5
===========

Release 1.5 mends the drain scheduler once more and keeps every other function
of 1.4, ``ID`` 0x5744_4232 included. Both levels were laid out again from the
sources.

* Offers meet the bounds of *Opuwo-WDB interface*, section Offers, for every
  pattern of writes. In 1.4, three lines merged in turn every second cycle
  could stop every other offer of their channel for as long as the writes went
  on. A line whose choice a merge has dropped is now skipped by the selection's
  restarts until the next offer is loaded, so merges add at most a bounded
  delay.
* An offer may now pass over a line into which a beat was merged with its
  lookup in or after the cycle that loaded the previous offer. Any other line
  that has been a candidate for 6 cycles is offered in order, as before. A
  command scheduler that relies on the order must allow for that exception.
* Offers in consecutive cycles, the ingress and launch latency and the
  throughput are unchanged.
* The partition's ``scan_in`` pins now load the level above with one port
  buffer, where in 1.4 they carried a wire across the partition (about
  31 fF).

Every hand-off file changes, since both levels were placed and routed anew,
so replace all of them. The die, the partition's outline and every pin of
both levels are unchanged, and the pin order check holds both final layouts
to ``doc/pin_order.rst``. Scan patterns must be generated from the 1.5
netlists.

.. table:: Figures at the ports, release 1.5 against 1.4

   ==========================================  ========================  ==================
   Figure                                      1.5                       1.4
   ==========================================  ========================  ==================
   ``clk`` latency to the top's registers, SS  335.4 ps                  331.8 ps
   ``clk`` latency to the top's registers, FF  192.1 ps                  190.0 ps
   Partition ``clk`` latency, SS / FF          197.1 / 115.4 ps          191.9 / 116.5 ps
   Least port margin to a budget, flat         27.9 ps                   8.5 ps (``rst_n``,
                                                                         ``u_chan3``)
   Power of the block (top's figure)           365.3 mW                  367.0 mW
   Power of one partition                      86.8 mW                   87.2 mW
   ==========================================  ========================  ==================

The latencies and power are sign-off's, as for release 1.2.

