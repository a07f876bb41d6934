#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases from the reference model. Those files are generated: rerun this
script after a change to the model or to a case, and commit its output with it."""

import argparse
import random
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from ubm_model import (DAC_AFTER_RAMP, IDLE_AFTER_RAMP, Block, fixed_latency, payload_words_needed,  # noqa: E402
                       profile_fields, tick_schedule, typical_coefficients, unit_coefficients)

CASES = ROOT / "tests" / "cases"

# The RRC span that the design is built with, as the model has it
SPAN = Block().span
N = {"A": 27, "B": 24}
CLOCK_HZ = {"A": 138.24e6, "B": 122.88e6}

# Edge word fields, as tb/ubm_tb.sv reads them
BIT_EN = 52
BIT_COMPARE = 53
BIT_FAULT = 54
BIT_WARNING = 55
BIT_RST_CORE = 56
BIT_RST_MAC = 57
BIT_RATE = 58
BIT_QUIET = 59
BIT_BY_GAIN = 60
BIT_WORKLOAD = 61
BIT_TEST = 62

# MAC stream word fields
BIT_START = 63
BIT_LAST = 62
BIT_PROLOGUE = 61
BIT_WITHOUT_ROOM = 60

# A packet released at edge e reaches the model at e + MODEL_LAG. The bench's own crossing time is unknown, so cases
# keep every outcome independent of it.
MODEL_LAG = 64

# Configuration addresses
COEF_SET_BASE = (0x00, 0x18)
PROFILE_BASE = 0x30
PREAMBLE_BASE = 0x40
CARRIER = {"A": 0x100, "B": 0x101}
CHANNEL_GAIN = 0x102
TIMING_ADVANCE = 0x103
REGISTERS = (0x100, 0x101, 0x102, 0x103)

QPSK, QAM8, QAM16, QAM32, QAM64 = range(5)


def profile_word(modulation, differential=0, preamble=0, offset=0):
    return modulation | (differential << 3) | (preamble << 4) | (offset << 14)


def carrier_word(megahertz, mode):
    return round(megahertz * 1e6 / CLOCK_HZ[mode] * 2 ** 32) & 0xFFFFFFFF


def top_gain_word(digital, code):
    return digital | (code << 16)


def skew_coefficients(seed):
    """A mild equalizer different from the model's typical one, for writes during a burst."""
    rng = random.Random(seed)
    words = []
    for k in range(24):
        if k == 7:
            re, im = 15000, rng.randint(-300, 300)
        elif abs(k - 7) <= 3:
            re, im = rng.randint(-900, 900), rng.randint(-900, 900)
        else:
            re, im = rng.randint(-60, 60), rng.randint(-60, 60)
        words.append(((re & 0xFFFF) << 16) | (im & 0xFFFF))
    return words


def stream_coefficients(seed):
    """A set in which every tap is well away from zero and from the unit and typical sets, so that any lost word
    changes the output."""
    rng = random.Random(seed)
    words = []
    for k in range(24):
        re = 12000 if k == 7 else rng.choice((-1, 1)) * rng.randint(400, 900)
        im = rng.choice((-1, 1)) * rng.randint(400, 900)
        words.append(((re & 0xFFFF) << 16) | (im & 0xFFFF))
    return words


def remaining(grant, ts, fine, advance, mode):
    """R of the specification, in 1/64 clock."""
    distance = (grant - ts) & 0xFFFFFFFF
    per_tick = 864 if mode == "A" else 768
    advance_q = (27 * advance) // 8 if mode == "A" else 3 * advance
    return per_tick * distance - 64 * fine - advance_q - 64 * fixed_latency(SPAN, N[mode])


class Segment:
    """One model instance, whose output is compared over edges lo to hi - 1 of its phase."""

    def __init__(self, phase, lo):
        self.block = Block(span=SPAN)
        self.lo = lo
        self.hi = phase.count
        self.out = None
        case = phase.case
        for channel in range(4):
            for address, data in case.cfgram[channel].items():
                self.block.config(-1, channel, address, data)
            for address, data in case.registers[channel].items():
                self.block.config(-1, channel, address, data)
        self.block.top_config(-1, case.top_gain)
        for first, last in phase.warnings:
            self.block.warning(first, last)


class Phase:
    """A stretch of edges with one timestamp schedule, checked against one or more model instances."""

    def __init__(self, case, name, mode, ts):
        self.case = case
        self.name = name
        self.mode = mode
        self.ts = list(ts)
        self.count = len(self.ts)
        self.id = len(case.phases)
        self.bits = [0] * self.count

        # The model's gain stages start empty, so afe_gain is compared from the fourth edge on
        self.no_compare = [k < 3 for k in range(self.count)]
        self.warnings = []
        self.segments = [Segment(self, 0)]
        self.packets = []
        self.armed = []
        for k in range(self.count):
            self.bits[k] = (1 << BIT_RST_CORE) | (1 << BIT_RST_MAC) | ((case.rate_sel & 1) << BIT_RATE)
        case.phases.append(self)

    @property
    def block(self):
        return self.segments[-1].block

    # MAC packets, written out at finish with the prologue first and then by release edge, since the bench never lets
    # a packet overtake an earlier one of its own queue or of the command stream
    def packet(self, words, at, without_room=False):
        assert at is None or 0 <= at < self.count
        self.packets.append((at is not None, at or 0, len(self.packets), words, without_room))

    def write_packets(self):
        for timed, at, _, words, without_room in sorted(self.packets):
            for index, word in enumerate(words):
                entry = word & 0xFFFFFFFF
                if index == 0:
                    entry |= 1 << BIT_START
                    entry |= (self.id & 0xFF) << 52
                    entry |= (at & 0xFFFFF) << 32 if timed else 1 << BIT_PROLOGUE
                    entry |= int(without_room) << BIT_WITHOUT_ROOM
                if index == len(words) - 1:
                    entry |= 1 << BIT_LAST
                self.case.mac.append(entry)

    def model_edge(self, at, descriptor=False):
        if at is None:
            return 0 if descriptor else -1
        return at + MODEL_LAG

    def config(self, channel, address, data, at=None):
        data = list(data) if isinstance(data, (list, tuple)) else [data]
        for start in range(0, len(data), 64):
            chunk = data[start:start + 64]
            header = (3 << 28) | (channel << 26) | (len(chunk) << 16) | (address + start)
            self.packet([header] + chunk, at)
        for offset, word in enumerate(data):
            self.block.config(self.model_edge(at), channel, address + offset, word)
            if address + offset in REGISTERS:
                self.case.registers[channel][address + offset] = word
            else:
                self.case.cfgram[channel][address + offset] = word

    def top_config(self, data, at=None):
        self.packet([(3 << 28) | (1 << 24) | (1 << 16), data], at)
        self.block.top_config(self.model_edge(at), data)
        self.case.top_gain = data

    def descriptor(self, channel, queue, coef_set, profile, symbols, grant, at=None, model=True):
        header = (1 << 28) | (channel << 26) | (queue << 25) | (coef_set << 24) | (profile << 21) | symbols
        self.packet([header, grant & 0xFFFFFFFF], at)
        if model:
            self.block.descriptor(self.model_edge(at, True), channel, queue, coef_set, profile, symbols, grant)

    def payload(self, channel, queue, words, at=None, model=True, without_room=False):
        """A segment that waits for room in its queue, or one sent at edge at without room (a MAC fault)."""
        assert not without_room or (at is not None and len(words) <= 64)
        for start in range(0, len(words), 64):
            chunk = words[start:start + 64]
            self.packet([(2 << 28) | (channel << 26) | (queue << 25) | len(chunk)] + chunk, at, without_room)
        if model:
            self.block.payload(channel, queue, words, self.model_edge(at) if without_room else None)

    def burst(self, channel, queue, coef_set, profile, symbols, grant, at=None):
        """A descriptor and random payload for it, sized by the profile now in u_cfgram."""
        count = payload_words_needed(self.case.cfgram[channel][PROFILE_BASE + profile], symbols)
        words = [self.case.rng.getrandbits(32) for _ in range(count)]
        self.descriptor(channel, queue, coef_set, profile, symbols, grant, at)
        self.payload(channel, queue, words, at)

    # Pins and checks per edge
    def set_bit(self, bit, first, last, value=1):
        for k in range(max(first, 0), min(last, self.count)):
            if value:
                self.bits[k] |= 1 << bit
            else:
                self.bits[k] &= ~(1 << bit)

    def fault(self, first, last):
        """afe_drv_status[0] high in the samples of edges first to last."""
        self.set_bit(BIT_FAULT, first, last + 1)
        for segment in self.segments:
            segment.block.fault(first, last)

    def warning(self, first, last):
        """afe_drv_status[1] high in the samples of edges first to last, for every model of the phase."""
        self.set_bit(BIT_WARNING, first, last + 1)
        self.warnings.append((first, last))
        for segment in self.segments:
            segment.block.warning(first, last)

    def core_reset(self, first, length):
        self.set_bit(BIT_RST_CORE, first, first + length, 0)
        self.set_bit(BIT_QUIET, first + 2, first + length)
        self.case.core_reset()

    def mac_reset(self, first, length, model=False):
        """rst_mac_n low for edges first to first + length - 1, and in the phase's last model if it follows the
        reset."""
        self.set_bit(BIT_RST_MAC, first, first + length, 0)
        if model:
            self.block.mac_reset(first)

    def test_entry(self, first, length, reset_length):
        """Both resets from edge first with test_mode high, released in test, and a second reset of both domains
        around edge first + length, where test_mode falls again."""
        leave = first + length - reset_length
        for bit in (BIT_RST_CORE, BIT_RST_MAC):
            self.set_bit(bit, first, first + reset_length, 0)
            self.set_bit(bit, leave, first + length + reset_length, 0)
        self.set_bit(BIT_TEST, first, first + length)
        self.set_bit(BIT_QUIET, first + 2, first + length + reset_length)
        self.case.core_reset()

    def rate_request(self, first, value):
        self.set_bit(BIT_RATE, first, self.count, value)
        self.case.rate_sel = value

    def new_segment(self, lo):
        """A fresh model from edge lo on, for what follows a reset; the previous one is compared up to lo."""
        self.segments[-1].hi = lo
        self.segments.append(Segment(self, lo))

    def measure(self, channel, first, last, periods, expected):
        self.armed.append(f"measure {channel} {first} {last} {periods} {expected}")

    def peak(self, first, last, edge):
        self.armed.append(f"peak {first} {last} {edge}")

    def room_steady(self, queues):
        """Queues (channel, queue) that the prologue only writes, so that their room bits never rise in it."""
        mask = sum(1 << (2 * channel + queue) for channel, queue in queues)
        self.armed.append(f"room_steady {mask:x}")

    # Model runs
    def run(self):
        for segment in self.segments:
            segment.out = segment.block.run(self.ts, self.count, self.mode)
        return self.segments[-1].out

    def events(self, kind=None, segment=None):
        """Events of every segment within its compared edges, or all events of one segment."""
        if segment is not None:
            return [e for e in self.segments[segment].out.events if kind is None or e["type"] == kind]
        found = []
        for one in self.segments:
            for event in one.out.events:
                if (kind is None or event["type"] == kind) and one.lo <= event["edge"] < one.hi:
                    found.append(event)
        return found

    def tail(self, first, last, limit):
        self.armed.append(f"tail {first} {last} {limit}")

    def finish(self, drops=None, underruns=None, levels=None, workload=False, gain_columns=None, gain_edges=None):
        """Writes the phase. With gain_columns, edges are compared against the column that afe_gain selects,
        every edge or only those in gain_edges."""
        if self.segments[-1].out is None:
            self.run()
        assert self.segments[-1].out.en[-1] == 0, f"{self.name} ends with a burst on air"
        case = self.case
        first = len(case.edges)
        for k in range(self.count):
            word = self.ts[k] | self.bits[k]
            owner = next((one for one in self.segments if one.lo <= k < one.hi), None)
            if owner is not None:
                out = owner.out
                word |= (out.dac[k] & 0x3FFF) << 32
                word |= (out.gain[k] & 0x3F) << 46
                word |= (out.en[k] & 1) << BIT_EN
                if not self.no_compare[k]:
                    by_gain = gain_columns and (gain_edges is None or k in gain_edges)
                    word |= 1 << (BIT_BY_GAIN if by_gain else BIT_COMPARE)
                if workload and out.en[k]:
                    word |= 1 << BIT_WORKLOAD
            case.edges.append(word)
            if gain_columns:
                column_word = 0
                total = sum(owner.out.channel_samples[channel][k] for channel in range(4)) if owner else 0
                for index, digital in enumerate(gain_columns):
                    dac = max(-8192, min(8191, (total * digital + 128) >> 8))
                    column_word |= (dac & 0x3FFF) << (14 * index)
                case.gains.extend([0] * (len(case.edges) - 1 - len(case.gains)))
                case.gains.append(column_word)

        # Status toggles expected from the model's own drops
        if drops is None:
            drops = [0] * 4
            for event in self.events("drop"):
                drops[event["channel"]] += 1
        if underruns is None:
            underruns = [0] * 4
            for event in self.events("underrun"):
                underruns[event["channel"]] += 1
        for channel in range(4):
            if drops[channel] > 0:
                case.drop_level[channel] ^= drops[channel] & 1
            if underruns[channel] > 0:
                case.underrun_level[channel] ^= underruns[channel] & 1
        mask, value = levels or (0xFF, None)
        if value is None:
            value = sum(case.drop_level[c] << c | case.underrun_level[c] << (4 + c) for c in range(4))

        self.write_packets()
        case.script.extend(self.armed)
        case.script.append(f"phase {self.name} {self.id} {self.mode} {first} {self.count}")
        counts = " ".join(str(count) for count in list(drops) + list(underruns))
        case.script.append(f"status {counts} {mask:x} {value & mask:x}")
        case.edge_total += self.count
        return self.segments[-1].out


class Case:
    """One run of the bench: tests/cases/NAME/{script.txt, edges.hex, mac.hex, gains.hex}."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.phases = []
        self.script = []
        self.edges = []
        self.gains = []
        self.mac = []
        self.edge_total = 0
        self.rate_sel = 0
        self.cfgram = [dict() for _ in range(4)]
        self.registers = [dict() for _ in range(4)]
        self.top_gain = 0
        self.drop_level = [0] * 4
        self.underrun_level = [0] * 4
        self.preamble = [self.rng.getrandbits(32) for _ in range(192)]

    def phase(self, name, mode, ts):
        return Phase(self, name, mode, ts)

    def core_reset(self):
        """Registers and the toggle levels clear; u_cfgram keeps its words."""
        self.registers = [dict() for _ in range(4)]
        self.top_gain = 0
        self.drop_level = [0] * 4
        self.underrun_level = [0] * 4

    def rate(self, value):
        self.rate_sel = value
        self.script.append(f"rate {value} 20000")

    def stop_clock_b_in_reset(self, cycles):
        """In mode B, both resets and rate_sel 0 at a falling edge of clk_b, which stops there, and the resets
        released after cycles clk_a cycles."""
        assert self.rate_sel == 1 and cycles >= 8
        self.script.append(f"stop_clock_b_in_reset {cycles}")
        self.rate_sel = 0
        self.core_reset()

    def write(self, extra=()):
        folder = CASES / self.name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        microseconds = (self.edge_total * 8.2 + len(self.mac) * 20.0 + len(self.phases) * 20000.0) * 2.0 / 1000.0
        lines = ["# Generated by tests/make_cases.py from the reference model", f"watchdog {microseconds:.0f}", *extra,
                 *self.script]
        (folder / "script.txt").write_text("\n".join(lines) + "\n")
        (folder / "edges.hex").write_text("".join(f"{word:016x}\n" for word in self.edges))
        (folder / "mac.hex").write_text(f"{len(self.mac):016x}\n" + "".join(f"{word:016x}\n" for word in self.mac))
        if self.gains:
            (folder / "gains.hex").write_text("".join(f"{word:016x}\n" for word in self.gains))
        print(f"{self.name}: {len(self.phases)} phases, {self.edge_total} edges, {len(self.mac)} MAC words")


# ---------------------------------------------------------------------------
# Helpers for the cases


def configure(phase, channels=range(4), profiles=None, gains=None, advances=None, carriers=None):
    """Both coefficient sets, the profiles, the preamble store and the registers of each channel."""
    for channel in channels:
        phase.config(channel, COEF_SET_BASE[0], unit_coefficients())
        phase.config(channel, COEF_SET_BASE[1], typical_coefficients())
        words = (profiles or {}).get(channel, [profile_word(QAM64, 0, 32, 64 * channel)])
        phase.config(channel, PROFILE_BASE, words)
        phase.config(channel, PREAMBLE_BASE, phase.case.preamble)
        frequencies = (carriers or {}).get(channel, (10.0 + 12.5 * channel, 7.5 + 9.0 * channel))
        phase.config(channel, CARRIER["A"], carrier_word(frequencies[0], "A"))
        phase.config(channel, CARRIER["B"], carrier_word(frequencies[1], "B"))
        phase.config(channel, CHANNEL_GAIN, (gains or {}).get(channel, 1024))
        phase.config(channel, TIMING_ADVANCE, (advances or {}).get(channel, 0))


def ticks(first_value, count, mode, lead=6):
    """afe_ts for a phase: the first value lasts lead edges, then the PHY's tick schedule."""
    return tick_schedule(first_value, count, mode, phase=(13 if mode == "A" else 12) - lead)


def hold(ts, first, tick_edge):
    """The same schedule with ts held from edge first, and its next change moved to tick_edge."""
    value = ts[first]
    following = tick_schedule(value + 1, len(ts) - tick_edge, "A")
    return ts[:first] + [value] * (tick_edge - first) + following


def edge_of_tick(ts, value):
    return next(k for k, one in enumerate(ts) if one == value)


def window_range(phase, channel, segment=None):
    """First and last afe_dac cycle of each window of a channel."""
    opened = [e for e in phase.events("window_open", segment) if e["channel"] == channel]
    closed = [e for e in phase.events("window_close", segment) if e["channel"] == channel]
    return [(one["first_dac_cycle"], two["last_dac_cycle"]) for one, two in zip(opened, closed)]


def idle_edge(last_dac_cycle):
    """First edge at which the channel is idle again for evaluation."""
    return last_dac_cycle - DAC_AFTER_RAMP + IDLE_AFTER_RAMP


def shortest_grant(value, advance=0):
    """The closest grant that is kept when evaluated at a tick edge with timestamp value, in mode A."""
    grant = value + -(-(2048 + (27 * advance) // 8 + 64 * fixed_latency(SPAN, 27)) // 864)
    assert remaining(grant, value, 0, advance, "A") >= 2048 > remaining(grant - 1, value, 0, advance, "A")
    return grant


def first_launch(grant, ts, advance, mode):
    """Launch edge and mu of a loaded burst, straight from the specification's R."""
    fine = 0
    for k in range(len(ts)):
        fine = 0 if k == 0 or ts[k] != ts[k - 1] else min(fine + 1, 255)
        r = remaining(grant, ts[k], fine, advance, mode)
        if r < 64:
            return k, max(r, 0)
    raise ValueError("no launch")


def grant_launching_at(ts, edge, advance=0, mode="A"):
    """The first grant whose burst, once loaded, launches at edge or later."""
    grant = ts[edge]
    while first_launch(grant, ts, advance, mode)[0] < edge:
        grant += 1
    return grant


def last_en(out):
    return max(k for k, value in enumerate(out.en) if value)


def magnitude(word):
    return abs(((word + 8192) & 0x3FFF) - 8192)


def peak_edge_of(out, first, last, tie=False):
    """The first edge of the largest |afe_dac|, which must be the only one unless a tie is expected."""
    magnitudes = [magnitude(out.dac[k]) for k in range(first, last)]
    best = max(magnitudes)
    assert tie or magnitudes.count(best) == 1, "the pulse peak is not unique"
    return first + magnitudes.index(best)


def random_words(seed, count):
    rng = random.Random(seed)
    return [rng.getrandbits(32) for _ in range(count)]


# ---------------------------------------------------------------------------
# Cases


def case_workload():
    case = Case("workload", 101)

    # One short burst per channel alone, to measure its symbol period
    phase = case.phase("calibration", "A", ticks(1000, 12000, "A"))
    configure(phase)
    phase.top_config(top_gain_word(160, 12))
    for channel in range(4):
        phase.burst(channel, channel & 1, 0, 0, 48, 1040 + 200 * channel)
    phase.run()
    for channel in range(4):
        (first, last), = window_range(phase, channel)
        phase.measure(channel, first - 10, last + 10, 32 + 48 + SPAN - 1, N["A"])
    phase.finish()

    # All four on air in 64-QAM, 1440 symbols (270 words) each, so that every ring refills while its burst is on air
    phase = case.phase("four_channels", "A", ticks(5000, 42000, "A"))
    phase.room_steady([(channel, channel >> 1) for channel in range(4)])
    for channel in range(4):
        phase.config(channel, PROFILE_BASE + 1, profile_word(QAM64, channel & 1, 32, 700 * channel))
        words = random_words(200 + channel, 270)
        phase.descriptor(channel, channel >> 1, channel & 1, 1, 1440, 5080 + channel)
        phase.payload(channel, channel >> 1, words[:192])
        phase.payload(channel, channel >> 1, words[192:], at=0)
    out = phase.finish(workload=True)
    assert out.en.count(1) > 38000, "the workload is shorter than planned"
    case.script.append("figures")
    case.write()


def case_mode_b():
    case = Case("mode_b", 102)
    case.rate(1)

    phase = case.phase("calibration_b", "B", ticks(2000, 8000, "B"))
    configure(phase)
    phase.top_config(top_gain_word(150, 20))
    for channel in range(4):
        phase.burst(channel, channel & 1, 0, 0, 24, 2040 + 150 * channel)
    phase.run()
    for channel in range(4):
        (first, last), = window_range(phase, channel)
        phase.measure(channel, first - 10, last + 10, 32 + 24 + SPAN - 1, N["B"])
    phase.finish()

    # The same traffic as the workload, on the mode-B carrier words
    phase = case.phase("four_channels_b", "B", ticks(9000, 36000, "B"))
    phase.room_steady([(channel, 1 - (channel >> 1)) for channel in range(4)])
    for channel in range(4):
        queue = 1 - (channel >> 1)
        phase.config(channel, PROFILE_BASE + 2, profile_word(QAM64, 1 - (channel & 1), 16, 900 + 300 * channel))
        words = random_words(300 + channel, 264)
        phase.descriptor(channel, queue, channel & 1, 2, 1408, 9060 + 2 * channel)
        phase.payload(channel, queue, words[:192])
        phase.payload(channel, queue, words[192:], at=0)
    out = phase.finish()
    assert out.en.count(1) > 33000
    clock_b_stopped_in_reset(case)
    case.write()


def clock_b_stopped_in_reset(case):
    """After the mode-B traffic, both resets are asserted and clk_b stops in the same instant, with rate_sel taken to
    A. The core must come out of the reset on clk_a, and the MAC resends the registers and bursts in mode A."""
    case.stop_clock_b_in_reset(9)
    ts = ticks(16000, 4000, "A")
    phase = case.phase("clock_b_stopped_in_reset", "A", ts)
    for channel in range(4):
        phase.config(channel, CARRIER["A"], carrier_word(9.0 + 11 * channel, "A"))
        phase.config(channel, CHANNEL_GAIN, 1300)
        phase.config(channel, TIMING_ADVANCE, 0)
    phase.top_config(top_gain_word(190, 27))
    for channel in range(4):
        phase.burst(channel, channel & 1, 1 - (channel & 1), 2, 60, 16040 + 3 * channel)
    phase.run()
    assert len(phase.events("launch")) == 4 and not phase.events("drop")
    phase.finish()


def case_modulations():
    case = Case("modulations", 103)
    profiles = {
        0: [profile_word(QAM64, 1, 768, 2900)],
        1: [profile_word(QPSK, 0, 16, 100), profile_word(QAM8, 0, 24, 300), profile_word(QAM16, 0, 8, 3060),
            profile_word(QAM32, 0, 0, 0)],
        2: [profile_word(QAM64, 0, 12, 1500), profile_word(QPSK, 1, 20, 2000), profile_word(QAM8, 1, 4, 3070),
            profile_word(QAM16, 1, 40, 50)],
        3: [profile_word(QAM32, 1, 10, 10), profile_word(5, 1, 16, 1234), profile_word(7, 0, 8, 77),
            profile_word(QPSK, 0, 32, 640)],
    }
    phase = case.phase("all_modulations", "A", ticks(40000, 26000, "A"))
    configure(phase, profiles=profiles, gains={channel: 2048 for channel in range(4)})
    phase.top_config(top_gain_word(180, 7))

    # Each channel gain is written twice in a row, so that the last partition writes of every channel hold one
    # address with two values. Only the second may stand.
    for channel, gain in enumerate((900, 1500, 1200, 1024)):
        phase.config(channel, CHANNEL_GAIN, gain)

    # Channel 0 sends the longest preamble, which wraps from symbol 3071 to symbol 0; the others send four bursts each
    phase.burst(0, 0, 1, 0, 64, 40030)
    for channel in (1, 2, 3):
        grant = 40030 + 37 * channel
        for profile in range(4):
            preamble = (profiles[channel][profile] >> 4) & 0x3FF
            symbols = 110 + 7 * profile
            phase.burst(channel, profile & 1, (profile + channel) & 1, profile, symbols, grant)
            grant += 2 * (preamble + symbols + SPAN + 12) + 40
    phase.run()
    assert not phase.events("drop") and len(phase.events("launch")) == 13
    phase.finish()
    case.write()


def advance_for(fraction):
    """A timing advance of some 20 clocks whose fraction of a clock in mode A is fraction/64."""
    for advance in range(360, 2000):
        if ((27 * advance) // 8) % 64 == fraction:
            return advance
    raise ValueError(fraction)


# A main tap of 1.9 and the 64-QAM corner point give a pulse near full scale. Neighbouring samples of the RRC peak
# differ by only 0.25%, so a smaller pulse would not have a single highest sample.
PULSE_COEFFICIENTS = [0x79990000 if k == 7 else 0 for k in range(24)]
PULSE_PROFILE = profile_word(QAM64, 0, 0, 0)
PULSE_SYMBOL = 0x3C


def pulse(phase, channel, grant, profile, at=None):
    """A burst of one symbol with no preamble, on coefficient set 1, which the case loads with PULSE_COEFFICIENTS."""
    phase.descriptor(channel, 0, 1, profile, 1, grant, at)
    phase.payload(channel, 0, [PULSE_SYMBOL], at)


def check_peak(phase, out, launch, advance_q, grant_edge):
    """The pulse peaks within half a clock of TA before the tick edge of its grant, and the bench looks for it."""
    first, last = launch["peak_dac_cycle"] - 90, launch["peak_dac_cycle"] + 90
    peak = peak_edge_of(out, first, last, tie=launch["mu"] == 32)
    late = launch["t_L"] + fixed_latency(SPAN, 27) + launch["mu"] / 64 - (grant_edge - advance_q / 64)
    print(f"  {phase.name} channel {launch['channel']}: mu {launch['mu']}, peak at edge {peak}, "
          f"{late:+.3f} clocks from TA before the tick edge")
    assert abs(late) <= 0.5 and abs(peak - launch["peak_dac_cycle"] - launch["mu"] / 64) <= 0.5
    phase.peak(first, last, peak)


def case_ta_sweep():
    case = Case("ta_sweep", 104)
    fractions = (0, 16, 32, 48)
    profiles = {channel: [PULSE_PROFILE, profile_word(QAM16, 1, 8, 500)] for channel in range(4)}
    carriers = {channel: (0.0, 0.0) for channel in range(4)}

    # Isolated pulses, one per channel with its own fraction of a clock, then longer bursts with the same advances.
    # In mode A the launch tick lasts 13 or 14 clocks, so a fraction of 0.75 clock leaves the peak half a clock late
    # (mu = 48), within the half clock that the specification allows.
    ts = ticks(70000, 5000, "A")
    phase = case.phase("fractions", "A", ts)
    advances = {channel: advance_for(fractions[channel]) for channel in range(4)}
    configure(phase, profiles=profiles, carriers=carriers, gains={c: 2048 for c in range(4)}, advances=advances)
    for channel in range(4):
        phase.config(channel, COEF_SET_BASE[1], PULSE_COEFFICIENTS)
    phase.top_config(top_gain_word(600, 30))
    grants = [70040 + 30 * channel for channel in range(4)]
    for channel in range(4):
        pulse(phase, channel, grants[channel], 0)
    for channel in range(4):
        phase.burst(channel, 1, 0, 1, 40, 70200 + 3 * channel)
    out = phase.run()
    for launch in phase.events("launch")[:4]:
        channel = launch["channel"]
        advance_q = (27 * advances[channel]) // 8
        assert (launch["t_L"], launch["mu"]) == first_launch(grants[channel], ts, advances[channel], "A")
        check_peak(phase, out, launch, advance_q, edge_of_tick(ts, grants[channel]))
    phase.finish()

    # An advance of three whole ticks, 40.5 clocks
    ts = ticks(80000, 3000, "A")
    phase = case.phase("odd_ticks", "A", ts)
    for channel in range(4):
        phase.config(channel, TIMING_ADVANCE, 3 * 256)
    pulse(phase, 0, 80040, 0)
    phase.burst(1, 1, 0, 1, 30, 80100)
    out = phase.run()
    launch = next(e for e in phase.events("launch") if e["channel"] == 0)
    check_peak(phase, out, launch, 40.5 * 64, edge_of_tick(ts, 80040))
    phase.finish()
    alternative = ta_write_at_tick(case)
    case.write()
    write_either(case, alternative)


# A stretch of edges with two accepted outcomes, marked in the edge word; either.hex holds the second
BIT_EITHER = 63


def advance_pair(distance):
    """Two timing advances for a grant distance in mode A: with the first a grant evaluated at a tick edge is kept, just
    over the set-up limit, and with the second it is dropped, just under it."""
    keep = next(ta for ta in range(4000) if 2064 <= remaining(distance, 0, 0, ta, "A") < 2100)
    drop = next(ta for ta in range(keep, 4000) if remaining(distance, 0, 0, ta, "A") < 2040)
    return keep, drop


def ta_write_at_tick(case, offsets=range(5, 18), spacing=240):
    """A timing-advance write that reaches the scheduler in the last few clocks before the tick edge that evaluates a
    waiting descriptor. The advance in place keeps the grant and the new one drops it. The crossing time is unknown, so
    the write is released a few clocks earlier in each trial, and each trial must match the model with the write in
    time (dropped) or the model with it after the edge (kept, on the old advance). A scheduler that evaluates with the
    old advance but launches with the new one matches neither."""
    trials = [(channel, offset) for offset in offsets for channel in range(4)]
    first_tick = 400
    count = first_tick + spacing * len(trials) + 600
    tick_edges = [first_tick + spacing * index for index in range(len(trials))]

    # afe_ts holds between trials, ticks once at each trial's edge and runs as the PHY's until after the launch
    start = 95000
    ts = []
    value = start
    for k in range(count):
        if any(k - edge in (0, 13, 27, 40, 54) for edge in tick_edges):
            value += 1
        ts.append(value)
    phase = case.phase("ta_write_at_tick", "A", ts)
    late = Segment(phase, 0)
    distance = 27
    keep, drop = advance_pair(distance)

    for (channel, offset), tick in zip(trials, tick_edges):
        grant = ts[tick] + distance
        early = tick - 170
        phase.config(channel, TIMING_ADVANCE, keep, at=early)
        late.block.config(early + MODEL_LAG, channel, TIMING_ADVANCE, keep)
        pulse(phase, channel, grant, 0, at=early)
        late.block.descriptor(early + MODEL_LAG, channel, 0, 1, 0, 1, grant)
        late.block.payload(channel, 0, [PULSE_SYMBOL])

        phase.packet([(3 << 28) | (channel << 26) | (1 << 16) | TIMING_ADVANCE, drop], tick - offset)
        phase.block.config(tick - 1, channel, TIMING_ADVANCE, drop)
        late.block.config(tick, channel, TIMING_ADVANCE, drop)
        case.registers[channel][TIMING_ADVANCE] = drop

    out = phase.run()
    late.out = late.block.run(ts, count, "A")
    assert len(phase.events("drop")) == len(trials) and not phase.events("launch")
    assert len([e for e in late.out.events if e["type"] == "launch"]) == len(trials)

    # Each stretch covers the kept burst's window with a margin, and nothing differs outside the stretches
    either = [False] * count
    for event in late.out.events:
        if event["type"] == "window_open":
            stretch = range(event["first_dac_cycle"] - 20, event["first_dac_cycle"] + event["samples"] + 20)
            assert not any(either[stretch[0] - 1:stretch[-1] + 2]), "two stretches meet"
            for k in stretch:
                either[k] = True
    for k in range(count):
        same = (out.dac[k], out.gain[k], out.en[k]) == (late.out.dac[k], late.out.gain[k], late.out.en[k])
        assert either[k] or same, f"the two outcomes differ at edge {k}, outside a stretch"
    print(f"  {len(trials)} trials, advances {keep} and {drop}, writes released {offsets[0]} to {offsets[-1]} clocks "
          f"before the tick edge")

    phase.armed.append("either")
    first = len(case.edges)
    phase.finish(drops=[-1] * 4, levels=(0xF0, 0))
    alternative = [0] * (first + count)
    for k in range(count):
        if either[k]:
            case.edges[first + k] = (case.edges[first + k] & ~(1 << BIT_COMPARE)) | (1 << BIT_EITHER)
            alternative[first + k] = (((late.out.dac[k] & 0x3FFF) << 32) | ((late.out.gain[k] & 0x3F) << 46)
                                      | ((late.out.en[k] & 1) << BIT_EN))
    return alternative


def write_either(case, alternative):
    (CASES / case.name / "either.hex").write_text("".join(f"{word:016x}\n" for word in alternative))


def grant_for(low, high):
    """A grant distance and timing advance for which R at a tick edge in mode A lies in [low, high), as close to low
    as it can be. R takes only some values there, 3 or 4 apart, since TA_q = floor(27 TA / 8)."""
    found = {}
    for distance in range(29, 60):
        for advance in range(0, 6000):
            r = remaining(distance, 0, 0, advance, "A")
            if low <= r < high:
                found.setdefault(r, (distance, advance))
    return found[min(found)]


def carry_tick(case):
    """A descriptor evaluated at the tick edge where afe_ts steps from 0x0FFFFFFF to 0x10000000, a step of one tick
    that changes bits 0 to 28. Its grant is the closest that is kept there, so an evaluation one tick later would drop
    it."""
    tick = 300
    ts = hold(ticks(0x0FFFFFFF - ticks(0, 101, "A")[100], 3000, "A"), 100, tick)
    phase = case.phase("carry_tick", "A", ts)
    assert ts[tick - 1] == 0x0FFFFFFF and ts[tick] == 0x10000000
    phase.config(0, TIMING_ADVANCE, 0)
    phase.burst(0, 0, 1, 1, 30, shortest_grant(ts[tick]), at=150)
    phase.run()
    loads = phase.events("load")
    assert [e["edge"] for e in loads] == [tick] and loads[0]["R"] < 2048 + 864 and len(phase.events("launch")) == 1
    phase.finish()


def case_late_grants():
    case = Case("late_grants", 105)

    # Four descriptors evaluated at the phase's first tick, with R one clock under the set-up limit, just under it,
    # at it and one clock over it. R can't be exactly 2048 - 64 or 2048 + 64 in mode A, so the nearest values that
    # it takes stand in.
    start = 300000
    ts = ticks(start, 4000, "A", lead=8)
    first_tick = edge_of_tick(ts, start + 1)
    phase = case.phase("drop_limit", "A", ts)
    bounds = ((1984 - 4, 1985), (2048 - 4, 2048), (2048, 2052), (2112, 2116))
    plans = [grant_for(low, high) for low, high in bounds]
    profiles = {channel: [profile_word(QAM16, 0, 8, 40 * channel), profile_word(QPSK, 1, 0, 0)] for channel in range(4)}
    configure(phase, profiles=profiles, advances={channel: plans[channel][1] for channel in range(4)})
    phase.top_config(top_gain_word(200, 17))
    for channel in range(4):
        phase.burst(channel, 0, 0, 0, 60, start + 1 + plans[channel][0])

    # The dropped bursts' payload is queued already and is skipped, so the next burst on each queue sends its own
    phase.burst(0, 0, 1, 1, 50, start + 90)
    phase.burst(1, 0, 1, 1, 50, start + 96, at=first_tick + 60)
    phase.run()
    drops = {e["channel"]: e for e in phase.events("drop")}
    loads = {e["channel"]: e for e in phase.events("load") if e["edge"] == first_tick}
    assert set(drops) == {0, 1} and all(e["edge"] == first_tick for e in drops.values())
    assert set(loads) == {2, 3}
    print(f"  R at the first tick: dropped {drops[0]['R']} and {drops[1]['R']}, kept {loads[2]['R']} and {loads[3]['R']}")
    phase.finish()

    # A grant in the past, and grants just after the timestamp wraps through 2^32
    ts = ticks(0xFFFFFFE0, 3000, "A")
    wrapped = edge_of_tick(ts, 0)
    phase = case.phase("wrap", "A", ts)
    for channel in range(4):
        phase.config(channel, TIMING_ADVANCE, 100 * channel)
    phase.descriptor(3, 1, 0, 0, 60, 0xFFFFFFE0 - 5)
    phase.payload(3, 1, random_words(7, 8), at=40)
    phase.burst(3, 1, 1, 1, 50, 0x00000040, at=60)
    phase.burst(1, 1, 0, 0, 40, 0x00000002)
    phase.burst(2, 1, 1, 1, 40, 0x00000000)
    phase.burst(0, 1, 0, 1, 20, 0xFFFFFFFF)
    phase.run()
    drops = phase.events("drop")
    assert [(e["channel"], e["reason"]) for e in drops] == [(3, "far")] and len(phase.events("launch")) == 4
    assert any(e["edge"] > wrapped for e in phase.events("launch"))
    phase.finish()
    skips_and_cuts(case)
    carry_tick(case)
    segment_to_full_queue(case)
    case.write()


def segment_to_full_queue(case):
    """Every channel has one queue filled with the 256 words of a 64-QAM burst of 1,365 symbols whose descriptor
    has not been sent. A segment of 1, 2, 63 or 64 words then goes to that queue without room, and all its words
    must be dropped. The descriptors follow, and the bursts must send the stored words. A later burst on each queue,
    sent as usual, must send its own words."""
    start = 330000
    ts = ticks(start, 41400, "A")
    phase = case.phase("segment_to_full_queue", "A", ts)
    symbols = 1365
    extra = (1, 2, 63, 64)
    queues = (1, 0, 1, 0)

    # Room falls once a queue holds more than 176 words, so the last 64 of the 256 also go without room
    for channel in range(4):
        phase.config(channel, PROFILE_BASE + 4, profile_word(QAM64, channel & 1, 8, 500 * channel))
        assert payload_words_needed(case.cfgram[channel][PROFILE_BASE + 4], symbols) == 256
        words = random_words(500 + channel, 256)
        phase.payload(channel, queues[channel], words[:192])
        phase.payload(channel, queues[channel], words[192:], at=20, without_room=True)
        phase.payload(channel, queues[channel], random_words(510 + channel, extra[channel]), at=500,
                      without_room=True)
    advances = [case.registers[channel][TIMING_ADVANCE] for channel in range(4)]
    for channel in range(4):
        grant = grant_launching_at(ts, 1300 + 5 * channel, advances[channel])
        phase.descriptor(channel, queues[channel], channel & 1, 4, symbols, grant, at=900)
    phase.run()
    ends = [window_range(phase, channel)[0][1] for channel in range(4)]
    for channel in range(4):
        grant = grant_launching_at(ts, max(ends) + 200 + 5 * channel, advances[channel])
        phase.burst(channel, queues[channel], 1 - (channel & 1), 4, 40, grant, at=1000)
    phase.run()
    full = [(e["channel"], e["dropped"]) for e in phase.events("queue_full")]
    assert full == [(channel, extra[channel]) for channel in range(4)], full
    assert len(phase.events("launch")) == 8 and not phase.events("drop") and not phase.events("underrun")
    phase.finish()


def queue_words(case, channel, queue):
    """Payload words sent to one queue in the finished phases of a case without resets, which is where both of its
    pointers stand once the queue is empty."""
    total = 0
    for entry in case.mac:
        header = entry & 0xFFFFFFFF
        if entry >> BIT_START & 1 and header >> 28 == 2 and header >> 25 & 7 == 2 * channel + queue:
            total += header & 0x7F
    return total


def symbols_for(profile, words):
    """The most payload symbols that exactly fill a number of words."""
    symbols = words * 16
    while payload_words_needed(profile, symbols) > words:
        symbols -= 1
    return symbols


def skips_and_cuts(case):
    """Skips that overlap, a fetch that waits for a skip, and cuts at a symbol with one bit in a missing word."""
    start = 310000
    ts = ticks(start, 6600, "A")
    phase = case.phase("skips_and_cuts", "A", ts)
    past = start - 1000
    drop_profile = profile_word(QAM64, 0, 0, 0)
    send_profile = profile_word(QAM16, 0, 8, 200)
    phase.config(0, PROFILE_BASE + 2, [drop_profile, send_profile])
    send_words = payload_words_needed(send_profile, 40)

    # Channel 0, queue 1: grants dropped at the first two ticks, the first with 100 words, so that the second skip is
    # added while the first is still stepping. The grant kept at the third tick must wait for both skips.
    phase.descriptor(0, 1, 0, 2, symbols_for(drop_profile, 100), past)
    phase.payload(0, 1, random_words(400, 100))
    phase.descriptor(0, 1, 0, 2, symbols_for(drop_profile, 8), past)
    phase.payload(0, 1, random_words(401, 8))
    phase.descriptor(0, 1, 1, 3, 40, start + 45)
    phase.payload(0, 1, random_words(402, send_words))

    # Channels 1 and 2: the first missing word holds one bit of payload symbol 10 (8-QAM) or 12 (32-QAM)
    cuts = {1: (QAM8, 3, 1, 10), 2: (QAM32, 5, 2, 12)}
    late = {}
    for channel, (modulation, bits, words, symbol) in cuts.items():
        assert (symbol + 1) * bits == 32 * words + 1
        profile = profile_word(modulation, 0, 8, 900 * channel)
        phase.config(channel, PROFILE_BASE + 2, profile)
        late[channel] = random_words(410 + channel, payload_words_needed(profile, 40))
        phase.descriptor(channel, 0, 0, 2, 40, start + 40 + channel)
        phase.payload(channel, 0, late[channel][:words])
    phase.run()
    first_ticks = [k for k in range(1, phase.count) if ts[k] != ts[k - 1]][:3]
    assert [(e["channel"], e["edge"]) for e in phase.events("drop")] == [(0, first_ticks[0]), (0, first_ticks[1])]
    assert next(e for e in phase.events("load") if e["channel"] == 0)["edge"] == first_ticks[2]
    assert {e["channel"]: e["symbol"] for e in phase.events("underrun")} == {1: 8 + 10, 2: 8 + 12}
    for channel, (_, _, words, _) in cuts.items():
        (_, last), = window_range(phase, channel)
        phase.payload(channel, 0, late[channel][words:], at=last + 100, model=False)

    # Channel 0, queue 0: the same once the first burst has ended, with the kept grant's first read in the clock after
    # the last skip step. The three grants leave both pointers at 140, where bit 6 of the Gray code is set while the
    # queue is empty, and a fourth burst's payload must still go.
    (_, last), = window_range(phase, 0)
    evaluation = next(k for k in range(idle_edge(last), phase.count) if ts[k] != ts[k - 1])
    skipped = (140 - queue_words(case, 0, 0) - 8 - send_words) % 256
    assert 100 <= skipped <= 160
    phase.descriptor(0, 0, 0, 2, symbols_for(drop_profile, skipped), past, at=200)
    phase.payload(0, 0, random_words(403, skipped), at=200)
    phase.descriptor(0, 0, 0, 2, symbols_for(drop_profile, 8), past, at=200)
    phase.payload(0, 0, random_words(404, 8), at=200)
    phase.descriptor(0, 0, 1, 3, 40, ts[evaluation] + 45, at=200)
    phase.payload(0, 0, random_words(405, send_words), at=200)
    phase.run()
    (_, last), = window_range(phase, 0)[1:]
    phase.descriptor(0, 0, 0, 3, 40, ts[last + 300] + 40, at=last + 100)
    phase.payload(0, 0, random_words(406, send_words), at=last + 100)
    phase.run()
    assert len(phase.events("drop")) == 4 and len(phase.events("launch")) == 5 and len(window_range(phase, 0)) == 3
    phase.finish()


def stale_words(case):
    """Words left in the queues at a MAC reset are never sent: a burst on each queue after it sends its own."""
    ts = ticks(3000, 5200, "A")
    phase = case.phase("stale_words", "A", ts)
    profile = profile_word(QAM16, 0, 8, 0)
    configure(phase, profiles={channel: [profile] for channel in range(4)})
    phase.top_config(top_gain_word(190, 21))
    for channel in range(4):
        for queue in range(2):
            phase.payload(channel, queue, random_words(420 + 2 * channel + queue, 20), model=False)
    phase.mac_reset(100, 5)

    # Queue 1 on channels 0 and 2 and queue 0 on the others, then the other queue of each
    at = 106
    grant = ts[400] + 40
    for turn in range(2):
        for channel in range(4):
            queue = (channel + turn + 1) & 1
            phase.descriptor(channel, queue, turn, 0, 40, grant + channel, at=at)
            phase.payload(channel, queue, random_words(430 + 2 * channel + queue, payload_words_needed(profile, 40)),
                          at=at)
        phase.run()
        at = max(window_range(phase, channel)[turn][1] for channel in range(4)) + 100
        grant = ts[at + 200] + 40
    assert len(phase.events("launch")) == 8 and not phase.events("drop") and not phase.events("underrun")
    phase.finish()



def test_entry_clocks_held(case):
    """Test entry and exit with the functional clocks stopped while test_mode is high. Both trees must move to
    clk_scan without another edge of their functional clocks, so the block leaves the first reset in test and
    mac_ready and the room bits rise there. After the second reset the MAC resends the registers and a burst, compared
    with the model."""
    ts = ticks(12000, 4600, "A")
    phase = case.phase("test_entry_clocks_held", "A", ts)
    entry = 200
    phase.test_entry(entry, 800, 30)
    sent = entry + 801
    settle = entry + 1400
    phase.new_segment(settle)
    phase.segments[0].hi = entry
    for channel in range(4):
        phase.config(channel, CARRIER["A"], carrier_word(19.0 + 5 * channel, "A"), at=sent)
        phase.config(channel, CHANNEL_GAIN, 1200, at=sent)
        phase.config(channel, TIMING_ADVANCE, 30 * channel, at=sent)
    phase.top_config(top_gain_word(200, 21), at=sent)
    phase.burst(1, 0, 0, 0, 60, ts[settle] + 10, at=sent)
    phase.run()
    assert len(phase.events("launch", 1)) == 1
    phase.armed.append("functional_clocks_held_in_test 1")
    phase.finish()
    case.script.append("functional_clocks_held_in_test 0")


def case_reset_core():
    case = Case("reset_core", 106)
    ts = ticks(5000, 9000, "A")
    phase = case.phase("core_reset", "A", ts)
    profiles = {channel: [profile_word(QAM16, 0, 16, 100 * channel), profile_word(QAM64, 1, 8, 7)] for channel in range(4)}
    configure(phase, profiles=profiles)
    phase.top_config(top_gain_word(180, 25))
    phase.burst(0, 0, 0, 0, 200, 5040)
    phase.burst(1, 1, 1, 0, 240, 5045)
    phase.burst(2, 0, 0, 1, 150, 5050)

    # A descriptor that waits behind channel 2's burst goes with the reset, so the model never sees it
    phase.descriptor(2, 0, 1, 0, 60, 5330, model=False)
    phase.payload(2, 0, random_words(9, 8), model=False)
    phase.run()
    (open0, close0), = window_range(phase, 0)
    reset_edge = (open0 + close0) // 2
    phase.core_reset(reset_edge, 40)

    # The MAC resends the registers and a burst, waiting with the first word from a point where mac_ready has fallen
    # (the MAC side sees the core reset through a synchronizer), so it goes in the first cycle that mac_ready allows
    settle = reset_edge + 600
    sent = reset_edge + 10
    phase.new_segment(settle)
    phase.segments[0].hi = reset_edge
    for channel in range(4):
        phase.config(channel, CARRIER["A"], carrier_word(21.0 + 3 * channel, "A"), at=sent)
        phase.config(channel, CHANNEL_GAIN, 1300, at=sent)
        phase.config(channel, TIMING_ADVANCE, 40 * channel, at=sent)
    phase.top_config(top_gain_word(210, 9), at=sent)
    restart = ts[settle] + 10
    phase.burst(0, 0, 1, 1, 120, restart, at=sent)
    phase.burst(3, 1, 0, 0, 100, restart + 3, at=sent)
    phase.run()
    assert len(phase.events("launch", 1)) == 2
    assert min(e["first_dac_cycle"] for e in phase.events("window_open", 1)) > settle
    phase.finish()
    test_entry_clocks_held(case)

    # Test entry with all four windows open. The core clock stops at once when test_mode rises, so every register
    # must be cleared by the reset alone. Released in test while clk_scan runs, the block holds no window, and afe_en
    # and afe_dac stay 0 until a second reset takes it out of test. The MAC then resends the registers and two bursts.
    ts = ticks(15000, 6000, "A")
    phase = case.phase("test_entry", "A", ts)
    for channel in range(4):
        phase.burst(channel, channel & 1, channel >> 1, channel & 1, 90, 15040 + 2 * channel)
    phase.run()
    windows = [window_range(phase, channel)[0] for channel in range(4)]
    entry = max(first for first, _ in windows) + 300
    assert entry < min(last for _, last in windows) - 300
    phase.test_entry(entry, 300, 30)
    sent = entry + 301
    settle = entry + 900
    phase.new_segment(settle)
    phase.segments[0].hi = entry
    for channel in range(4):
        phase.config(channel, CARRIER["A"], carrier_word(17.0 + 4 * channel, "A"), at=sent)
        phase.config(channel, CHANNEL_GAIN, 1100, at=sent)
        phase.config(channel, TIMING_ADVANCE, 25 * channel, at=sent)
    phase.top_config(top_gain_word(230, 11), at=sent)
    restart = ts[settle] + 10
    phase.burst(0, 1, 0, 1, 80, restart, at=sent)
    phase.burst(2, 0, 1, 0, 70, restart + 3, at=sent)
    phase.run()
    assert len(phase.events("launch", 1)) == 2
    assert min(e["first_dac_cycle"] for e in phase.events("window_open", 1)) > settle
    phase.finish()

    # The warning is high when the core reset ends, and held until after the tick that evaluates the first grant
    # sent after the reset. That grant is dropped, and the next one on its queue sends its own payload.
    evaluation = 700
    ts = hold(ticks(25000, 3600, "A"), 250, evaluation)
    phase = case.phase("warning_at_core_release", "A", ts)
    phase.core_reset(300, 40)
    phase.warning(320, evaluation + 20)
    sent = 310
    phase.new_segment(evaluation - 50)
    phase.segments[0].hi = 300
    phase.config(0, CARRIER["A"], carrier_word(19.0, "A"), at=sent)
    phase.config(0, CHANNEL_GAIN, 1200, at=sent)
    phase.config(0, TIMING_ADVANCE, 0, at=sent)
    phase.top_config(top_gain_word(200, 14), at=sent)
    phase.burst(0, 0, 0, 0, 40, ts[evaluation] + 40, at=sent)
    phase.burst(0, 0, 1, 1, 60, ts[evaluation + 100] + 40, at=evaluation + 60)
    phase.run()
    assert [(e["edge"], e["reason"]) for e in phase.events("drop")] == [(evaluation, "warning")]
    assert len(phase.events("launch")) == 1
    phase.finish()
    core_reset_in_traffic(case)
    case.write()


def core_reset_in_traffic(case):
    """rst_core_n falls while the MAC streams one-word packets of type 0, which the block ignores, with mac_valid
    high in every cycle. No word may be taken from the first clk_mac edge after the fall until the reset has ended,
    and mac_status must be 0 meanwhile. The rest of the stream, the registers and a burst follow the reset."""
    ts = ticks(36000, 4400, "A")
    phase = case.phase("core_reset_in_traffic", "A", ts)
    reset_edge = 160
    for _ in range(90):
        phase.packet([0x00000000], 100)
    phase.core_reset(reset_edge, 40)
    sent = reset_edge + 10
    settle = reset_edge + 900
    phase.new_segment(settle)
    phase.segments[0].hi = reset_edge
    for channel in range(4):
        phase.config(channel, CARRIER["A"], carrier_word(13.0 + 6 * channel, "A"), at=sent)
        phase.config(channel, CHANNEL_GAIN, 1400, at=sent)
        phase.config(channel, TIMING_ADVANCE, 20 * channel, at=sent)
    phase.top_config(top_gain_word(210, 19), at=sent)
    restart = ts[settle] + 10
    phase.burst(1, 0, 1, 1, 80, restart, at=sent)
    phase.burst(2, 1, 0, 0, 60, restart + 3, at=sent)
    phase.run()
    assert len(phase.events("launch", 1)) == 2
    assert min(e["first_dac_cycle"] for e in phase.events("window_open", 1)) > settle
    phase.finish()


def case_reset_mac():
    case = Case("reset_mac", 107)
    stale_words(case)
    ts = ticks(9000, 10000, "A")
    phase = case.phase("mac_reset", "A", ts)
    profiles = {channel: [profile_word(QAM64, 0, 16, 100 * channel), profile_word(QAM16, 1, 8, 7)] for channel in range(4)}
    configure(phase, profiles=profiles, gains={0: 1500, 1: 1500})
    phase.top_config(top_gain_word(200, 31))
    phase.burst(0, 0, 0, 0, 250, 9040)
    phase.burst(1, 1, 1, 0, 200, 9042)

    # Channel 1's next descriptor waits in the scheduler; the reset discards it with its payload
    phase.burst(1, 1, 0, 1, 60, 9700)
    out = phase.run()
    (open0, close0), = window_range(phase, 0)
    reset_edge = open0 + 3000
    assert reset_edge < close0 - 2000 and reset_edge < window_range(phase, 1)[0][1] - 2000
    peak = max(magnitude(word) for word in out.dac)

    # A segment for channel 3 is on its way when the reset comes, and the MAC drops the rest of it
    phase.payload(3, 0, random_words(81, 64), at=reset_edge - 30, model=False)

    # The first packet after the reset rewrites channel 0's carrier, which its next burst uses
    phase.mac_reset(reset_edge, 5)
    settle = reset_edge + 2500
    phase.new_segment(settle)
    phase.segments[0].hi = reset_edge
    phase.config(0, CARRIER["A"], carrier_word(33.0, "A"), at=reset_edge + 1)
    restart = ts[settle] + 20
    phase.burst(0, 0, 1, 1, 80, restart, at=reset_edge + 1)
    phase.burst(2, 0, 0, 0, 90, restart + 2, at=reset_edge + 1)
    phase.burst(3, 0, 0, 1, 50, restart + 4, at=reset_edge + 1)
    phase.run()
    assert len(phase.events("launch", 1)) == 3
    phase.tail(reset_edge, settle, peak // 4)

    # Both bursts on air are cut; when the toggles show is unknown, so only their levels are checked
    case.underrun_level = [1, 1, 0, 0]
    phase.finish(drops=[0, -1, 0, 0], underruns=[-1, -1, 0, 0], levels=(0xF0, 0x30))

    # A burst whose last words come only after it has ended: it is cut at the first symbol of the first missing
    # word, those words are skipped when they arrive, and the next burst on the queue sends its own
    ts = ticks(20000, 7000, "A")
    phase = case.phase("late_payload", "A", ts)
    words = random_words(80, payload_words_needed(case.cfgram[2][PROFILE_BASE], 150))
    phase.descriptor(2, 1, 0, 0, 150, 20040)
    phase.payload(2, 1, words[:12])

    # On channel 3 the first 11 words end two bits into a 64-QAM symbol, so the cut comes at a symbol that needs the
    # missing word for its upper bits
    straddle = random_words(83, payload_words_needed(case.cfgram[3][PROFILE_BASE], 120))
    phase.descriptor(3, 1, 1, 0, 120, 20044)
    phase.payload(3, 1, straddle[:11])
    phase.run()
    (first, last), = window_range(phase, 2)
    (_, last_straddle), = window_range(phase, 3)
    cuts = {e["channel"]: e["symbol"] for e in phase.events("underrun")}
    assert cuts == {2: 16 + 12 * 32 // 6, 3: 16 + 11 * 32 // 6} and 11 * 32 % 6 != 0 and last_straddle < last

    # The model takes a burst's words at its load, so the next burst gets a model of its own
    phase.payload(2, 1, words[12:], at=last + 100, model=False)
    phase.payload(3, 1, straddle[11:], at=last + 100, model=False)
    phase.new_segment(last + 50)
    phase.burst(2, 1, 1, 1, 60, ts[last + 200] + 40, at=last + 200)
    phase.run()
    assert len(phase.events("launch", 1)) == 1

    # Whether the scheduler reports the descriptor that the MAC reset discarded is not specified
    phase.finish(levels=(0xFD, 0xF0))

    # The warning is high when the MAC reset ends. It is sampled in the core domain, which the reset leaves alone, so
    # the first grant after the reset is dropped and the next one on its queue sends its own payload.
    evaluation = 700
    ts = hold(ticks(27000, 3600, "A"), 250, evaluation)
    phase = case.phase("warning_at_mac_release", "A", ts)
    phase.mac_reset(300, 5)
    phase.warning(290, evaluation + 20)
    phase.burst(2, 0, 0, 0, 40, ts[evaluation] + 40, at=301)
    phase.burst(2, 0, 1, 1, 60, ts[evaluation + 100] + 40, at=evaluation + 60)
    phase.run()
    assert [(e["channel"], e["edge"], e["reason"]) for e in phase.events("drop")] == [(2, evaluation, "warning")]
    assert len(phase.events("launch")) == 1

    # What a MAC reset alone leaves in the toggle levels is not specified, so only the drop bits that were 0 before
    # it are compared
    assert case.drop_level[0] == case.drop_level[2] == case.drop_level[3] == 0
    phase.finish(levels=(0x0D, None))
    loaded_bursts_at_mac_reset(case)

    # MAC resets held across launch edges
    launches_in_mac_reset(case, "launch_in_mac_reset", 40000, {3: (profile_word(QAM64, 0, 14, 900), 520)}, 36, 44)
    bursts = {0: (profile_word(QAM64, 1, 8, 40), 502), 1: (profile_word(QAM16, 0, 20, 300), 514),
              2: (profile_word(QPSK, 1, 11, 1200), 527), 3: (profile_word(QAM64, 0, 14, 900), 540)}
    launches_in_mac_reset(case, "four_launches_in_mac_reset", 45000, bursts, 2, 110)
    case.write()


def loaded_bursts_at_mac_reset(case):
    """A 64-QAM burst of 40 payload symbols per channel, preambles of 8 to 100 symbols, with every word in its queue
    before the load. rst_mac_n falls 100 clocks after the loads and rises 14 clocks later, about 10 clk_mac cycles.
    Each burst must still launch at its time, send its preamble and be cut at its first payload symbol, with an
    underrun on every channel. A burst per channel on its other queue, sent after those launches, must then be
    exact."""
    start = 31000
    ts = ticks(start, 6000, "A")
    phase = case.phase("loaded_bursts_at_mac_reset", "A", ts)
    preambles = (8, 16, 32, 100)
    for channel in range(4):
        profile = profile_word(QAM64, channel & 1, preambles[channel], 700 * channel)
        phase.config(channel, PROFILE_BASE + 3, profile)
        phase.config(channel, TIMING_ADVANCE, 0)
        phase.descriptor(channel, 0, channel & 1, 3, 40, grant_launching_at(ts, 420 + 7 * channel))
        phase.payload(channel, 0, random_words(440 + channel, payload_words_needed(profile, 40)))
    phase.run()
    loads = {e["edge"] for e in phase.events("load")}
    assert len(loads) == 1 and len(phase.events("load")) == 4
    reset_edge = loads.pop() + 100
    phase.mac_reset(reset_edge, 14, model=True)
    phase.run()
    launches = phase.events("launch")
    assert len(launches) == 4 and min(e["t_L"] for e in launches) > reset_edge + 200
    cuts = {e["channel"]: e["symbol"] for e in phase.events("underrun")}
    assert cuts == {channel: preambles[channel] for channel in range(4)}, cuts

    settle = max(window_range(phase, channel)[0][1] for channel in range(4)) + 100
    sent = max(e["t_L"] for e in launches) + 50
    phase.new_segment(settle)
    for channel in range(4):
        phase.burst(channel, 1, 1 - (channel & 1), 0, 30, grant_launching_at(ts, settle + 150 + 9 * channel),
                    at=sent)
    phase.run()
    assert len(phase.events("launch", 1)) == 4 and not phase.events("underrun", 1)

    # What a MAC reset leaves in the toggle levels is not specified, so only the toggles are counted
    phase.finish(underruns=[1] * 4, levels=(0x00, 0))


def grant_and_advance(ts, edge):
    """A grant and the smallest timing advance with which its burst launches exactly at edge in mode A."""
    grant = grant_launching_at(ts, edge)
    advance = 0
    while first_launch(grant, ts, advance, "A")[0] > edge:
        advance += 1
    assert first_launch(grant, ts, advance, "A")[0] == edge
    return grant, advance


def launches_in_mac_reset(case, name, start, bursts, lead, length):
    """A burst of 40 payload symbols loaded on each channel of bursts, which maps it to its profile and launch edge,
    with every word queued before the load. rst_mac_n falls lead clocks before the first launch and stays low for
    length clocks, across every launch edge. Each burst must launch at its edge with mu from R there, send its
    preamble and be cut at its first payload symbol, with an underrun. A burst per channel on its other queue, sent
    after the reset, must then be exact."""
    ts = ticks(start, 3400, "A")
    phase = case.phase(name, "A", ts)
    timing = {}
    for channel, (profile, edge) in bursts.items():
        grant, advance = grant_and_advance(ts, edge)
        timing[channel] = (grant, advance)
        phase.config(channel, PROFILE_BASE + 4, profile)
        phase.config(channel, TIMING_ADVANCE, advance)
        phase.descriptor(channel, 0, channel & 1, 4, 40, grant)
        phase.payload(channel, 0, random_words(start + channel, payload_words_needed(profile, 40)))
    reset_edge = min(edge for _, edge in bursts.values()) - lead
    phase.mac_reset(reset_edge, length, model=True)
    phase.run()
    assert all(e["edge"] < reset_edge - 300 for e in phase.events("load")) and len(phase.events("load")) == len(bursts)

    # Every launch at the edge that R gives, with rst_mac_n low there, and every cut at the first payload symbol
    launches = {e["channel"]: (e["t_L"], e["mu"]) for e in phase.events("launch")}
    assert launches == {channel: first_launch(grant, ts, advance, "A") for channel, (grant, advance) in timing.items()}
    for channel, (_, edge) in bursts.items():
        assert launches[channel][0] == edge and not phase.bits[edge] >> BIT_RST_MAC & 1
    cuts = {e["channel"]: e["symbol"] for e in phase.events("underrun")}
    assert cuts == {channel: profile_fields(profile)[2] for channel, (profile, _) in bursts.items()}, cuts

    settle = max(window_range(phase, channel)[0][1] for channel in bursts) + 100
    sent = reset_edge + length + 20
    phase.new_segment(settle)
    for channel in range(4):
        phase.burst(channel, 1, 1 - (channel & 1), 0, 30, grant_launching_at(ts, settle + 150 + 9 * channel),
                    at=sent)
    phase.run()
    assert len(phase.events("launch", 1)) == 4 and not phase.events("underrun", 1) and not phase.events("drop")

    # What a MAC reset leaves in the toggle levels is not specified, so only the toggles are counted
    phase.finish(underruns=[int(channel in bursts) for channel in range(4)], levels=(0x00, 0))


def case_rate_change():
    case = Case("rate_change", 108)

    # A mode-A burst with the rate request in its middle; afe_ts then stops for a while, so the switch is released at
    # the first tick after the last sample has left afe_dac
    ts = ticks(20000, 7000, "A")
    phase = case.phase("request_in_a", "A", ts)
    carriers = {channel: (11.0 + 7 * channel, 6.0 + 5 * channel) for channel in range(4)}
    profiles = {channel: [profile_word(QAM16, 1, 12, 33 * channel), profile_word(QAM64, 0, 20, 2000)] for channel in range(4)}
    configure(phase, profiles=profiles, carriers=carriers)
    phase.top_config(top_gain_word(170, 44))
    phase.burst(0, 0, 0, 0, 150, 20030)
    phase.burst(1, 1, 1, 1, 100, 20050)
    out = phase.run()
    end = last_en(out)
    phase.rate_request(end - 2000, 1)
    phase.ts = hold(phase.ts, end, end + 60)
    phase.warning(phase.count - 150, phase.count - 1)
    phase.run()
    phase.finish()

    # The warning stays high through the switch to B and for 40 clocks after it, so the grant evaluated at the first
    # tick in B is dropped. The next grant on its queue sends its own payload.
    case.rate(1)
    ts = ticks(25000, 2600, "B")
    phase = case.phase("warning_in_b", "B", ts)
    phase.warning(0, 40)
    phase.burst(3, 0, 0, 1, 40, 25040)
    phase.burst(3, 0, 1, 0, 40, ts[120] + 40, at=100)
    phase.run()
    assert [(e["edge"], e["reason"]) for e in phase.events("drop")] == [(6, "warning")]
    assert len(phase.events("launch")) == 1
    phase.finish()

    phase = case.phase("bursts_in_b", "B", ticks(30000, 6000, "B"))
    phase.burst(0, 0, 1, 1, 120, 30030)
    phase.burst(2, 1, 0, 0, 150, 30032)
    phase.finish()

    case.rate(0)
    phase = case.phase("back_in_a", "A", ticks(40000, 6000, "A"))
    phase.burst(3, 0, 0, 1, 120, 40030)
    phase.burst(0, 1, 1, 0, 100, 40031)
    phase.finish()
    case.write()


def case_gain_step():
    case = Case("gain_step", 109)

    # Transmit-gain steps while two channels are on air, the third into clipping
    gains = (top_gain_word(200, 10), top_gain_word(120, 21), top_gain_word(1023, 42), top_gain_word(64, 3))
    phase = case.phase("steps", "A", ticks(50000, 9000, "A"))
    configure(phase, gains={0: 1800, 1: 1024, 2: 1800, 3: 1024})
    phase.top_config(gains[0])
    phase.burst(0, 0, 0, 0, 250, 50030)
    phase.burst(2, 1, 1, 0, 240, 50034)
    phase.run()
    (first, last), = window_range(phase, 0)
    for index, word in enumerate(gains[1:]):
        phase.top_config(word, at=first + 1500 * (index + 1))
    phase.finish(gain_columns=[word & 0x3FF for word in gains])
    codes = " ".join(str(word >> 16) for word in gains)
    case.script.insert(0, f"gain_columns {len(gains)} {codes}")

    # The same pulse on each channel alone, then on all four at once: its peak reaches afe_dac at t_L + L every time
    ts = ticks(60000, 5000, "A")
    phase = case.phase("equal_latency", "A", ts)
    for channel in range(4):
        phase.config(channel, COEF_SET_BASE[1], PULSE_COEFFICIENTS)
        phase.config(channel, PROFILE_BASE + 2, PULSE_PROFILE)
        phase.config(channel, CARRIER["A"], 0)
        phase.config(channel, CHANNEL_GAIN, 2048)
        phase.config(channel, TIMING_ADVANCE, 0)
    phase.top_config(top_gain_word(256, 5))
    grants = []
    for grant in [60030 + 50 * channel for channel in range(4)] + [60250]:
        while first_launch(grant, ts, 0, "A")[1] != 0:
            grant += 1
        grants.append(grant)
    for index, grant in enumerate(grants[:4] + [grants[4]] * 4):
        pulse(phase, index % 4, grant, 2)
    out = phase.run()
    launches = phase.events("launch")
    assert len(launches) == 8 and len({e["t_L"] for e in launches[4:]}) == 1
    for launch in launches[:5]:
        edge = launch["peak_dac_cycle"]
        assert launch["mu"] == 0 and (launch["t_L"], 0) == first_launch(grants[min(launches.index(launch), 4)], ts, 0, "A")
        assert peak_edge_of(out, edge - 90, edge + 90) == edge
        phase.peak(edge - 90, edge + 90, edge)
    phase.finish()
    gain_limit(case)
    case.write()


# Taps 7 and 11 just under 2.0, so that a 64-QAM corner point and the same point four symbols earlier drive y to
# its limit
LIMIT_COEFFICIENTS = [0x7FFF0000 if k in (7, 11) else 0 for k in range(24)]


def gain_limit(case):
    """The largest channel gain on bursts near full scale, one channel at a time so that the sum never clips. The
    corner points follow the quadrants 0, 3, 2, 1, so I and Q each take two symbols of one sign and two of the other,
    and f reaches both limits of its 13 bits in the real and the imaginary part on every channel."""
    from ubm_model import channel_stages, map_symbols

    ts = ticks(65000, 6000, "A")
    phase = case.phase("channel_gain_limit", "A", ts)
    profile = profile_word(QAM64, 0, 0, 0)
    carrier = carrier_word(23.0, "A")
    for channel in range(4):
        phase.config(channel, COEF_SET_BASE[0], LIMIT_COEFFICIENTS)
        phase.config(channel, PROFILE_BASE + 3, profile)
        phase.config(channel, CARRIER["A"], carrier)
        phase.config(channel, CHANNEL_GAIN, 4095)
    phase.top_config(top_gain_word(256, 37))

    symbols = 40
    bits = 0
    for index in range(symbols):
        bits |= (0x3C | (0, 3, 2, 1)[index % 4]) << (6 * index)
    words = [(bits >> (32 * index)) & 0xFFFFFFFF for index in range(payload_words_needed(profile, symbols))]
    for channel in range(4):
        phase.descriptor(channel, 0, 0, 3, symbols, 65040 + 95 * channel)
        phase.payload(channel, 0, words)
    phase.run()

    launches = phase.events("launch")
    assert len(launches) == 4 and not phase.events("drop")
    windows = [window_range(phase, channel)[0] for channel in range(4)]
    assert all(windows[channel][1] < windows[channel + 1][0] for channel in range(3))
    mapped = map_symbols(profile, case.preamble, words, symbols)
    for launch in launches:
        scaled = channel_stages("A", SPAN, LIMIT_COEFFICIENTS, mapped, launch["mu"], carrier, 4095)["f"]
        for part in (0, 1):
            values = [sample[part] for sample in scaled]
            assert values.count(-4096) >= 100 and values.count(4095) >= 100, (launch["channel"], part)
    phase.finish()


def case_fault():
    case = Case("fault", 110)
    ts = ticks(7000, 8000, "A")
    phase = case.phase("driver_fault", "A", ts)
    configure(phase, gains={channel: 1400 for channel in range(4)})
    phase.top_config(top_gain_word(190, 50))
    phase.burst(0, 0, 0, 0, 120, 7030)
    phase.burst(1, 0, 1, 0, 200, 7032)
    phase.burst(2, 1, 0, 0, 260, 7035)
    phase.run()
    fault_first = window_range(phase, 1)[0][0] + 2000
    fault_last = fault_first + 900
    assert window_range(phase, 0)[0][0] < fault_first < window_range(phase, 0)[0][1] - 200
    phase.fault(fault_first, fault_last)
    phase.warning(fault_first - 300, fault_first + 200)

    # Grants evaluated during the fault are dropped and their payload skipped; the next ones go out
    phase.burst(3, 1, 0, 0, 40, ts[fault_first] + 60, at=fault_first + 20)
    phase.burst(0, 0, 0, 0, 40, ts[fault_first] + 60, at=fault_first + 20)
    restart = ts[fault_last] + 40
    phase.burst(3, 1, 1, 0, 70, restart, at=fault_last + 30)
    phase.burst(0, 0, 1, 0, 70, restart + 1, at=fault_last + 30)
    phase.run()
    assert sorted(e["channel"] for e in phase.events("drop")) == [0, 3]
    assert all(e["reason"] == "fault" for e in phase.events("drop")) and len(phase.events("abort")) == 3
    assert all(fault_first < e["edge"] <= fault_first + 200 for e in phase.events("drop"))
    phase.finish()

    # Four equal windows, and a fault sampled 65 clocks before their last sample is in the ramp register. The abort
    # limit is then 8 at that sample, so the ordinary ramp closes each window two clocks before the limit would reach
    # 0, and the next burst on every channel must start as usual.
    ts = ticks(30000, 6000, "A")
    phase = case.phase("fault_at_ramp_end", "A", ts)
    for channel in range(4):
        phase.burst(channel, channel & 1, 0, 0, 60, 30040)
    phase.run()
    end, = {window_range(phase, channel)[0][1] - DAC_AFTER_RAMP for channel in range(4)}
    fault_first = end - 4 - 61
    fault_last = fault_first + 150
    phase.fault(fault_first, fault_last)
    restart = ts[fault_last] + 40
    for channel in range(4):
        phase.burst(channel, channel & 1, 1, 0, 50, restart + channel, at=fault_last + 30)
    phase.run()
    aborts = phase.events("abort")
    closes = [e for e in phase.events("window_close") if e["aborted"]]
    assert len(aborts) == 4 and all(e["edge"] == fault_first for e in aborts)
    assert len(closes) == 4 and all(e["last_dac_cycle"] - DAC_AFTER_RAMP == end for e in closes)
    assert not phase.events("drop") and len(phase.events("launch")) == 8
    phase.finish()
    fault_before_rise(case)
    driver_warning(case)
    case.write()


def fault_before_rise(case):
    """One fault sampled before or during the rise of four windows, each at its own point, then a burst on each
    channel."""
    ts = ticks(40000, 5000, "A")
    phase = case.phase("fault_before_rise", "A", ts)
    grants = {0: 40040, 1: 40045, 2: 40048, 3: 40057}
    for channel in range(4):
        phase.burst(channel, channel & 1, channel & 1, 0, 30, grants[channel])
    phase.run()

    # Channel 1's abort starts 20 clocks before its first sample, so the abort ramp takes over at sample 22
    starts = {channel: window_range(phase, channel)[0][0] - DAC_AFTER_RAMP for channel in range(4)}
    fault_first = starts[1] - 4 - 20
    fault_last = fault_first + 300
    phase.fault(fault_first, fault_last)
    restart = ts[fault_last] + 40
    for channel in range(4):
        phase.burst(channel, channel & 1, 1 - (channel & 1), 0, 20, restart + channel, at=fault_last + 30)
    phase.run()

    # Channel 0 is in its rise, channel 2 gets one sample of weight 4 and channel 3 none
    aborts = {e["channel"]: e["first_sample"] for e in phase.events("abort")}
    assert aborts[1] == -20 and 20 < aborts[0] < 63 and aborts[2] == -61 and aborts[3] < -63
    closes = [e for e in phase.events("window_close") if e["aborted"]]
    samples = {e["channel"]: e["samples"] for e in closes}
    assert samples[0] == 111 and samples[1] == 44 and samples[2] == 3 and samples[3] <= 0
    assert not phase.events("drop") and len(phase.events("launch")) == 8
    phase.finish()


def driver_warning(case):
    """Grants evaluated while the warning sample is 1 are dropped, and nothing else changes."""

    # afe_ts is held for 400 clocks before each evaluation, so that a descriptor sent in the hold is evaluated at the
    # tick edge that ends it, whatever the MAC crossing takes
    evaluations = {"before": 1100, "at": 1800, "after": 2500, "pulse": 5700, "between": 6300}
    ts = ticks(50000, 9400, "A")
    for edge in evaluations.values():
        ts = hold(ts, edge - 400, edge)
    phase = case.phase("driver_warning", "A", ts)

    # Channel 3 is on air across the first two warnings
    phase.burst(3, 0, 0, 0, 200, 50040)

    # The warning sample is 1 from one clock before an evaluation edge, and from that edge
    before = evaluations["before"]
    phase.warning(before - 1, before + 100)
    phase.burst(0, 0, 0, 0, 40, ts[before] + 40, at=before - 380)
    at = evaluations["at"]
    phase.warning(at, at + 100)
    phase.burst(1, 1, 0, 0, 40, ts[at] + 40, at=at - 380)

    # From one clock after: the grant is loaded, launches and ends with the ordinary ramp under the warning
    after = evaluations["after"]
    warning_end = evaluations["pulse"] - 400
    phase.warning(after + 1, warning_end)
    phase.burst(2, 1, 1, 0, 40, ts[after] + 40, at=after - 380)

    # A one-clock warning at an evaluation edge, then one clock either side of another
    pulse = evaluations["pulse"]
    phase.warning(pulse, pulse)
    phase.burst(1, 1, 1, 0, 30, ts[pulse] + 40, at=pulse - 380)
    between = evaluations["between"]
    phase.warning(between - 1, between - 1)
    phase.warning(between + 1, between + 1)
    phase.burst(0, 0, 1, 0, 50, ts[between] + 40, at=between - 380)
    phase.burst(1, 1, 0, 0, 50, ts[between] + 41, at=between - 380)
    phase.run()

    drops = [(e["channel"], e["edge"], e["reason"]) for e in phase.events("drop")]
    assert drops == [(0, before, "warning"), (1, at, "warning"), (1, pulse, "warning")], drops
    loads = [(e["channel"], e["edge"]) for e in phase.events("load")]
    assert loads == [(3, 6), (2, after), (0, between), (1, between)], loads
    (first, last), = window_range(phase, 3)
    assert first < before - 1 and at + 100 < last and not phase.events("abort")
    launch = next(e["edge"] for e in phase.events("launch") if e["channel"] == 2)
    (_, last), = window_range(phase, 2)
    assert after + 1 < launch and last + 20 < warning_end
    phase.finish()


def case_config_during_burst():
    case = Case("config_during_burst", 111)
    ts = ticks(90000, 16000, "A")
    phase = case.phase("writes_on_air", "A", ts)
    profiles = {0: [profile_word(QAM64, 0, 16, 300)], 1: [profile_word(QAM16, 0, 16, 500)],
                2: [profile_word(QPSK, 0, 4, 0)], 3: [profile_word(QPSK, 0, 4, 0)]}
    configure(phase, profiles=profiles, gains={0: 1600, 1: 1600})
    phase.top_config(top_gain_word(220, 13))

    # Channel 0: burst A on set 0; channel 1: burst C on set 0
    phase.burst(0, 0, 0, 0, 240, 90030)
    phase.burst(1, 1, 0, 0, 180, 90040)
    phase.run()
    (first_a, last_a), = window_range(phase, 0)
    (first_c, last_c), = window_range(phase, 1)
    assert abs(last_a - last_c) > 400

    # afe_ts holds across the end of each window, so that the next descriptor is evaluated at a known tick, well
    # clear of the edge at which the channel turns idle
    tick_b = idle_edge(last_a) + 7
    tick_d = idle_edge(last_c) + 7
    for tick in sorted((tick_b, tick_d)):
        phase.ts = hold(phase.ts, tick - 21, tick)

    # Writes while A is on air: both coefficient sets, the profile that A and B use and the mode-A carrier
    writes = first_a + 2000
    new_profile = profile_word(QAM16, 1, 24, 3050)
    phase.config(0, COEF_SET_BASE[1], skew_coefficients(1), at=writes)
    phase.config(0, COEF_SET_BASE[0], skew_coefficients(2), at=writes + 150)
    phase.config(0, PROFILE_BASE, new_profile, at=writes + 300)
    phase.config(0, CARRIER["A"], carrier_word(44.0, "A"), at=writes + 350)

    # B on set 1 at the shortest gap; on channel 1, D one tick closer than that is dropped and E sends its own payload
    phase.burst(0, 0, 1, 0, 100, shortest_grant(phase.ts[tick_b]), at=writes + 400)
    phase.burst(1, 1, 1, 0, 90, shortest_grant(phase.ts[tick_d]) - 1, at=writes + 500)
    phase.burst(1, 1, 0, 0, 90, shortest_grant(phase.ts[tick_d]) + 200, at=writes + 600)
    phase.run()
    loads = [e for e in phase.events("load") if e["channel"] == 0]
    drops = phase.events("drop")
    assert len(loads) == 2 and loads[1]["edge"] == tick_b and loads[1]["R"] < 2048 + 864
    assert [(e["channel"], e["edge"]) for e in drops] == [(1, tick_d)] and drops[0]["R"] >= 2048 - 864
    print(f"  shortest gap kept with R = {loads[1]['R']}, the closer grant dropped with R = {drops[0]['R']}")
    phase.finish()

    # Thirteen short bursts for channel 0 at once: four wait in the scheduler and the rest fill the command FIFO, so
    # mac_ready holds the stream. Configuration and a descriptor for channel 3 wait behind them in order. Each load
    # frees one entry, so the FIFO stays full through eight loads and stalls once at every entry.
    start = 120000
    ts = ticks(start, 12000, "A")
    phase = case.phase("queued_descriptors", "A", ts)
    phase.config(0, PROFILE_BASE + 1, profile_word(QPSK, 1, 0, 0))
    for index in range(13):
        phase.payload(0, index & 1, random_words(60 + index, 1))
    phase.payload(3, 1, random_words(70, 30))
    for index in range(13):
        phase.descriptor(0, index & 1, index & 1, 1, 2 + index % 3, start + 40 + 45 * index, at=0)
    phase.config(3, COEF_SET_BASE[1], skew_coefficients(3), at=0)
    phase.config(3, CARRIER["A"], carrier_word(51.0, "A"), at=0)
    phase.descriptor(3, 1, 1, 0, 60, start + 700, at=0)
    phase.run()
    loads = phase.events("load")
    assert [e["channel"] for e in loads].count(0) == 13 and not phase.events("drop")
    assert next(e for e in loads if e["channel"] == 3)["R"] > 2048 + 64 * 5000
    phase.finish()

    # Four grants in the past for one channel, then both of its coefficient sets in one stream of 48 words. Each
    # dropped grant is passed on as a discard, whose profile read meets the stream, and every word must still land.
    # One channel after the other, then two bursts on each channel with the new sets.
    start = 140000
    ts = ticks(start, 7000, "A")
    phase = case.phase("writes_at_discards", "A", ts)
    for channel in range(4):
        phase.config(channel, PROFILE_BASE + 2, profile_word(QPSK, 0, 0, 0))
    for channel in range(4):
        at = 100 + 500 * channel
        for index in range(4):
            phase.payload(channel, 0, random_words(90 + 4 * channel + index, 1), at=at)
            phase.descriptor(channel, 0, 0, 2, 1, start - 1000, at=at)
        phase.config(channel, COEF_SET_BASE[0], stream_coefficients(2 * channel) + stream_coefficients(2 * channel + 1),
                     at=at)
    grant = ts[2300] + 40
    for channel in range(4):
        phase.burst(channel, 0, 0, 2, 40, grant + 2 * channel, at=2200)
        phase.burst(channel, 0, 1, 2, 40, grant + 150 + 2 * channel, at=2200)
    phase.run()
    drops = phase.events("drop")
    assert len(drops) == 16 and all(e["reason"] == "far" for e in drops)
    assert len(phase.events("launch")) == 8
    phase.finish()
    writes_at_loads(case)
    writes_after_mac_resets(case)
    gain_cut_at_loads(case)
    held_gains = (case.top_gain, top_gain_word(180, 24), top_gain_word(240, 33), top_gain_word(200, 41))
    held_descriptors(case, "held_descriptors_spaced", 220000, held_gains, 300, 4)
    held_descriptors(case, "held_descriptors_back_to_back", 240000, held_gains, 0, 4)
    held_descriptors(case, "held_descriptors_behind_load", 260000, held_gains, 0, 3)
    codes = " ".join(str(word >> 16) for word in held_gains)
    case.script.insert(0, f"gain_columns {len(held_gains)} {codes}")
    case.write(extra=["mac_gaps 7"])


def held_descriptors(case, name, start, gains, spacing, followers):
    """Descriptors for channel 0 that wait in the scheduler behind its burst, then a descriptor for channel 1 whose
    launch is due 600 clocks later and a write of the transmit gain. The scheduler holds four per channel, counting a
    loaded burst, so neither may wait behind channel 0's burst. With four followers the burst is a 300-symbol burst
    on air, and with three it is a burst loaded 1,500 clocks before its launch. Channel 1 must go at its grant, the
    gain must reach afe_gain within the crossing time, and the followers must go one by one after the burst."""
    ts = ticks(start, 14000 if followers == 4 else 6400, "A")
    phase = case.phase(name, "A", ts)
    gain = gains[gains.index(case.top_gain) + 1]
    assert case.registers[0][TIMING_ADVANCE] == case.registers[1][TIMING_ADVANCE] == 0
    on_air = followers == 4
    phase.burst(0, 0, 0, 2, 300 if on_air else 40, start + 40 if on_air else grant_launching_at(ts, 1500))
    follower_words = [random_words(start + index, 1) for index in range(followers)]
    for words in follower_words:
        phase.payload(0, 1, words)
    phase.payload(1, 0, random_words(start + 9, 3))
    phase.run()
    launch = phase.events("launch")[0]["t_L"]
    first = launch + 300 if on_air else 200
    sent = [first + spacing * index for index in range(followers)]
    (_, end), = window_range(phase, 0)

    # Followers one by one after the burst, 800 clocks apart
    for index in range(followers):
        grant = grant_launching_at(ts, idle_edge(end) + 300 + 800 * index)
        phase.descriptor(0, 1, index & 1, 2, 8, grant, at=sent[index])
    other = sent[-1] + (50 if spacing else 0)
    phase.descriptor(1, 0, 1, 2, 40, grant_launching_at(ts, other + 600), at=other)
    phase.top_config(gain, at=other)
    phase.run()
    launches = [(e["channel"], e["t_L"]) for e in phase.events("launch")]
    assert len(launches) == followers + 2 and not phase.events("drop"), launches
    assert [channel for channel, _ in launches].count(0) == followers + 1
    other_launch = next(t_L for channel, t_L in launches if channel == 1)
    assert other + 600 <= other_launch < other + 620 and other_launch < end

    # The MAC resets of the phases before leave the toggle levels unknown, so only the toggles are counted
    phase.finish(levels=(0x00, 0), gain_columns=[word & 0x3FF for word in gains],
                 gain_edges=range(other, other + MODEL_LAG + 8))


def writes_at_loads(case):
    """Four loads at one tick, each copying its coefficient set while a new set 1 for every channel streams in. The
    partitions take no write in those clocks, so the writes must wait in the command FIFO, and the second burst on
    each channel, on set 1, must use every new word."""
    start = 160000
    tick = 300
    ts = hold(ticks(start, 4400, "A"), 0, tick)
    phase = case.phase("writes_at_loads", "A", ts)
    for channel in range(4):
        phase.burst(channel, 0, 0, 2, 30, start + 41 + channel)
        phase.burst(channel, 0, 1, 2, 40, start + 171 + channel)
    for channel in range(4):
        phase.config(channel, COEF_SET_BASE[1], stream_coefficients(20 + channel), at=tick - 40)
    phase.run()
    loads = phase.events("load")
    assert [e["edge"] for e in loads[:4]] == [tick] * 4 and len(loads) == 8
    assert len(phase.events("launch")) == 8 and not phase.events("drop")
    phase.finish()


def writes_after_mac_resets(case):
    """Two MAC resets alone, each followed by a carrier write to every channel and a burst on every channel that uses
    it. The core domain keeps its registers and the configuration path must pass every write sent after the reset,
    and each queue, emptied on both sides, must send only the new payload."""
    start = 180000
    ts = ticks(start, 6400, "A")
    phase = case.phase("writes_after_mac_resets", "A", ts)
    for index, reset_edge in enumerate((100, 3100)):
        phase.mac_reset(reset_edge, 5)
        settle = reset_edge + 300
        phase.new_segment(settle)
        phase.segments[-2].hi = reset_edge
        for channel in range(4):
            phase.config(channel, CARRIER["A"], carrier_word(15.0 + 7 * channel + 3 * index, "A"), at=reset_edge + 1)
        for channel in range(4):
            phase.burst(channel, 0, index, 2, 40, ts[settle + 100] + 10 + channel, at=reset_edge + 1)
    phase.run()
    assert len(phase.events("launch", 1)) == 4 and len(phase.events("launch", 2)) == 4
    assert max(e["last_dac_cycle"] for e in phase.events("window_close", 1)) < 3100
    phase.finish(levels=(0x00, 0))


def gain_cut_at_loads(case):
    """Four loads at one tick, a channel-gain write to every channel sent in the next clock, and a MAC reset 20
    clocks after the loads, while their set-up still reads u_cfgram. No partition takes a write in those clocks, so
    every gain word is still in the configuration path when the reset empties it, and the next burst on each channel
    must leave at the old gain. The four packets are through the MAC port about six clocks before the reset, whose
    clear reaches the core side about six clocks before the set-up ends. The loaded bursts launch after the reset and
    are cut at their first symbol, which the model doesn't follow, so their edges and underrun toggles aren't
    compared."""
    start = 200000
    tick = 300
    reset_edge = tick + 20
    ts = hold(ticks(start, 3600, "A"), 0, tick)
    phase = case.phase("gain_cut_at_loads", "A", ts)
    for channel in range(4):
        phase.burst(channel, 1, 0, 2, 30, start + 41 + channel)

    # The lost writes stay out of the model
    for channel in range(4):
        phase.packet([(3 << 28) | (channel << 26) | (1 << 16) | CHANNEL_GAIN, 2500], tick + 1)
    phase.mac_reset(reset_edge, 5)
    phase.run()
    assert [e["edge"] for e in phase.events("load")] == [tick] * 4
    settle = max(e["last_dac_cycle"] for e in phase.events("window_close", 0)) + 100

    phase.new_segment(settle)
    phase.segments[-2].hi = reset_edge
    for channel in range(4):
        phase.burst(channel, 0, 1, 2, 40, ts[settle + 100] + 10 + channel, at=reset_edge + 1)
    phase.run()
    assert len(phase.events("launch", 1)) == 4 and not phase.events("drop")
    phase.finish(underruns=[-1] * 4, levels=(0x00, 0))


def case_scan_clock_stopped():
    case = Case("scan_clock_stopped", 112)
    phase = case.phase("bursts", "A", ticks(123456, 6000, "A"))
    configure(phase, channels=(0, 3))
    phase.top_config(top_gain_word(256, 63))
    phase.burst(0, 1, 1, 0, 100, 123490)
    phase.burst(3, 0, 0, 0, 120, 123500)
    phase.finish()
    case.write(extra=["scan_clock_stopped", "clock_b_stopped", "resets_released_apart"])


ALL = {
    "workload": case_workload,
    "mode_b": case_mode_b,
    "modulations": case_modulations,
    "ta_sweep": case_ta_sweep,
    "late_grants": case_late_grants,
    "reset_core": case_reset_core,
    "reset_mac": case_reset_mac,
    "rate_change": case_rate_change,
    "gain_step": case_gain_step,
    "fault": case_fault,
    "config_during_burst": case_config_during_burst,
    "scan_clock_stopped": case_scan_clock_stopped,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args()
    for name in args.names or ALL:
        ALL[name]()


if __name__ == "__main__":
    main()
