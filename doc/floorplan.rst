=========
Floorplan
=========

Opuwo-WDB is placed as a stripe along the die's south edge. Four copies of the
channel partition ``wdb_chan`` stand in a row, two on each side of a central
spine that holds the ingress, the crossbar, the APB registers and the clock and
reset roots. The partition is drawn with its inner edge, which faces the spine,
on the east. ``u_chan0`` and ``u_chan1`` are placed R0, ``u_chan2`` and
``u_chan3`` MY, so every partition sees the spine on its inner edge.

.. figure:: floorplan_opuwo_wdb.png
   :width: 100%

   Top level after placement, with standard cells and M1 to M8 hidden: the
   four partitions, the channels, the spine and the M9 straps.

The scripts are in ``flow/`` and follow OpenROAD's commands. ``flow/common.tcl``
reads the ASAP7 platform's technology and cell abstracts, the SS, TT and FF
Liberty of the RVT, LVT and SLVT cells and the ``fakeregfile`` views from
``$FLOW_HOME/platforms/asap7`` at run time. Each level has its own settings
file, ``setup.tcl``, and one script a stage. Which tool runs the scripts is
stated in ``tools/README.rst``.

Partition
=========

The partition's outline is fixed in its settings (``core_rows`` and
``core_sites``) at 126.792 x 105.840 um, as it stood at the RTL freeze, and the
specification's limits hold its area. It was sized from the synthesized
netlist so that the cells and the nine SRAMs fill 52% of the core at the
start, with every flop counted as a scan flop (SDFHx1, 0.365 um2 against
0.292 um2 for DFFHQNx1), because the swap comes right after the floorplan.
The floorplan stage prints the starting utilization of each new netlist in
the fixed outline (51.9% for the frozen RTL).

.. table:: Partition sizes at the RTL freeze

   ================================  =================  ===========================================
   Quantity                          Value              Source
   ================================  =================  ===========================================
   Nine SRAMs                        2,107 um2          8.36 x 28 um each
   Core height                       103.68 um          384 rows of 0.27 um
   Core width                        124.632 um         2,308 sites of 0.054 um
   Die                               126.792 x 105.84   1.08 um from core to die on every side
   ================================  =================  ===========================================

The height was chosen so that the top comes out at about 5:1. With a die of
width ``W`` and height ``H``, a spine of 75 um, two channels of 11 um, core
margins of 1.3 um and strips of 4 and 8 um, the top is ``4 W + 100`` by
``H + 12``. Setting that ratio to 5 with ``W H`` fixed by the area gives
``H`` near 106 um, so the core has 384 rows. The site count is 4 modulo 8,
which makes the die width an odd multiple of half the M5 pitch (24 nm). Every
copy, mirrored or not, can then start on the 0.432 um grid with its north and
south pins on the top's M5 tracks.

A change of ``LINES`` or of the synthesis settings no longer moves the
outline. The floorplan check (``make chan-place-check``) holds the die to it.

SRAMs
-----

The nine SRAMs stand in two rows on the outer side, within the outer 60% of
the width, found by their master and ordered by bank number, with the
byte-enable SRAM last. Bank ``j`` sits below
bank ``j + 4`` in the same column, so one column serves the same byte lanes of
both bursts. The ``fakeregfile`` pins are all on its west edge (M4), and
neighboring columns are mirrored so that two columns share one pin channel.

.. table:: SRAM columns from the outer edge (partition coordinates)

   ======  ============  ===========  =================================================
   Column  x (um)        Orientation  Contents and pin side
   ======  ============  ===========  =================================================
   A       7.360         MY           banks 0 and 4, pins east into channel 1
   B       23.328        R0           banks 1 and 5, pins west into channel 1
   C       34.144        MY           banks 2 and 6, pins east into channel 2
   D       50.112        R0           banks 3 and 7, pins west into channel 2
   E       60.928        MY           byte-enable SRAM, pins east toward the core logic
   ======  ============  ===========  =================================================

The rows start at y = 32.40 um and 62.64 um. The band below them, 31 um high,
holds the launch pipeline, and the 6 um strip along the outer edge holds the
feedthrough register. Mirrored SRAMs are shifted by 16 nm so that their pins
sit under an M5 track as the others' do.

Every SRAM has a halo of 1.08 um in which no row is made. Each pin channel is
7.56 um wide between the macros, which leaves rows 5.4 um wide and 58.2 um
long (314 um2) for the four SRAMs that face it. Every SRAM input needs about
50 ps of hold at every corner, about five buffers for each of some 650 input
nets. About 3,250 BUFx2 (0.073 um2) take 237 um2, which the two channels hold
at 38% of their rows. A soft blockage keeps global placement out of the
channels, so the room stays free for hold repair.

The SRAM grid keeps the core's M5 straps out of the halos, so a rail that lies
exactly on a halo's edge has no via up along the SRAM. That is the rail at
y = 31.32 um under the lower row, and a cell in the row below it drew its
current along the thin rail from beyond the SRAM's ends (0.53% of drop on VSS
at a leaf clock buffer). A placement blockage keeps that row free of cells
under each SRAM and its halo, and its two taps there are removed, which leaves
every cell of the row within 25 um of a tap.

Reserved M6 bands
-----------------

The top routes the far partition's credits, configuration, events, reset, clock
and scan over the near partition on M6. Three horizontal bands are reserved for
it, each the middle third of one third of the height, at the same heights in
every placement. The partition has an M6 routing blockage over each band, and
neither its signal wires nor its straps use M6 there. Its abstract leaves M6
open over the bands and closed elsewhere.

.. table:: M6 bands (partition and top alike, from the partition's south edge)

   ====  ==================  ==========
   Band  y (um)              Height
   ====  ==================  ==========
   0     11.712 to 23.616    11.904 um
   1     47.040 to 58.752    11.712 um
   2     82.368 to 94.080    11.712 um
   ====  ==================  ==========

Each band edge is rounded to 0.192 um, the common pitch of M4 and M6, so the
first band is one pitch taller than the others.

Pins
----

Pins are placed by script in a fixed order, so that the order is the same in
every run.

.. table:: Partition pins by edge

   =====  ======  ==================================================  ==============================
   Edge   Layer   Ports                                               Placement
   =====  ======  ==================================================  ==============================
   East   M4      ``in_valid``, ``in_addr``, ``in_be``, ``in_data``   outside the bands, spread evenly
   East   M6      ``ft_in_*``                                         nearest free M6 track to the
                                                                      matching ``in_*`` pin, off the
                                                                      straps and out of the bands
   East   M4      ``evt_*``, ``in_credit``                            band 0
   East   M4      ``clk``, ``rst_n``, ``scan_en``, ``scan_in``,       band 1
                  ``scan_out``
   East   M4      ``cfg_*``                                           band 2
   West   M4      ``ft_out_*``                                        at exactly the height of the
                                                                      matching ``in_*`` pin
   North  M5      ``cs_*``                                            four tracks apart, centered at
                                                                      65% of the width
   South  M5      ``phy_*``                                           spread over the edge, each bus
                                                                      in index order from the outer
                                                                      edge
   =====  ======  ==================================================  ==============================

Because ``ft_out_*`` lies level with ``in_*``, the far partition's inputs lie
straight across the channel from the near partition's feedthrough outputs. The
signals that fly over the near partition have their pins inside the bands, on
M4, so the top drops from its band wire to the pin in the channel. In a
mirrored copy the order along the north and south edges is reversed.

Power
-----

M1 and M2 rails follow the rows. M5 straps (0.216 um, 5.4 um pitch) run over
the logic, with one more pair 1.2 um inside the east edge of the core, where
the pitch ends 5 um short and the beat's input buffers crowd, and one more
pair 0.1 um outside the halo on each side of every SRAM column, so that each
channel between columns has a strap on both sides. M6 straps (0.288
um, 5.4 um pitch) are laid only between the bands, from 1 um off each band
edge, with one more pair right below each band where the pitch leaves a gap of
2 um or more. They are the partition's supply pins.

Each SRAM draws 8 mW in the workload (5.5 mW from its view and the 2.5 mW
estimate), about a tenth of the partition's power, and spans a band. Its M4
supply pins therefore get a macro grid of their own: four pairs of M5 straps,
0.792 um wide at a 1.784 um pitch, which keep 0.6 um off both macro edges so
that the signal pins stay free on either side of a mirrored copy, joined to
the M4 pins below and the M6 straps above. With the earlier grid (0.12 um M5
straps only, two of each net over an SRAM) the drop was 3.46%, and without
the straps beside the columns 0.74% at a leaf clock buffer in a channel. The grid
builder warns that the M2 rails in the SRAMs' halo have no via up along the
SRAM, because the macro grid keeps the core's M5 straps out of the halo. The
cells there are fed from the ends of those rails, and the drop analysis
includes them.

Top level
=========

The top reads the partition as a block from its abstract and timing views,
which are written from the routed partition (``6_final``), one corner in each
session. The views are written from the constraints without their driving
cells, because a timing view would otherwise count the driving cell of every
input, the clock's included, into its arcs. The partitions sit 4.032 um above
the die's south edge, on the 48 nm M5 pitch and the 192 nm common pitch of M4
and M6.

.. table:: Top-level sizes

   ==========================  ==================  ====================================
   Region                      Size (um)           Contents
   ==========================  ==================  ====================================
   Die                         589.896 x 117.99    5.0:1
   ``u_chan0``, ``u_chan1``    x = 1.296, 134.784  R0
   Spine                       257.256 to 332.640  75.384 um wide, full height
   ``u_chan2``, ``u_chan3``    x = 332.640,        MY
                               466.128
   Channels                    11.016              clock and scan buffers
   South strip                 4.032               PHY port buffers
   North strip                 8.118               link port buffers, clock to the far
                                                   partitions
   ==========================  ==================  ====================================

Each channel and the spine come out a quarter M5 pitch over a multiple of the
0.432 um grid, because the partition width is one. Channels must stay at or
under 12 um, and the floorplan stops if one does not.

North pin band
--------------

The network, APB, clock and reset ports (1,321 pins) enter on the north edge
over the spine, from 1.5 um inside each of its edges. M5 offers every second
track and M7 every track there, 1,885 places in all, and the pins are spread
over them in the order ``nw0_*``, clocks and resets, ``apb_*``, ``nw1_*``. The
top's M5 and M7 straps are cut back 6 um below the north edge over the spine, so
that every pin has its track free. The rows under that band are fed along their
rails from straps outside the spine.

The scan inputs stand on M5 west of the band and ``scan_en`` with the scan
outputs east of it. Each ``csC_*`` port is placed on the north edge straight
above the partition pin that it reaches, and each ``phyC_*`` port on the south
edge straight below it.

Power
-----

The top's rails and M5 straps serve the spine, channels and strips. M7 straps
(0.544 um, 10.8 um pitch) cross the partitions and join their M6 straps through
vias at a 78 nm cut pitch, which the V6 spacing rule needs. M8 (1.6 um, 12 um
pitch) and M9 (1.6 um, 24 um pitch) form the mesh, with M8 to M9 vias at a
114 nm cut pitch. Each rail's M9 straps are 24 um apart. The top's M5 straps
(0.216 um, 5.4 um pitch) join the mesh through via stacks up to the M8
straps, because M5 and M7 run in the same direction. The stacks have at most
six rows of cuts, which keeps their M6 pads under the deck's 640 nm limit on
an M6 shape's height, and none stands within 1.5 um of a partition's edge,
where its pads would block the access to the edge pins. In the south strip the partitions' halo stops the M5 straps short
of the first M8 strap, so a pair of M6 straps (0.288 um) runs along the strip
and joins the M5 and M7 straps. No cell is placed under the north pin band
over the spine, whose rows could reach a strap only along the rails from
outside the spine, and the taps there are removed with the rows' other cells.

The partition's abstract writes each of its M6 supply pins as pieces about
10.8 um long. The top's drop analysis feeds a block's power into the middle
of each of its supply pin shapes, so with whole straps as pins all of a
partition's 88 mW entered at its middle column and read 6% of drop, against
1.5% with the pieces.

The drop analysis feeds each rail only where the chip's bumps would meet it:
16 um pads centered on every second M9 strap of the rail, in three rows 48 um
apart, so that each rail's feed points stand at most 48 um apart and the two
rails' pads alternate along the die. ``make power-sources`` writes these
points into the top's sign-off configuration from the top's grid, as points
every 2 um along the strap under each pad.

Scan
====

After the floorplan every ``DFFHQN*`` flop is replaced by ``SDFHx1`` of the
same threshold flavor (``scripts/scan_swap.tcl``), with SE on ``scan_en``. The
swap stops on any other flop type, because it has no scan twin. After the
first global placement ``scripts/scan_stitch.tcl`` sorts the scan flops by the
clock port that they trace back to, orders each clock's flops along a
serpentine of 5 um strips, and cuts that order into equal chains. A chain never
ends on a synchronizer's first stage (``*stage1_q*``). SDFHx1 has only QN, so
every chain inverts at each flop. ``scan_en`` then gets a buffer tree by
location, at most 24 pins a leaf buffer and 12 buffers a branch. Placement
does not buffer ``scan_en`` before that, and repair buffers the tree's long
upper nets afterwards to keep the slew limit.

Each chain's scan input passes through a port buffer at its port, a repeater
every 60 um of the way, and two ``HB4xp67`` delay cells placed at its first
flop. The scan input's budget counts from the mean clock arrival, so the first
flop's clock comes later than the data by the derate of the clock path (about
45 ps at SS over a 270 ps tree). The flow times only the functional mode, in
which ``scan_in`` is held, so hold repair never sees that path and repair
does not buffer its wire. The two cells add about 140 ps at SS and 70 ps at
FF, against a 4.5 ns budget. The port buffer keeps the wire off the port, so
that a partition's ``scan_in`` pin loads the top with one buffer's input
(BUFx4f in the partition, BUFx2 at the top).

.. table:: Scan chains

   ==============  ======  ============================  =====================
   Level           Clock   Ports                         Flops a chain
   ==============  ======  ============================  =====================
   ``wdb_chan``    clk     ``scan_in[0..7]``             834 or 835
   ``opuwo_wdb``   clk     ``scan_in[32..37]``           1,007 or 1,008
   ``opuwo_wdb``   apb     ``scan_in[38..39]``           114
   ==============  ======  ============================  =====================

Clock trees
===========

Both levels build their register trees with the tree builder on the placed
design, from LVT buffers (BUFx4f, BUFx8 and BUFx12f, with a BUFx12f root), with
the skew of each tree held to 30 ps so that the registers on port paths stay
near the mean clock arrival that the port budgets count from. Clock wires are
estimated on M5, where most of each tree is routed. With LVT buffers the
partition's mean latency at SS is 174 ps, against 223 ps with RVT ones.

In the partition the nine SRAMs' ``wclk`` and ``rclk`` pins are taken off the
clock net before the tree is built, because the tree builder would put them on
a tree of their own with a lead on the registers that nothing sets. Once the
register tree stands, the SRAMs get a branch of their own off the tree's root
net: one BUFx12f at the middle of their clock pins drives one BUFx12f beside
each SRAM, which drives its two clock pins. The branch has two levels where
the register tree has four, so the SRAMs are clocked 16 to 20 ps ahead of the
registers' mean at FF and 29 to 33 ps at SS. The SRAM's typical-only view
asks 50 ps of hold on every input, which the write data then has with few
hold cells, and the read path gains the same time. Through release 1.1 each SRAM pin
hung on the nearest leaf of the register tree instead, which clocked the
SRAMs up to 60 ps after the registers and took a chain of hold cells on every
write input. Nine loads on the root net, one for each SRAM, were tried first
and put 27 ps on every register's latency at SS.

The top's clock has two parts, both planned from the floorplan.

* A trunk to the partitions. The four ``clk`` pins face the spine at the
  height of the middle M6 band (y = 55.2 um). A root buffer at the spine's
  center at that height takes ``clk`` from its port on the north edge and
  drives four BUFx12f at the spine's edges, one a pin. The near partitions'
  buffers reach their pins over a few um, the far partitions' over 140 um in
  the middle M6 band across the near partition, where no buffer can stand.
  A third BUFx12f in the channel beside each far pin repeats its clock, so
  that the far partition's tree gets as sharp an edge as its view assumes.
  The trunk's buffers are RVT, whose delay grows from FF to SS as the
  partitions' trees do.
* The spine's own register trees, which the tree builder builds from the
  ``clk`` port with the four partition pins taken off the net.

The far pins' wire delays their clock by about 15 ps more than the near pins'
at every corner, because a wire's delay hardly changes with the corner and a
buffer's does. The stage therefore puts BUFx4f delay buffers in front of each
near pin until its mean gap to the far pins over SS and FF is under half a
buffer's delay (10 ps), which splits the rest between the corners. It then
compares the spine's mean register arrival with the partitions' registers
(the pins' arrival plus the partition's mean latency inside, which the
partition's view stage writes beside its views) and puts delay buffers in
front of the earlier of the two, the register tree's root or the trunk's root,
while they make the worst gap over both corners and all four partitions
smaller. A delay cell's delay grows from FF to SS by 1.6 times (SLVT) to 2
times (RVT), while the far partitions' lead, mostly wire, hardly changes. The
stage therefore tries one cell of each flavor in place, foretells the worst
gap that a row of each would leave at both corners, and puts in the row with
the smallest. It prints the comparison at SS and FF before and after. Through
release 1.1 the delay cells were always RVT, and the far partitions stayed
about 24 ps after the spine at FF when the two agreed at SS. With SLVT cells
the far partitions' registers are within 10 ps of the spine's at both
corners in flat timing.

The route stage balances the trees once more on the extracted wires, because
the clock stage's estimate of the far wires was up to 23 ps off at SS. Each
round foretells four moves from the delay of the cells in place (one delay
cell more or fewer in front of the register tree, or in front of each near
pin), makes the one with the smallest worst gap while that is smaller than
now, routes the new nets and extracts again.
The trunk's nets are estimated on M6 for this balance, because the estimate
takes them for average signal wires, whose resistance is almost three times
M6's (65 ps on a far wire of 28). The budgets allow the two levels' means to
differ by 30 ps at every corner.

.. table:: Clock arrival after the top's clock stage, layouts of commits 9c95352 and ac4ca54 (ps)

   ====================================  ===============  ===============
   Figure                                Before (SS, FF)  After (SS, FF)
   ====================================  ===============  ===============
   Spine's registers, mean               533.3, 292.4     304.7, 167.4
   Partition pins                        315 to 319,      126.2 to 129.9,
                                         169 to 176       68.6 to 83.2
   Partition registers, mean inside      222.9, 126.4     178.1, 108.2
   Spine against partitions              -8.3 to -4.2,    -3.3 to +0.4,
                                         -10.0 to -2.5    -24.0 to -9.4
   Delay buffers, near pins and spine    4 a pin          1 a near pin,
                                                          5 at the spine
   ====================================  ===============  ===============

A positive gap means that the partition's registers are clocked first. The
figures are the clock stage's own, on placement estimates. Flat timing of the
routed layouts reads the means within 5.6 ps at SS and 21.5 ps at FF
(*Opuwo-WDB partition port budgets*, section Conditions on the top).

The port budgets count from the mean clock arrival at the registers, which the
constraints take when they are read. Every stage after the tree therefore
estimates or extracts the wires first and reads the constraints after them.
Read on unwired clock nets, the mean came out 120 ps early, and every port
budget of the partition was about 60 ps too tight.

Hold repair
===========

Each stage writes the endpoints under the hold margin before its repair to
``reports/STAGE_hold_endpoints.tsv``, with the startpoint and the slack, and
``scripts/added_cells.py`` traces the hold cells of a final netlist to the
endpoints that they serve. The repair pads only the ends that miss the 10 ps
margin.

An input port budget has a minimum of 0, which leaves a port register short
of hold by up to 30 ps behind a plain port buffer. Before each hold repair
the stage therefore steps every input port buffer up a row of delay cells
(BUFx2 of each flavor, HB1xp67, then HB2xp67 to HB4xp67), one cell at a time,
while hold at the port's registers is under the margin and setup keeps its
margin. Hold repair mends the rest. Setup repair on the global routes makes
many port buffers fast again, so the global-route stage steps them up once
more before its hold repair.

The routed clock tree can leave a padded path short of setup while its hold
has slack to give, and the route stage's repair cannot mend that when padding
the next end breaks setup again. The partition's timing change stage
(``flow/wdb_chan/eco.tcl``, after the route) therefore walks each path under
the 10 ps setup margin at SS and gives its hold pad cells the next faster
delay cell of the same row, one step at a time, while setup gains and hold at
FF keeps its margin, and then routes the changed cells' nets again.

At the top, a partition's ``in_credit`` output may change at the partition's
mean clock edge by its budget, while the top's hold repair times it from the
partition view's clock-to-output arc, 46 ps later at FF. The three cells from
the pin to the credit counter kept only 16 ps of the 20 ps that flat timing
asks of the budget, so each ``in_credit`` pin gets one HB2xp67 in front of
its loads at the top.

Spare cells
===========

Both levels carry spare cell groups for metal-only changes, placed by
``place_spare_groups`` in ``flow/common.tcl`` after the placement's last
setup repair. A group holds two NAND2x1, two NOR2x1, two INVx2, one BUFx4f,
one AO22x1 and one DFFHQNx1, all RVT, and a TIELOx1 that holds every input of
the group low. The gates cover most logic fixes, the inverters and the AO22
make a 2:1 multiplexer, the buffer mends a slow or long net, and the flop
adds one register. The flop's clock and data are tied, so that it neither
loads the clock tree nor floats, and its output stays open like every other
spare output. The groups stand on the finest even grid over the region that
leaves enough points clear of macros, halos and blockages: the partition's
core (33 groups, 330 cells) and the top's spine between the near partitions
(30 groups, 300 cells), about 1% of each level's cells. They are placed,
legalized, fixed and kept from repair, and counted apart from the placed
cells (``spare_cells`` in ``runs/cell_counts_placed.csv``). The flow's timing
setup check passes the spare flops' tied clock pins by name, and the scan
check leaves them out of its chain count. Both still fail on any other
unclocked or unchained flop.

Tie cells
=========

The far partitions' ``ft_in_*`` pins (615 a partition) are tied low at the
top. Placement repair gives every tied pin of a block a tie cell of its own,
so the top's placement takes the pins of each partition edge in order along
it, 20 at a time, keeps one tie cell for each group at its middle pin and
removes the rest. The shared nets and their cells are kept from later repair.
The 62 groups span about 3.5 um each. The library gives tie cells no fanout
or capacitance limit, so the group size bounds their load.

The buffers on the wires from the top's ``scan_in`` ports to the partitions
are kept as placement left them, as those to ``scan_out`` are, because the
functional constraints hold ``scan_in`` constant and timing repair would
otherwise shrink them.

Routing and views
=================

Global routing uses M2 to M6 in the partition and M2 to M7 at the top, with
25% of each layer held back for the detailed router, and clocks from M4 up.
A global route that cannot clear its overflow stops the stage with its
congestion report. Timing and hold are then repaired on the routed wires.

Detailed routing runs on the global route's guides. Timing is repaired once
more on the extracted wires, because nets that the detailed router made longer
than the global route foretold can miss by tens of picoseconds (the
feedthrough inputs of the partition did). That repair keeps 10 ps of setup in
hand, because sign-off's extraction read the same paths up to 6 ps slower
than the flow's. Every repair of slew and load keeps 10% of each limit in hand
for the wires that routing adds. The router then runs again over the
changed cells, the stage counts the violations that remain, and the final
stage reports that count. The final stage fills every gap in the rows with
filler cells (the decap cells carry M1 shapes and are left out), saves the
layout and times it on extracted parasitics at SS and FF.

``flow/def_to_gds.py`` merges the routed DEF with the kit's cell layouts in
KLayout and writes ``6_final.gds``. The kit has no layout for its
``fakeregfile`` macros, so their cells are left empty, and any other cell
without a layout stops the merge. At the top, the partition's own GDS stands
in for its abstract.

The partition's abstract and its timing views for SS, TT and FF are written
from ``6_final`` by default, one corner in each session, because with several
corners loaded the fast view would take the slow clock-to-output delays and
hide hold misses at the top. ``CHAN_VIEW_STAGE=4_cts`` writes them from the
clock tree instead, which lets the top start before the partition is routed.

Running the flow
================

Run make from the repository root. Each stage writes a database, a DEF and a
netlist to ``build/flow/<level>/``. A stage is run again when the contents of
its inputs change, not their dates: each stage depends on a stamp in
``build/flow/<level>/inputs/`` that ``scripts/content_stamp.py`` rewrites only
when the hash of its input files changes. A checkout or a save without an edit
therefore redoes nothing. Every stage reads ``flow/common.tcl``, its level's
``setup.tcl`` and the hooks file, so an edit of those redoes the whole level.
A stage that fails leaves no database, so a later stage never starts from a
stale one.

.. table:: Make targets

   ====================  ========================================================
   Target                Result
   ====================  ========================================================
   ``chan-floorplan``    die, SRAMs, rows and taps, bands, pins, scan swap
   ``chan-pdn``          partition power grid
   ``chan-place``        global placement, chains, ``scan_en`` tree, port
                         buffers, repair of slew, load and setup, legalization
   ``chan-place-check``  ``scripts/check_floorplan.py`` on the placed partition
   ``ci-place``          the three partition stages and the floorplan check on
                         four threads, as run in CI
   ``chan-cts``          clock tree, SRAM clock branch, setup and hold
                         repair
   ``chan-grt``          global route and repair on its wires
   ``chan-route``        detailed route, repair on extracted wires, violation
                         count
   ``chan-final``        fill, ``6_final`` database, DEF and netlist, SPEF,
                         extracted timing
   ``chan-gds``          ``6_final.gds``
   ``chan-route-check``  the floorplan check on the routed partition, with its
                         wire layers and the free M6 bands
   ``chan-abstract``     abstract LEF and a timing view for each corner
   ``top-floorplan``     top die, partitions, pins, scan swap
   ``top-pdn``           top power grid
   ``top-place``         top placement, chains, ``scan_en`` tree and repair
   ``top-place-check``   the floorplan check at the top, also
                         ``top-route-check`` on the routed top
   ``top-cts``           top clock trees balanced against the partitions
   ``top-grt``, ...      the top's later stages, as for the partition, through
                         ``top-gds``
   ``chan-pictures``     a picture of each partition stage, also ``top-pictures``
   ``doc-pictures``      the placed pictures of both levels, copied into ``doc/``
   ====================  ========================================================

Checks in the stages
--------------------

Every stage stops with an error, and make with it, on any of these faults. The
``ci-place`` target therefore fails on a bad netlist or constraint file before
the early sign-off run reads its DEF.

.. table:: Checks made by the stages

   =======================  ================================  ==========================================
   Fault                    Stages                            How it is found
   =======================  ================================  ==========================================
   A constraint that        every stage that reads the        Queries are read without ``-quiet``, and
   matches nothing          constraints                       any warning while reading stops the run.
   An unconstrained         placement, clock tree             ``check_setup -verbose`` must print
   endpoint                                                   nothing: no endpoint without a check, no
                                                              port without a delay, no unclocked
                                                              register, no loop.
   An illegal macro         floorplan, placement, clock tree  Each macro is fixed, inside the core, in
                                                              an allowed orientation (R0 or MY), clear
                                                              of every other macro, with every signal
                                                              pin on a routing track of its layer.
                                                              ``check_placement`` covers the cells.
   An unconnected supply    power grid, placement, clock      Every supply pin of every instance is on
                            tree                              a supply net of its kind, and each supply
                                                              net passes ``check_power_grid``.
   =======================  ================================  ==========================================

New cells from repair, the ``scan_en`` tree and the clock tree get their
supply pins joined before the checks run.

``scripts/check_floorplan.py`` then holds the placed design and the flow's
settings to the targets: utilization at the start, halos, SRAM columns and
orientation, pin sides and the ``ft_out_*`` heights, the M6 bands and straps,
the top routing layer, the chains and, at the top, aspect, channels, spine,
pin band and mesh. On a routed layout (``--routed``) it also finds every
signal wire or via above the level's top layer and, in the partition, on M6
inside a band. It fails on any miss and on a file that it cannot read.

Tool-specific additions, such as the routability estimate after placement,
are sourced from the file that ``FLOW_HOOKS`` names, so the stage scripts
keep to OpenROAD's commands.

Results
=======

.. figure:: floorplan_wdb_chan.png
   :width: 70%

   Partition after placement, with standard cells and M1 to M4 hidden. The
   shaded stripes are the M6 bands, the outlines between SRAM columns the
   soft blockages over the pin channels.

The figures below are the flow's own, at SS with 5% derate and 30 ps of setup
uncertainty for setup and at FF for hold, on the layouts of commit ac4ca54.
They rest on the typical-only SRAM view and, at the top, on the partition's
timing views, so they are estimates. Placement and clock-tree figures use
estimated wires, the global route's figures its own wires, and the final ones
extracted parasitics. The top's cells are its own, without the partitions.

.. table:: ``wdb_chan`` (LINES = 48)

   ==========  =========  ========  ============  ============  =====  ===========
   Stage       Setup WNS  Hold WNS  Std. cells    Hold buffers  SLVT   Utilization
   ==========  =========  ========  ============  ============  =====  ===========
   3_place     +43.2 ps   ideal     32,122        16            19.0%  55%
   4_cts       +6.2 ps    +10.0 ps  33,742        1,276         15.1%  57%
   5_1_grt     -108.4 ps  +9.0 ps   35,671        2,594         20.9%  58%
   6_final     +12.1 ps   +7.2 ps   36,450        3,363         20.4%  58%
   ==========  =========  ========  ============  ============  =====  ===========

The global route's estimate misses setup by 108 ps on the partition's port
paths, and the routed repair closes it. The detailed route leaves no
violation, and no signal wire or via lies above M6 or on M6 inside a band.

.. table:: ``opuwo_wdb`` on the routed partition's views

   ==========  =========  ========  ============  ============  =====  ===========
   Stage       Setup WNS  Hold WNS  Std. cells    Hold buffers  SLVT   Utilization
   ==========  =========  ========  ============  ============  =====  ===========
   3_place     +161.7 ps  ideal     29,834        0             0.1%   83%
   4_cts       +83.4 ps   -34.4 ps  30,843        1,995         0.0%   83%
   5_1_grt     +76.6 ps   +10.6 ps  37,704        3,919         2.2%   84%
   6_final     +85.5 ps   +10.4 ps  37,704        3,919         2.2%   84%
   ==========  =========  ========  ============  ============  =====  ===========

The top's utilization counts the four partitions. Its clock stage leaves hold
misses that the global-route stage repairs. About half of its hold buffers sit
on the network inputs (2,002 of 3,919), the rest on register paths, the
crossbar's paths into the partitions among them, and none on the link and PHY
wires between its ports and the partitions' pins
(*Top clock trunk and boundary hold*). The clock arrivals at both levels are
in section Clock trees.
