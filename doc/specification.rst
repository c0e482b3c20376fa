=========================
Opuwo-WDB specification
=========================

Opuwo-WDB is the write data buffer of one GDDR7 memory controller. It takes
64-byte write lines from two network ports and steers each line by address to
one of four x8 channels, where it is kept in the channel's line store. Each
channel offers its lines to the command scheduler. When the scheduler strobes a
launch, the channel reads one 32-byte burst, appends a CRC-8, encodes it as
PAM3 symbols (11 bits to 7 symbols) and drives it onto its PHY write bus. A
line stays in the buffer until its alert window has closed, so that a PHY alert
can send it again.

The block is built on ASAP7 with a 1.0 GHz core clock. It is a top level with
one hardened channel partition placed four times. The ports and their
cycle-exact rules are in *Opuwo-WDB interface*, and the chip team's notes in
*Opuwo-WDB integration notes*. Sizes called first cut are those of the plan.
The sizes as built follow from synthesis and the floorplan scripts and are
recorded in *Opuwo-WDB synthesis runs* and *Floorplan*.

This specification describes release 1.3. It is release 1.2 with two
functional changes made on 1.2's layouts in metal only: the offer word has
odd parity, and ``ID`` reads 0x5744_4232 (*Opuwo-WDB interface*, sections
Offer word and Register map). The plan of the change is *Release 1.3 metal
change*.

Levels and names
================

.. table:: Levels, instances and names

   ============================  ==================================================================
   Item                          Name
   ============================  ==================================================================
   Top level                     ``opuwo_wdb`` (module and sign-off level)
   Channel partition             ``wdb_chan`` (module and sign-off level)
   Partition instances           ``u_chan0`` (west far), ``u_chan1`` (west near), ``u_chan2``
                                 (east near, mirrored), ``u_chan3`` (east far, mirrored)
   Package                       ``wdb_pkg`` with ``LINES``, ``LINE_W``, ``SRAM_DEPTH``,
                                 ``ADDR_W``, ``DATA_W``, ``BE_W``, ``OFFER_W``, ``SYM_W``,
                                 ``CHANNELS``
   Clocks                        ``clk`` (core, 1.0 ns), ``apb_pclk`` (APB, 10 ns, asynchronous)
   Resets                        ``rst_n`` (core), ``apb_presetn`` (APB), both active low and
                                 asynchronous at the ports
   Modes                         ``func`` (``scan_en`` at 0), ``shift`` (``scan_en`` at 1, both
                                 clocks at 10 ns)
   Top port prefixes             ``nw0_``, ``nw1_``, ``cs0_`` to ``cs3_``, ``phy0_`` to ``phy3_``,
                                 ``apb_``, ``scan_``
   Partition port prefixes       ``in_``, ``ft_in_``, ``ft_out_``, ``cs_``, ``phy_``, ``cfg_``,
                                 ``evt_``, ``scan_``
   SRAM                          ``fakeregfile_64x64`` from the ASAP7 platform (64 words of 64
                                 bits, masked write port, read port), words 48 to 63 unused,
                                 ``fakeregfile_128x64`` should ``LINES`` exceed 64
   ============================  ==================================================================

The top's modules are ``opuwo_wdb``, ``wdb_ingress_port``, ``wdb_crossbar``,
``wdb_apb_regs`` and ``wdb_core_cfg``. The partition's are ``wdb_chan``,
``wdb_line_dir``, ``wdb_drain_sched``, ``wdb_age_rank``, ``wdb_sent_queue``,
``wdb_line_store``, ``wdb_burst_pipe``, ``wdb_crc8``, ``wdb_enc11b7s`` and
``wdb_feedthrough``. Only the wrappers ``wdb_sram``, ``wdb_clock_gate``,
``wdb_sync2`` and ``wdb_reset_sync`` instantiate kit cells or macros. Every
module is instantiated without parameter overrides.

``LINES`` is 48, set in ``wdb_pkg`` after the first synthesis. Section Line
count explains the choice.

Address map
===========

A network beat carries one line, addressed by a 40-bit line address.

.. table:: Line address fields

   ============  ========================================================
   Bits          Use
   ============  ========================================================
   1:0           Channel, 0 to 3
   3:2           Bank group within the channel
   39:2          Address kept by the partition (``in_addr``, the offer's
                 address field), so that its bits 1:0 are the bank group
   ============  ========================================================

The APB registers occupy a 4 KB space with three global registers at the bottom
and a block of 0x40 bytes for each channel from 0x100. The register map is in
*Opuwo-WDB interface*, section Register map.

Units
=====

The top holds two ingress ports, the 2x4 crossbar with one credit counter for
each channel, the APB register file on ``apb_pclk`` and, on ``clk``, the core
copy of the configuration and the event counters. The clock and reset roots sit
in the spine between the two near partitions.

Each partition holds one channel. Its line directory keeps the address, state
and flags of every line and does the lookup. The line store holds the data in
eight SRAMs and the byte enables in a ninth. The drain scheduler chooses the
offers, the sent queue times the alert windows, and the burst pipeline reads,
masks, checks and encodes the bursts. One feedthrough register stage carries
the far channel's beats across the near partition.

Every register resets synchronously or not at all, because the ASAP7 scan flop
has no asynchronous reset. Valid bits and control state are reset. Wide data,
byte-enable and address registers are not, apart from two registers that
drive ports: the offer word (``csC_offer``) and the APB read data
(``apb_prdata``) reset to zero.

Ingress and crossbar
====================

Each network port has a two-entry buffer whose head is the ingress port
register. The crossbar looks at the two heads in every cycle. For each channel
it grants one head that targets it, if the channel holds a credit, loads the
channel's crossbar output register and pops that head. A tie goes against the
port that won the channel last. A head waits until it wins, and the beat behind
it waits too, which is accepted as head-of-line blocking.

The credit counter of a channel starts at ``LINES`` (48) after a core reset.
It loses one for each beat sent to the channel and gains what the partition
returns on ``in_credit``. A partition returns a credit when a beat merges into
an allocated line and when a line is freed, so a beat is sent only when a free
line is certain to exist and the partition's write pipeline never stalls.

.. table:: Ingress pipeline, in rising edges of ``clk`` from the edge that
   loads the ingress port register

   ====  ===========================================  ==========================================
   Edge  Near channel (1, 2)                          Far channel (0, 3)
   ====  ===========================================  ==========================================
   0     ingress port register, by the north edge     ingress port register
   1     crossbar output register, by the partition   crossbar output register
   2     partition input register                     feedthrough register in the near partition
   3     lookup and allocation result                 partition input register
   4     SRAM write                                   lookup and allocation result
   5                                                  SRAM write
   ====  ===========================================  ==========================================

The limit is 6 edges. One edge is left for a register beside the SRAMs should
the wiring need it.

Write path
==========

In the cycle after the input register loads, the line directory compares the
beat's address with every allocated line. A beat that matches an OPEN line
merges into it. There is at most one such line. Any other beat takes the
lowest-numbered FREE line, which the credits guarantee. The result register and
the directory are updated at the same edge, so a beat one cycle behind sees the
new line without a bypass.

A new line is held when an allocated line that is not OPEN has the same
address. The older line's number is recorded as its blocker, and at most one
such line exists. A held line stays OPEN and takes merges, but it is not
offered until its blocker is freed. If the blocker is freed in the same cycle
as the lookup, the new line is not held. This rule keeps at most one line of an
address in the command scheduler's hands, so that a replay can never write
older data over newer.

The data SRAMs j = 0 to 7 hold bytes 8j to 8j + 7 of every line, with line *n*
in word *n*, so words 48 to 63 of each 64-word macro are never used. A write is
masked by the beat's byte enables, each repeated eight times. The byte-enable
SRAM takes all ones under the byte-enable mask for a merge, and the beat's
byte enables under a full mask for a new line. Each line also keeps a ``full``
flag. It is set when one beat with all 64 byte enables writes the line, and
cleared at allocation otherwise. The offer's partial bit is its complement, so
the offer needs no extra read of the byte-enable SRAM, whose read port serves
every launch.

Line states
===========

.. table:: Line state transitions

   ==========  ==============================================  ==================
   From        Event                                           To
   ==========  ==============================================  ==================
   FREE        a beat allocates the line                       OPEN
   OPEN        a beat of the same address merges               OPEN
   OPEN        the line's offer is loaded (not held)           OFFERED
   OFFERED     handshake on the command-scheduler link         ACCEPTED
   ACCEPTED    valid launch of either burst                    HALF
   HALF        registered alert                                HALF, marked
   HALF        valid launch of the other burst, not marked     SENT
   HALF        valid launch of the other burst, marked, or     REPLAY
               in a cycle of registered alert
   SENT        registered alert                                REPLAY
   SENT        window passed, oldest due, no registered alert  FREE
   REPLAY      the line's replay offer is loaded               OFFERED
   ==========  ==============================================  ==================

Every transition takes effect at the edge that ends the cycle of its event.
Where an alert and a launch fall in one cycle, the alert acts first. A held
line is OPEN with its held flag set, and the flag clears at the edge that
frees its blocker. The lookup merges only into OPEN lines. A freed line returns
its credit and releases a line held behind it.

Drain scheduler
===============

A line is a first-time candidate when it is OPEN, not held, the channel's
enable is set, no write to it is in the lookup stage or the write register, and
its drain condition holds. The drain condition holds when ``DRAIN_THRESHOLD``
or ``DRAIN_TIMEOUT`` is 0, when the number of OPEN lines in that cycle, held
lines included, reaches the threshold, or when the line's age reaches the
timeout. The age is 0 in the first cycle in which the line is OPEN, counts
cycles in six bits and stops at 63. Reset values (both 0) drain every line at
once.

Lines in the REPLAY state are replay candidates, whatever the enable. While any
replay candidate exists, only replay candidates are considered. The scheduler
visits the bank groups in round-robin order, starting after the last bank group
offered, and at bank group 0 after a core reset, and within the chosen bank
group takes the oldest candidate by allocation order.

Allocation order is kept as a rank for each line (``wdb_age_rank``). The
allocated lines hold the ranks 0 to count - 1 in the order of their allocation,
so rank 0 is the oldest. A new line takes the next rank, and when a line is
freed every line ranked above it moves down by one to close the gap. The rank
is searched two bits at a time, most significant digit first.

The selection takes three stages.

.. table:: Offer selection stages

   =====  =========================================================================
   Stage  Work
   =====  =========================================================================
   1      Drain condition and recent writes of every line (for a restart, also
          the lines dropped since the last offer), bank group by round robin
          and, within it, the candidates with the lowest top rank digit
   2      The oldest of those by every rank digit, against the present ranks
   3      Check against the present line states, the drain condition and pending
          writes, then load the offer register
   =====  =========================================================================

Stage 1 takes the replay class (whether any line is REPLAY) from the cycle
before, which keeps a reduction over every line off its path. A choice of the
wrong class is dropped in stage 3, which uses the present class, so a line that
is REPLAY in cycle *n* - 1 still makes the offer that is new in cycle *n*, if
any, a replay offer.

Both picks of stage 1 leave out the lines written in the three cycles before:
a line with a write in the write register, and a line merged two or three
cycles before. Without that, a line that takes a write every few cycles would
be chosen and then dropped by its next write. The pick does not use the lookup
stage's address compare, which would lengthen its path, so it can take a line
merged in the same cycle, and stage 3 checks that line like any other.

The round-robin pointer moves only when the offer register is loaded, to the
bank group of that offer. Stage 2 compares every rank digit with the present
ranks, because a line freed after stage 1 moves the younger ranks down and can
carry the oldest candidate across a digit boundary. When stage 3 does not load
its choice, stages 1 and 2 are loaded in the same cycle with a second pick,
taken from the bank group after the last one offered, with the present replay
class. That happens when stage 3 drops the choice (a merge to the line is in
the lookup stage or the write register, the replay class changed, or the line
is no longer a candidate), and also when the offer register is full and not
being accepted or the core does not run. A choice that waits behind a
presented offer is picked again from the present state. The next choice is
checked two cycles later, so an offer is presented 3 cycles after its pick,
whatever the stall before it.

The second pick also leaves out every line whose choice a merge has dropped
since the last offer was loaded. Because the second pick always starts from
the bank group after the last one offered, lines merged in turn (for example
three lines merged in turn every second cycle) would otherwise each be chosen
just before their next write, one after another, for as long as the writes go
on. With the set, each line of such a rotation is dropped once and then
skipped, and the next candidate in order is offered. The set empties when an
offer is loaded, and also when the selection holds neither a pick nor a
choice, as it does when the last pick found no line, for example because
every line that the second pick could take is in the set. The stage 1 pick that follows takes every line again, so writes
that reach only lines of the set cannot stop the selection either. A line in
the set has taken a merge since the previous offer was loaded, and it is the
only kind of line that an offer can pass over against the drain order.

Each choice that a merge drops delays the next offer by 2 cycles. A merge
drops at most one choice, since stage 3 sees it for two cycles and the choice
that follows a drop is checked two cycles later. While a line waits as a candidate,
merges drop at most four choices of each other line: two before the set
empties and two after, where the second of each pair needs a merge into the
same line within two cycles of the first. A line that has been a candidate
for 6 cycles and has taken no merge since the last offer was loaded is
picked within 3 cycles of its turn, so it is never passed over.

Offers can be presented in consecutive cycles while ``csC_offer_ready`` stays
high. When every candidate lies in one bank group, the worst case is one offer
every two cycles, which is exactly the drain rate of two bursts a line. New
offers of both kinds need ``cfg_run``. A presented offer is never withdrawn
except by a core reset.

Launch pipeline
===============

.. table:: Launch pipeline, in rising edges of ``clk`` after the strobe's cycle

   ====  ===========================================================================
   Edge  Stage
   ====  ===========================================================================
   1     launch register, by the north edge
   2     state update, SRAM read of the burst's four data SRAMs and the byte-enable
         SRAM
   3     read data register, masked bytes forced to 0, mask bits formed
   4     CRC-8 over the 256 data bits, registered with the data
   5     24 encoders of 11 bits to 7 symbols, output register by the south edge
   ====  ===========================================================================

Burst 0 reads data SRAMs 0 to 3 and burst 1 reads SRAMs 4 to 7, all at the
line's word. No SRAM is read in any other cycle. The output
register drives the PHY in cycle 5, within the limit of 7. The launch path
starts with the SRAM's 218 ps access, a figure from the typical view that is
used at every corner and is therefore an estimate.

A launch acts only on an ACCEPTED line, or a HALF line for the burst not yet
sent. A line number from 48 to 127 names no line. Any other launch drives
nothing, changes nothing and is counted as a launch error. This keeps the credit count exact when the scheduler strobes a
line it does not own, for example after a core reset.

Alert, replay and window
========================

The alert is registered, and the registered value acts as a level in every
cycle in which it is high.
In such a cycle every SENT line becomes REPLAY and every HALF line is marked,
so that its second launch sends it to REPLAY. A line whose relaunch has not
begun (OFFERED, ACCEPTED or REPLAY) is unchanged, because it is going to be
sent again anyway.

The window W (0 to 48 cycles) is counted at the PHY edge from the cycle in
which the second burst is on the bus, and it allows for the alert's input
register. The sent queue keeps SENT lines in order of departure, each with its
departure time (the decision cycle plus 4). The head is freed when its window
has passed and the registered alert is 0, at most one line a cycle. An alert
empties the queue, since every line in it becomes REPLAY, and a relaunch puts a
line back with a new departure time. One departure a cycle means that the queue
never holds more than W + 5 lines (53). It cannot hold more than ``LINES``
either, so it has ``LINES`` entries, or 64 should ``LINES`` exceed 64. The
cycle-exact rule is in *Opuwo-WDB interface*, section Alert and replay window.

Line count
==========

At full rate a channel sends one burst a cycle, one line every two cycles. A
line stays allocated for W + 7 cycles after its second launch strobe (55 at W =
48), and for about 16 to 20 cycles from allocation to its second launch (lookup,
write, selection, the scheduler's turn and two launches). That is 71 to 75
cycles, so full rate keeps 35 to 38 lines in use. With 32 lines a channel
could drain only about 0.46 lines a cycle (29 GB/s against 32 GB/s). ``LINES``
is therefore at least 48, which leaves about ten lines for those that wait for
merges or for their drain condition.

The first synthesis at 64 lines came out at 32,062 cells a partition, and the
cells fall with the line count. ``LINES`` is therefore 48, the least that the
drain rate allows. The counts at both sizes are in *Opuwo-WDB synthesis runs*,
and the partition's size at 48 lines is given in section Planned size.

Configuration, counters and resets
==================================

The APB register file holds each channel's enable, window, drain threshold and
drain timeout, and the global and counter registers. The core keeps its own
copy of the configuration, loaded by a transfer. The APB side loads a shadow
copy of every channel's values when it raises its request, and the core loads
that copy when the synchronized request arrives and answers with its
acknowledge. Both directions use ``wdb_sync2``, and the data stay still while
the request is high. Each partition registers its ``cfg_*`` inputs, because
they arrive late in the cycle from the spine, so a new configuration reaches the
partition's logic one cycle after the core loads it.

A transfer starts after every configuration write, after the APB reset ends,
and whenever the core asks for it. The core asks with a level, ``cfg_needed``,
which is 1 from its reset until a configuration has been loaded. Because it is
a level, the APB side sees it after a core reset of any length, even one
shorter than an ``apb_pclk`` period. The APB side keeps ``apb_stale`` at 1 in
its reset and until its first transfer after that reset is acknowledged, and
the core receives it through ``wdb_sync2``. The core runs only when
``cfg_run`` = ``cfg_loaded`` and not ``apb_stale``. Ingress and new offers need
``cfg_run``.

The counters (lines written, merges, offers, bursts, replays, alerts and launch
errors, for each channel) run on ``clk`` from the partitions' ``evt_*`` pulses.
A counter read sends the counter's address to the core with a request. The core
captures the counter into a 32-bit snapshot register and acknowledges, and the
APB side reads the snapshot once the acknowledge has been synchronized. While
the APB side sees the core in reset, a counter read ends at once with an error,
so that a processor that is to release the core reset cannot hang on it.

Each reset is synchronized by ``wdb_reset_sync`` in its own domain, and the
core's synchronized reset also enters the APB domain through ``wdb_sync2``,
where it is ``STATUS.core_reset``.

.. table:: What a reset of one domain alone does

   ============================  ================================  ================================
   State                         Core reset alone                  APB reset alone
   ============================  ================================  ================================
   Lines, queues, credits        cleared, credits back to          kept, and traffic goes on
                                 ``LINES``
   Core configuration copy       reset values, then the APB        kept, or loaded by a transfer
                                 values by a transfer              begun before the reset, until
                                                                   the transfer brings the reset
                                                                   values
   APB registers                 kept                              reset values
   Counters                      cleared                           kept
   Handshakes                    core side cleared, the APB side   APB side cleared, a new
                                 repeats its request               transfer follows
   ``cfg_run``                   0 until a transfer is loaded      0 until the transfer is
                                                                   acknowledged
   ============================  ================================  ================================

What the ports do in each case is in *Opuwo-WDB interface*, section
Configuration transfer and resets. A cleared channel enable stops only the
first-time offers of that channel. Beats to it are taken while its credits
last, and pending offers, launches, windows and replays go on.

Protocol model
==============

The line protocol is checked by two Murphi models at the smallest size at which
two writes to one address collide. The message model holds one channel as the
messages between the network, the partition, the command scheduler and the
PHY, with stray and repeated launches, bursts that fail at the DRAM and a core
reset of the block. The pipeline model holds one partition cycle by cycle,
with the write path, the launch path, the alert register and the sent queue of
this specification. Together they check the credits, the one line of an
address outside OPEN, the order of held lines, the one offer out at a time, the
lines the scheduler owns, the frees and the newest data in memory. ``make
model`` runs both. Their properties, sizes and what they leave out are in
*Protocol models*. The selection pipeline, bank-group order and the APB domain
are left to the testbench.

Writing the models settled the following points, which this specification
adopts.

* The free of a line in cycle d + W + 1 is decided on the registered alert. An
  alert at ``phyC_alert`` in cycle d + W is in the alert register in cycle
  d + W + 1, so it replays the line, and the line is freed in that cycle only
  when the register is 0.
* An alert can replay a SENT line whose second burst has not yet reached the
  pins. This is harmless, because the burst is sent again, so the window is
  counted from the pins and the free time from the launch decision plus four
  cycles.
* The command scheduler replaces its record of a line when it accepts a new
  offer of that line, and it issues no launch queued under an earlier offer of
  the line.
* The command scheduler must drop every launch that it holds for a channel when
  the block's core reset is asserted. A launch queued before the reset that is
  issued after the line has been allocated, offered and accepted again is
  taken as a valid launch of the new offer, because the launch rule cannot tell
  the two apart, and the new data leaves under the old command. The message
  model fails this way with ``STALE_COMMANDS`` set to true, and the failing
  trace is ``tests/cases/model_cex_stale_launch_after_reset.txt``.
* The PHY raises its alert no later than W cycles after a failed burst.

The last three points are obligations on the chip around the block, and the
integration notes state them.

Scan and clock gating
=====================

Every flop is a scan flop (SDFHx1, which has only QN). The RTL declares the scan
ports and ties ``scan_out`` to 0, and the chains are stitched in the layout by
location after a first global placement. Each partition has 8 chains, the top
has 6 on ``clk`` and 2 on ``apb_pclk``, 40 in all, each with its own top
ports. The chains of one clock are cut to equal length, so a partition chain
holds an eighth of the partition's flops and a top chain on ``clk`` a sixth of
the top's. At the register counts in *Opuwo-WDB synthesis runs* no chain holds
much more than 1,000 flops, and a full load at 10 ns takes about 10 us. The two
APB chains are short.

The wide registers are clock gated through ``wdb_clock_gate`` (ICGx1): the
ingress buffers, crossbar outputs, feedthrough, partition input, write data,
the directory's per-line address, the launch data registers and the output
register. The enable is the register's load condition and the test enable is
``scan_en``, so every gate is open in shift.

Clocking
========

.. table:: Clocks

   ============  ==========  ==========  ===================================================
   Clock         func        shift       Use
   ============  ==========  ==========  ===================================================
   ``clk``       1.0 ns      10 ns       Every register but the APB file
   ``apb_pclk``  10 ns       10 ns       APB register file, its synchronizers and two chains
   ============  ==========  ==========  ===================================================

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, a setup uncertainty of
30 ps and a hold uncertainty of 8 ps, with hold also at FF. The SRAM has a
typical view only, which stands in at both corners and carries twice the cell
derate.

The two clocks are asynchronous. Every path between them ends at the first
stage of a ``wdb_sync2`` or at a register that loads held data after a
synchronized request or acknowledge. Such paths have a maximum delay of one
core period and no hold check, because the qualifier takes at least two edges.
The raw resets reach only the first stage of their ``wdb_reset_sync`` and get
the same bound.

The clock enters at the north edge in the spine. The top's tree drives the
spine's registers and the ``clk`` pins of the near partitions directly, and the
far partitions through the north strip and down the channel to their pin in
the middle reserved band. The tree is balanced so that each partition's mean
clock arrival at its registers is within 30 ps of the top's, which the
partition port budgets allow for.

Partition port budgets
======================

Each partition port has one budget, an input or output delay counted from the
mean clock arrival at the partition's registers, which holds in all four
placements. The budgets are listed in *Opuwo-WDB interface*, section Partition
ports, and derived from the top's floorplan in *Opuwo-WDB partition port
budgets*. They hold only while the top keeps the conditions stated there, among
them the 30 ps between the mean clock arrivals of the two levels.

Planned size
============

The planned size of each level is the cell count of its final layout, the
layouts of release 1.2, which release 1.3 keeps cell for cell. One partition holds 34,290 placed standard cells and
the top's own logic 33,460, so the block holds 170,620, against 184,929 in
release 1.1 (*Area and power recovery*). Spare cells, taps and fill are
counted apart. Rebuilds of one commit are equal cell for cell, and each change
of the layout flow moves the hold and repair cells by tens to hundreds. The
cell limits are the specification's limits for each level, which sign-off
applies to the synthesized netlist, and the planned size does not change
them.

You get the counts with ``make counts-placed``. It reads each final layout
with the netlist it was built from and writes the counts by unit and role to
``runs/cell_counts_placed.csv``. Synthesis names the registers, clock gates
and SRAMs after their unit, but the logic, which it merges across units, has
no such name. A logic cell is therefore counted with the unit whose registers
or SRAMs it feeds, by majority, and a cell that feeds only ports or partitions
with the unit that drives it. On the whole-design netlist of *Opuwo-WDB
synthesis runs*, whose logic keeps its unit names, this rule counts every unit
of the top, the burst pipeline and the sent queue within 7%. It gives the line
directory and the drain scheduler about 5,000 cells that the whole-design
netlist keeps at the partition's own level, and the feedthrough the inverter
behind each of its flops.

Cells that layout adds are counted by role. A unit's placed count is its
synthesized count less the cells that repair removed or rebuilt, and the
rebuilt logic is counted with the repair cells.

.. table:: Planned size of one partition (``wdb_chan``)

   =======================================================  ===========  ==========  ==========
   Unit or role                                             Synthesized  Placed 1.2  Placed 1.1
   =======================================================  ===========  ==========  ==========
   Line directory (``u_line_dir``)                          8,963        8,780       8,762
   Drain scheduler (``u_drain_sched``)                      7,833        7,323       7,642
   Burst pipeline (``u_burst_pipe``)                        6,381        6,352       6,408
   Sent queue (``u_sent_queue``)                            1,414        1,406       1,398
   Feedthrough (``u_feedthrough``)                          1,232        1,232       1,232
   Line store (``u_line_store``), without SRAMs             277          272         253
   Partition's own logic (``wdb_chan``), with clock gates   1,299        1,290       1,290
   Hold buffers                                             0            1,296       3,283
   Port buffers                                             0            1,835       1,761
   Clock tree buffers                                       0            324         350
   Scan enable tree and scan input delays                   0            333         333
   Repair buffers and rebuilt logic                         0            3,847       3,817
   Standard cells                                           27,399       34,290      36,529
   Spare cells                                              0            330         0
   SRAMs                                                    9            9           9
   Taps                                                     0            2,662       2,662
   Fill                                                     0            167,361     163,580
   =======================================================  ===========  ==========  ==========

.. table:: Planned size of the top's own logic (``opuwo_wdb``)

   =======================================================  ===========  ==========  ==========
   Unit or role                                             Synthesized  Placed 1.2  Placed 1.1
   =======================================================  ===========  ==========  ==========
   Crossbar (``u_crossbar``)                                10,019       10,014      10,018
   Core configuration and counters (``u_core_cfg``)         4,854        4,793       4,780
   Ingress port 0 (``u_ingress0``)                          3,104        3,104       3,100
   Ingress port 1 (``u_ingress1``)                          3,104        3,103       3,102
   APB register file (``u_apb_regs``)                       819          819         819
   Reset synchronizers (``u_apb_reset``, ``u_core_reset``)  6            6           6
   Ties on the far partitions' ``ft_in_*`` pins             1            62          1,230
   Top's own buffers                                        8            0           0
   Hold buffers                                             0            982         4,762
   Port buffers                                             0            3,075       3,076
   Clock tree and trunk buffers                             0            211         239
   Scan enable tree and scan input delays                   0            316         316
   Repair buffers and rebuilt logic                         0            6,975       7,365
   Standard cells                                           21,915       33,460      38,813
   Spare cells                                              0            300         0
   Taps                                                     0            3,218       3,218
   Fill                                                     0            323,426     314,225
   =======================================================  ===========  ==========  ==========

The 1.1 column of the partition is 1.0's counts with the six inverters of the
1.1 change in the burst pipeline. The partition's synthesized count is 321
cells under 1.1's 27,720, because the CRC logic with the 0xFF start value is
synthesized anew.

Floorplan
=========

The block is a stripe along the die's south edge. The four partitions stand in
a row, two on each side of a central spine, with the east pair mirrored. The
network and APB ports enter on the north edge over the spine, each
command-scheduler link on the north edge above its partition, and each PHY bus
on the south edge below it.

The outlines were sized from the synthesized netlist at 52% starting
utilization and are fixed since the RTL freeze: 126.792 x 105.840 um for the
partition and 607.176 x 117.990 um for the die. The partition's settings name
its site count, so that a change of synthesis or repair no longer moves it, and
the specification's limits hold both areas (*Floorplan*, sections Partition and
Top level). The table gives the first cut and the rule that sets each region.

.. table:: Floorplan regions (um)

   =======================  ===============  ==================================================
   Region                   First cut        Set by
   =======================  ===============  ==================================================
   Die                      590 x 112        the regions below, about 5:1
   Partition                120 x 100        cells and SRAMs at 52%, height fixed for 5:1
   Spine                    75               the north pin band
   Channel                  12 at most       clock and scan buffers, 12 um limit
   North strip              8                link port buffers, clock trunk
   South strip              4                PHY port buffers
   Reserved M6 band         3 x 11.1         a third of M6 over every partition, H/9 each
   =======================  ===============  ==================================================

Partition
---------

The partition's core area is its cell area, counted with every flop already a
scan flop, plus the 2,107 um\ :sup:`2` of the nine SRAMs, divided by the
starting utilization of 52%. With a partition of width W and height H, a 75 um
spine, two 11 um channels and strips of 4 and 8 um, the die is 4W + 97 by
H + 12 um. The height was set at the first synthesis so that the die came out
near 5:1 (H near 118 um), and the flow keeps it while the width follows the
netlist, because the M6 bands and the port budgets depend on it.

From the south, the partition holds a launch band of about 30 um for the burst
pipeline, two SRAM rows of 28 um with 1.08 um halos, and the offer and launch
registers by the north edge. A 6 um strip by the outer edge holds the
feedthrough register. The SRAMs stand in five columns from there. The first
two columns face each other (MY, then R0) across a 7.56 um pin channel, and so
do the next two. Data SRAM j sits below SRAM j + 4 in one column, so one column
serves the same byte lanes of both bursts. The byte-enable SRAM stands alone
in the fifth column, mirrored so that its pins face the logic.

Hold buffers
------------

Every SRAM input needs about 50 ps of hold at every corner (typical view only,
an estimate). About 650 distinct SRAM input nets at about five buffers each
give about 3,250 hold buffers a partition. The final layout of release 1.1
had 3,283, and that of release 1.2, which release 1.3 keeps, has 1,296.
As BUFx2 (0.073 um\ :sup:`2`) they take 237 um\ :sup:`2`. Each pin channel leaves
rows 5.4 um wide and 58.2 um long (314 um\ :sup:`2`) between the halos, so the
two channels hold the buffers at 38% of their rows, with room for pin access
and a register beside the SRAMs. A soft blockage keeps global placement out of
the pin channels and lets repair place buffers there.

Reserved M6 bands
-----------------

The top reserves a third of the M6 tracks over every partition as three
horizontal bands. Each is the middle third of one third of the height, H/9 or
13.2 um (about 207 tracks at the 0.064 um pitch), at the same heights in every
placement, since mirroring keeps y. The partition puts no signal wire or power
strap on M6 there.

A far channel's beat has 615 wires (valid, 38 address, 512 data and 64
byte-enable bits). With the far partition's other signals, which must fly over
in the bands (``rst_n``, ``in_credit``, ``cfg_*``, ``evt_*``, ``scan_*`` and
the clock, about 50), that is about 665 wires against the bands' 620 tracks,
and the bands would be full with no room for detours. The beat therefore
passes the near partition's feedthrough register, which costs the far channel
one cycle and keeps it within the limit of 6. The other signals fly over, and
their pins lie at band heights.

The feedthrough and the write data cross the SRAM part of the partition, about
1,200 east-west wires where only M6 is free over the macros. They have the M2
and M4 tracks of the north band and the launch band, and M6 over the SRAM rows
outside the reserved bands and straps. Global routing of the placed partition
found no overflow (*Floorplan*, section Results).

Partition pins
--------------

The inner edge carries about 1,280 pins: ``in_*`` (615), ``ft_in_*`` (615),
``cfg_*``, ``evt_*``, ``in_credit``, ``scan_*``, ``clk`` and ``rst_n``. The
``in_*`` pins are spread over the M4 tracks outside the bands and the 2 um
corner keep-outs, about 1,540 tracks for 615 pins, so that no two pins sit on
neighboring tracks. The ``ft_in_*`` pins take M6 tracks outside the bands and
straps. The outer edge carries the 615 ``ft_out_*``
pins, the north edge 59 link pins on M5 and the south edge 370 PHY pins on M5.
The order by edge is in *Opuwo-WDB interface*, section Pin sides and order.

Spine and north pin band
------------------------

The north edge over the spine carries 1,321 pins: two network ports of 618
pins each, 81 APB pins, two clocks and two resets. Kept 1.5 um clear of each
spine edge, the band is about 72.4 um long. M5 at every second track (0.096
um) gives about 754 places and M7 at every track (0.064 um) about 1,131, 1,885
in all, so the band is 70% full. The top's M5 and M7 straps stop 6 um below
the north edge over the spine, so that every pin has its track free. The scan
inputs lie on M5 west of the band, and ``scan_en`` with the scan outputs east
of it. The spine's width is set by this band rather than by the top's cells.

Strips, channels and die
------------------------

The north strip (8.1 um, 30 rows) holds the link port buffers and the
repeaters of the clock trunk to the far partitions, which cannot stand over a
partition, and its M4 and M6 tracks carry that trunk. The south strip (4.0 um,
14 rows) holds a buffer for each of the 370 PHY pins of a partition. Each
channel between a near and a far partition holds the far partition's clock
buffer, the repeaters of the fly-over signals at its inner edge, and the
``ft_out_*`` to ``in_*`` wires, which run straight across on M4. The floorplan
stops if a channel exceeds 12 um.

From west to east the die holds ``u_chan0`` (R0), a channel, ``u_chan1``
(R0), the spine, ``u_chan2`` (MY), a channel and ``u_chan3`` (MY). The origins
and the die size of the current build are in *Floorplan*, section Top level.
Every origin lies on the 0.432 um grid in x (the site and the M1, M3 and M5
pitches) and on the 48 nm M5 pitch and the 192 nm common pitch of M4 and M6 in
y. The partition width is an odd number of half M5 pitches, so that mirrored
and unmirrored copies alike keep their north and south pins on the top's
tracks.

Power
=====

Partitions route M1 to M6. They carry their supplies on M1 and M2 rails, M5
straps at a 5.4 um pitch that reach the SRAMs' M4 supply pins, and M6 strap
pairs at a 5.4 um pitch between the reserved bands, which are the partition's
supply pins. The top routes signals up to M7. Its M7 straps (10.8 um pitch)
cross the partitions and join their M6 straps, and M8 (12 um pitch) and M9
(24 um pitch) form its mesh. The top's own rails and M5 straps serve the spine,
channels and strips.

The static IR-drop limit is 2.5% of the supply for each rail. Because the drops
of the two levels add, it is shared as 0.4% inside the partition, from its M6
straps to its cells and SRAMs, and 2.1% in the top, from the feed points to the
partition straps and the top's cells.

The SRAMs alone draw 9 x 2.5 mW a partition, an estimate with no SRAM power
view behind it. That is about 1.4 W/mm\ :sup:`2` over the 64-line partition and
1.9 W/mm\ :sup:`2` over the first cut's outline, and a smaller partition lies
between the two. At such densities single point feeds 50 um apart would use
more than the top's share. The power plan therefore assumes that each rail is
fed from the chip's grid above M9 at pad-width sources (16 um) on the M9
straps, with feed points at most 50 um apart in both directions across the die.
This feed is an assumption that the chip team must confirm.

Targets
=======

.. table:: Targets and where they are measured

   ================================  ==============================  ==============================
   Target                            Value                           Measured by
   ================================  ==============================  ==============================
   Core clock at SS 0.63 V 100 C     1.0 ns, 5% OCV, setup           sign-off, each level, both
                                     uncertainty 30 ps, hold 8 ps,   modes
                                     hold at SS and FF
   Ingress latency                   at most 6 cycles, every         testbench ``test=workload``
                                     channel                         (``ingress_latency_cycles``)
   Launch latency                    at most 7 cycles                testbench ``test=workload``
                                                                     (``launch_latency_cycles``)
   Ingress throughput                128 GB/s, both ports over all   testbench ``test=workload``
                                     channels, never one channel in  (``ingress_gbps``)
                                     one cycle, steady state
   Drain throughput                  32 GB/s per channel, a launch   testbench ``test=workload``
                                     each cycle                      (``channel_drain_gbps``)
   Cells                             at most 172,000 placed          ``make counts-placed`` on the
                                     standard cells in all, without  final layouts (section Planned
                                     spares (34,290 a partition and  size), ``make targets``
                                     33,460 of the top's own)
   SLVT share                        at most 28% of cells at each    own script
                                     level
   Partition utilization, channels   52% at the start, channels at   floorplan check
                                     most 12 um
   Static IR drop                    0.4% partition, 2.1% top        sign-off
   ================================  ==============================  ==============================

Figures that rest on the SRAM's typical view or its assumed power (access time,
hold, IR drop) are estimates.
