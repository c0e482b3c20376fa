=====================
Opuwo-WDB interface
=====================

Opuwo-WDB is seen from outside through five interfaces on the top level
``opuwo_wdb``: two network write ports, four command-scheduler links, four PHY
write buses with their alerts, one APB slave and the scan ports. Every rule
that a testbench checks at these ports is given here, so that you can verify
the block from its ports and registers alone.

Conventions
===========

Cycles are periods of ``clk``. A signal presented in cycle *n* is sampled at
the rising edge that ends cycle *n*, and a register loaded at that edge drives
its new value in cycle *n* + 1. A handshake on a valid/ready pair takes place in
every cycle in which both are 1 at the sampling edge.

Budgets are given as input and output delays in the SDC sense. An input delay is
the time after the clock edge by which the signal has arrived at the pin. An
output delay is the time before the next clock edge that the receiver needs, so
the block must drive the pin by the period less that value.

``LINES`` is the number of lines per channel (48 in this release, readable in
the ``LINES`` register), and lines are numbered 0 to 47. Line states (FREE,
OPEN, OFFERED, ACCEPTED, HALF, SENT, REPLAY) and the address fields are those
of the *Opuwo-WDB specification*, sections Line states and Address map.

Top-level ports
===============

Every input is driven by BUFx4_ASAP7_75t_R and every output drives 10 fF. The
letter N stands for the network port (0 or 1) and C for the channel (0 to 3).
All ports on the north edge over the spine lie in the spine's pin band. The
scan ports lie in their own band beside it, and each ``csC_`` and ``phyC_``
group lies above or below the partition of its channel.

.. table:: Top-level ports of ``opuwo_wdb``

   ========================  ====  =====  ==============  ==============  ==================================================
   Port                      Dir   Width  Edge            Budget (func)   Meaning
   ========================  ====  =====  ==============  ==============  ==================================================
   ``clk``                   in    1      north, spine    clock 1.0 ns    Core clock.
   ``rst_n``                 in    1      north, spine    asynchronous    Core reset, active low.
   ``apb_pclk``              in    1      north, spine    clock 10 ns     APB clock, asynchronous to ``clk``.
   ``apb_presetn``           in    1      north, spine    asynchronous    APB reset, active low.
   ``nwN_valid``             in    1      north, spine    input 450 ps    A beat is presented.
   ``nwN_ready``             out   1      north, spine    output 450 ps   The port takes a beat in this cycle. Registered.
   ``nwN_data``              in    512    north, spine    input 450 ps    Line data, byte *j* on bits 8j+7 to 8j.
   ``nwN_be``                in    64     north, spine    input 450 ps    Byte enables, bit *j* for byte *j*.
   ``nwN_addr``              in    40     north, spine    input 450 ps    Line address.
   ``csC_offer_valid``       out   1      north, above C  output 500 ps   An offer is presented.
   ``csC_offer``             out   48     north, above C  output 500 ps   Offer word.
   ``csC_offer_ready``       in    1      north, above C  input 500 ps    The scheduler accepts the offer.
   ``csC_launch_valid``      in    1      north, above C  input 500 ps    Launch strobe.
   ``csC_launch_line``       in    7      north, above C  input 500 ps    Line number of the launch.
   ``csC_launch_burst``      in    1      north, above C  input 500 ps    Burst of the launch (0 for bytes 0 to 31, 1 for
                                                                          bytes 32 to 63).
   ``phyC_wrdata_en``        out   1      south, below C  output 400 ps   A burst is on ``phyC_wrdata`` in this cycle.
   ``phyC_wrdata``           out   336    south, below C  output 400 ps   168 PAM3 symbols, two bits each.
   ``phyC_wrdata_mask``      out   32     south, below C  output 400 ps   Bit *k* is 1 when byte *k* of the burst is masked.
   ``phyC_alert``            in    1      south, below C  input 400 ps    Write error alert from the PHY, a level
                                                                          synchronous to ``clk``.
   ``apb_psel``              in    1      north, spine    input 4 ns      APB select.
   ``apb_penable``           in    1      north, spine    input 4 ns      APB enable.
   ``apb_pwrite``            in    1      north, spine    input 4 ns      APB write.
   ``apb_paddr``             in    12     north, spine    input 4 ns      Byte address.
   ``apb_pwdata``            in    32     north, spine    input 4 ns      Write data.
   ``apb_prdata``            out   32     north, spine    output 4 ns     Read data.
   ``apb_pready``            out   1      north, spine    output 4 ns     Ends the access phase.
   ``apb_pslverr``           out   1      north, spine    output 4 ns     Error response.
   ``scan_en``               in    1      north, scan     held at 0       Scan shift enable.
   ``scan_in``               in    40     north, scan     shift only      Scan chain inputs.
   ``scan_out``              out   40     north, scan     shift only      Scan chain outputs (0 in the RTL, driven once the
                                                                          chains are stitched).
   ========================  ====  =====  ==============  ==============  ==================================================

The APB budgets are on ``apb_pclk``. In the shift mode both clocks run at
10 ns, ``scan_en`` is held at 1, and every port has 4 ns for input and output.
``scan_out`` is defined only while ``scan_en`` is high. In the func mode it
carries the last flop of each chain, and the tester does not read it, so it
has no timing there. In the func mode ``scan_in`` is ignored.
The two resets are asynchronous at the ports and have a maximum delay of one
``clk`` period to their synchronizers.

The ports appear in the module header in this order: clocks and resets,
``nw0_``, ``nw1_``, ``cs0_`` to ``cs3_``, ``phy0_`` to ``phy3_``, ``apb_``,
``scan_``.

Network write ports
===================

Each port carries one 64-byte line a beat. A beat is taken in every cycle in
which ``nwN_valid`` and ``nwN_ready`` are both 1. ``nwN_ready`` is a register
output and never depends on ``nwN_valid`` in the same cycle, so the source need
not hold a beat that it has offered. Each port has a two-entry buffer, and
``nwN_ready`` is 1 in a cycle exactly when, after the edge that began the cycle,
the buffer holds at most one beat, the core is out of reset, and the core runs
on an acknowledged configuration (see Configuration transfer and resets).

The buffer's head is the ingress port register. It is loaded at the edge that
ends the handshake cycle, which is edge 0 of the ingress latency. In each cycle
the crossbar gives every channel to at most one port head. A head that targets
channel C moves to the channel in a cycle when channel C holds at least one
credit and the other port's head does not win it. When both heads target
channel C in one cycle, the port that did not receive channel C's previous grant
wins, and after a core reset port 1 wins the first tie on each channel. A head
that loses waits, and the beat behind it waits too. Beats of one port therefore
reach every channel in the order in which the port took them.

The partition of a channel accepts every beat that the crossbar sends it. A
beat is written into its line store at edge 4 (near channels 1 and 2) or edge 5
(far channels 0 and 3) when it does not wait at the crossbar. The testbench
measures this latency from edge 0 to the SRAM write of the beat and reports
``ingress_latency_cycles`` as the worst channel, with one figure for each
channel. The limit is 6.

A beat whose line address matches an OPEN line of its channel merges into it.
The line's data bytes whose byte enable is 1 in the beat are replaced, and the
line's byte enables become the OR of its old enables and the beat's. Any other
beat allocates a new line with the beat's data and byte enables. A beat with no
byte enable set is taken like any other and leaves every byte of a new line
masked.

Command-scheduler link
======================

Offer word
----------

.. list-table:: ``csC_offer`` fields
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 47
     - parity
     - Inverse of the XOR of bits 46 to 0, so that the 48 bits have odd
       parity (release 1.3 on; releases 1.0 to 1.2 give even parity).
   * - 46
     - replay
     - 1 when the line is offered again after an alert.
   * - 45
     - partial
     - 0 when at least one beat with all 64 byte enables set was written into
       the line since it was allocated, else 1.
   * - 44:38
     - line
     - Line number, 7 bits, always below ``LINES`` (0 to 47).
   * - 37:0
     - address
     - Line address bits 39 to 2. Bits 1 and 0 of the field are the bank group.

Note that a line completed by several partial beats is still offered as
partial.

Parity holds whenever ``csC_offer_valid`` is 1, so the command scheduler must
reject an offer whose 48 bits have even parity. A word stuck at zero while
``csC_offer_valid`` is 1 then fails the check. While no offer is presented the
word is not checked. It reads all zeros, bit 47 included, from a core reset
until the first offer, and after an offer it keeps that offer's value, with
odd parity, until the next offer or a core reset.

Offers
------

The channel presents one offer at a time. Once ``csC_offer_valid`` is 1 it
stays 1, and ``csC_offer`` stays unchanged, until the cycle of the handshake.
Only a core reset removes an offer that is presented. An APB reset, a cleared
channel enable or a configuration transfer never withdraws or changes it. After
a handshake in cycle *o* the line is ACCEPTED from cycle *o* + 1, and the next
offer can be presented in cycle *o* + 1. ``csC_offer_ready`` may be held at 1
and may depend on ``csC_offer_valid``.

A line is offered for the first time only when the channel is enabled
(``CTRL.enable``), its drain condition holds, it is not held behind an older
line of the same address, and its last merge has been written. Lines waiting
for replay are offered whether or not the channel is enabled. No new offer of
either kind is presented while the core waits for a configuration transfer
after a reset. The drain condition and the order of offers are given in the
*Opuwo-WDB specification*, section Drain scheduler. Because the selection is
pipelined over up to three cycles, the cycle in which an eligible line is
presented is not fixed, and a testbench checks the order against a model that
allows for that delay. A line that has been a candidate for 6 cycles is not
passed over against that order, unless a beat was merged into it with its
lookup in or after the cycle that loaded the channel's previous offer (the
cycle before that offer became new) or, before the first offer, since the core
reset. While ``csC_offer_valid`` is 0 an offer is presented within 12 cycles of
a line becoming a candidate, plus 2 cycles for each choice that a merge drops
in that time. A merge drops at most one choice, and while a line waits as a
candidate, merges drop at most four choices of each other line (*Opuwo-WDB
specification*, section Drain scheduler). An offer is new in a cycle when ``csC_offer_valid`` is 1
and either was 0 or saw a handshake in the cycle before. These rules are exact:

* A line becomes REPLAY in cycle *a* + 2 when ``phyC_alert`` was 1 in cycle
  *a* and the line was SENT, and in cycle *c* + 2 when the second strobe of a
  line that the alert caught while HALF was in cycle *c*. It stays REPLAY
  until its replay offer is new.
* When a line of the channel is REPLAY in cycle *n* - 1, the offer that is new
  in cycle *n*, if any, is a replay offer.
* A line is OFFERED from the cycle its offer is new. A line that is held is
  never offered before the line that holds it has been freed.

Launches
--------

A launch strobe is presented in cycle *c* with ``csC_launch_valid`` at 1,
``csC_launch_line`` and ``csC_launch_burst``. It is decided in cycle *c* + 1
against the line's state in that cycle. The launch is valid when the line
number is below ``LINES`` (0 to 47) and the line is ACCEPTED, or HALF with the
other burst not yet launched. A line accepted by a handshake in cycle *c* is
ACCEPTED in cycle *c* + 1, so a strobe may share its cycle with the accepting
handshake.

In other words, after each accepting handshake each of the line's two bursts has
exactly one valid strobe. Every other strobe is a launch error: a line that is
not accepted, a burst launched twice, a third strobe, a line number from 48 to
127 and a line that has been freed or reset. A launch error drives no
``phyC_wrdata_en``, changes no state and is counted in ``LAUNCH_ERRORS``.
Strobes are ignored while the core is in reset.

A valid strobe in cycle *c* puts its burst on the PHY bus in cycle *c* + 5, with
``phyC_wrdata_en`` at 1 for that one cycle. The testbench reports this as
``launch_latency_cycles``, whose limit is 7. Strobes in consecutive cycles give
bursts in consecutive cycles.

The block cannot tell which offer a strobe was meant for, only which line
number it names. When the scheduler accepts a new offer of a line number, it
must replace its record of that line and must not issue any launch that it
queued under an earlier offer of the same number.

Core reset
----------

The command scheduler must drop every launch that it holds for a channel,
issued or queued, and every offer that it has accepted, when the block's core
reset is asserted. It can share ``rst_n`` with the block or be reset together
with it. A core reset frees every line, so a launch held from before it is a
launch error only until its line number has been allocated, offered and
accepted again. After that the block takes the old launch as a valid launch of
the new offer and sends the new line's data under the old command, which no
check in the block can detect.

PHY write bus
=============

Burst data
----------

A burst is the 32 bytes 32b to 32b + 31 of the line, where b is
``csC_launch_burst``. Byte *k* of the burst is line byte 32b + *k*. Each byte
whose line byte enable is 0 is forced to 0 before the CRC and the encoding,
and its mask bit is 1.

.. list-table:: PHY write bus
   :header-rows: 1
   :widths: 28 72

   * - Signal
     - Content when ``phyC_wrdata_en`` is 1
   * - ``phyC_wrdata[2s+1:2s]``
     - Code of symbol *s*, for *s* from 0 to 167.
   * - ``phyC_wrdata_mask[k]``
     - 1 when byte *k* of the burst has byte enable 0, for *k* from 0 to 31.

When ``phyC_wrdata_en`` is 0, ``phyC_wrdata`` and ``phyC_wrdata_mask`` hold
their last values and carry no meaning. A monitor samples them only when the
enable is 1. The mask is per data byte before encoding, because the 11b7s
symbols do not line up with bytes.

CRC-8
-----

The CRC is CRC-8 with polynomial x^8 + x^2 + x + 1 (0x07), initial value 0xFF,
no reflection of input or output and no final XOR. It runs over the 32 bytes of
the burst after masking, byte 0 first, each byte most significant bit first.
With this start value a burst of all zeros carries a CRC of 0xF5, so a write
path stuck at zero gives a CRC error at the memory. Release 1.0 started from
0x00 (the CRC-8/SMBUS variant), in which that burst carries 0x00.

The check values below are computed by the reference model.

.. list-table:: CRC-8 check values
   :header-rows: 1
   :widths: 60 40

   * - Input
     - CRC
   * - ASCII ``123456789``
     - 0xFB
   * - 32 bytes of 0x00
     - 0xF5
   * - 32 bytes with byte *k* = *k*
     - 0xF3
   * - 32 bytes of 0xFF
     - 0xFC

Because the CRC is linear in its start value, each CRC of 1.1 equals the CRC
of 1.0 over the same burst with 0xF5 added (XOR).

11b7s encoding
--------------

The encoder takes the 264-bit vector V = {crc[7:0], data[255:0]}, in which
burst byte *k* is V[8k+7:8k] and the CRC is V[263:256]. It cuts V into 24
groups of 11 bits, group *g* being the unsigned value v = V[11g+10:11g]. Each
value is written in base 3 with seven digits, v = d0 + 3 d1 + 9 d2 + ... + 729
d6, and digit d\ :sub:`i` of group *g* is carried by symbol *s* = 7g + *i*.

.. list-table:: Symbol codes
   :header-rows: 1
   :widths: 20 20 20

   * - Digit
     - Level
     - Code
   * - 0
     - 0
     - 2'b00
   * - 1
     - +1
     - 2'b01
   * - 2
     - -1
     - 2'b11

The code 2'b10 never occurs. The following groups check an encoder.

.. list-table:: 11b7s examples
   :header-rows: 1
   :widths: 38 12 12 38

   * - Burst
     - Group
     - Value
     - Digits d0 to d6
   * - Byte *k* = *k*, CRC 0xF3
     - 0
     - 256
     - 1 1 1 0 0 1 0
   * - Byte *k* = *k*, CRC 0xF3
     - 1
     - 64
     - 1 0 1 2 0 0 0
   * - Byte *k* = *k*, CRC 0xF3
     - 23
     - 1944
     - 0 0 0 0 0 2 2
   * - All bytes 0xFF, CRC 0xFC
     - 0
     - 2047
     - 1 1 2 0 1 2 2
   * - All bytes 0x00, CRC 0xF5
     - 23
     - 1960
     - 1 2 1 0 0 2 2

For the first burst, ``phyC_wrdata[13:0]`` is 14'h0415.

Alert and replay window
-----------------------

``phyC_alert`` is a level synchronous to ``clk``. It is registered, and the
channel acts on the registered value in every cycle in which it is 1, not only
on its rising edge. An alert concerns every line of the channel that has data
at the PHY and is not yet freed.

For one line, let L1 and L2 be the cycles of the valid strobes of its first and
second burst since the line was last accepted, let d = L2 + 5 be the cycle in
which the second burst is on the bus, and let W be the ``WINDOW`` value in use.

* The line is replayed when ``phyC_alert`` is 1 in at least one cycle from
  L1 + 1 to d + W. It then becomes REPLAY and is offered again with the replay
  bit set. An alert before its second strobe lets the second burst go and then
  replays the line.
* Otherwise its free is decided in cycle d + W + 1, and the line is FREE from
  cycle d + W + 2. Its credit returns and a line held behind it is released.
* An alert while a line is OFFERED, ACCEPTED or REPLAY changes nothing, because
  the line is going to be sent again anyway.

``ALERTS`` counts the rising edges of the registered alert. A level that is
already 1 when the core leaves reset counts once.

A new ``WINDOW`` applies to every line not yet freed, whether it is lowered or
raised. When ``WINDOW`` is lowered while lines are in their window, the lines
whose new window has passed are freed one a cycle, oldest first, and an alert
still replays every line not yet freed. With W unchanged, the cycles above are
exact.

APB slave
=========

Protocol
--------

The slave follows APB3 with ``apb_pready`` and ``apb_pslverr``. An access has a
setup phase (``apb_psel`` 1, ``apb_penable`` 0) and one or more access-phase
cycles (``apb_psel`` and ``apb_penable`` 1) ending in the cycle in which
``apb_pready`` is 1. ``apb_prdata`` and ``apb_pslverr`` are valid only in that
cycle. Registers are 32 bits wide and word aligned. Every read that ends with
``apb_pslverr`` returns 0.

Configuration registers, ``ID``, ``STATUS``, ``LINES`` and every error end in
the first access-phase cycle. A counter read has wait states until its snapshot
returns from the core, and ends within 20 ``apb_pclk`` cycles of its setup
phase, also when it follows another counter read directly.

Register map
------------

Channel C's registers lie at 0x100 + 0x40 C plus the offset below (0x100,
0x140, 0x180, 0x1C0).

.. table:: APB registers

   =======  ===================  ======  ===========  ==================================================
   Address  Name                 Access  Reset        Content
   =======  ===================  ======  ===========  ==================================================
   0x000    ``ID``               RO      0x5744_4232  Block identifier and revision, see below.
   0x004    ``STATUS``           RO      see text     Bit 0 ``core_reset``, bit 1 ``cfg_pending``.
   0x008    ``LINES``            RO      48           Lines per channel (``LINES``).
   +0x00    ``CTRL``             RW      0x1          Bit 0 ``enable``: first-time offers are allowed.
   +0x04    ``WINDOW``           RW      48           Bits 5:0, the alert window W in cycles, 0 to 48.
   +0x08    ``DRAIN_THRESHOLD``  RW      0            Bits 7:0, OPEN lines at which draining starts.
   +0x0C    ``DRAIN_TIMEOUT``    RW      0            Bits 5:0, age in cycles at which a line drains.
   +0x10    ``LINES_WRITTEN``    RO      0            Beats that allocated a new line.
   +0x14    ``MERGES``           RO      0            Beats merged into an OPEN line.
   +0x18    ``OFFERS``           RO      0            Accepted offers, replays included.
   +0x1C    ``BURSTS``           RO      0            Valid launches.
   +0x20    ``REPLAYS``          RO      0            Accepted offers with the replay bit set.
   +0x24    ``ALERTS``           RO      0            Rising edges of the registered alert.
   +0x28    ``LAUNCH_ERRORS``    RO      0            Launch strobes that were not valid.
   =======  ===================  ======  ===========  ==================================================

``ID`` tells the releases apart, so that software can see the metal
revision.

.. table:: ``ID`` by release

   ============  ===========
   Release       ``ID``
   ============  ===========
   1.0 to 1.2    0x5744_4231
   1.3           0x5744_4232
   ============  ===========

Unused bits read 0 and are ignored on writes. The counters are 32 bits wide,
wrap, run on ``clk`` and are cleared by a core reset only. An event is counted
within 4 ``clk`` cycles of the cycle in which the channel decides it (the
lookup, the handshake, the launch decision or the rise of the registered
alert). A read returns the count at one cycle during the access, so counters
are exact when the block has been idle for 16 ``clk`` cycles before the read.
The reset values give a working block, so the block runs without programming.

``STATUS.core_reset`` is the core's synchronized reset brought into the APB
domain through two flops. It reads 1 while the core is in reset and for 2 to 3
``apb_pclk`` cycles after, and it may never read 1 for a core reset shorter than
an ``apb_pclk`` period. ``STATUS.cfg_pending`` reads 1 from the cycle after a
configuration write, an APB reset or a configuration request from the core,
until the core has acknowledged a transfer that carries the current register
values. When it reads 0, the core uses the values that the registers read.

Errors
------

.. list-table:: APB error responses
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Response
   * - Read or write of an unmapped address (0x00C to 0x0FC, offsets 0x2C to
       0x3C of a channel, 0x200 and above, and any address whose bits 1:0 are
       not 0)
     - ``apb_pslverr``, no wait state, nothing changes.
   * - Write to a read-only register
     - ``apb_pslverr``, no wait state, nothing changes.
   * - Write to ``WINDOW`` with ``apb_pwdata`` above 48 (as a 32-bit unsigned
       number)
     - ``apb_pslverr``, no wait state, the register keeps its value.
   * - Counter read while ``STATUS.core_reset`` is 1
     - ``apb_pslverr``, no wait state, ``apb_prdata`` 0.
   * - Configuration write while the core is in reset
     - No error. The value stays in the register and reaches the core after
       the core leaves reset.

Configuration transfer and resets
=================================

The configuration registers live in the APB domain, and the core works from its
own copy. A transfer copies all four channels' values into the core at one core
edge through a request and acknowledge handshake with held data. A transfer
starts after every configuration write, after the APB reset ends, and whenever
the core asks for its configuration, which it does from its reset until it has
loaded one. Writes that arrive while a transfer runs are carried by the next.
The transfer that carries the last write is acknowledged within 24
``apb_pclk`` periods of that write.

Ingress (``nwN_ready``) and new offers need the core to run on an acknowledged
configuration. After a reset of either domain they stay off until the first
transfer after that reset is acknowledged, and they resume within 24
``apb_pclk`` periods after the later of the two resets ends.

Each reset is synchronized in its own domain by two flops, so the logic behind a
port enters and leaves reset 2 or 3 rising edges of its clock after the reset
port changes. In the cycles before the synchronized reset takes hold, a port
may still take a transfer, and the reset discards its effect, except that a
configuration write taken before an APB reset can still reach the core, which
uses it until the transfer after the reset brings the reset values. The least
reset widths are in *Opuwo-WDB integration notes*, section Clocks and resets.

.. list-table:: Resets of one domain
   :header-rows: 1
   :widths: 20 40 40

   * - Port behavior
     - Core reset alone (``rst_n``)
     - APB reset alone (``apb_presetn``)
   * - Network ports
     - ``nwN_ready`` 0. Buffered beats and every line are lost.
     - Beats already taken are written. ``nwN_ready`` falls, and rises again
       after the transfer.
   * - Offers
     - ``csC_offer_valid`` 0. Every offer and accepted line is lost.
     - A presented offer stays valid and unchanged. No new offer until the
       transfer.
   * - Launches and alerts
     - Ignored. The command scheduler drops every launch it holds (see Core
       reset).
     - Served as usual. Windows and replays go on.
   * - Configuration
     - The core's copy returns to reset values, then receives the APB values.
     - Registers return to reset values, and the core takes them with the
       transfer.
   * - Counters
     - Cleared. Reads end with ``apb_pslverr`` while ``STATUS.core_reset`` is 1.
     - Keep counting.
   * - APB
     - Served. Configuration writes wait in the registers.
     - ``apb_pready`` 0.

Where requests meet
===================

The table gives the outcome wherever two requests meet on one address or
resource. Where the order is free, both outcomes are legal and a testbench must
accept either.

.. list-table:: Outcomes of meeting requests
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Both network ports target one channel in one cycle
     - The port that did not receive the channel's previous grant goes first
       (port 1 after a core reset). The other follows in a later cycle, so a
       beat of the second port to the same address merges over the first.
   * - A beat to a line that is being offered
     - The line leaves OPEN at the edge that makes its offer new. A beat
       whose lookup comes before that edge merges, and a merge found by the
       offer's last check delays the offer until the merge is written. A
       beat whose lookup comes after allocates a new line held behind it.
       Which of the two a beat meets depends on the selection's timing and is
       free, but the offered line's launched data always holds exactly the
       beats merged into it.
   * - A new line behind an older line of the same address
     - The new line is held. It stays OPEN and takes merges, and it is offered
       only after the older line is freed, after all of the older line's
       replays. At most one OPEN and one allocated non-OPEN line exist for one
       address.
   * - A launch and a write in one cycle
     - Both proceed. A write goes only to an OPEN line and a launch reads only
       an ACCEPTED or HALF line, and the SRAMs have separate read and write
       ports.
   * - An offer handshake and a launch strobe of the same line in one cycle
     - The launch is valid.
   * - An alert and a window end in one cycle
     - The alert wins. An alert at ``phyC_alert`` in cycle d + W replays the
       line, one in cycle d + W + 1 does not.
   * - An alert and a launch strobe in one cycle
     - The alert acts first. A HALF line whose second strobe shares the cycle
       with the alert is replayed. An ACCEPTED line whose first strobe shares
       the cycle is not marked.
   * - Replays and new offers
     - Replays go first, by the rules under Offers. A first-time offer
       already presented stays until it is accepted.
   * - A free and a new allocation held by the freed line in one cycle
     - The new line is not held. The freed line number itself is not
       allocated in that cycle.
   * - A configuration write while a transfer runs
     - The running transfer keeps the values it started with, and the next
       transfer carries the values that the registers hold when it starts.
       Each transfer loads all channels at one core edge.
   * - A counter read during which the core is reset
     - Free. It ends with ``apb_pslverr`` and 0, or with the count of one
       cycle during the access, before or after the reset.
   * - An APB access in flight when ``apb_presetn`` falls, from a master that
       is not reset with the block
     - It ends before the reset takes hold, or it has wait states until the
       APB side leaves reset and then completes as usual.
   * - An APB access in the first cycle after the APB reset ends
     - It has wait states until the APB side leaves reset (2 or 3
       ``apb_pclk`` edges), then completes as usual.
   * - An APB access in the first cycle after the core reset ends
     - A configuration access completes with no wait. A counter read ends
       with ``apb_pslverr`` while ``STATUS.core_reset`` still reads 1, and
       otherwise returns the counter.
   * - A beat or a launch strobe in the first cycle after the core reset ends
     - No beat is taken until the configuration transfer, and no offer is
       presented. A strobe is decided against the cleared lines and is a
       launch error. The core reset ends 2 or 3 cycles after ``rst_n`` rises,
       and a strobe before then is ignored and not counted.

Partition ports
===============

The partition ``wdb_chan`` holds one channel. Its master is drawn with its inner
edge (toward the spine) on the east, and ``u_chan2`` and ``u_chan3`` are
mirrored. ``rst_n`` is the core's synchronized reset, and every port is on
``clk``. The budget of every port, with its minimum and its value in the shift
mode, is given in *Opuwo-WDB partition port budgets*. Budgets count from the
mean clock arrival at the partition's registers, each holds in all four
placements, and flat timing across both levels checks them.

.. table:: Ports of ``wdb_chan``

   ======================  ====  =====  =====  ================================================
   Port                    Dir   Width  Edge   Meaning
   ======================  ====  =====  =====  ================================================
   ``clk``                 in    1      inner  Core clock.
   ``rst_n``               in    1      inner  Synchronous reset, active low.
   ``in_valid``            in    1      inner  A beat for this channel.
   ``in_addr``             in    38     inner  Line address bits 39 to 2. Bits 1 and 0 are the
                                               bank group.
   ``in_data``             in    512    inner  Beat data.
   ``in_be``               in    64     inner  Beat byte enables.
   ``in_credit``           out   2      inner  Credits returned in this cycle, 0 to 2. Registered.
   ``ft_in_valid``         in    1      inner  Beat for the far channel. The ``ft_in_*`` ports are
                                               tied to 0 in the far partitions.
   ``ft_in_addr``          in    38     inner  Its address.
   ``ft_in_data``          in    512    inner  Its data.
   ``ft_in_be``            in    64     inner  Its byte enables.
   ``ft_out_valid``        out   1      outer  ``ft_in_valid`` one cycle later. The ``ft_out_*``
                                               ports are open in the far partitions.
   ``ft_out_addr``         out   38     outer  ``ft_in_addr`` one cycle later.
   ``ft_out_data``         out   512    outer  ``ft_in_data`` one cycle later.
   ``ft_out_be``           out   64     outer  ``ft_in_be`` one cycle later.
   ``cs_offer_valid``      out   1      north  As ``csC_offer_valid``.
   ``cs_offer``            out   48     north  As ``csC_offer``.
   ``cs_offer_ready``      in    1      north  As ``csC_offer_ready``.
   ``cs_launch_valid``     in    1      north  As ``csC_launch_valid``.
   ``cs_launch_line``      in    7      north  As ``csC_launch_line``.
   ``cs_launch_burst``     in    1      north  As ``csC_launch_burst``.
   ``phy_wrdata_en``       out   1      south  As ``phyC_wrdata_en``.
   ``phy_wrdata``          out   336    south  As ``phyC_wrdata``.
   ``phy_wrdata_mask``     out   32     south  As ``phyC_wrdata_mask``.
   ``phy_alert``           in    1      south  As ``phyC_alert``.
   ``cfg_run``             in    1      inner  The core runs on an acknowledged configuration.
                                               New offers need it.
   ``cfg_enable``          in    1      inner  ``CTRL.enable`` of this channel.
   ``cfg_window``          in    6      inner  ``WINDOW`` of this channel.
   ``cfg_threshold``       in    8      inner  ``DRAIN_THRESHOLD`` of this channel.
   ``cfg_timeout``         in    6      inner  ``DRAIN_TIMEOUT`` of this channel.
   ``evt_write``           out   1      inner  A beat allocated a new line.
   ``evt_merge``           out   1      inner  A beat merged into an OPEN line.
   ``evt_offer``           out   1      inner  An offer was accepted.
   ``evt_burst``           out   1      inner  A launch was valid.
   ``evt_replay``          out   1      inner  An offer with the replay bit was accepted.
   ``evt_alert``           out   1      inner  The registered alert rose.
   ``evt_launch_error``    out   1      inner  A launch was not valid.
   ``scan_en``             in    1      inner  Scan shift enable, held at 0 in the func mode.
   ``scan_in``             in    8      inner  Chains 0 to 7, used in the shift mode only.
   ``scan_out``            out   8      inner  Chains 0 to 7, used in the shift mode only, 0 in
                                               the RTL.
   ======================  ====  =====  =====  ================================================

In the func mode ``scan_en`` and ``scan_in`` are held at 0 by case analysis,
and paths to ``scan_out`` are false.

Pin sides and order
-------------------

Every pin of the inner and outer edges keeps its height in every placement,
and the pins of the north and south edges are reversed along the x axis in the
mirrored placements.

.. table:: Partition pins by edge (master, inner edge east)

   ======  =====  ==================================================================
   Edge    Layer  Pins and order
   ======  =====  ==================================================================
   inner   M4     ``in_valid``, ``in_addr``, ``in_be``, ``in_data`` spread from south
                  to north over the M4 tracks outside the reserved M6 bands.
   inner   M6     Each ``ft_in_*`` pin on the free M6 track nearest its ``in_*`` pin,
                  clear of the bands and the M6 straps.
   inner   M4     Within the lowest band: ``evt_*`` and ``in_credit``. Within the
                  middle band: ``clk``, ``rst_n``, ``scan_en``, ``scan_in``,
                  ``scan_out``. Within the highest band: ``cfg_*``.
   outer   M4     Each ``ft_out_*`` pin at exactly the height of its ``in_*`` pin, so
                  that the far partition's ``in_*`` lie straight across the channel.
   north   M5     ``cs_offer_valid``, ``cs_offer``, ``cs_offer_ready``,
                  ``cs_launch_valid``, ``cs_launch_line``, ``cs_launch_burst`` from
                  west to east, bit 0 first, every fourth track, centered at 0.65 of
                  the width from the outer edge.
   south   M5     ``phy_wrdata`` and ``phy_wrdata_mask`` spread over the edge in bit
                  order from the outer edge, each in proportion to its width, with
                  ``phy_wrdata_en`` and ``phy_alert`` at the middle.
   ======  =====  ==================================================================

Partition rules
---------------

``in_valid`` is 1 for one cycle for each beat, and the partition takes every
beat. The crossbar sends a beat only with a credit in hand. ``in_credit`` is a
register that carries one credit for the beat in the write register if it
merged, and one for the line whose free was decided in the cycle before (cycle
d + W + 2), so it carries at most 2 a cycle. The credit of a merging beat
leaves at edge 4 of the ingress count in a near partition and at edge 5 in a
far one. The crossbar's credit count starts at ``LINES`` after a core reset and
never exceeds it.

``ft_out_*`` are ``ft_in_*`` delayed by one register. The valid bit is reset,
and the payload is loaded only with a valid beat.

The ``cfg_*`` inputs change only at the edge where a configuration transfer is
loaded, and all channels change at the same edge. The partition registers them,
so a change reaches its logic one cycle later. The ``evt_*`` pulses are
registered and follow their event by one cycle.
