===========================
Opuwo-WDB design review
===========================

The architecture plan was reviewed before design work, from the requirements and
the plan alone, by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. Only faults that could be shown
with a failing case were kept. Each row gives that case, the fix now in the
*Opuwo-WDB specification* and the testbench run or flow run that covers it.
Testbench runs are named by their plusargs, as the sign-off configurations list them.

The failing case of every functional finding (DR1 to DR8 and DR14 to DR23) was
planted back into the design as a deliberate fault. Each fault is a patch in
``tests/faults/``, listed at the end of the sign-off configuration of the level
that holds its logic: ``wdb_chan`` for the channel, ``opuwo_wdb`` for the APB
side, the configuration transfer and the resets. The faults check of the
sign-off command applies the patch to a copy of the project and runs the
testbench there. It passes only when the named run, which passes on the design
as built, fails with the fault. For these findings the last column names the
patch, its level and the run that failed. Every planted fault was caught, and
*Planted faults of the design review* records the sign-off runs.

First review
============

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 6 15 29 8 22 20

   * - ID
     - Subject
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Replay order
     - Line L1 of address X is sent and a later beat to X allocates L2, which
       is accepted. An alert then replays L1 after L2, so X ends with L1's
       older data.
     - serious
     - A line allocated while an older line of its address is allocated is
       held, and it is offered only after the older line is freed.
     - ``dr1_no_hold.patch`` (``wdb_chan``) drops the hold. It failed
       ``test=replay,seed=5``, which rewrites one address across an alert. The
       scoreboard saw the newer line offered while the older line of its
       address was still busy.
   * - DR2
     - Window of replayed lines
     - An alert late in the window marks many queued lines, and the head is
       freed on its old launch time before its relaunch. A new beat is written
       into it and launched under the old offer.
     - serious
     - Only SENT lines whose own window has passed are freed. An alert takes
       its lines out of the queue, and a relaunch restarts the window.
     - ``dr2_queue_kept.patch`` (``wdb_chan``) leaves an alert's lines in the
       sent queue. It failed ``test=replay,seed=5`` in its first step, the
       alerts at the window edge, where the queue freed a line that was no
       longer SENT (assertion ``free_only_sent``). The run also places alerts
       in the last cycles of a window and repeats them before the relaunch.
   * - DR3
     - Half-launched lines
     - Burst 0 of a line goes out, an alert follows, then burst 1. The line
       was not SENT at the alert, so burst 0 is never sent again.
     - serious
     - An alert marks every HALF line, and its second launch sends it to
       REPLAY.
     - ``dr3_half_unmarked.patch`` (``wdb_chan``) stops the marking of HALF
       lines. It failed ``test=replay,seed=5``, which launches the two bursts
       of a line far apart with an alert between. The line was never offered
       for replay.
   * - DR4
     - Launch of a line not accepted
     - After a core reset the scheduler launches a line it held before. The
       line is freed with a new beat in it, the credits exceed the free lines
       and the next beat overwrites data. A repeated strobe does the same.
     - serious
     - A launch acts only on an ACCEPTED line or the unsent burst of a HALF
       line. Any other drives nothing, changes nothing and is counted.
     - ``dr4_any_launch_taken.patch`` (``wdb_chan``) lets every strobe act,
       whatever the state of its line. It failed ``test=launch_errors,seed=3``,
       which sends stray, repeated and early strobes. A burst left on the PHY
       with no valid launch. ``test=reset_core`` covers the strobes held across
       a core reset (DR18).
   * - DR5
     - Reset of one domain
     - After a core reset alone the core's window returns to 48 while APB
       still reads the programmed value. A counter read during a core reset
       never gets its acknowledge, and the processor hangs.
     - serious
     - The core reset is brought into the APB domain. A counter read during
       it ends with an error, and after either reset the configuration is sent
       again before ingress and offers resume.
     - ``dr5_core_reset_unseen.patch`` (``opuwo_wdb``) keeps the core reset
       out of the APB domain. It failed ``test=reset_core,seed=6``, which reads
       a counter and writes ``WINDOW`` during a core reset in mid-traffic, then
       probes the window the core uses. ``STATUS.core_reset`` stayed 0 and the
       counter read ended without an error. ``test=reset_apb`` resets the APB
       side alone and reads ``ID`` in the first cycle after. No fault was
       planted for that run.
   * - DR6
     - Window start
     - The window started at the second launch strobe, five cycles before the
       data leaves, and the alert has its own register. With a window of 5 or
       less no alert could replay a line.
     - moderate
     - The window counts from the cycle the second burst is on the PHY bus
       and allows for the alert register.
     - ``dr6_window_from_launch.patch`` (``wdb_chan``) starts the window at
       the launch decision. It failed ``test=replay,seed=5``, which raises
       alerts exactly W and W + 1 cycles after the data for W = 0, 1 and 48.
       At the first window edge the alert at W no longer replayed the line.
   * - DR7
     - Partial bit
     - The byte enables live only in the ninth SRAM, whose read port serves
       every launch. Reading them for the offer allows two bursts in three
       cycles, 21.3 GB/s.
     - moderate
     - Each line keeps a flag set by one beat with all 64 byte enables.
     - ``dr7_full_flag_first_beat.patch`` (``wdb_chan``) takes a line's flag
       from its first beat alone. It failed ``test=random,seed=1``, whose
       scoreboard checks the partial bit of every offer and found lines
       written whole by a later beat offered as partial. ``test=workload``
       writes each line with one full beat and cannot show this fault.
   * - DR8
     - PHY byte mask
     - A DFI lane mask would gate symbols that carry bits of enabled bytes,
       and some lanes had no mask bit.
     - moderate
     - ``phyC_wrdata_mask`` has one bit for each data byte before encoding.
     - ``dr8_lane_mask.patch`` (``wdb_chan``) gives the mask one bit for each
       group of seven symbols. It failed ``test=random,seed=1``, whose
       scoreboard checks the mask against the merged byte enables. The bus
       carried data bytes under the mask.
   * - DR9
     - Top IR drop
     - The SRAMs draw about 1.9 W/mm\ :sup:`2`. Single point feeds every
       50 um give at least 3.2% of drop against the top's share of 2.0%.
     - serious
     - Pad-width feeds on the M9 straps at most 50 um apart, and shares of
       0.4% for the partition and 2.1% for the top.
     - The IR-drop checks of both levels at sign-off, with the top fed at
       pad-width points 48 um apart (``make power-sources``). The top
       passes, the partition misses on VSS (*Runs*, whole sign-off of the
       final partition). Single point feeds were not run.
   * - DR10
     - North-edge pins
     - About 1,400 pins on the 75 um spine edge, against 1,366 places on M5
       and M7 at a two-track pitch, before the M5 straps.
     - serious
     - M7 pins at a one-track pitch, no M5 straps in the pin band, and the
       scan ports in their own band (*Floorplan*, section North pin band).
     - The floorplan check script (pin sides and counts) and detailed routing
       of the top with no pin-access violation.
   * - DR11
     - Line count
     - A 48-cycle window holds about 38 lines at full rate, so 32 lines drain
       about 29 GB/s against 32 GB/s.
     - serious
     - ``LINES`` is at least 48, and 48 as built, the value nearest the
       planned cell count.
     - ``test=workload`` at W = 48 (``channel_drain_gbps``).
   * - DR12
     - Ingress throughput condition
     - With each port on one channel, each channel receives 64 GB/s and
       drains 32 GB/s, so the block settles at 64 GB/s.
     - moderate
     - Both ports spread over all four channels, never on one channel in one
       cycle, measured in steady state.
     - ``test=workload`` (``ingress_gbps``).
   * - DR13
     - SRAM hold repair
     - Every SRAM input needs 50 ps of hold, about 3,300 buffers a partition
       that neither the cell count nor the pin channels allowed for.
     - moderate
     - About 3,250 hold buffers are counted in the cell target, and the pin
       channels leave room for them.
     - Hold at FF of the routed partition at sign-off, and its placed cell
       count.

The same review noted a risk without a failing case. About 1,200 east-west wires
cross the SRAM part of the partition, where only M6 is free over the macros.
Global routing of the placed partition found no overflow (*Floorplan*, section
Results), so the feedthrough stays over the SRAM rows.

Second review
=============

The plan as fixed was reviewed again for its reset and alert rules.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 6 15 29 8 22 20

   * - ID
     - Subject
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR14
     - Alert as a level
     - The channel acted only on the alert's rising edge. A line whose second
       burst left while the alert stayed high, and whose write failed, was
       freed without a replay.
     - serious
     - The registered alert acts in every cycle in which it is high.
     - ``dr14_alert_edge.patch`` (``wdb_chan``) acts on the alert's rising
       edge only. It failed ``test=replay,seed=5`` in the step that holds the
       alert high for 60 cycles while bursts keep leaving. The replay offers
       that the scoreboard expected did not come.
   * - DR15
     - Short core reset
     - A core reset shorter than an ``apb_pclk`` period was never seen on the
       APB side, so no configuration was sent and ingress stayed off for good.
     - serious
     - The core asks for its configuration with a level from its reset until
       it has loaded one, synchronized into the APB domain.
     - ``dr15_reset_edge_request.patch`` (``opuwo_wdb``) sends the
       configuration only after the APB side has seen the core reset. It
       failed ``test=config,seed=8``, where ``nwN_ready`` stayed low after a
       core reset of four ``clk`` cycles. That reset now starts just after an
       ``apb_pclk`` edge, so that no edge of that clock samples it. At the
       phase the run used before, the APB side saw the reset and the fault
       was not caught.
   * - DR16
     - Offer across an APB reset
     - An APB reset alone withdrew an offer that was presented but not yet
       accepted, which breaks the valid and ready rule of the link.
     - serious
     - Offers already presented stay valid and unchanged. Only new offers
       wait for the configuration.
     - ``dr16_offer_withdrawn.patch`` (``wdb_chan``) clears the offer
       register while the channel does not run. It failed
       ``test=reset_apb,seed=7``, which resets the APB side while an offer
       waits on a low ready. The link monitor saw the offer withdrawn.
   * - DR17
     - Clearing a channel enable
     - The effect of clearing ``CTRL.enable`` in mid-traffic was undefined.
     - moderate
     - It stops only new first-time offers. Beats are taken while credits
       last, and pending offers, launches, windows and replays go on.
     - ``dr17_enable_stops_replays.patch`` (``wdb_chan``) stops replay
       offers too while the enable is clear. It failed ``test=config,seed=8``,
       which clears one channel's enable with an offer pending and raises an
       alert on the first line sent after that. The line's replay was not
       offered. With the run's random alerts alone, as before that alert was
       added to the testbench, the fault was not caught.

Found by the protocol model
===========================

The protocol models (*Protocol models*) found one more fault, which no check in
the block can catch. It is settled by a rule on the command scheduler.

.. list-table:: Findings of the protocol model
   :header-rows: 1
   :widths: 6 15 29 8 22 20

   * - ID
     - Subject
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR18
     - Launch held across a core reset
     - The scheduler queues burst 0 of line 0, and a core reset of the block
       frees every line. Line 0 is allocated, offered and accepted again, and
       the queued strobe is taken as burst 0 of the new offer. The new data
       leaves under the old command, and the scheduler's own strobe is counted
       as a launch error.
     - serious
     - Integration rule: the command scheduler drops every launch it holds
       for a channel when the block's core reset is asserted (it shares
       ``rst_n`` or is reset with it), and replaces its record of a line when
       it accepts a new offer of it. Stated in *Opuwo-WDB interface*, section
       Core reset, and in the integration notes.
     - The failing case lies outside the block, because no launch rule can
       tell the held strobe from the scheduler's first strobe for the new
       offer, so it cannot be planted in the RTL. ``dr18_stale_commands.patch``
       (``opuwo_wdb``) sets ``STALE_COMMANDS`` to true in the message model,
       and ``make model-messages`` then failed on the invariant "half line has
       one burst out" (trace in
       ``tests/cases/model_cex_stale_launch_after_reset.txt``). The block's
       own share is that a held strobe drives nothing while its line is FREE.
       ``dr18_free_line_launched.patch`` (``wdb_chan``) takes such strobes, and
       it failed ``test=reset_core,seed=6``, which sends the strobes held from
       before a core reset in its first cycles after it. A burst left with no
       valid launch. The testbench now launches nothing during the reset.
       Before, it went on launching while the reset was on, and
       ``test=reset_core`` then passed with ``dr4_any_launch_taken.patch``,
       which takes such strobes too.

Drain scheduler and APB rules
=============================

Directed tests written from the specification's selection rules and the
integration notes' reset rules found four more faults in the RTL of release
1.3 and a fifth in 1.4. These directed tests, with ``address_neighbors`` (one
beat for each line address bit, one bit away from an OPEN line), share one
sign-off run, ``test=directed,seed=12``, and each also runs alone. Each fault
is planted back as the RTL before its fix.

.. list-table:: Findings of the selection and reset tests
   :header-rows: 1
   :widths: 6 15 29 8 22 20

   * - ID
     - Subject
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR19
     - Picks of a line being written
     - Stage 1 and the restart pick took lines with a write in the lookup
       stage or the write register. With one address of channel 1 written in
       every cycle beside six candidate lines of every bank group, stage 3
       dropped each choice and the restart took the same line again, so the
       channel made no offer while the writes went on. ``test=merge_stream``
       failed alone at cycle 127: no offer for 12 cycles while line 1 was a
       candidate.
     - serious
     - Both picks leave out lines with a write in the write register or a
       merge two or three cycles before.
     - ``dr19_pick_pending.patch`` (``wdb_chan``) takes every drained line
       again, and lets the restart pick take dropped lines (the fix of
       DR23, which alone keeps such a channel offering).
   * - DR20
     - Choice kept behind a stalled offer
     - While the offer register was full, the choice and the pick behind it
       were kept and presented after the handshake however old they were.
       ``test=stalled_offer`` failed alone at cycle 187: an offer of bank
       group 2 passed over a line of bank group 0 that had been a candidate
       for 21 cycles, with the round robin starting at bank group 3.
     - moderate
     - A choice that is not loaded restarts the selection from the present
       state.
     - ``dr20_choice_kept.patch`` (``wdb_chan``) keeps the choice again.
   * - DR21
     - APB rules across ``apb_presetn``
     - The APB rule assertions were disabled only by the synchronized reset,
       which takes hold 2 or 3 edges after ``apb_presetn`` falls. A master
       reset with the block that left its setup phase, or an access phase
       with wait states, fired them. ``test=apb_reset_access`` stopped at
       445 ns on ``assert_setup_then_access``.
     - moderate
     - An access that ends early is judged four edges later, and only while
       the synchronized reset stayed high.
     - ``dr21_apb_rules_reset.patch`` (``opuwo_wdb``) restores the old
       assertions.
   * - DR22
     - Lines merged in turn
     - With lines of a pending write left out of the picks but recent merges
       kept in, four lines of channel 2 rewritten in turn, one beat a cycle,
       were each picked just before their next write and dropped in turn.
       ``test=write_rotation`` failed at cycle 718: no offer for 12 cycles
       while line 18 was a candidate.
     - serious
     - Both picks also leave out the lines of the two merges before the
       write register. A line that has waited 6 cycles is still picked in
       order.
     - ``dr22_recent_merges.patch`` (``wdb_chan``) leaves out pending writes
       only, as the first fix of DR19 did, and lets the restart pick take
       dropped lines (the fix of DR23). ``test=write_rotation`` now also
       rewrites four lines of every channel for 160 cycles with no new line
       arriving, longer than the 44 cycles that the liveness bound allows
       there.
   * - DR23
     - Restarts in a rotation
     - The restart pick starts at the bank group after the last offer, which
       moves only when an offer is loaded. With three older lines of one bank
       group merged in turn every second cycle beside younger candidates of
       that group and a candidate of the next one, each restart took the
       rotation line whose next write came two cycles later, and stage 3
       dropped it, for as long as the writes went on. ``test=merge_rotation``
       failed alone at cycle 194 on channel 0: no offer for 36 cycles while
       line 1 had been a candidate since cycle 115. The other parity of the
       restarts against the writes passed, and so did every other test.
     - serious
     - The restart pick leaves out every line whose choice a merge has
       dropped since the last offer was loaded, until the next load or until
       the selection holds neither a pick nor a choice. An offer may pass
       over a line merged since the previous offer was loaded, and no other.
     - ``dr23_dropped_repicked.patch`` (``wdb_chan``) lets the restart pick
       take such lines again.

Each patch fails the shared run in the faults check of its level's sign-off
(*Planted faults of the design review*).

Layout findings
===============

A read of the first signed-off layouts found eight weaknesses in the layout,
its constraints and its records. None of them was a failing check, so each
row gives the weakness, the fix and the run that shows its effect, with the
figures in the run records named there.

.. list-table:: Findings of the layout read
   :header-rows: 1
   :widths: 6 15 29 22 28

   * - ID
     - Subject
     - Weakness
     - Fix
     - Covered by
   * - R1
     - Top clock tree
     - The tree builder took the partitions' ``clk`` pins as sinks with their
       views' latency behind them and padded the spine's tree up to them. The
       spine's registers were clocked 533 ps after the root at SS (292 ps at
       FF), and the 5% derates over that path cost hold at every port and
       boundary path.
     - A trunk from the spine's center to the four pins, the near pins
       delayed to the far ones, and the spine's register tree built alone and
       delayed to the partitions' registers (*Floorplan*, section Clock
       trees). LVT clock buffers at both levels.
     - The top's clock stage log and flat timing of two top layouts
       (*Top clock trunk and boundary hold*): spine registers at 305 ps at SS
       and 167 ps at FF, the levels' means within 30 ps at every corner.
   * - R2
     - Hold cells on the boundary wires
     - 613 of the 1,716 link and PHY wires between a top port and a partition
       pin carried two to four hold cells, where flat timing showed about
       30 ps of hold to spare.
     - The top no longer derates the partitions' timing views, whose arcs
       already carry the partition's derates (about 9 ps of hold at FF on
       every partition output). The shorter tree of R1 removes the rest.
     - ``scripts/port_wire_cells.py`` on the rebuilt tops: no such wire
       carries a hold cell, and the top's hold cells fell from 9,828 to
       3,919 (*Top clock trunk and boundary hold*).
   * - R3
     - Budgets fitted to one layout
     - Several partition budgets had been widened to the figures of the
       latest top, and the least margin on a port was 2.2 ps.
     - Budgets derived from flat timing of two top layouts with 20 ps for
       the spread between layouts (*Opuwo-WDB partition port budgets*).
     - ``make flat-timing`` with ``FLAT_MARGIN`` = 20 on both layouts: every
       port check keeps at least 28.3 ps in all four placements and both
       modes (layouts of 791623d), and 29.8 ps in ``make signoff`` of
       7aafcf9.
   * - R4
     - Partition drop on VSS
     - 0.528% against the 0.4% share, on the rail at a halo's lower edge,
       which has no via up along the SRAM.
     - No cells in the row below that rail under each SRAM and its halo.
     - Sign-off's drop check of the partition: 0.28% on VSS and 0.34% on
       VDD in the whole runs of a8a8516 and 7aafcf9 (*Partition power grid*,
       section Rows on a halo's edge, and *Whole sign-off from a clean
       clone*).
   * - R5
     - Scan shift on the placed netlist
     - The scan shift simulation ran before the clock tree, hold repair and
       final resizing.
     - The final netlists are written without fill and tap cells and shifted
       through every chain.
     - ``make scan-shift-final``: 8 chains of the partition and 40 of the top
       shift end to end (*Scan and four-state checks*).
   * - R6
     - Review rows not run
     - The table claimed that each named run would fail without its fix,
       which was not run for most rows.
     - Every functional finding is planted as a sign-off fault.
     - The faults check of both sign-off configurations, 14 of 14 caught
       (*Planted faults of the design review*); all 14 again in the whole
       runs of 7aafcf9 (*Whole sign-off from a clean clone*).
   * - R7
     - Layout pictures
     - The pictures showed partition outlines and straps only.
     - A script draws the routed top and partition with cells, SRAMs, pins,
       the clock tree and the M6 bands.
     - ``make routed-pictures``, the README's picture.
   * - R8
     - Planned size
     - The plan's 24,000 cells a partition and 15,000 of the top's own were
       estimates far below the layouts.
     - The specification states the planned size by unit, with hold, port and
       clock buffers apart.
     - ``make counts-placed`` (*Opuwo-WDB specification*, section Planned
       size).

Recovery review
===============

The plan of the release 1.2 recovery (*Area and power recovery*, sections
Causes and Plan) was read against the requirements and the specification
alone, before the final layouts were judged. Each row gives the case, what the
layouts do about it and the run or check that covers it.

.. list-table:: Findings of the recovery review
   :header-rows: 1
   :widths: 6 15 29 8 22 20

   * - ID
     - Subject
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR1
     - Block count not derived
     - From the plan's own figures the block comes to 171,015 to 173,867
       cells, not 170,000, and the plan gave no hold count for its start.
     - high
     - The record gives the start's counts and the final counts by role, and
       the trials that led there. The block holds 170,620 cells without
       spares.
     - ``make targets`` (recovery ``block-cells``), ``make counts-placed``.
   * - RR2
     - Setup of SRAM inputs with an earlier SRAM clock
     - Every ps that the SRAMs lead the registers comes off the setup of
       the read address and enable and of the write inputs at SS.
     - high
     - The branch's lead is reported at both corners for every SRAM in the
       clock tree log (16 to 20 ps at FF, 29 to 33 ps at SS). At the clock tree
       stage the tightest SRAM input kept 292 ps of setup at SS before the
       change.
     - Sign-off ``slack`` at SS in both modes (every SRAM input is an
       endpoint); the clock tree stage's SRAM lead lines.
   * - RR3
     - SLVT share rises as RVT cells go
     - Taking out RVT hold cells raises the SLVT share of what is left.
     - high
     - A power recovery pass before the partition's detailed route, and a
       swap of the top's SLVT cells back to LVT after its route where setup
       allows, off the paths into the partitions (19.2% and 0.25%).
     - ``make targets`` (recovery ``slvt-recovery`` at both levels).
   * - RR4
     - Ties of the spare groups
     - Spare groups need tie cells too, and repair could split shared tie
       nets again.
     - high
     - Each spare group has its own tie, counted with the spares, and the
       shared tie nets and their cells are kept from repair once wired.
     - ``make targets`` (recovery ``ties`` and ``spares``); sign-off
       ``electrical``.
   * - RR5
     - Port delay cells do the work of hold cells
     - A port buffer turned into a delay cell is not counted as a hold cell.
     - high
     - The record counts them apart, as port buffers, and gives the count of
       each delay cell at both levels.
     - The record's tables; ``scripts/added_cells.py``.
   * - RR6
     - Spare flops in timing checks
     - A spare flop with its clock tied is an unclocked register, and the
       flow's own check fails on any unclocked register.
     - medium
     - The flow's check passes only clock pins of spare flops, by name, and
       still fails on any other unclocked pin. Spare flops are in no chain.
     - The flow's timing setup check at every stage; sign-off ``clocks``,
       ``constrained`` and ``structure``; ``make scan-shift-final``.
   * - RR7
     - Near partitions against the spine
     - Balancing the far partitions at FF moves the near partitions early
       against the spine, which costs hold on their outputs.
     - medium
     - The route stage balances the trees again on extracted wires, with a
       move for the near pins, and the credit outputs get one delay cell at
       the top for their budget's hold margin.
     - ``make flat-timing``: all four placements within 8 ps of the spine,
       every budget with at least 23.4 ps.
   * - RR8
     - Power not measured
     - The plan assumes that power falls with the hold cells.
     - medium
     - Sign-off's power figure on the sustained workload is a goal at each
       level, below release 1.1's.
     - Sign-off ``goals`` (``power_mw``) at both levels.
   * - RR9
     - One delay cell per port within setup
     - The worst partition port end needs about 60 ps at FF, which one delay
       cell cannot give without breaking the setup of a late port.
     - medium
     - The port buffer steps up one delay cell at a time only while setup at
       SS keeps its margin, and hold repair covers the rest.
     - Sign-off ``slack``; the record's count of hold cells behind ports.
   * - RR10
     - Cause of the early ``scan_in``
     - The far partitions' late clock at FF could be the cause, rather than
       the shrunk buffers.
     - low
     - The scan_in buffers are kept and the far partitions are balanced, so
       both causes are gone, and flat timing judges ``scan_in`` at a minimum
       of 0.
     - ``make flat-timing`` (shift sessions).

Metal change review
===================

The plan of the release 1.3 metal change (*Release 1.3 metal change*) was
read against the specification and the interface document alone, before the
changed layouts were signed off. Its cases held for the logic of both
changes: bit 47 through reset, held and back-to-back offers, and bits 1:0 on
an ``ID`` read, on every other read, on a counter read and on a write. The
rows give what it found against the plan.

.. list-table:: Findings of the metal change review
   :header-rows: 1
   :widths: 6 15 29 8 22 20

   * - ID
     - Subject
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MR1
     - Start layout not tied to the release
     - The stages and ``[frozen]`` start from the layout that ``make``
       rebuilds. A rebuild with one M5 shape placed differently from the
       released 1.2 layout passes every check, and the masks from V4 up are
       then not 1.2's.
     - high
     - Each stage first checks the rebuilt DEFs against the digests of the
       1.2 release build and stops on any difference. ``[frozen]`` holds V0,
       V4 and above, and the base layers.
     - ``make metal-start-check`` (seen to fail on a DEF with one changed
       line); sign-off ``frozen``.
   * - MR2
     - Reason for a clean four-state run
     - The tree's address inputs are not reset, so the spare inverter's
       output can be unknown after reset. The plan said that it inverts a
       known value.
     - low
     - The plan now gives the reason: the load is 0 from reset to the first
       offer and masks the parity term.
     - ``make metal-xcheck`` on the changed netlists.
   * - MR3
     - Reset of the offer and read data registers
     - The specification said that wide data and address registers are not
       reset, while the plan and the interface say that the offer word and
       ``prdata_q`` reset to zero.
     - low
     - The specification names both registers as reset.
     - Testbench ``test=reset_core`` and ``test=reset_apb``; four-state run.
   * - MR4
     - Timing against the wrong period
     - The read data pins also take the counter snapshot, bounded to one
       core period, so the top's changed paths spend up to 0.12 ns of 1.0 ns,
       not of 10 ns. Hold was given at FF only.
     - low
     - The plan names the snapshot bound and gives the worst of SS and FF at
       each pin.
     - Sign-off ``slack`` at both corners; the stage's margin check on each
       changed pin.
   * - MR5
     - Other loads of the term's copy
     - The copy of the ``ID`` term gains three pins and more wire, which
       slows every other path through it, and the plan listed only bits 0
       and 1.
     - low
     - The stage stops unless the level's worst setup and hold stay as they
       were, and the plan bases its hold statement on the figures.
     - Stage ``flow/opuwo_wdb/metal.tcl``; sign-off ``slack``.
   * - MR6
     - Offer word text
     - The interface said that an all-zero word from a link held in reset
       fails the check, though no offer is valid in reset, and that the word
       is kept until the next offer, though a core reset clears it.
     - low
     - The text now says that a word stuck at zero while valid fails the
       check, and that a core reset clears the word.
     - Testbench offer checks (each offer word, parity bit included, is
       compared with the expected word).
   * - MR7
     - Scan patterns of 1.2
     - The chains are unchanged, but bit 47 and ``prdata_q[1:0]`` capture
       other values, so a 1.2 pattern set fails on every part.
     - medium
     - The plan and the integration notes say that patterns are generated
       again from the 1.3 netlists.
     - ``make metal-scan-shift`` (chains only); integration notes, release
       1.3.
   * - MR8
     - Stale counts
     - The specification's cell target and its hold buffer count were those
       of earlier layouts.
     - low
     - Both give the 1.2 layouts' figures, which 1.3 keeps.
     - ``make targets`` (``block-cells``), ``make counts-placed``.
