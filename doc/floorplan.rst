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

The partition's height is fixed in its settings and its width follows from the
synthesized netlist, so that the cells and the nine SRAMs fill 52% of the core
at the start. The cell area is counted with every flop already a scan flop
(SDFHx1, 0.365 um2 against 0.292 um2 for DFFHQNx1), because the swap comes
right after the floorplan.

.. table:: Partition sizes from the synthesis with LINES = 48

   ================================  =================  ===========================================
   Quantity                          Value              Source
   ================================  =================  ===========================================
   Standard cells after the swap     4,379 um2          25,382 cells, 6,675 of them flops
   Nine SRAMs                        2,107 um2          8.36 x 28 um each
   Core at 52%                       12,474 um2         (4,379 + 2,107) / 0.52
   Core height                       103.68 um          384 rows of 0.27 um
   Core width                        120.312 um         2,228 sites of 0.054 um
   Die                               122.472 x 105.84   1.08 um from core to die on every side
   Utilization at the start          52.6%              taps included
   ================================  =================  ===========================================

The height is chosen so that the top comes out at about 5:1. With a die of
width ``W`` and height ``H``, a spine of 75 um, two channels of 11 um, core
margins of 1.3 um and strips of 4 and 8 um, the top is ``4 W + 100`` by
``H + 12``. Setting that ratio to 5 with ``W H`` fixed by the area above gives
``H`` near 106 um and ``W`` near 122 um, so the core has 384 rows. The site
count is rounded up to 4 modulo 8, which makes the die width an odd multiple of
half the M5 pitch (24 nm). Every copy, mirrored or not, can then start on the
0.432 um grid with its north and south pins on the top's M5 tracks.

If you change ``LINES`` or the synthesis settings, the width follows on the
next run. Derive ``core_rows`` in ``flow/wdb_chan/setup.tcl`` again as above
when the area moves the top away from 5:1, because the M6 bands and the top's
budgets follow the height. The first synthesis with LINES = 64 gave 6,152 um2
of cells, and 432 rows then made a die of 138.9 x 118.8 um.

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

Each chain's scan input passes through two ``HB4xp67`` delay cells placed at
its first flop. The scan input's budget counts from the mean clock arrival, so
the first flop's clock comes later than the data by the derate of the clock
path (about 45 ps at SS over a 270 ps tree). The flow times only the functional
mode, in which ``scan_in`` is held, so hold repair never sees that path. The
two cells add about 140 ps at SS and 70 ps at FF, against a 4.5 ns budget.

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

Both levels build their trees with the tree builder on the placed design. Clock
wires are estimated on M5, where most of the tree is routed, and the skew of
each tree is held to 30 ps, so that the registers on port paths stay near the
mean clock arrival that the port budgets count from.

In the partition the nine SRAMs' ``wclk`` and ``rclk`` pins are taken off the
clock net before the tree is built. The tree builder would otherwise put them
on a tree of their own, clocked well before the registers, and hold repair
would then pad every SRAM input. Once the tree stands, each SRAM clock pin is
joined to the nearest leaf net of the register tree that reaches ``clk``
through buffers alone, one pin to a leaf.

The top's tree drives the four partitions' ``clk`` pins as sinks whose timing
views give their insertion delay (``min_clock_tree_path`` and
``max_clock_tree_path``). The tree builder balances each pin against the
latest register in the view, which leaves the partition's registers on
average before the top's. The stage therefore measures, at SS, the top's mean
clock arrival against each pin's arrival plus the partition's mean latency,
which the partition's view stage writes beside its views, and puts BUFx4f
clock buffers in front of the pin, one at a time, until the gap is under half
a buffer's delay (10 ps). It prints the comparison at SS and FF before and
after. The budgets allow the two means to differ by 30 ps at every corner.

The port budgets count from the mean clock arrival at the registers, which the
constraints take when they are read. Every stage after the tree therefore
estimates or extracts the wires first and reads the constraints after them.
Read on unwired clock nets, the mean came out 120 ps early, and every port
budget of the partition was about 60 ps too tight.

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
   ``chan-cts``          clock tree, SRAM clocks on the leaves, setup and hold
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
uncertainty for setup and at FF for hold. They rest on the typical-only SRAM
view and, at the top, on the partition's timing views, so they are estimates.
Placement and clock-tree figures use estimated wires, the final ones extracted
parasitics.

.. table:: ``wdb_chan`` (LINES = 48, four threads)

   ==========  =========  =========  ========  ============  ============  =====  ===========
   Stage       Setup WNS  Setup TNS  Hold WNS  Std. cells    Hold buffers  SLVT   Utilization
   ==========  =========  =========  ========  ============  ============  =====  ===========
   3_place     +47.0 ps   0          ideal     29,481        705           9.9%   55%
   4_cts       +19.5 ps   0          +10.0 ps  31,113        2,338         5.6%   57%
   5_1_grt     +0.3 ps    0          +10.6 ps  32,770        3,540         8.5%   58%
   6_final     +10.8 ps   0          +12.2 ps  33,506        4,288         8.2%   58%
   ==========  =========  =========  ========  ============  ============  =====  ===========

The partition's tree has 236 to 262 ps of latency and 26 ps of skew at SS.
The global route cleared all overflow on real tracks (326 gcell edges stay
over the 25% reserve, all with free tracks), with M6 the fullest layer at 71%.
The detailed route left no violation, and no signal wire or via lies above M6
or on M6 inside a band. The standard cells include 1,730 port buffers. The
worst setup path at the end runs from ``ft_in_data[482]`` to the feedthrough
register. Sign-off passes slack and electrical limits on this layout. Its
clock check fails at SS, where 51 port registers are clocked up to 55 ps after
the mean (the limit is 50 ps), and at TT, where three register clock pins see
61.5 ps of slew (the limit is 60 ps).

.. table:: ``opuwo_wdb`` on the routed partition's views

   ==========  =========  =========  ========  ============  ============  =====  ===========
   Stage       Setup WNS  Setup TNS  Hold WNS  Std. cells    Hold buffers  SLVT   Utilization
   ==========  =========  =========  ========  ============  ============  =====  ===========
   3_place     +161.0 ps  0          ideal     28,762        703           0%     82%
   4_cts       +35.4 ps   0          +10.0 ps  33,019        4,774         0%     83%
   5_1_grt     +57.3 ps   0          +10.6 ps  43,437        11,230        1.7%   84%
   6_final     +49.6 ps   0          +11.7 ps  45,577        13,371        1.6%   84%
   ==========  =========  =========  ========  ============  ============  =====  ===========

The top's utilization counts the four partitions. Its global route began with
1,607 tracks of overflow and ended with 14 gcell edges over the reserve, all
with free tracks. Its worst setup path at the end runs from ``nw1_data[460]``
into ``u_ingress1``. Sign-off passes its slack and electrical limits, timed on
the partition's views. Most of its hold buffers sit on the network inputs and on
the crossbar's paths into the partitions: the top's registers see the clock
about 530 ps after the root at SS, and the 5% derate on that path against the
mean-arrival reference of the port budgets costs about 55 ps of hold at every
such input.

.. table:: Clock arrival at SS and FF after the top's tree

   ====================================  ==============  ==============
   Figure                                SS              FF
   ====================================  ==============  ==============
   Top's registers, mean                 533.3 ps        292.4 ps
   Partition pins                        315 to 319 ps   169 to 176 ps
   Partition registers, mean inside      222.9 ps        126.4 ps
   Partition against the top             -8.3 to -4.2    -10.0 to -2.5
   Same, before the delay buffers        +86 to +90      +37 to +45
   ====================================  ==============  ==============

The gap is the top's mean less the partition's (pin and inside), so a
positive gap means that the partition's registers are clocked first. Four
BUFx4f in front of each ``clk`` pin took it up. The partition's mean latency
at each corner is written beside its views (``wdb_chan_<corner>.clock``).
