===========================
Opuwo-WDB design review
===========================

The architecture plan was reviewed before design work, from the requirements and
the plan alone, by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. Only faults that could be shown
with a failing case were kept. Each row gives that case, the fix now in the
*Opuwo-WDB specification* and the testbench run or flow run that covers it.
Testbench runs are named by their plusargs. For every serious finding the run
named fails without the fix.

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
     - ``test=replay`` rewrites one address across an alert. Without the hold
       the scoreboard sees the older data last and the run fails.
   * - DR2
     - Window of replayed lines
     - An alert late in the window marks many queued lines, and the head is
       freed on its old launch time before its relaunch. A new beat is written
       into it and launched under the old offer.
     - serious
     - Only SENT lines whose own window has passed are freed. An alert takes
       its lines out of the queue, and a relaunch restarts the window.
     - ``test=replay`` with an alert in the last cycles of a window and with
       repeated alerts. Without the fix the data check fails.
   * - DR3
     - Half-launched lines
     - Burst 0 of a line goes out, an alert follows, then burst 1. The line
       was not SENT at the alert, so burst 0 is never sent again.
     - serious
     - An alert marks every HALF line, and its second launch sends it to
       REPLAY.
     - ``test=replay`` launches the two bursts of a line far apart with an
       alert between. Without the mark the missing resend fails the run.
   * - DR4
     - Launch of a line not accepted
     - After a core reset the scheduler launches a line it held before. The
       line is freed with a new beat in it, the credits exceed the free lines
       and the next beat overwrites data. A repeated strobe does the same.
     - serious
     - A launch acts only on an ACCEPTED line or the unsent burst of a HALF
       line. Any other drives nothing, changes nothing and is counted.
     - ``test=launch_errors`` with stray and repeated strobes, checking the
       PHY outputs, the credits and ``LAUNCH_ERRORS``. Without the check the
       credit assertion fires.
   * - DR5
     - Reset of one domain
     - After a core reset alone the core's window returns to 48 while APB
       still reads the programmed value. A counter read during a core reset
       never gets its acknowledge, and the processor hangs.
     - serious
     - The core reset is brought into the APB domain. A counter read during
       it ends with an error, and after either reset the configuration is sent
       again before ingress and offers resume.
     - ``test=resets`` and ``test=apb_resets``, each reset alone in mid-traffic
       with an access in the first cycle after it ends. Without the fix the
       watchdog stops the hung read.
   * - DR6
     - Window start
     - The window started at the second launch strobe, five cycles before the
       data leaves, and the alert has its own register. With a window of 5 or
       less no alert could replay a line.
     - moderate
     - The window counts from the cycle the second burst is on the PHY bus
       and allows for the alert register.
     - ``test=replay`` with alerts exactly W and W + 1 cycles after the data,
       for W = 0, 1 and 48.
   * - DR7
     - Partial bit
     - The byte enables live only in the ninth SRAM, whose read port serves
       every launch. Reading them for the offer allows two bursts in three
       cycles, 21.3 GB/s.
     - moderate
     - Each line keeps a flag set by one beat with all 64 byte enables.
     - The scoreboard checks the partial bit of every offer in ``test=random``
       and ``test=workload``.
   * - DR8
     - PHY byte mask
     - A DFI lane mask would gate symbols that carry bits of enabled bytes,
       and some lanes had no mask bit.
     - moderate
     - ``phyC_wrdata_mask`` has one bit for each data byte before encoding.
     - The scoreboard checks the mask against the merged byte enables in
       ``test=random``.
   * - DR9
     - Top IR drop
     - The SRAMs draw about 1.9 W/mm\ :sup:`2`. Single point feeds every
       50 um give at least 3.2% of drop against the top's share of 2.0%.
     - serious
     - Pad-width feeds on the M9 straps at most 50 um apart, and shares of
       0.4% for the partition and 2.1% for the top.
     - The IR-drop checks of both levels at sign-off. With point feeds the
       top's check fails.
   * - DR10
     - North-edge pins
     - About 1,400 pins on the 75 um spine edge, against 1,366 places on M5
       and M7 at a two-track pitch, before the M5 straps.
     - serious
     - M7 pins at a one-track pitch (1,952 places), no M5 straps in the pin
       band, and the scan ports in their own band.
     - The floorplan check script (pin sides and counts) and detailed routing
       of the top with no pin-access violation. With two-track M7 the check
       fails.
   * - DR11
     - Line count
     - A 48-cycle window holds about 38 lines at full rate, so 32 lines drain
       about 29 GB/s against 32 GB/s.
     - serious
     - ``LINES`` is 48 to 128, 64 as built.
     - ``test=workload`` at W = 48 (``channel_drain_gbps``). With ``LINES`` =
       32 the figure misses its limit.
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
     - About 3,000 hold buffers are counted in the cells, and the pin channels
       leave room for them.
     - Hold at FF of the routed partition at sign-off, and its placed cell
       count.

The same review noted a risk without a failing case. About 1,200 east-west wires
cross the SRAM part of the partition, where only M6 is free over the macros.
Global routing of the partition's first floorplan shows whether the feedthrough
must move beside the SRAM rows.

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
     - ``test=replay`` holds the alert high across a second launch. Without the
       fix the line is freed and the scoreboard misses its replay.
   * - DR15
     - Short core reset
     - A core reset shorter than an ``apb_pclk`` period was never seen on the
       APB side, so no configuration was sent and ingress stayed off for good.
     - serious
     - The core asks for its configuration with a level from its reset until
       it has loaded one, synchronized into the APB domain.
     - ``test=resets`` with a core reset of two ``clk`` cycles. Without the fix
       ``nwN_ready`` never rises and the watchdog fails the run.
   * - DR16
     - Offer across an APB reset
     - An APB reset alone withdrew an offer that was presented but not yet
       accepted, which breaks the valid and ready rule of the link.
     - serious
     - Offers already presented stay valid and unchanged. Only new offers
       wait for the configuration.
     - ``test=apb_resets`` with an APB reset while an offer waits on a low
       ready. Without the fix the link monitor sees the offer withdrawn.
   * - DR17
     - Clearing a channel enable
     - The effect of clearing ``CTRL.enable`` in mid-traffic was undefined.
     - moderate
     - It stops only new first-time offers. Beats are taken while credits
       last, and pending offers, launches, windows and replays go on.
     - ``test=backpressure`` clears one channel's enable in mid-traffic and
       checks the other channels and the pending work of the disabled one.
