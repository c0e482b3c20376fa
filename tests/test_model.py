# Reference model tests

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import wdb_model as wm  # noqa: E402

FULL = (1 << 64) - 1


def beat_data(seed):
    generator = random.Random(seed)
    return bytes(generator.randrange(256) for _ in range(64))


def address(channel, group, row):
    return (row << 4) | (group << 2) | channel


def partition(address_value):
    return wm.steer(address_value)[2]


class Driver:
    """Step one channel with a scheduler that accepts every offer and launches both bursts."""

    def __init__(self, channel, ready=True):
        self.channel = channel
        self.ready = ready
        self.pending = []
        self.results = []
        self.bursts = []
        self.beats = {}
        self.alerts = set()
        self.launches = {}
        self.hold_launch = set()

    def run(self, cycles):
        for _ in range(cycles):
            now = self.channel.now
            launch = self.launches.pop(now, None)
            if launch is None and self.pending:
                candidate = self.pending[0]
                if candidate[0] not in self.hold_launch:
                    launch = self.pending.pop(0)
            result = self.channel.step(beat=self.beats.pop(now, None), ready=self.ready,
                                       launch=launch, alert=now in self.alerts)
            if result.accepted is not None:
                self.pending += [(result.accepted, 0), (result.accepted, 1)]
            if result.burst is not None:
                self.bursts.append(result.burst)
            self.results.append(result)
        return self

    def second_burst(self, line, occurrence=0):
        seen = [b for b in self.bursts if b.line == line and b.burst == 1]
        return seen[occurrence].cycle

    def accepted(self):
        return [r.accepted for r in self.results if r.accepted is not None]

    def offer_flags(self):
        return [(r.accepted, r.accepted_replay) for r in self.results if r.accepted is not None]


# CRC-8

def test_crc_check_value():
    print("CRC-8 check value")
    assert wm.crc8(b"123456789") == 0xFB
    assert wm.crc8(bytes(32)) == 0xF5
    assert wm.crc8(b"\x01") == 0xF4
    assert wm.crc8(b"\x80") == 0x7A
    assert wm.crc8(bytes(range(32))) == 0xF3
    assert wm.crc8(b"\xff" * 32) == 0xFC


def test_crc_start_share():
    print("CRC-8 start value adds 0xF5 to every burst")
    generator = random.Random(11)
    for _ in range(200):
        data = bytes(generator.randrange(256) for _ in range(32))
        assert wm.crc8(data) == wm.crc8(data, 0x00) ^ 0xF5


# 11b7s encoding

def test_encoder_exhaustive_round_trip():
    print("11b7s round trip over 2048 values")
    seen = set()
    for value in range(2048):
        digits = wm.encode_group(value)
        assert len(digits) == 7 and all(d in (0, 1, 2) for d in digits)
        assert wm.decode_group(digits) == value
        seen.add(tuple(digits))
    assert len(seen) == 2048


def test_encoder_codes():
    assert wm.encode_group(0) == [0] * 7
    assert wm.encode_group(1) == [1, 0, 0, 0, 0, 0, 0]
    assert wm.encode_group(2) == [2, 0, 0, 0, 0, 0, 0]
    assert wm.encode_group(2047) == [1, 1, 2, 0, 1, 2, 2]
    wrdata = wm.encode_vector(2)
    assert wrdata & 3 == 0b11

    # Groups of the burst with byte k = k
    masked, _, crc, wrdata = wm.encode_burst(bytes(range(32)), 0xFFFFFFFF)
    vector = int.from_bytes(masked, "little") | (crc << 256)
    groups = {g: (vector >> (11 * g)) & 0x7FF for g in (0, 1, 23)}
    assert groups == {0: 256, 1: 64, 23: 1944}
    assert wm.encode_group(64) == [1, 0, 1, 2, 0, 0, 0]
    assert wm.encode_group(1944) == [0, 0, 0, 0, 0, 2, 2]
    assert wrdata & 0x3FFF == 0x0415

    # The all-zero burst carries its CRC in group 23
    _, _, zero_crc, zero_wrdata = wm.encode_burst(bytes(32), 0xFFFFFFFF)
    assert zero_crc == 0xF5
    assert zero_wrdata == wm.encode_vector(1960 << (11 * 23))
    assert wm.encode_group(1960) == [1, 2, 1, 0, 0, 2, 2]
    with pytest.raises(ValueError):
        wm.encode_group(2048)


def test_burst_round_trip_and_mask():
    print("burst encode and decode")
    generator = random.Random(7)
    for _ in range(200):
        data = bytes(generator.randrange(256) for _ in range(32))
        enables = generator.getrandbits(32)
        masked, mask, crc, wrdata = wm.encode_burst(data, enables)
        assert wrdata < (1 << 336)
        for symbol in range(wm.SYMBOLS):
            assert (wrdata >> (2 * symbol)) & 3 != 0b10
        decoded, decoded_crc = wm.decode_burst(wrdata)
        assert decoded == masked
        assert decoded_crc == crc == wm.crc8(masked)
        assert mask == ~enables & 0xFFFFFFFF
        for k in range(32):
            assert masked[k] == (data[k] if (enables >> k) & 1 else 0)


def test_decode_rejects_illegal_code():
    with pytest.raises(ValueError):
        wm.decode_burst(0b10)
    # A group value above 2047 is not a legal code word
    digits = [2] * 7
    wrdata = 0
    for index, digit in enumerate(digits):
        wrdata |= wm.SYMBOL_CODE[digit] << (2 * index)
    with pytest.raises(ValueError):
        wm.decode_burst(wrdata)


# Offer word and steering

def test_offer_word_parity():
    generator = random.Random(3)
    for _ in range(500):
        line = generator.randrange(128)
        address_value = generator.getrandbits(38)
        partial = generator.randrange(2)
        replay = generator.randrange(2)
        word = wm.offer_word(line, address_value, partial, replay)
        assert bin(word).count("1") % 2 == 1
        assert wm.parse_offer(word) == {"address": address_value, "line": line,
                                        "partial": partial, "replay": replay}
        with pytest.raises(ValueError):
            wm.parse_offer(word ^ (1 << generator.randrange(48)))


def test_offer_word_examples():
    print("offer words carry odd parity")
    assert wm.offer_word(0, 0, 0, 0) == 1 << 47
    assert wm.offer_word(0, 1, 0, 0) == 1
    assert wm.offer_word(127, (1 << 38) - 1, 1, 1) == (1 << 47) - 1
    with pytest.raises(ValueError):
        wm.parse_offer(0)


def test_id_value():
    print("ID reads WDB2")
    assert wm.ID_VALUE.to_bytes(4, "big") == b"WDB2"


def test_steering():
    value = (0x12345 << 4) | (2 << 2) | 3
    assert wm.steer(value) == (3, 2, value >> 2)
    assert wm.steer((1 << 40) - 1) == (3, 3, (1 << 38) - 1)


# Merge by mask

def test_merge_by_mask_and_partial_flag():
    print("merge by mask")
    channel = wm.Channel(auto_offer=False)
    first = beat_data(1)
    second = beat_data(2)
    low = (1 << 32) - 1
    channel.step(beat=(5, first, low))
    result = channel.step(beat=(5, second, FULL & ~0xFF))
    assert result.lookup.merged and result.lookup.line == 0
    line = channel.lines[0]
    assert line.enables == FULL
    assert not line.full
    assert bytes(line.data[:8]) == first[:8]
    assert bytes(line.data[8:]) == second[8:]
    assert channel.counters == dict(channel.counters, LINES_WRITTEN=1, MERGES=1)
    channel.step()
    channel.step()
    word = channel.load_offer(0)
    assert wm.parse_offer(word)["partial"] == 1

    # A single full beat sets the flag, new or merged
    channel.step(beat=(9, first, 0x1))
    channel.step(beat=(9, second, FULL))
    channel.step(beat=(9, first, 0x2))
    assert channel.lines[1].full
    assert channel.lines[1].data[1] == first[1]


def test_allocation_lowest_free_line():
    channel = wm.Channel(auto_offer=False)
    for row in range(4):
        channel.step(beat=(row << 2, beat_data(row), FULL))
    assert [channel.state(k) for k in range(5)] == [wm.OPEN] * 4 + [wm.FREE]


# Hold of a second line of one address (DR1)

def test_hold_blocks_offer_until_free():
    print("hold of a second line of one address")
    channel = wm.Channel()
    driver = Driver(channel)
    target = address(0, 1, 7)
    driver.beats[0] = (partition(target), beat_data(10), FULL)
    driver.run(8)
    assert channel.state(0) == wm.SENT
    driver.beats[channel.now] = (partition(target), beat_data(11), 0xFF)
    result = driver.run(1).results[-1]
    assert result.lookup.line == 1 and result.lookup.held and result.lookup.blocker == 0
    driver.run(30)
    assert channel.state(1) == wm.OPEN and channel.lines[1].held
    assert 1 not in driver.accepted()
    driver.run(40)
    assert 1 in driver.accepted()


def test_dr1_replay_never_writes_older_data_over_newer():
    print("DR1 rewrite across an alert")
    block = wm.Block()
    channel = block.channels[0]
    target = address(0, 2, 9)
    ready = {0: True}
    pending = []
    old = beat_data(20)
    new = beat_data(21)
    _, beat_old = block.write(target, old, FULL)
    _, beat_new = block.write(target, new, FULL)
    beats = {0: beat_old, 12: beat_new}
    sent_at = None
    for cycle in range(200):
        launches = {}
        if pending:
            launches[0] = pending.pop(0)
        alert = sent_at is not None and cycle == sent_at + 3
        results = block.step(beats={0: beats[cycle]} if cycle in beats else None, ready=ready,
                             launches=launches, alerts={0: alert})
        result = results[0]
        if result.accepted is not None:
            pending += [(result.accepted, 0), (result.accepted, 1)]
        if result.burst is not None and result.burst.line == 0 and result.burst.burst == 1 and sent_at is None:
            sent_at = result.burst.cycle
    assert channel.counters["REPLAYS"] == 1
    assert channel.counters["LINES_WRITTEN"] == 2
    assert block.image_matches()
    assert block.image[target] == {k: new[k] for k in range(64)}
    assert block.credits[0] == wm.LINES


def test_hold_released_when_blocker_freed_in_same_cycle():
    channel = wm.Channel()
    channel.configure(window=0)
    driver = Driver(channel)
    driver.beats[0] = (8, beat_data(1), FULL)
    driver.run(10)
    departure = driver.second_burst(0)
    # Line 0 is freed in cycle departure + 1, the cycle of this lookup
    driver.beats[departure + 1] = (8, beat_data(2), FULL)
    driver.run(departure + 2 - channel.now)
    lookup = driver.results[departure + 1].lookup
    assert driver.results[departure + 1].freed == 0
    assert lookup.line == 1 and not lookup.held


# Drain order

def test_drain_order_bank_groups_then_age():
    print("drain order")
    channel = wm.Channel(auto_offer=False)
    rows = [(1, 0), (1, 1), (3, 2), (0, 3), (1, 4), (2, 5)]
    for group, row in rows:
        channel.step(beat=((row << 2) | group, beat_data(row), FULL))
    channel.step()
    channel.step()
    order = []
    while True:
        chosen = channel.choose(channel.candidates())
        if chosen is None:
            break
        channel.load_offer(chosen.index)
        order.append((chosen.address & 3, chosen.index))
        channel.step(ready=True)
    assert order == [(0, 3), (1, 0), (2, 5), (3, 2), (1, 1), (1, 4)]


def test_replay_lines_go_first_and_enable_blocks_only_new_offers():
    channel = wm.Channel()
    channel.configure(window=20)
    driver = Driver(channel)
    driver.beats[0] = (0, beat_data(1), FULL)
    driver.run(12)
    channel.configure(enable=0)
    driver.beats[channel.now] = (4, beat_data(2), FULL)
    driver.alerts.add(channel.now + 1)
    driver.run(30)
    assert driver.offer_flags() == [(0, False), (0, True)]
    assert channel.state(1) == wm.OPEN
    channel.configure(enable=1)
    driver.run(10)
    assert driver.offer_flags()[-1] == (1, False)


def test_threshold_and_timeout():
    channel = wm.Channel()
    channel.configure(threshold=3, timeout=20)
    driver = Driver(channel)
    driver.beats[0] = (0, beat_data(1), FULL)
    driver.beats[1] = (4, beat_data(2), FULL)
    driver.run(10)
    assert driver.accepted() == []
    driver.beats[channel.now] = (8, beat_data(3), FULL)
    driver.run(8)
    assert driver.accepted() == [0]

    # The other two fall below the threshold and wait for their timeout
    driver.run(22 - channel.now)
    assert driver.accepted() == [0]
    driver.run(1)
    assert driver.accepted() == [0, 1]
    driver.run(31 - channel.now)
    assert driver.accepted() == [0, 1]
    driver.run(1)
    assert driver.accepted() == [0, 1, 2]

    channel = wm.Channel()
    channel.configure(threshold=3, timeout=20)
    driver = Driver(channel)
    driver.beats[0] = (0, beat_data(1), FULL)
    driver.run(20)
    assert driver.accepted() == []
    driver.run(4)
    assert driver.accepted() == [0]

    # Merges do not hold the age back
    channel = wm.Channel()
    channel.configure(threshold=3, timeout=20)
    driver = Driver(channel)
    driver.beats[0] = (0, beat_data(1), FULL)
    driver.beats[5] = (0, beat_data(2), FULL)
    driver.beats[10] = (0, beat_data(3), FULL)
    driver.run(21)
    assert driver.accepted() == []
    driver.run(1)
    assert driver.accepted() == [0]


# Alert window (DR2, DR6)

@pytest.mark.parametrize("window", [0, 1, 48])
@pytest.mark.parametrize("offset, replayed", [(0, True), (1, False)])
def test_dr6_window_edge(window, offset, replayed):
    print("DR6 alert at W + %d for W = %d" % (offset, window))
    channel = wm.Channel()
    channel.configure(window=window)
    driver = Driver(channel)
    driver.beats[0] = (0, beat_data(window), FULL)
    driver.run(8)
    departure = driver.second_burst(0)
    driver.alerts.add(departure + window + offset)
    driver.run(departure + window + 80 - channel.now)
    assert (channel.counters["REPLAYS"] == 1) is replayed
    freed = [r.cycle for r in driver.results if r.freed == 0]
    if replayed:
        second = driver.second_burst(0, 1)
        assert freed == [second + window + 1]
    else:
        assert freed == [departure + window + 1]
    assert channel.state(0) == wm.FREE


def test_dr2_alert_late_in_window_and_repeated_alerts():
    print("DR2 late and repeated alerts")
    channel = wm.Channel()
    driver = Driver(channel)
    for row in range(6):
        driver.beats[2 * row] = ((row << 2) | (row & 3), beat_data(row), FULL)
    driver.run(30)
    departure = driver.second_burst(0)
    driver.alerts.add(departure + 47)
    driver.hold_launch = set(range(6))
    driver.run(departure + 50 - channel.now)
    assert [channel.state(k) for k in range(6)].count(wm.FREE) == 0
    # Repeated alerts while the relaunch has not begun change nothing
    for cycle in range(channel.now, channel.now + 70, 7):
        driver.alerts.add(cycle)
    driver.run(80)
    assert channel.counters["REPLAYS"] == 6
    assert all(channel.state(k) in (wm.ACCEPTED, wm.REPLAY) for k in range(6))
    driver.hold_launch = set()
    driver.run(120)
    assert channel.counters["REPLAYS"] == 6
    assert [channel.state(k) for k in range(6)] == [wm.FREE] * 6
    frees = [r.cycle for r in driver.results if r.freed is not None]
    assert all(b > a for a, b in zip(frees, frees[1:]))


def test_dr3_half_line_replayed():
    print("DR3 half line across an alert")
    channel = wm.Channel()
    driver = Driver(channel)
    driver.beats[0] = (0, beat_data(4), FULL)
    driver.hold_launch = {0}
    driver.run(6)
    assert channel.state(0) == wm.ACCEPTED
    driver.launches[channel.now] = (0, 0)
    driver.run(1)
    driver.run(15)
    assert channel.state(0) == wm.HALF
    driver.alerts.add(channel.now)
    driver.run(5)
    assert channel.lines[0].marked
    driver.launches[channel.now] = (0, 1)
    driver.pending = []
    driver.hold_launch = set()
    driver.run(40)
    assert channel.counters["REPLAYS"] == 1
    assert len([b for b in driver.bursts if b.line == 0]) == 4


def test_alert_in_same_cycle_as_second_launch():
    channel = wm.Channel()
    driver = Driver(channel)
    driver.beats[0] = (0, beat_data(4), FULL)
    driver.hold_launch = {0}
    driver.run(6)
    driver.launches[channel.now] = (0, 0)
    driver.run(3)
    # Launch and alert presented together act in the same cycle
    driver.launches[channel.now] = (0, 1)
    driver.alerts.add(channel.now)
    channel.run = False
    driver.run(2)
    assert channel.state(0) == wm.REPLAY

    channel = wm.Channel()
    driver = Driver(channel)
    driver.beats[0] = (0, beat_data(4), FULL)
    driver.hold_launch = {0}
    driver.run(6)
    driver.launches[channel.now] = (0, 0)
    driver.alerts.add(channel.now)
    driver.run(3)
    assert channel.state(0) == wm.HALF and not channel.lines[0].marked


def test_level_alert_replays_every_line_in_window():
    print("level alert")
    window = 6
    channel = wm.Channel()
    channel.configure(window=window)
    driver = Driver(channel)
    for row in range(40):
        driver.beats[2 * row] = ((row << 2) | (row & 3), beat_data(100 + row), FULL)
    high = set(range(40, 70))
    driver.alerts.update(high)
    driver.run(300)
    assert channel.counters["ALERTS"] == 1

    # Pair the bursts of each acceptance and apply the rule at the ports
    first_strobe = {}
    expected = []
    for burst in driver.bursts:
        strobe = burst.cycle - wm.LAUNCH_LATENCY
        if burst.line not in first_strobe:
            first_strobe[burst.line] = strobe
            continue
        start = first_strobe.pop(burst.line)
        replay = any(start + 1 <= a <= burst.cycle + window for a in high)
        expected.append((burst.line, burst.cycle, replay))
    assert any(replay for _, _, replay in expected)
    assert any(not replay for _, _, replay in expected)
    for line, departure, replay in expected:
        decided = departure - wm.LAUNCH_LATENCY + 1
        later = [r for r in driver.results if r.cycle > decided and (r.accepted == line or r.freed == line)]
        assert later, "line %d lost after cycle %d" % (line, departure)
        if replay:
            assert later[0].accepted == line and later[0].accepted_replay
        else:
            assert later[0].freed == line and later[0].cycle == departure + window + 1
    assert all(channel.state(k) == wm.FREE for k in range(wm.LINES))


def test_one_free_a_cycle_oldest_first():
    channel = wm.Channel()
    channel.configure(window=3)
    driver = Driver(channel)
    for row in range(8):
        driver.beats[row] = (row << 2 | (row & 3), beat_data(row), FULL)
    driver.run(80)
    freed = [(r.cycle, r.freed) for r in driver.results if r.freed is not None]
    departures = {b.line: b.cycle for b in driver.bursts if b.burst == 1}
    assert [line for _, line in freed] == sorted(departures, key=departures.get)
    for cycle, line in freed:
        assert cycle == departures[line] + 4


# Launch errors (DR4)

def test_launch_errors():
    print("DR4 stray and repeated launches")
    channel = wm.Channel()
    driver = Driver(channel)
    driver.hold_launch = {0}
    driver.launches[0] = (3, 0)
    driver.launches[1] = (100, 1)
    driver.beats[1] = (0, beat_data(1), FULL)

    # Launch decided while the line is only offered
    driver.launches[3] = (0, 1)
    driver.run(4)
    assert channel.state(0) == wm.OFFERED
    driver.run(1)
    assert channel.state(0) == wm.ACCEPTED
    assert channel.counters["LAUNCH_ERRORS"] == 3
    driver.launches[channel.now] = (0, 1)
    driver.launches[channel.now + 1] = (0, 1)
    driver.launches[channel.now + 2] = (0, 0)
    driver.launches[channel.now + 3] = (0, 0)
    driver.pending = []
    driver.hold_launch = set()
    driver.run(8)
    assert channel.counters["LAUNCH_ERRORS"] == 5
    assert channel.counters["BURSTS"] == 2
    errors = [r for r in driver.results if r.launch_error]
    assert all(r.burst is None for r in errors)
    driver.run(60)
    assert channel.state(0) == wm.FREE
    # A launch of a freed line is an error and changes nothing
    driver.launches[channel.now] = (0, 0)
    driver.run(3)
    assert channel.counters["LAUNCH_ERRORS"] == 6
    assert channel.state(0) == wm.FREE
    assert channel.free_count() == wm.LINES


def test_no_free_line_is_a_model_error():
    channel = wm.Channel(lines=2, auto_offer=False)
    channel.step(beat=(0, beat_data(0), FULL))
    channel.step(beat=(4, beat_data(1), FULL))
    with pytest.raises(wm.ModelError):
        channel.step(beat=(8, beat_data(2), FULL))


def test_window_above_48_refused():
    channel = wm.Channel()
    with pytest.raises(wm.ModelError):
        channel.configure(window=49)
    assert channel.window == 48


# Random traffic

def test_random_traffic_image_and_credits():
    print("random traffic through the block")
    generator = random.Random(11)
    block = wm.Block()
    pending = {c: [] for c in range(4)}
    rows = [address(c, g, r) for c in range(4) for g in range(4) for r in range(3)]
    for cycle in range(3000):
        beats = {}
        if cycle < 2500:
            for _ in range(2):
                target = generator.choice(rows)
                channel = target & 3
                if channel in beats or block.credits[channel] == 0:
                    continue
                enables = FULL if generator.random() < 0.3 else generator.getrandbits(64)
                _, beats[channel] = block.write(target, beat_data(cycle * 2 + channel), enables)
        launches = {}
        for channel in range(4):
            if pending[channel] and generator.random() < 0.8:
                index = generator.randrange(min(2, len(pending[channel])))
                launches[channel] = pending[channel].pop(index)
        alerts = {c: generator.random() < 0.01 for c in range(4)}
        ready = {c: generator.random() < 0.7 for c in range(4)}
        for channel, result in enumerate(block.step(beats, ready, launches, alerts)):
            if result.accepted is not None:
                pending[channel] += [(result.accepted, 0), (result.accepted, 1)]
    assert block.image_matches()
    assert block.credits == [wm.LINES] * 4
    for channel in block.channels:
        assert channel.free_count() == wm.LINES
        assert channel.counters["LAUNCH_ERRORS"] == 0


# Generated vectors

def test_vectors_match_generator(tmp_path):
    print("testbench vectors up to date")
    sys.path.insert(0, os.path.join(os.path.dirname(__file__), "cases"))
    import gen_vectors
    cases = os.path.join(os.path.dirname(__file__), "cases")
    gen_vectors.burst_vectors(str(tmp_path / "burst_vectors.txt"))
    gen_vectors.channel_trace(str(tmp_path / "channel_trace.txt"))
    for name in ("burst_vectors.txt", "channel_trace.txt"):
        with open(os.path.join(cases, name)) as committed, open(tmp_path / name) as fresh:
            assert committed.read() == fresh.read(), name + " is stale; run tests/cases/gen_vectors.py"
