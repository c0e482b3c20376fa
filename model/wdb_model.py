# Opuwo-WDB reference model

import os
import re
from dataclasses import dataclass, field


def package_lines(default=48):
    """Return LINES as set in the RTL package, so that model and design keep one size."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "wdb_pkg.sv")
    try:
        with open(path) as package:
            found = re.search(r"localparam\s+int\s+LINES\s*=\s*(\d+)\s*;", package.read())
    except OSError:
        return default
    return int(found.group(1)) if found else default


LINES = package_lines()
CHANNELS = 4
BANK_GROUPS = 4
LINE_BYTES = 64
BURST_BYTES = 32
MAX_WINDOW = 48
GROUPS = 24
SYMBOLS = 168
LAUNCH_LATENCY = 5

FREE = "free"
OPEN = "open"
OFFERED = "offered"
ACCEPTED = "accepted"
HALF = "half"
SENT = "sent"
REPLAY = "replay"

# APB register map
REG_ID = 0x000
REG_STATUS = 0x004
REG_LINES = 0x008
ID_VALUE = 0x57444232
CHANNEL_BASE = 0x100
CHANNEL_STRIDE = 0x40
CHANNEL_REGISTERS = {
    "CTRL": 0x00,
    "WINDOW": 0x04,
    "DRAIN_THRESHOLD": 0x08,
    "DRAIN_TIMEOUT": 0x0C,
    "LINES_WRITTEN": 0x10,
    "MERGES": 0x14,
    "OFFERS": 0x18,
    "BURSTS": 0x1C,
    "REPLAYS": 0x20,
    "ALERTS": 0x24,
    "LAUNCH_ERRORS": 0x28,
}
CONFIG_RESET = {"CTRL": 1, "WINDOW": 48, "DRAIN_THRESHOLD": 0, "DRAIN_TIMEOUT": 0}
CONFIG_WIDTH = {"CTRL": 1, "WINDOW": 6, "DRAIN_THRESHOLD": 8, "DRAIN_TIMEOUT": 6}


class ModelError(Exception):
    pass


def channel_register(channel, name):
    return CHANNEL_BASE + CHANNEL_STRIDE * channel + CHANNEL_REGISTERS[name]


# Address steering

def steer(address):
    """Return (channel, bank group, partition address) of a 40-bit line address."""
    return address & 3, (address >> 2) & 3, (address >> 2) & ((1 << 38) - 1)


# CRC-8

CRC_START = 0xFF


def crc8(data, crc=CRC_START):
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 0x80:
                crc = ((crc << 1) ^ 0x07) & 0xFF
            else:
                crc = (crc << 1) & 0xFF
    return crc


# 11b7s encoding

SYMBOL_CODE = (0b00, 0b01, 0b11)
CODE_SYMBOL = {0b00: 0, 0b01: 1, 0b11: 2}


def encode_group(value):
    if not 0 <= value < 2048:
        raise ValueError("group value out of range: %d" % value)
    digits = []
    for _ in range(7):
        digits.append(value % 3)
        value //= 3
    return digits


def decode_group(digits):
    value = 0
    for digit in reversed(digits):
        value = value * 3 + digit
    return value


def encode_vector(vector):
    """Map the 264-bit vector {crc, data} onto the 336-bit symbol bus."""
    wrdata = 0
    for group in range(GROUPS):
        value = (vector >> (11 * group)) & 0x7FF
        for index, digit in enumerate(encode_group(value)):
            wrdata |= SYMBOL_CODE[digit] << (2 * (7 * group + index))
    return wrdata


def decode_vector(wrdata):
    vector = 0
    for group in range(GROUPS):
        digits = []
        for index in range(7):
            code = (wrdata >> (2 * (7 * group + index))) & 3
            if code not in CODE_SYMBOL:
                raise ValueError("illegal symbol code 10 at symbol %d" % (7 * group + index))
            digits.append(CODE_SYMBOL[code])
        value = decode_group(digits)
        if value >= 2048:
            raise ValueError("group %d decodes to %d" % (group, value))
        vector |= value << (11 * group)
    return vector


@dataclass
class Burst:
    line: int
    burst: int
    data: bytes
    mask: int
    crc: int
    wrdata: int
    cycle: int = 0


def encode_burst(data, enables):
    """Return (masked data, mask, crc, wrdata) of 32 bytes with 32 byte enables."""
    masked = bytes(data[k] if (enables >> k) & 1 else 0 for k in range(BURST_BYTES))
    mask = ~enables & 0xFFFFFFFF
    crc = crc8(masked)
    vector = int.from_bytes(masked, "little") | (crc << 256)
    return masked, mask, crc, encode_vector(vector)


def decode_burst(wrdata):
    """Return (data, crc) from the symbol bus; raises ValueError on an illegal code."""
    vector = decode_vector(wrdata)
    data = (vector & ((1 << 256) - 1)).to_bytes(BURST_BYTES, "little")
    return data, vector >> 256


# Offer word

def parity(value):
    return bin(value).count("1") & 1


def offer_word(line, address, partial, replay):
    word = (address & ((1 << 38) - 1)) | ((line & 0x7F) << 38) | (int(partial) << 45) | (int(replay) << 46)
    return word | ((parity(word) ^ 1) << 47)


def parse_offer(word):
    if not parity(word):
        raise ValueError("offer parity error: %012x" % word)
    return {
        "address": word & ((1 << 38) - 1),
        "line": (word >> 38) & 0x7F,
        "partial": (word >> 45) & 1,
        "replay": (word >> 46) & 1,
    }


# Line and channel

@dataclass
class Line:
    index: int
    state: str = FREE
    address: int = 0
    data: bytearray = field(default_factory=lambda: bytearray(LINE_BYTES))
    enables: int = 0
    full: bool = False
    held: bool = False
    blocker: int = -1
    order: int = 0
    age: int = 0
    last_write: int = -10
    marked: bool = False
    launched: set = field(default_factory=set)
    replay: bool = False
    departure: int = 0

    def burst_image(self, burst):
        data = bytes(self.data[32 * burst:32 * burst + 32])
        enables = (self.enables >> (32 * burst)) & 0xFFFFFFFF
        return data, enables


@dataclass
class Lookup:
    line: int
    merged: bool
    held: bool
    blocker: int


@dataclass
class StepResult:
    cycle: int
    lookup: Lookup = None
    accepted: int = None
    accepted_replay: bool = False
    freed: int = None
    burst: Burst = None
    launch_error: bool = False
    replayed: list = field(default_factory=list)
    marked: list = field(default_factory=list)


class Channel:
    """One channel, stepped once a cycle with the values presented at its ports.

    A launch and an alert presented in cycle t act in cycle t+1 (their input
    registers), and a valid launch drives its burst in cycle t+5. A beat passed
    to step() is the one in the lookup stage of that cycle. Offers are chosen at
    the end of a cycle and presented in the next, which is the earliest the
    design may present them; the testbench allows for its selection pipeline.
    """

    def __init__(self, lines=LINES, auto_offer=True):
        self.lines = [Line(index) for index in range(lines)]
        self.auto_offer = auto_offer
        self.enable = 1
        self.window = 48
        self.threshold = 0
        self.timeout = 0
        self.run = True
        self.now = 0
        self.queue = []
        self.pointer = 0
        self.offer = None
        self.order = 0
        self.counters = dict.fromkeys(
            ("LINES_WRITTEN", "MERGES", "OFFERS", "BURSTS", "REPLAYS", "ALERTS", "LAUNCH_ERRORS"), 0)
        self._launch_q = None
        self._alert_q = False
        self._alert_last = False
        self.credits_returned = 0

    # Configuration

    def configure(self, enable=None, window=None, threshold=None, timeout=None):
        if window is not None:
            if not 0 <= window <= MAX_WINDOW:
                raise ModelError("window %d above %d" % (window, MAX_WINDOW))
            self.window = window
        if enable is not None:
            self.enable = enable & 1
        if threshold is not None:
            self.threshold = threshold & 0xFF
        if timeout is not None:
            self.timeout = timeout & 0x3F

    # Queries

    def state(self, index):
        return self.lines[index].state

    def open_count(self):
        return sum(1 for line in self.lines if line.state == OPEN)

    def allocated(self):
        return [line for line in self.lines if line.state != FREE]

    def free_count(self):
        return sum(1 for line in self.lines if line.state == FREE)

    def eligible(self, line, now=None):
        now = self.now if now is None else now
        if line.state == REPLAY:
            return True
        if line.state != OPEN or line.held or not self.enable:
            return False
        if now - line.last_write < 2:
            return False
        if self.threshold == 0 or self.timeout == 0:
            return True
        return self.open_count() >= self.threshold or line.age >= self.timeout

    def candidates(self, now=None):
        """Return the candidate lines: replay lines alone when there are any."""
        replay = [line for line in self.lines if line.state == REPLAY]
        if replay:
            return replay
        return [line for line in self.lines if self.eligible(line, now)]

    def choose(self, candidates, pointer=None):
        pointer = self.pointer if pointer is None else pointer
        for step in range(BANK_GROUPS):
            group = (pointer + step) % BANK_GROUPS
            in_group = [line for line in candidates if line.address & 3 == group]
            if in_group:
                return min(in_group, key=lambda line: line.order)
        return None

    # Offer

    def load_offer(self, index):
        """Load a line into the offer register; it is visible from the next cycle."""
        line = self.lines[index]
        if self.offer is not None:
            raise ModelError("offer register already holds line %d" % self.offer)
        if line.state not in (OPEN, REPLAY):
            raise ModelError("line %d offered in state %s" % (index, line.state))
        if line.state == OPEN and line.held:
            raise ModelError("held line %d offered" % index)
        line.replay = line.state == REPLAY
        line.state = OFFERED
        self.offer = index
        self.pointer = (line.address + 1) % BANK_GROUPS
        return offer_word(index, line.address, not line.full, line.replay)

    def offer_word(self):
        if self.offer is None:
            return None
        line = self.lines[self.offer]
        return offer_word(line.index, line.address, not line.full, line.replay)

    # Cycle

    def step(self, beat=None, ready=False, launch=None, alert=False):
        """Advance one cycle. beat is (address, data, enables), launch is (line, burst)."""
        result = StepResult(self.now)
        launch_reg = self._launch_q
        alert_reg = self._alert_q
        self._launch_q = launch
        self._alert_q = bool(alert)

        # Act on the registered alert
        if alert_reg:
            if not self._alert_last:
                self.counters["ALERTS"] += 1
            for index, _ in self.queue:
                self.lines[index].state = REPLAY
                result.replayed.append(index)
            self.queue = []
            for line in self.lines:
                if line.state == HALF and not line.marked:
                    line.marked = True
                    result.marked.append(line.index)
        self._alert_last = alert_reg

        # Free the oldest sent line past its window
        freed = None
        if not alert_reg and self.queue and self.now - self.queue[0][1] >= self.window + 1:
            freed, _ = self.queue.pop(0)
            self._free(freed)
            result.freed = freed

        # Decide the registered launch
        if launch_reg is not None:
            result.burst, result.launch_error = self._launch(*launch_reg)

        # Look up the beat
        if beat is not None:
            result.lookup = self._lookup(*beat, freed=freed)

        # Accept the visible offer
        if self.offer is not None and ready:
            line = self.lines[self.offer]
            line.state = ACCEPTED
            line.launched = set()
            line.marked = False
            self.counters["OFFERS"] += 1
            if line.replay:
                self.counters["REPLAYS"] += 1
            result.accepted = self.offer
            result.accepted_replay = line.replay
            self.offer = None

        # Age open lines
        # The age counts from allocation, so a merge does not hold it back.
        new_line = None
        if result.lookup is not None and not result.lookup.merged:
            new_line = result.lookup.line
        for line in self.lines:
            if line.state == OPEN and line.index != new_line:
                line.age = min(line.age + 1, 63)

        # Select the next offer
        if self.auto_offer and self.offer is None and self.run:
            chosen = self.choose(self.candidates())
            if chosen is not None:
                self.load_offer(chosen.index)

        self.now += 1
        return result

    def _free(self, index):
        line = self.lines[index]
        line.state = FREE
        line.held = False
        self.credits_returned += 1
        for other in self.lines:
            if other.state == OPEN and other.held and other.blocker == index:
                other.held = False
                other.blocker = -1

    def _launch(self, index, burst):
        if index >= len(self.lines):
            self.counters["LAUNCH_ERRORS"] += 1
            return None, True
        line = self.lines[index]
        valid = line.state == ACCEPTED or (line.state == HALF and burst not in line.launched)
        if not valid:
            self.counters["LAUNCH_ERRORS"] += 1
            return None, True
        self.counters["BURSTS"] += 1
        data, enables = line.burst_image(burst)
        masked, mask, crc, wrdata = encode_burst(data, enables)
        output = Burst(index, burst, masked, mask, crc, wrdata, self.now + LAUNCH_LATENCY - 1)
        line.launched.add(burst)
        if line.state == ACCEPTED:
            line.state = HALF
        elif line.marked:
            line.state = REPLAY
            line.marked = False
        else:
            line.state = SENT
            line.departure = output.cycle
            self.queue.append((index, output.cycle))
        return output, False

    def _lookup(self, address, data, enables, freed=None):
        open_line = [line for line in self.lines if line.state == OPEN and line.address == address]
        if open_line:
            line = open_line[0]
            self._write(line, data, enables)
            self.counters["MERGES"] += 1
            self.credits_returned += 1
            return Lookup(line.index, True, line.held, line.blocker)
        free = [line for line in self.lines if line.state == FREE and line.index != freed]
        if not free:
            raise ModelError("no free line for address %x in cycle %d" % (address, self.now))
        line = free[0]
        blockers = [other.index for other in self.lines
                    if other.state not in (FREE, OPEN) and other.address == address]
        line.state = OPEN
        line.address = address
        line.enables = 0
        line.full = False
        line.held = bool(blockers)
        line.blocker = blockers[0] if blockers else -1
        line.age = 0
        line.order = self.order
        line.replay = False
        line.marked = False
        self.order += 1
        self._write(line, data, enables)
        self.counters["LINES_WRITTEN"] += 1
        return Lookup(line.index, False, line.held, line.blocker)

    def _write(self, line, data, enables):
        for k in range(LINE_BYTES):
            if (enables >> k) & 1:
                line.data[k] = data[k]
        line.enables |= enables
        if enables == (1 << LINE_BYTES) - 1:
            line.full = True
        line.last_write = self.now


# Block

class Block:
    """Four channels behind the crossbar, with credits and the memory image seen at the PHY."""

    def __init__(self, lines=LINES, auto_offer=True):
        self.channels = [Channel(lines, auto_offer) for _ in range(CHANNELS)]
        self.credits = [lines] * CHANNELS
        self.image = {}
        self.expected = {}

    def write(self, address, data, enables):
        """Record a beat in the expected memory image and return its channel and partition beat."""
        channel, _, partition_address = steer(address)
        if self.credits[channel] <= 0:
            raise ModelError("beat to channel %d without credit" % channel)
        self.credits[channel] -= 1
        memory = self.expected.setdefault(address, {})
        for k in range(LINE_BYTES):
            if (enables >> k) & 1:
                memory[k] = data[k]
        return channel, (partition_address, bytes(data), enables)

    def step(self, beats=None, ready=None, launches=None, alerts=None):
        results = []
        for channel, model in enumerate(self.channels):
            before = model.credits_returned
            result = model.step(
                beat=(beats or {}).get(channel),
                ready=(ready or {}).get(channel, False),
                launch=(launches or {}).get(channel),
                alert=(alerts or {}).get(channel, False))
            self.credits[channel] += model.credits_returned - before
            if result.burst is not None:
                self.deliver(channel, result.burst)
            results.append(result)
        return results

    def deliver(self, channel, burst):
        line = self.channels[channel].lines[burst.line]
        address = (line.address << 2) | channel
        memory = self.image.setdefault(address, {})
        for k in range(BURST_BYTES):
            if not (burst.mask >> k) & 1:
                memory[32 * burst.burst + k] = burst.data[k]

    def image_matches(self):
        return self.image == self.expected
