#!/usr/bin/env python3
"""Writes release 2.0's testbench cases in tests/cases_2 from the 2.0 reference model. Those files are generated:
rerun 'python3 tests/make_cases_2.py' (or name some cases) after a change to the model or to a case, and commit its
output with it."""

import argparse
import copy
import random
import shutil
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from ubm_model_2 import (DAC_AFTER_RAMP, G_MIN, Block, fixed_latency, gap_clocks, min_gap_symbols,  # noqa: E402
                         payload_words_needed, tick_schedule, typical_coefficients, unit_coefficients)

CASES = ROOT / "tests" / "cases_2"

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

# MAC stream word fields; BIT_WITHOUT_ROOM is on the word after the header
BIT_START = 63
BIT_LAST = 62
BIT_PROLOGUE = 61
BIT_WITHOUT_ROOM = 61

# The partitions see a MAC reset through a synchronizer some clocks after the pin. Cases keep their outcome the same
# for any lag within a few clocks of this one.
CLEAR_LAG = 4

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
        """A packet released at edge at, or in the prologue. A segment without_room goes whatever its queue's room bit
        shows, in order with the descriptors and configuration."""
        assert at is None or 0 <= at < self.count
        assert not without_room or (words[0] >> 28 == 2 and len(words) > 1)
        self.packets.append((at is not None, at or 0, len(self.packets), words, without_room))

    def write_packets(self):
        # The scheduler holds four descriptors a channel. The prologue sends no more than three, so that only the
        # phases made for it rely on the fourth place.
        ahead = [0] * 4
        for timed, _, _, words, _ in self.packets:
            if not timed and words[0] >> 28 == 1:
                ahead[words[0] >> 26 & 3] += 1
        assert max(ahead) <= 3, f"{self.name}: {ahead} descriptors in the prologue"
        for timed, at, _, words, without_room in sorted(self.packets):
            for index, word in enumerate(words):
                entry = word & 0xFFFFFFFF
                if index == 0:
                    entry |= 1 << BIT_START
                    entry |= (self.id & 0x1FF) << 52
                    entry |= (at & 0xFFFFF) << 32 if timed else 1 << BIT_PROLOGUE
                if index == 1 and without_room:
                    entry |= 1 << BIT_WITHOUT_ROOM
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
        for start in range(0, len(words), 64):
            chunk = words[start:start + 64]
            self.packet([(2 << 28) | (channel << 26) | (queue << 25) | len(chunk)] + chunk, at, without_room)
        if model:
            self.block.payload(channel, queue, words)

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
        """rst_mac_n low from edge first. With model, the 2.0 model clears the queues where the partitions see it,
        taking every payload word given so far."""
        self.set_bit(BIT_RST_MAC, first, first + length, 0)
        if model:
            for segment in self.segments:
                segment.block.mac_reset(first + CLEAR_LAG)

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

    def finish(self, drops=None, underruns=None, levels=None, workload=False, gain_columns=None):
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
                    word |= 1 << (BIT_BY_GAIN if gain_columns else BIT_COMPARE)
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

    def clock_b_start(self):
        self.script.append("clock_b_start")

    def stop_clock_b_in_reset(self, cycles):
        """Both resets and the stop of clk_b at one instant in mode B, released after cycles of clk_a with rate_sel
        at A."""
        assert self.rate_sel == 1 and cycles >= 8
        self.script.append(f"clock_b_stop_in_reset {cycles}")
        self.core_reset()
        self.rate_sel = 0

    def write(self, extra=()):
        folder = CASES / self.name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        microseconds = (self.edge_total * 8.2 + len(self.mac) * 20.0 + len(self.phases) * 20000.0) * 2.0 / 1000.0
        lines = ["# Generated by tests/make_cases_2.py from the 2.0 reference model", f"watchdog {microseconds:.0f}", *extra,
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
    """First edge at which the channel is idle again: its last sample has left the ramp register."""
    return last_dac_cycle - 9 + 1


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
    min_gap_phase(case)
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
    case.write()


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

    # Channel 0 sends the longest preamble, which wraps from symbol 3071 to symbol 0; the others send four bursts each,
    # the fourth descriptor sent with the phase's first edge
    phase.burst(0, 0, 1, 0, 64, 40030)
    for channel in (1, 2, 3):
        grant = 40030 + 37 * channel
        for profile in range(4):
            preamble = (profiles[channel][profile] >> 4) & 0x3FF
            symbols = 110 + 7 * profile
            phase.burst(channel, profile & 1, (profile + channel) & 1, profile, symbols, grant,
                        at=None if profile < 3 else 0)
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
    """A segment to a queue that holds 256 words, sent whatever its room bit shows: a MAC fault, whose words must be
    dropped. On every channel one queue is filled with the payload of three bursts whose descriptors follow the extra
    segment of 1, 64, 2 or 37 words. X sends the first 6 words, Y is a grant in the past whose 244 words are skipped
    behind X, and W sends the last 6, so both ends of the stored words go on air. A later burst Z on the same queue
    must then send its own words. Room shows low from 177 words on, so the last 64 of the 256 also go without room,
    and they must all be stored."""
    start = 320000
    ts = ticks(start, 6400, "A")
    phase = case.phase("segment_to_full_queue", "A", ts)
    send_profile = profile_word(QAM64, 0, 8, 500)
    skip_profile = profile_word(QAM64, 0, 0, 0)
    for channel in range(4):
        phase.config(channel, PROFILE_BASE + 4, [send_profile, skip_profile])
        phase.config(channel, TIMING_ADVANCE, 0)
    sent = 32
    skipped = symbols_for(skip_profile, 244)
    assert payload_words_needed(send_profile, sent) == 6 and payload_words_needed(skip_profile, skipped) == 244

    # The 368 words sent without room take some 500 clocks on the MAC stream, and the descriptors follow them
    plans = ((0, 0, 1), (1, 1, 64), (2, 1, 2), (3, 0, 37))
    for channel, queue, extra in plans:
        stored = random_words(950 + channel, 256)
        phase.payload(channel, queue, stored[:192])
        phase.payload(channel, queue, stored[192:], at=5, without_room=True)
        phase.payload(channel, queue, random_words(960 + channel, extra), at=5, model=False, without_room=True)
    for channel, queue, _ in plans:
        grant_x = start + 100 + channel
        grant_w = gap_grant(grant_x, 8 + sent, 16)
        phase.descriptor(channel, queue, 0, 4, sent, grant_x, at=5)
        phase.descriptor(channel, queue, 1, 5, skipped, start - 1000, at=5)
        phase.descriptor(channel, queue, 1, 4, sent, grant_w, at=5)
        phase.run()
        (launch_w,) = [e["t_L"] for e in launches_of(phase, channel)][1:]
        phase.burst(channel, queue, 0, 4, 40, gap_grant(grant_w, 8 + sent, 16), at=launch_w + 100)
    phase.run()
    assert [e["reason"] for e in drops_of(phase)] == ["far"] * 4
    for channel in range(4):
        assert launch_gaps(phase, channel) == [16, 16], launch_gaps(phase, channel)
    assert not phase.events("underrun")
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

    # Channel 0, queue 0: the same once the first burst has ended, so that the drops come at tick edges at which the
    # front end is free and the kept grant's set-up fetch waits for the skip. The three grants leave both pointers at
    # 140, where bit 6 of the Gray code is set while the queue is empty, and a fourth burst's payload must still go.
    (_, last), = window_range(phase, 0)
    evaluation = next(k for k in range(idle_edge(last), phase.count) if ts[k] != ts[k - 1])
    end = next(e["edge"] for e in phase.events("end") if e["channel"] == 0)
    skipped = (140 - queue_words(case, 0, 0) - 8 - send_words) % 256
    assert 100 <= skipped <= 160
    phase.descriptor(0, 0, 0, 2, symbols_for(drop_profile, skipped), past, at=end + 10)
    phase.payload(0, 0, random_words(403, skipped), at=200)
    phase.descriptor(0, 0, 0, 2, symbols_for(drop_profile, 8), past, at=end + 10)
    phase.payload(0, 0, random_words(404, 8), at=200)
    phase.descriptor(0, 0, 1, 3, 40, ts[evaluation] + 45, at=end + 10)
    phase.payload(0, 0, random_words(405, send_words), at=200)
    phase.run()
    drops = [e["edge"] for e in phase.events("drop") if e["channel"] == 0][2:]
    load = [e["edge"] for e in phase.events("load") if e["channel"] == 0][1]
    assert end < drops[0] < drops[1] < load < drops[1] + 15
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
    core_reset_in_stream(case)
    clock_b_stopped_in_reset(case)

    # clk_b never runs before clock_b_stopped_in_reset starts it, as in a chip that uses mode A alone
    case.write(extra=["clock_b_stopped"])


def core_reset_in_stream(case):
    """A core reset alone while the MAC presents a word in every clk_mac cycle. The words are one-word packets of a
    type that the parser ignores, so that the reset falls between packets. From the first clk_mac edge after the
    assertion mac_ready must be low and mac_status 0, and after the reset the registers and a burst are sent again."""
    ts = ticks(30000, 4000, "A")
    phase = case.phase("core_reset_in_stream", "A", ts)
    phase.config(1, CARRIER["A"], carrier_word(23.0, "A"))
    phase.config(1, CHANNEL_GAIN, 1500)
    phase.config(1, TIMING_ADVANCE, 0)
    phase.top_config(top_gain_word(200, 27))
    phase.burst(1, 1, 0, 0, 80, 30040)
    phase.run()
    (first, last), = window_range(phase, 1)
    reset_edge = first + 600
    assert reset_edge + 300 < last

    # About 20 words go before the reset and 20 wait through it
    for _ in range(40):
        phase.packet([0x00000000], reset_edge - 30)
    phase.core_reset(reset_edge, 40)
    settle = reset_edge + 600
    sent = reset_edge + 10
    phase.new_segment(settle)
    phase.segments[0].hi = reset_edge
    phase.config(1, CARRIER["A"], carrier_word(27.0, "A"), at=sent)
    phase.config(1, CHANNEL_GAIN, 1200, at=sent)
    phase.config(1, TIMING_ADVANCE, 20, at=sent)
    phase.top_config(top_gain_word(215, 19), at=sent)
    phase.burst(1, 0, 1, 1, 60, ts[settle] + 10, at=sent)
    phase.run()
    assert len(phase.events("launch", 1)) == 1
    assert min(e["first_dac_cycle"] for e in phase.events("window_open", 1)) > settle
    phase.finish()


def clock_b_stopped_in_reset(case):
    """clk_b starts, and mode B runs a burst. Then both resets are asserted and clk_b stops at the same instant, with
    rate_sel back at A, as at a power-up without clk_b. The core must come out of the reset on clk_a, mac_ready must
    rise, and the registers and a burst sent after it must be exact."""
    case.clock_b_start()
    case.rate(1)
    phase = case.phase("mode_b_before_clock_b_stops", "B", ticks(32000, 2800, "B"))
    phase.config(2, CARRIER["B"], carrier_word(13.0, "B"))
    phase.config(2, CHANNEL_GAIN, 1300)
    phase.config(2, TIMING_ADVANCE, 0)
    phase.top_config(top_gain_word(205, 33))
    phase.burst(2, 0, 0, 0, 40, 32040)
    phase.run()
    assert len(phase.events("launch")) == 1
    phase.finish()

    case.stop_clock_b_in_reset(40)
    phase = case.phase("mode_a_after_clock_b_stops", "A", ticks(34000, 2800, "A"))
    phase.config(2, CARRIER["A"], carrier_word(31.0, "A"))
    phase.config(2, CHANNEL_GAIN, 1700)
    phase.config(2, TIMING_ADVANCE, 0)
    phase.top_config(top_gain_word(225, 6))
    phase.burst(2, 1, 1, 1, 40, 34040)
    phase.run()
    assert len(phase.events("launch")) == 1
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
    case.write()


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
    from ubm_model_2 import channel_stages, map_symbols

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

    # Writes while A is on air: both coefficient sets, the profile that A and B use and the mode-A carrier
    writes = first_a + 2000
    new_profile = profile_word(QAM16, 1, 24, 3050)
    phase.config(0, COEF_SET_BASE[1], skew_coefficients(1), at=writes)
    phase.config(0, COEF_SET_BASE[0], skew_coefficients(2), at=writes + 150)
    phase.config(0, PROFILE_BASE, new_profile, at=writes + 300)
    phase.config(0, CARRIER["A"], carrier_word(44.0, "A"), at=writes + 350)

    # B on set 1 at the shortest gap; on channel 1, D one symbol closer than that is dropped and E sends its own
    # payload
    symbols_a = 16 + 240
    symbols_c = 16 + 180
    phase.burst(0, 0, 1, 0, 100, gap_grant(90030, symbols_a, G_MIN), at=writes + 400)
    phase.burst(1, 1, 1, 0, 90, gap_grant(90040, symbols_c, G_MIN - 1), at=writes + 500)
    phase.burst(1, 1, 0, 0, 90, gap_grant(90040, symbols_c, G_MIN), at=writes + 600)
    phase.run()
    assert [round(gap) for gap in launch_gaps(phase, 0)] == [G_MIN] and launch_gaps(phase, 1) == [G_MIN]
    assert [(e["channel"], e["reason"]) for e in phase.events("drop")] == [(1, "gap")]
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
    writes_at_launches(case)
    alternative = gain_cut_at_loads(case)
    scheduler_places(case)
    case.write(extra=["mac_gaps 7"])
    write_either(case, alternative)


def writes_at_loads(case):
    """Four loads at one tick while a new set 1 for every channel streams in. The writes wait while the partitions read
    u_cfgram, and the second burst on each channel, on set 1, must use every new word."""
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


def writes_at_launches(case, offsets=(-60, -40, -20, 0, 20, 40, 60, 80)):
    """A new coefficient set 1 and eight preamble words for one channel, released around the launch of a burst on set
    0 with no preamble, so that the words reach the partition while its coefficient copy holds cfg_ready low. The
    partition's buffer takes four words, and the dispatch must wait for credit rather than pass on the rest. A later
    burst on the same channel uses set 1 and a preamble of exactly the written words. The crossing time of a packet
    is not known to the cases, so the release is swept from 60 clocks before the model's lag to 80 after it, two
    launches on each channel."""
    n = N["A"]
    start = 200000
    spacing = 200
    round_length = 5600
    ts = ticks(start, 400 + round_length * 2, "A")
    fines = fine_counts(ts)
    phase = case.phase("writes_at_launches", "A", ts)
    for channel in range(4):
        phase.config(channel, PROFILE_BASE + 4, profile_word(QPSK, 0, 0, 0))
        phase.config(channel, PROFILE_BASE + 5, profile_word(QAM16, 1, 128, 0))

    # X on set 0 launched at edge launch, the writes released around it, then Y on the new words
    targets = []
    for index, offset in enumerate(offsets):
        channel = index % 4
        launch = 300 + round_length * (index // 4) + spacing * channel
        grant_x, advance = aim(ts, fines, launch, "A")
        phase.config(channel, TIMING_ADVANCE, advance, at=launch - 250)
        phase.burst(channel, 0, 0, 4, 4, grant_x, at=launch - 250)
        release = launch - MODEL_LAG + offset
        phase.config(channel, COEF_SET_BASE[1], stream_coefficients(40 + index), at=release)
        phase.config(channel, PREAMBLE_BASE, random_words(140 + index, 8), at=release)
        phase.burst(channel, 1, 1, 5, 8, gap_grant(grant_x, 4, 30), at=launch + 250)
        targets.append((channel, launch))
    phase.run()
    launches = {(e["channel"], e["t_L"]) for e in phase.events("launch")}
    assert all(target in launches for target in targets)
    assert len(launches) == 2 * len(offsets) and not phase.events("drop") and not phase.events("underrun")
    assert max(e["last_dac_cycle"] for e in phase.events("window_close")) < phase.count - 100

    # The MAC resets before this phase leave the toggle levels unspecified, so only the bits that were 0 are compared
    mask = sum(1 << c for c in range(4) if case.drop_level[c] == 0) | sum(
        1 << (4 + c) for c in range(4) if case.underrun_level[c] == 0)
    phase.finish(levels=(mask, None))


def gain_cut_at_loads(case):
    """Four loads at one tick, a channel-gain write to channel 0 sent in the next clock, and a MAC reset 20 clocks
    after the loads. In 1.x the set-up's coefficient copy holds the gain word in the configuration path until the
    reset empties it. A 2.0 load copies no coefficients, so the word may land before the reset, and the next burst
    on channel 0 must leave either at the old gain or at the new one. The loaded bursts launch after the reset and
    are cut at their first symbol, which the model doesn't follow, so their edges and underrun toggles aren't
    compared. Returns the other outcome for either.hex."""
    start = 200000
    tick = 300
    reset_edge = tick + 20
    count = 3600
    ts = hold(ticks(start, count, "A"), 0, tick)
    phase = case.phase("gain_cut_at_loads", "A", ts)
    for channel in range(4):
        phase.burst(channel, 1, 0, 2, 30, start + 41 + channel)

    # The lost write stays out of the first model, and the second has it
    phase.packet([(3 << 28) | (1 << 16) | CHANNEL_GAIN, 2500], tick + 1)
    phase.mac_reset(reset_edge, 5)
    phase.run()
    assert [e["edge"] for e in phase.events("load")] == [tick] * 4
    settle = max(e["last_dac_cycle"] for e in phase.events("window_close", 0)) + 100

    phase.new_segment(settle)
    phase.segments[-2].hi = reset_edge
    landed = Segment(phase, settle)
    landed.block.config(reset_edge, 0, CHANNEL_GAIN, 2500)
    profile = case.cfgram[0][PROFILE_BASE + 2]
    for channel in range(4):
        grant = ts[settle + 100] + 10 + channel
        words = [case.rng.getrandbits(32) for _ in range(payload_words_needed(profile, 40))]
        phase.descriptor(channel, 0, 1, 2, 40, grant, at=reset_edge + 1)
        phase.payload(channel, 0, words, at=reset_edge + 1)
        landed.block.descriptor(phase.model_edge(reset_edge + 1, True), channel, 0, 1, 2, 40, grant)
        landed.block.payload(channel, 0, words)
    out = phase.run()
    other = landed.block.run(ts, count, "A")
    assert len(phase.events("launch", 1)) == 4 and not phase.events("drop")

    either = [False] * count
    for event in phase.events("window_open", 1):
        for k in range(event["first_dac_cycle"] - 20, event["first_dac_cycle"] + event["samples"] + 20):
            either[k] = True
    differ = [k for k in range(settle, count) if (out.dac[k], out.en[k]) != (other.dac[k], other.en[k])]
    assert differ and all(either[k] for k in differ)

    phase.armed.append("either")
    first = len(case.edges)
    phase.finish(underruns=[-1] * 4, levels=(0x00, 0))
    alternative = [0] * (first + count)
    for k in range(settle, count):
        if either[k]:
            case.edges[first + k] = (case.edges[first + k] & ~(1 << BIT_COMPARE)) | (1 << BIT_EITHER)
            alternative[first + k] = (((other.dac[k] & 0x3FFF) << 32) | ((other.gain[k] & 0x3F) << 46)
                                      | ((other.en[k] & 1) << BIT_EN))
    return alternative


# Edges in which a transmit-gain write released at the first may reach afe_gain
GAIN_WINDOW = 250


def scheduler_places(case):
    """Four descriptors wait for a channel whose front end is busy with a burst on air. The scheduler holds all four,
    so a descriptor for another channel and a transmit-gain write sent behind them pass at once: the descriptor
    launches 600 clocks after it is sent, and the gain code reaches afe_gain within GAIN_WINDOW edges. Channel 2 gets
    its four back to back during a 120-symbol burst, with channel 3's descriptor behind them. Once channel 2's first
    waiting burst has launched, channel 0 gets its four 300 clocks apart during a 300-symbol burst, with channel 1's
    behind them. Only the gain code changes, so afe_dac does not depend on when the write lands."""
    n = N["A"]
    start = 225000
    count = 15400
    ts = ticks(start, count, "A")
    phase = case.phase("scheduler_places", "A", ts)
    long_profile = profile_word(QAM16, 0, 0, 0)
    short_profile = profile_word(QPSK, 1, 0, 0)

    # The channel gain of channel 0 is one of two values after gain_cut_at_loads, so every gain is written again
    for channel in range(4):
        phase.config(channel, PROFILE_BASE + 6, [long_profile, short_profile])
        phase.config(channel, CHANNEL_GAIN, 1400)
        phase.config(channel, TIMING_ADVANCE, 0)
    digital = case.top_gain & 0x3FF
    latency = fixed_latency(SPAN, n)

    # Channel on air, the channel behind, symbols on air, launch edge, spacing of the four and the new gain code
    rounds = ((2, 3, 120, 400, 0, 47), (0, 1, 300, 4300, 300, 5))
    grants = {}
    for channel, _, symbols, launch, _, _ in rounds:
        grants[channel] = ts[launch + latency]
        phase.burst(channel, 0, 0, 6, symbols, grants[channel])
    phase.run()

    behind = {}
    first_sent = {}
    for channel, other, symbols, _, spacing, code in rounds:
        launch = launches_of(phase, channel)[0]["t_L"]
        sent = [launch + 300 + spacing * index for index in range(4)]
        grant = gap_grant(grants[channel], symbols, 16)
        for index, at in enumerate(sent):
            phase.burst(channel, index & 1, index & 1, 7, 10, grant, at=at)
            grant = gap_grant(grant, 10, G_MIN)
        behind[other] = sent[-1] + spacing
        first_sent[channel] = sent[0]
        phase.burst(other, 1, 1, 6, 40, ts[behind[other] + 600 + latency], at=behind[other])
        phase.top_config(top_gain_word(digital, code), at=behind[other])
        phase.armed.append(f"gain_window {behind[other]} {behind[other] + GAIN_WINDOW}")
    out = phase.run()

    # The four wait until the burst on air has ended, and the descriptor behind them launches before the first of
    # them, so a scheduler that held only three would leave it in the command FIFO until it is too late
    for channel, other, _, _, _, code in rounds:
        end = next(e["edge"] for e in phase.events("end") if e["channel"] == channel)
        waited = [e["edge"] for e in phase.events("load") if e["channel"] == channel][1:]
        assert len(waited) == 4 and min(waited) > end
        assert launch_gaps(phase, channel) == [16, G_MIN, G_MIN, G_MIN], launch_gaps(phase, channel)
        (launch,) = launches_of(phase, other)
        assert abs(launch["t_L"] - behind[other] - 600) <= 14
        assert launch["t_L"] < launches_of(phase, channel)[1]["t_L"]
        changed = next(k for k in range(count) if out.gain[k] == code)
        assert behind[other] < changed < behind[other] + GAIN_WINDOW
    assert first_sent[0] > launches_of(phase, 2)[1]["t_L"] + 300
    assert not drops_of(phase) and not phase.events("underrun")

    # The MAC resets of the phases before leave the toggle levels unspecified, so only the counts are compared
    phase.finish(levels=(0x00, 0))


def case_scan_clock_stopped():
    case = Case("scan_clock_stopped", 112)
    phase = case.phase("bursts", "A", ticks(123456, 6000, "A"))
    configure(phase, channels=(0, 3))
    phase.top_config(top_gain_word(256, 63))
    phase.burst(0, 1, 1, 0, 100, 123490)
    phase.burst(3, 0, 0, 0, 120, 123500)
    phase.finish()
    case.write(extra=["scan_clock_stopped"])


# ---------------------------------------------------------------------------
# Release 2.0: two bursts on one channel


def gap_grant(grant, symbols, gap):
    """Grant of the later burst of a pair with gap symbols between them, at equal timing advances. A symbol takes two
    ticks, and any two ticks in a row take exactly N clocks."""
    return (grant + 2 * (symbols + gap)) & 0xFFFFFFFF


def burst_symbols(phase, channel, profile, payload_symbols):
    """K = P + K_p of a burst, with P from the profile now in u_cfgram."""
    word = phase.case.cfgram[channel][PROFILE_BASE + profile]
    return min((word >> 4) & 0x3FF, 768) + payload_symbols


def launches_of(phase, channel, segment=None):
    return [e for e in phase.events("launch", segment) if e["channel"] == channel]


def launch_gaps(phase, channel, segment=None):
    """Gap in symbols between consecutive launches of one channel, from the launch edges, mu and the symbols sent.
    After a cut it counts from the last symbol sent, one less than the gap from the cut's end."""
    launches = launches_of(phase, channel, segment)
    gaps = []
    for earlier, later in zip(launches, launches[1:]):
        distance = later["t_L"] + later["mu"] / 64 - earlier["t_L"] - earlier["mu"] / 64
        gaps.append(distance / N[earlier["mode"]] - earlier["symbols"])
    return gaps


def drops_of(phase, channel=None):
    return [e for e in phase.events("drop") if channel is None or e["channel"] == channel]


def fine_counts(ts):
    fines = []
    fine = 0
    for k in range(len(ts)):
        fine = 0 if k == 0 or ts[k] != ts[k - 1] else min(fine + 1, 255)
        fines.append(fine)
    return fines


def aim(ts, fines, target, mode):
    """A grant and timing advance with which a loaded burst launches exactly at edge target. R only falls from edge to
    edge, so the launch is at target when R is below 64 there and not one edge before."""
    for grant in range(ts[target] + 1, ts[target] + 80):
        low = remaining(grant, ts[target], fines[target], 0, mode) - 64
        high = remaining(grant, ts[target - 1], fines[target - 1], 0, mode) - 64
        if high < 0:
            continue
        for advance in range(0, 3000):
            advance_q = (27 * advance) // 8 if mode == "A" else 3 * advance
            if advance_q > high:
                break
            if advance_q > low:
                return grant, advance
    raise ValueError(f"no grant launches at edge {target}")


def pair_profiles(modulation_a=QAM16, preamble_a=8):
    """Profile 0 for the earlier bursts and 1 for the later ones, on every channel."""
    return {channel: [profile_word(modulation_a, 0, preamble_a, 100 + 300 * channel),
                      profile_word(QPSK, 1, 8, 1700 + 200 * channel)] for channel in range(4)}


def back_to_back_phase(case, name, mode, start, first):
    """A pair on each channel at g = 7, 8, 9 and 16. The pair at 7 drops its later burst, and a third burst at 16
    behind it sends its own words."""
    ts = ticks(start, 4600, mode)
    phase = case.phase(name, mode, ts)
    if first:
        configure(phase, profiles=pair_profiles(QAM16, 8))
        phase.top_config(top_gain_word(190, 22))
    gaps = (G_MIN - 1, G_MIN, G_MIN + 1, 16)
    for channel, gap in enumerate(gaps):
        grant = start + 40 + 3 * channel
        symbols = burst_symbols(phase, channel, 0, 30)
        phase.burst(channel, 0, channel & 1, 0, 30, grant)
        phase.burst(channel, channel & 1, 1 - (channel & 1), 1, 24, gap_grant(grant, symbols, gap))
        if gap < G_MIN:
            phase.burst(channel, 0, 1, 1, 20, gap_grant(grant, symbols, 16))
    phase.run()
    assert [(e["channel"], e["reason"]) for e in drops_of(phase)] == [(0, "gap")]
    assert launch_gaps(phase, 0) == [16] and [launch_gaps(phase, c) for c in (1, 2, 3)] == [[G_MIN], [G_MIN + 1], [16]]
    phase.finish()


def case_back_to_back():
    case = Case("back_to_back", 201)
    back_to_back_phase(case, "gaps_a", "A", 210000, True)
    case.rate(1)
    back_to_back_phase(case, "gaps_b", "B", 212000, False)
    case.rate(0)
    case.write()


def chain_phase(case, name, mode, start, count, preamble, bursts, first, payload=1):
    """bursts bursts in a row at g_min on every channel, queues in turn. Three descriptors a channel go ahead, and the
    others once the first burst has launched, so that the command FIFO never waits on a full scheduler."""
    n = N[mode]
    ts = ticks(start, count, mode)
    phase = case.phase(name, mode, ts)
    modulations = (QAM64, QPSK, QAM8, QAM32)
    profiles = {channel: [profile_word(modulations[channel], channel & 1, preamble, 2900 + 50 * channel)]
                for channel in range(4)}
    if first:
        configure(phase, profiles=profiles)
        phase.top_config(top_gain_word(230, 40))
    else:
        for channel in range(4):
            phase.config(channel, PROFILE_BASE, profiles[channel])
    symbols = preamble + payload
    for channel in range(4):
        grant = start + 40 + 2 * channel
        for index in range(bursts):
            at = None if index < 3 else (index - 2) * (symbols + G_MIN) * n
            phase.burst(channel, index & 1, (index + channel) & 1, 0, payload, grant, at=at)
            grant = gap_grant(grant, symbols, G_MIN)
    phase.run()
    for channel in range(4):
        assert launch_gaps(phase, channel) == [G_MIN] * (bursts - 1), launch_gaps(phase, channel)
    assert not drops_of(phase)
    phase.finish()


def case_chains():
    """Chains of three-symbol bursts with no preamble, whose front end frees after its end E, and of one-symbol
    payloads behind the longest preamble."""
    case = Case("chains", 202)
    chain_phase(case, "three_symbols_a", "A", 220000, 3600, 0, 6, True, payload=3)
    chain_phase(case, "preamble_768_a", "A", 222000, 86500, 768, 4, False)
    case.rate(1)
    chain_phase(case, "three_symbols_b", "B", 240000, 3300, 0, 6, False, payload=3)
    case.rate(0)
    case.write()


def case_chains_shortest():
    """Chains of bursts of one symbol, no preamble and one payload symbol. Their front end is free only when the
    coefficient copy has ended, after their end E."""
    case = Case("chains_shortest", 215)
    chain_phase(case, "one_symbol_a", "A", 230000, 3200, 0, 6, True)
    case.rate(1)
    chain_phase(case, "one_symbol_b", "B", 242000, 2900, 0, 6, False)
    case.rate(0)
    case.write()


def advance_step(mode, base, half_clocks):
    """A timing advance near base whose TA_q is half_clocks half clocks (32 each) above base's."""
    def quantized(advance):
        return (27 * advance) // 8 if mode == "A" else 3 * advance
    target = quantized(base) + 32 * half_clocks
    return min(range(0, 4000), key=lambda advance: (abs(quantized(advance) - target), advance))


def differences_phase(case, name, mode, start, first):
    """Pairs at g_min whose bursts differ in one thing each: modulation, differential encoding and preamble on
    channel 0, coefficient set and its contents on channel 1, timing advance on channel 2 (half a clock up and down,
    each at g_min - 1 and g_min), gain and carrier word on channel 3."""
    n = N[mode]
    ts = ticks(start, 13000, mode)
    phase = case.phase(name, mode, ts)
    profiles = {
        0: [profile_word(QPSK, 0, 4, 10), profile_word(QAM64, 1, 16, 3000), profile_word(QAM8, 1, 0, 0),
            profile_word(QAM32, 0, 24, 700)],
        1: [profile_word(QAM16, 1, 8, 40)],
        2: [profile_word(QAM16, 0, 8, 80)],
        3: [profile_word(QAM64, 0, 8, 120)],
    }
    base_advance = 300
    if first:
        configure(phase, profiles=profiles, advances={channel: base_advance for channel in range(4)})
        phase.top_config(top_gain_word(200, 33))
    else:
        for channel in range(4):
            phase.config(channel, PROFILE_BASE, profiles[channel])
            phase.config(channel, COEF_SET_BASE[0], unit_coefficients())
            phase.config(channel, COEF_SET_BASE[1], typical_coefficients())
            phase.config(channel, TIMING_ADVANCE, base_advance)
            phase.config(channel, CHANNEL_GAIN, 1024)
    grant0 = start + 40

    # Channel 0: four profiles in a row
    grant = grant0
    for profile, payload in enumerate((40, 33, 50, 21)):
        phase.burst(0, profile & 1, 0, profile, payload, grant, at=None if profile < 3 else 1000)
        grant = gap_grant(grant, burst_symbols(phase, 0, profile, payload), G_MIN)

    # Channel 1: A on set 0, B on set 1, which is rewritten while A is on air, C on set 1 at g = 16, rewritten between
    # C's load and its launch, and D on set 0, rewritten after A's launch
    symbols = burst_symbols(phase, 1, 0, 60)
    grants = [grant0 + 1]
    for gap in (G_MIN, 16, G_MIN):
        grants.append(gap_grant(grants[-1], symbols, gap))
    for index, grant in enumerate(grants):
        phase.burst(1, index & 1, (0, 1, 1, 0)[index], 0, 60, grant, at=None if index < 3 else 1000)
    phase.run()
    launches = launches_of(phase, 1)
    phase.config(1, COEF_SET_BASE[0], stream_coefficients(40), at=launches[0]["t_L"] + 20 * n)
    phase.config(1, COEF_SET_BASE[1], skew_coefficients(41), at=launches[0]["t_L"] + 40 * n)
    loads = [e for e in phase.events("load") if e["channel"] == 1]
    halfway = (loads[2]["edge"] + launches[2]["t_L"]) // 2 - MODEL_LAG
    assert launches[2]["t_L"] - loads[2]["edge"] > 300
    phase.config(1, COEF_SET_BASE[1], stream_coefficients(42), at=halfway)

    # Channel 2: the timing advance steps half a clock up for B and back down for C, each after a grant at g_min - 1
    # that is dropped
    symbols = burst_symbols(phase, 2, 0, 30)
    phase.burst(2, 0, 0, 0, 30, grant0 + 2)
    phase.run()
    launches = launches_of(phase, 2)
    up = advance_step(mode, base_advance, 1)
    phase.config(2, TIMING_ADVANCE, up, at=launches[0]["t_L"] + 10 * n)
    phase.burst(2, 1, 1, 0, 30, gap_grant(grant0 + 2, symbols, G_MIN - 1), at=launches[0]["t_L"] + 10 * n)
    grant_b = gap_grant(grant0 + 2, symbols, G_MIN)
    phase.burst(2, 1, 1, 0, 30, grant_b, at=launches[0]["t_L"] + 10 * n)
    phase.run()
    launches = launches_of(phase, 2)
    phase.config(2, TIMING_ADVANCE, base_advance, at=launches[1]["t_L"] + 10 * n)
    phase.burst(2, 0, 0, 0, 30, gap_grant(grant_b, symbols, G_MIN - 1), at=launches[1]["t_L"] + 10 * n)
    phase.burst(2, 0, 0, 0, 30, gap_grant(grant_b, symbols, G_MIN), at=launches[1]["t_L"] + 10 * n)

    # Channel 3: the carrier word changes between the loads, and the gain between the two windows. The gain write
    # lands in the model 5 clocks before B's first sample and on the chip from about 60 clocks earlier, which is after
    # A's last sample at any crossing time up to MODEL_LAG.
    symbols = burst_symbols(phase, 3, 0, 40)
    phase.burst(3, 0, 0, 0, 40, grant0 + 3)
    phase.burst(3, 0, 1, 0, 40, gap_grant(grant0 + 3, symbols, G_MIN))
    phase.run()
    launches = launches_of(phase, 3)
    phase.config(3, CARRIER[mode], carrier_word(47.5 if mode == "A" else 37.25, mode), at=launches[0]["t_L"] + 10 * n)
    (_, last_a), (first_b, _) = window_range(phase, 3)
    assert first_b - last_a == (G_MIN + 1 - SPAN) * n + 1
    phase.config(3, CHANNEL_GAIN, 1700, at=first_b - 5 - MODEL_LAG)

    phase.run()
    assert [round(gap, 3) for gap in launch_gaps(phase, 0)] == [G_MIN] * 3
    assert launch_gaps(phase, 1) == [G_MIN, 16, G_MIN] and launch_gaps(phase, 3) == [G_MIN]
    assert [(e["channel"], e["reason"]) for e in drops_of(phase)] == [(2, "gap"), (2, "gap")]
    steps = launch_gaps(phase, 2)
    assert len(steps) == 2 and G_MIN - 1 < steps[0] < G_MIN and G_MIN < steps[1] < G_MIN + 1, steps
    print(f"  {name}: advances {base_advance}, {up}, {base_advance}; gaps {steps[0]:.3f} and {steps[1]:.3f} symbols")
    phase.finish()


def case_pairs():
    case = Case("pairs", 203)
    differences_phase(case, "differences_a", "A", 250000, True)
    case.rate(1)
    differences_phase(case, "differences_b", "B", 270000, False)
    case.rate(0)
    case.write()


def end_phase(case, name, mode, start, preamble, count, first, cut=False):
    """On channels 0, 1 and 2, B at g_min - 1, g_min and g_min + 1 after A, counted from A's end. With cut, A's last
    words arrive only after its window, so an underrun cuts it, and B is on the other queue."""
    ts = ticks(start, count, mode)
    phase = case.phase(name, mode, ts)
    profiles = {channel: [profile_word(QAM16, 1, preamble, 30 + 700 * channel), profile_word(QPSK, 0, 8, 2000)]
                for channel in range(4)}
    if first:
        configure(phase, profiles=profiles)
        phase.top_config(top_gain_word(210, 19))
    else:
        for channel in range(4):
            phase.config(channel, PROFILE_BASE, profiles[channel])
    payload = 60
    late = {}
    for channel, gap in enumerate((G_MIN - 1, G_MIN, G_MIN + 1)):
        grant = start + 40 + 2 * channel
        if cut:
            words = random_words(500 + channel, payload_words_needed(profiles[channel][0], payload))
            sent = 3
            phase.descriptor(channel, 0, 0, 0, payload, grant)
            phase.payload(channel, 0, words[:sent])
            late[channel] = words[sent:]
            end_symbol = preamble + sent * 32 // 4
            phase.burst(channel, 1, 1, 1, 20, gap_grant(grant, end_symbol + 1, gap))
        else:
            phase.burst(channel, 0, 0, 0, payload, grant)
            phase.burst(channel, 0, 1, 1, 20, gap_grant(grant, preamble + payload, gap))
    phase.run()
    for channel in range(3):
        expected = [] if channel == 0 else [G_MIN + channel - 1 + (1 if cut else 0)]
        assert launch_gaps(phase, channel) == expected, (channel, launch_gaps(phase, channel))
    assert [(e["channel"], e["reason"]) for e in drops_of(phase)] == [(0, "gap")]
    if cut:
        assert sorted(e["channel"] for e in phase.events("underrun")) == [0, 1, 2]
        for channel, words in late.items():
            (_, last), = window_range(phase, channel)[:1]
            phase.payload(channel, 0, words, at=last + 50, model=False)
        assert all(e["kind"] == "cut" for e in phase.events("end") if e["burst"] in
                   {launches_of(phase, c)[0]["burst"] for c in range(3)})
    phase.finish()


def case_g1_end_strobe():
    case = Case("g1_end_strobe", 204)
    end_phase(case, "preamble_0_a", "A", 280000, 0, 4200, True)
    end_phase(case, "preamble_768_a", "A", 282000, 768, 26500, False)
    end_phase(case, "cut_a", "A", 300000, 8, 4200, False, cut=True)
    case.rate(1)
    end_phase(case, "preamble_0_b", "B", 310000, 0, 4000, False)
    end_phase(case, "preamble_768_b", "B", 312000, 768, 23500, False)
    case.rate(0)
    case.write()


def case_g2_skips():
    """A long QPSK burst on queue 0 of channel 0 and on queue 1 of channel 1. At its first, middle and last payload word
    six later grants on each channel are dropped, on both queues: two in the past, two due before a gap of g_min could
    follow A, and two while the warning is high. The drops on A's own queue wait until A stops, so A sends its own
    words with no underrun, and the next burst on each queue sends its own words."""
    case = Case("g2_skips", 205)
    start = 330000
    ts = ticks(start, 16500, "A")
    n = N["A"]
    phase = case.phase("skips_behind_a", "A", ts)
    preamble = 8
    payload = 24 * 16
    profiles = {channel: [profile_word(QPSK, 0, preamble, 400 * channel), profile_word(QAM16, 0, 0, 0)]
                for channel in range(4)}
    configure(phase, profiles=profiles)
    phase.top_config(top_gain_word(240, 45))
    symbols = preamble + payload
    grant = start + 40
    for channel in (0, 1):
        phase.burst(channel, channel, 0, 0, payload, grant + channel)
    phase.run()
    t_launch = {channel: launches_of(phase, channel)[0]["t_L"] for channel in (0, 1)}
    assert t_launch[1] > t_launch[0]

    # The six drops at each word: two past grants and two due too soon, released together, and two while the warning
    # is high, released 150 clocks later
    seed = 600
    at = 0
    for word in (0, 12, 23):
        first_slot = t_launch[0] + 2 + (preamble + 16 * word) * n
        at = first_slot - 40
        soon = ts[at + 230] + 1 + -(-fixed_latency(SPAN, n) * 2 // n)
        for channel in (0, 1):
            for queue in (0, 1):
                phase.descriptor(channel, queue, 0, 1, 24, start - 1000, at=at)
                phase.payload(channel, queue, random_words(seed, 3))
                seed += 1
            for queue in (0, 1):
                phase.descriptor(channel, queue, 0, 1, 24, soon, at=at)
                phase.payload(channel, queue, random_words(seed, 3))
                seed += 1
        phase.warning(at + 150, at + 400)
        for channel in (0, 1):
            for queue in (0, 1):
                phase.descriptor(channel, queue, 1, 1, 24, ts[at + 2000], at=at + 150)
                phase.payload(channel, queue, random_words(seed, 3))
                seed += 1
        assert at + 400 < first_slot + 16 * n

    # C on A's queue at g_min after A, then D on the other queue at g_min after C, both sent after the last warning
    for channel in (0, 1):
        grant_c = gap_grant(grant + channel, symbols, G_MIN)
        phase.burst(channel, channel, 1, 1, 40, grant_c, at=at + 420)
        phase.burst(channel, 1 - channel, 0, 1, 40, gap_grant(grant_c, 40, G_MIN), at=at + 420)
    phase.run()
    for channel in (0, 1):
        reasons = sorted(e["reason"] for e in drops_of(phase, channel))
        assert reasons == ["far"] * 6 + ["gap"] * 6 + ["warning"] * 6, reasons
        assert launch_gaps(phase, channel) == [G_MIN, G_MIN]
    assert not phase.events("underrun")
    phase.finish()
    discards_at_refills(case)
    case.write()


def discards_at_refills(case):
    """Drops whose discard reaches burst control in the clock before a preamble refill of the burst on air, so that the
    discard's profile read waits a clock for the refill's read of u_cfgram. On every channel A sends 72 preamble
    symbols from a word boundary, with refills after symbols 15, 31, 47 and 63. A discard from the tick edge
    t_L + 1 + jN reaches burst control with the slot of symbol j, so A is launched where those edges are tick edges.
    Four descriptors wait behind A, and a one-edge warning at each of those edges drops the head, whose modulation
    differs from that of the descriptor behind it. Two drops are on A's queue and two on the other, and B and C, one on
    each queue, must then send their own words."""
    start = 340000
    n = N["A"]
    ts = ticks(start, 7400, "A")
    fines = fine_counts(ts)
    phase = case.phase("discards_at_refills", "A", ts)
    preamble = 72
    refills = (15, 31, 47, 63)
    drop_symbols = 64
    drop_profiles = (profile_word(QPSK, 0, 0, 0), profile_word(QAM64, 0, 0, 0))
    send_profile = profile_word(QAM32, 1, 8, 2400)

    # Channels 0 and 1 drop QPSK first and channels 2 and 3 64-QAM first, then the modulations alternate
    orders = {}
    for channel in range(4):
        first = channel >> 1
        orders[channel] = (first, 1 - first, first, 1 - first)

    # A's preamble starts at a word whose next four words, taken as a profile word, would count other words than the
    # profile of the drop at each refill, so that a discard that read the refill's word would skip the wrong count
    offsets = {}
    for channel in range(4):
        word = next(index for index in range(8 * channel + 1, 180)
                    if all(payload_words_needed(case.preamble[index + 1 + i], drop_symbols)
                           != payload_words_needed(drop_profiles[orders[channel][i]], drop_symbols) for i in range(4)))
        offsets[channel] = 16 * word

    # A's launch, so that the slots before the four refills follow tick edges by two clocks
    first_hit = 620
    while ts[first_hit] == ts[first_hit - 1]:
        first_hit += 1
    launch_a = first_hit - 1 - refills[0] * n
    hits = [launch_a + 1 + symbol * n for symbol in refills]
    assert all(ts[k] != ts[k - 1] for k in hits)
    grant_a, advance = aim(ts, fines, launch_a, "A")
    for channel in range(4):
        phase.config(channel, PROFILE_BASE + 4, [profile_word(QAM16, channel & 1, preamble, offsets[channel]),
                                                 *drop_profiles, send_profile])
        phase.config(channel, TIMING_ADVANCE, advance)

    # A, the four drops, B on A's queue and C on the other, in scheduler order. The scheduler holds three a channel,
    # so the later ones follow the drops.
    payload_a = 24
    payload_b = 40
    grant_b = gap_grant(grant_a, preamble + payload_a, G_MIN)
    grant_c = gap_grant(grant_b, 8 + payload_b, G_MIN)
    for channel in range(4):
        queue = channel & 1
        phase.burst(channel, queue, channel & 1, 4, payload_a, grant_a)
        for index, profile in enumerate(orders[channel]):
            at = None if index < 2 else hits[index - 2] + 40
            phase.burst(channel, queue ^ (index & 1), index & 1, 5 + profile, drop_symbols, grant_b, at=at)
        phase.burst(channel, queue, 1 - (channel & 1), 7, payload_b, grant_b, at=hits[2] + 40)
        phase.burst(channel, 1 - queue, channel & 1, 7, payload_b, grant_c, at=hits[3] + 40)
    for hit in hits:
        phase.warning(hit, hit)
    phase.run()
    assert [e["t_L"] for e in phase.events("launch")][:4] == [launch_a] * 4
    drops = sorted((e["edge"], e["reason"]) for e in drops_of(phase))
    assert drops == sorted((hit, "warning") for hit in hits for _ in range(4)), drops
    for channel in range(4):
        assert launch_gaps(phase, channel) == [G_MIN, G_MIN], launch_gaps(phase, channel)
    assert not phase.events("underrun")
    phase.finish()


def sweep_phase(case, name, mode, length, offsets, start, first):
    """Each fault reaches four pairs at g_min, one per channel, whose later launch edge t_LB lies offset clocks after
    the fault's first sample. Each channel's timing advance is set for its pair, so t_LB is exact."""
    n = N[mode]
    profile = profile_word(QAM16, 0, 4, 900)
    payload = 12
    symbols = 4 + payload
    events = [offsets[index:index + 4] for index in range(0, len(offsets), 4)]
    period = 150 + (symbols + G_MIN) * n + max(offsets) + 40 + length + 250
    count = 400 + period * len(events)
    ts = ticks(start, count, mode)
    fines = fine_counts(ts)
    phase = case.phase(name, mode, ts)
    if first:
        configure(phase, profiles={channel: [profile] for channel in range(4)})
        phase.top_config(top_gain_word(220, 50))
    else:
        for channel in range(4):
            phase.config(channel, PROFILE_BASE, profile)
    targets = []
    for index, event in enumerate(events):
        at = 100 + period * index
        fault_first = at + 150 + (symbols + G_MIN) * n + max(offsets) + 40
        phase.fault(fault_first, fault_first + length - 1)
        for channel, offset in enumerate(event):
            grant_b, advance = aim(ts, fines, fault_first - offset, mode)
            grant_a = (grant_b - 2 * (symbols + G_MIN)) & 0xFFFFFFFF
            phase.config(channel, TIMING_ADVANCE, advance, at=at)
            phase.burst(channel, 0, channel & 1, 0, payload, grant_a, at=at)
            phase.burst(channel, 1, 1 - (channel & 1), 0, payload, grant_b, at=at)
            targets.append((channel, fault_first - offset, offset))
    phase.run()

    # Every later burst is launched at its target, or dropped there when its launch edge falls in the fault
    launched = {(e["channel"], e["t_L"]) for e in phase.events("launch")}
    cancelled = {(e["channel"], e["edge"]) for e in drops_of(phase) if e["reason"] == "fault"}
    for channel, target, offset in targets:
        assert ((channel, target) in cancelled) == (offset <= 0), (channel, target, offset)
        assert ((channel, target) in launched) == (offset > 0), (channel, target, offset)
        assert (channel, target - (symbols + G_MIN) * n) in launched
    assert len(drops_of(phase)) == sum(1 for _, _, offset in targets if offset <= 0)
    opened = sum(1 for e in phase.events("window_close") if e["samples"] > 0)
    print(f"  {name}: {len(targets)} pairs, {len(phase.events('abort'))} windows aborted, {opened} windows with samples")
    phase.finish()


def end_grant(ts, end, mode, low, high):
    """A grant and timing advance for a burst that reaches the scheduler from edge end + 8 on, with R + 64 e between
    low and high at every tick edge of the 150 clocks after that, e counted from end."""
    edges = [k for k in range(end + 8, end + 158) if ts[k] != ts[k - 1]]
    for grant in range(ts[end] + 1, ts[end] + 200):
        for advance in range(0, 400):
            advance_q = (27 * advance) // 8 if mode == "A" else 3 * advance
            values = [remaining(grant, ts[k], 0, 0, mode) - advance_q + 64 * (k - end) for k in edges]
            if max(values) < low:
                break
            if min(values) >= low and max(values) <= high:
                return grant, advance
    raise ValueError(f"no grant after the end at edge {end}")


def fine_sweep_phase(case, name, mode, start, offsets):
    """Faults of 50 clocks in one-clock steps around the one whose abort limit runs out in the clock of B's ramp
    restart, so that B never opens and ends on its closed window. C on the same channel and on A's queue then reaches
    the scheduler after B's end with R + 64 e just under 64 T (dropped) or just over it (kept), so a clock's error in
    B's end shows as a wrong drop. C's grant depends on B's end, so a first model run finds the ends, and the phase is
    then built again with every payload in the order that the MAC sends it."""
    n = N[mode]
    t_gap = 64 * gap_clocks(n)
    profile = profile_word(QAM16, 0, 4, 900)
    payload_a = 2
    payload_b = 8
    symbols_a = 4 + payload_a
    items = [(offset, keep) for offset in offsets for keep in (False, True)]
    events = [items[index:index + 4] for index in range(0, len(items), 4)]
    fault_at = 150 + (symbols_a + G_MIN) * n + max(offsets) + 40
    period = fault_at + 2 * gap_clocks(n) + 6 * n
    count = 400 + period * len(events)
    ts = ticks(start, count, mode)
    fines = fine_counts(ts)

    def build(owner, ends):
        phase = owner.phase(name, mode, ts)
        for channel in range(4):
            phase.config(channel, PROFILE_BASE, profile)
        targets = []
        for index, event in enumerate(events):
            at = 100 + period * index
            fault_first = at + fault_at
            phase.fault(fault_first, fault_first + 49)
            chosen = []
            for channel, (offset, keep) in enumerate(event):
                grant_b, advance = aim(ts, fines, fault_first - offset, mode)
                grant_a = (grant_b - 2 * (symbols_a + G_MIN)) & 0xFFFFFFFF
                phase.config(channel, TIMING_ADVANCE, advance, at=at)
                phase.burst(channel, 0, channel & 1, 0, payload_a, grant_a, at=at)
                phase.burst(channel, 1, 1 - (channel & 1), 0, payload_b, grant_b, at=at)
                chosen.append((channel, fault_first - offset, grant_b, keep))
            targets.extend(chosen)
            if ends is None:
                continue

            # C behind B's end, with its own timing advance written after B's launch
            for channel, launch_b, grant_b, keep in chosen:
                end = ends[(channel, grant_b)]
                low, high = (t_gap + 12, t_gap + 56) if keep else (t_gap - 100, t_gap - 28)
                grant_c, advance = end_grant(ts, end, mode, low, high)
                assert end + 8 < at + period
                phase.config(channel, TIMING_ADVANCE, advance, at=launch_b + 20)
                phase.burst(channel, 0, 1, 0, payload_a, grant_c, at=end + 8)
        phase.run()
        return phase, targets

    # B's ends from a scratch copy of the case
    scratch = Case(case.name, 0)
    for field in ("cfgram", "registers", "top_gain", "rate_sel"):
        setattr(scratch, field, copy.deepcopy(getattr(case, field)))
    trial, targets = build(scratch, None)
    found = {(e["channel"], e["grant"]): e for e in trial.events("end")}
    ends = {}
    for channel, _, grant_b, _ in targets:
        end = found[(channel, grant_b)]
        assert end["kind"] == "abort", end
        ends[(channel, grant_b)] = end["edge"]
    phase, targets = build(case, ends)

    # B never opens, and C is dropped by the gap rule or kept as planned
    assert {(e["channel"], e["grant"]): e["edge"] for e in phase.events("end") if (e["channel"], e["grant"]) in ends} \
        == ends
    launched = {(e["channel"], e["grant"]) for e in phase.events("launch")}
    dropped = {(e["channel"], e["grant"]) for e in drops_of(phase) if e["reason"] == "gap"}
    closes = {e["burst"]: e for e in phase.events("window_close")}
    for channel, launch_b, grant_b, keep in targets:
        b = next(e for e in launches_of(phase, channel) if e["t_L"] == launch_b)
        assert closes[b["burst"]]["samples"] == 0
        c = min((e for e in phase.events("load") + drops_of(phase)
                 if e["channel"] == channel and e["edge"] > launch_b), key=lambda e: e["edge"])
        assert ((channel, c["grant"]) in launched) == keep and ((channel, c["grant"]) in dropped) == (not keep), c
    assert len(drops_of(phase)) == sum(1 for item in targets if not item[3])
    assert not phase.events("underrun")
    print(f"  {name}: {len(targets)} pairs, C kept behind {sum(1 for item in targets if item[3])}")
    phase.finish()


def sweep_case(name, mode, seed, start):
    case = Case(name, seed)
    offsets = list(range(-20, 241, 10)) + [245]
    if mode == "B":
        case.rate(1)
    sweep_phase(case, f"fault_50_{mode.lower()}", mode, 50, offsets, start, True)
    sweep_phase(case, f"fault_300_{mode.lower()}", mode, 300, offsets, start + 2000, False)

    # One-clock steps where B's pending limit runs out next to its ramp restart, 7N + 9 clocks after t_LB
    restart = 7 * N[mode] + 9 - 67
    fine = list(range(restart - 8, restart + 8))
    fine_sweep_phase(case, f"fault_50_fine_{mode.lower()}", mode, start + 4000, fine)
    sweep_phase(case, f"fault_300_fine_{mode.lower()}", mode, 300, fine, start + 6000, False)
    if mode == "B":
        case.rate(0)
    case.write()


def case_g3_fault_sweep_a():
    sweep_case("g3_fault_sweep_a", "A", 206, 350000)


def case_g3_fault_sweep_b():
    sweep_case("g3_fault_sweep_b", "B", 207, 360000)


def loaded_fault_phase(case, name, mode, start, first):
    """B loaded behind A at g_min on channels 0 to 2, with launch edges one clock after, at and one clock before the
    last fault sample: sent, dropped, dropped."""
    n = N[mode]
    ts = ticks(start, 3200, mode)
    fines = fine_counts(ts)
    phase = case.phase(name, mode, ts)
    profile = profile_word(QPSK, 1, 8, 333)
    if first:
        configure(phase, profiles={channel: [profile] for channel in range(4)})
        phase.top_config(top_gain_word(200, 12))
    else:
        for channel in range(4):
            phase.config(channel, PROFILE_BASE, profile)
    payload = 20
    symbols = 8 + payload
    fault_last = 150 + (symbols + G_MIN) * n + 100
    phase.fault(fault_last - 59, fault_last)
    for channel, offset in enumerate((1, 0, -1)):
        grant_b, advance = aim(ts, fines, fault_last + offset, mode)
        phase.config(channel, TIMING_ADVANCE, advance, at=0)
        phase.burst(channel, 0, 0, 0, payload, (grant_b - 2 * (symbols + G_MIN)) & 0xFFFFFFFF, at=0)
        phase.burst(channel, 1, 1, 0, payload, grant_b, at=0)
    phase.run()
    loads = [e for e in phase.events("load") if e["channel"] < 3]
    assert len(loads) == 6 and max(e["edge"] for e in loads) < fault_last - 59
    assert sorted((e["channel"], e["edge"]) for e in drops_of(phase)) == [(1, fault_last), (2, fault_last - 1)]
    assert launches_of(phase, 0)[1]["t_L"] == fault_last + 1
    phase.finish()


def case_g5_loaded_fault():
    case = Case("g5_loaded_fault", 208)
    loaded_fault_phase(case, "fault_end_a", "A", 370000, True)
    case.rate(1)
    loaded_fault_phase(case, "fault_end_b", "B", 372000, False)
    case.rate(0)
    case.write()


def case_underrun_pair():
    """A cut by an underrun with B behind it at g_min from the cut: on channel 0 B is on A's queue, behind A's late
    words, which are skipped as they arrive; on channel 1 B is on the other queue. A third burst on A's queue then
    sends its own words behind A's late words. The model takes a burst's words at its load, so it keeps A's words in
    a queue of their own, and every burst gets the same words as on the chip."""
    case = Case("underrun_pair", 209)
    start = 380000
    ts = ticks(start, 8600, "A")
    phase = case.phase("cut_then_b", "A", ts)
    profiles = {channel: [profile_word(QAM64, 0, 16, 50 * channel), profile_word(QAM8, 1, 8, 600)]
                for channel in range(4)}
    configure(phase, profiles=profiles)
    phase.top_config(top_gain_word(230, 9))
    block = phase.block
    payload = 160
    sent = 11
    late = {}
    later = {}
    for channel in (0, 1):
        grant = start + 40 + channel
        words = random_words(700 + channel, payload_words_needed(profiles[channel][0], payload))
        late[channel] = words[sent:]
        end_symbol = 16 + sent * 32 // 6
        grant_b = gap_grant(grant, end_symbol + 1, G_MIN)
        grant_c = gap_grant(grant_b, 8 + 90, G_MIN)
        words_b = random_words(710 + channel, payload_words_needed(profiles[channel][1], 90))
        words_c = random_words(720 + channel, payload_words_needed(profiles[channel][1], 50))
        later[channel] = (words_b, words_c)

        # On the chip: A, B and C on queues 0, channel and 0. In the model: A on queue 1, B and C on queue 0.
        phase.descriptor(channel, 0, 0, 0, payload, grant, model=False)
        phase.descriptor(channel, channel, 1, 1, 90, grant_b, model=False)
        phase.descriptor(channel, 0, 0, 1, 50, grant_c, model=False)
        block.descriptor(0, channel, 1, 0, 0, payload, grant)
        block.descriptor(0, channel, 0, 1, 1, 90, grant_b)
        block.descriptor(0, channel, 0, 0, 1, 50, grant_c)
        phase.payload(channel, 0, words[:sent], model=False)
        block.payload(channel, 1, words[:sent])
        block.payload(channel, 0, words_b + words_c)
    phase.run()

    # Channel 0 sends A's late words, B's and C's right after A's end. Channel 1 sends B's words at once, and A's late
    # words and C's after A's window.
    end_a = next(e["edge"] for e in phase.events("end") if e["channel"] == 0)
    (_, last), = window_range(phase, 1)[:1]
    phase.payload(0, 0, late[0] + later[0][0] + later[0][1], at=end_a + 20, model=False)
    phase.payload(1, 1, later[1][0], model=False)
    phase.payload(1, 0, late[1] + later[1][1], at=last + 50, model=False)
    phase.run()
    for channel in (0, 1):
        assert launch_gaps(phase, channel) == [G_MIN + 1, G_MIN], launch_gaps(phase, channel)
    assert sorted(e["channel"] for e in phase.events("underrun")) == [0, 1] and not drops_of(phase)
    phase.finish()
    case.write()


def case_warning_pair():
    """On channel 0 B waits behind A and is dropped when the warning rises, and B2, sent after the warning, goes at
    g = 16. On channel 1 B is loaded before the warning rises and launches under it. Channel 2's
    burst is on air through the warning."""
    case = Case("warning_pair", 210)
    start = 390000
    ts = ticks(start, 5200, "A")
    phase = case.phase("warning_behind_a", "A", ts)
    configure(phase, profiles=pair_profiles(QAM32, 8))
    phase.top_config(top_gain_word(215, 27))
    payload = 50
    symbols = 8 + payload
    grants = {0: start + 60, 1: start + 44, 2: start + 40}
    phase.burst(0, 0, 0, 0, payload, grants[0])
    phase.burst(1, 0, 0, 0, payload, grants[1])
    phase.burst(2, 0, 0, 0, 150, grants[2])
    phase.burst(0, 1, 1, 1, 30, gap_grant(grants[0], symbols, G_MIN))
    phase.burst(1, 1, 1, 1, 30, gap_grant(grants[1], symbols, G_MIN))
    phase.run()
    ends = {channel: [e["edge"] for e in phase.events("end") if e["channel"] == channel][0] for channel in (0, 1)}
    launches = launches_of(phase, 1)
    warning_first = ends[0] - 100
    warning_last = launches[1]["t_L"] + 150
    phase.warning(warning_first, warning_last)
    phase.burst(0, 1, 0, 1, 30, gap_grant(grants[0], symbols, 16), at=warning_last + 10)
    phase.run()
    assert [(e["channel"], e["reason"]) for e in drops_of(phase)] == [(0, "warning")]
    assert warning_first <= drops_of(phase)[0]["edge"] < ends[0]
    loads = [e for e in phase.events("load") if e["channel"] == 1]
    assert loads[1]["edge"] < warning_first
    assert launch_gaps(phase, 0) == [16] and launch_gaps(phase, 1) == [G_MIN]
    assert warning_first < launches_of(phase, 1)[1]["t_L"] < warning_last
    (first, last), = window_range(phase, 2)
    assert first < warning_first and last > warning_last
    phase.finish()
    case.write()


def case_reset_mac_pair():
    """MAC resets with one burst on air and one loaded. A loaded burst sends its preamble and is cut at its first
    payload symbol, so no payload word of it is on air. The first phase has them on two channels, and releases 1.0 to
    1.2 fail it (they send the words that the set-up fetched). The second has them on one channel, with a burst in
    its payload and one in its preamble beside them. The last two hold the reset across the launch edges of loaded
    bursts, which must still launch at their time."""
    case = Case("reset_mac_pair", 211)
    start = 400000
    ts = ticks(start, 5000, "A")
    n = N["A"]
    phase = case.phase("loaded_on_other_channel", "A", ts)
    profiles = {channel: [profile_word(QAM16, 0, 8, 60 * channel), profile_word(QPSK, 1, 8, 1000 + 90 * channel),
                          profile_word(QAM64, 0, 32, 2000)] for channel in range(4)}
    configure(phase, profiles=profiles)
    phase.top_config(top_gain_word(200, 18))
    phase.burst(0, 0, 0, 0, 40, start + 40)
    phase.run()
    (_, last), = window_range(phase, 0)
    end_a = phase.events("end")[0]["edge"]
    reset_edge = end_a + 150
    assert last - DAC_AFTER_RAMP > reset_edge + 50

    # B on channel 1, 64 QPSK symbols in four words, loaded well before the reset and launched after it
    phase.burst(1, 1, 1, 1, 64, ts[reset_edge + 300] + 40 + 30)
    phase.mac_reset(reset_edge, 5, model=True)
    phase.run()
    loads = [e for e in phase.events("load") if e["channel"] == 1]
    launches = launches_of(phase, 1)
    assert loads[0]["edge"] < reset_edge - 500 and launches[0]["t_L"] > reset_edge + 200
    assert launches[0]["symbols"] == 8 and [e["channel"] for e in phase.events("underrun")] == [1]
    phase.finish()

    # Channel 0: A past its end and B loaded behind it at g_min. Channel 2: a burst in its payload, cut at the next
    # payload symbol, half a symbol after the reset reaches the partition. Channel 3: a burst in its preamble.
    ts = ticks(start + 1000, 5000, "A")
    fines = fine_counts(ts)
    phase = case.phase("loaded_behind_a", "A", ts)
    grant = start + 1040
    symbols = burst_symbols(phase, 0, 0, 40)
    phase.burst(0, 0, 0, 0, 40, grant)
    phase.burst(0, 0, 1, 1, 64, gap_grant(grant, symbols, G_MIN))
    phase.run()
    end_a = next(e["edge"] for e in phase.events("end") if e["channel"] == 0)
    load_b = [e for e in phase.events("load") if e["channel"] == 0][1]["edge"]
    reset_edge = end_a + 100
    assert load_b < reset_edge - 40 and launches_of(phase, 0)[1]["t_L"] > reset_edge + 100
    clear = reset_edge + CLEAR_LAG
    launch_2 = clear - 2 - (8 + 20) * n - n // 2
    grant_2, advance_2 = aim(ts, fines, launch_2, "A")
    phase.config(2, TIMING_ADVANCE, advance_2)
    phase.burst(2, 1, 0, 0, 60, grant_2)
    grant_3, advance_3 = aim(ts, fines, clear - 10 * n, "A")
    phase.config(3, TIMING_ADVANCE, advance_3)
    phase.burst(3, 0, 1, 2, 30, grant_3)
    phase.mac_reset(reset_edge, 5, model=True)
    phase.run()
    cuts = {e["channel"]: e["symbol"] for e in phase.events("underrun")}
    assert cuts == {0: 8, 2: 8 + 21, 3: 32}, cuts
    assert launch_gaps(phase, 0) == [G_MIN]

    # The cut in channel 2's payload toggles its underrun bit close to the reset, inside the bench's blind time, so
    # only its level is checked. What a MAC reset leaves in a toggle level that was 1 before it is not specified
    # (channel 1's underrun bit).
    case.underrun_level[2] ^= 1
    phase.finish(underruns=[1, 0, -1, 1], levels=(0xDF, None))

    # Channel 3 alone, loaded at edge 540 and due at 1050, with a reset of 32 clk_mac cycles from 36 clocks before
    launches_in_mac_reset(case, "launch_in_mac_reset", start + 2000, 3300, 540, (1014, 44),
                          {3: (1050, profile_word(QAM64, 0, 14, 700))})

    # All four, due 40 to 2 clocks after the reset asserts, in one reset of 80 clk_mac cycles
    profiles = (profile_word(QAM16, 0, 10, 150), profile_word(QPSK, 1, 12, 420), profile_word(QAM8, 0, 9, 900),
                profile_word(QAM64, 0, 14, 700))
    launches = {channel: (700 + offset, profiles[channel]) for channel, offset in enumerate((40, 27, 14, 2))}
    launches_in_mac_reset(case, "launches_in_long_mac_reset", start + 3000, 3000, 200, (700, 110), launches)
    case.write()


def launches_in_mac_reset(case, name, start, count, load, reset, launches):
    """Bursts loaded at edge load and due while rst_mac_n is low, launches holding {channel: (launch edge, profile
    word)}. Each must launch at its edge with mu from R there, send its preamble and be cut at its first payload
    symbol, however long the reset. A burst per channel then follows the reset."""
    reset_edge, reset_length = reset
    released = reset_edge + reset_length
    ts = hold(ticks(start, count, "A"), 0, load)
    fines = fine_counts(ts)
    phase = case.phase(name, "A", ts)
    due = {}
    for channel, (launch, profile) in launches.items():
        grant, advance = aim(ts, fines, launch, "A")
        phase.config(channel, PROFILE_BASE + 3, profile)
        phase.config(channel, TIMING_ADVANCE, advance)
        phase.burst(channel, channel & 1, 1, 3, 60, grant)
        due[channel] = (launch, remaining(grant, ts[launch], fines[launch], advance, "A"))

    # The reset empties the queues, and the MAC sends the next bursts once it has ended
    phase.mac_reset(reset_edge, reset_length, model=True)
    for channel in range(4):
        phase.burst(channel, 0, 0, channel & 1, 24, ts[released + 600] + 30 + 2 * channel, at=released)
    phase.run()
    assert [(e["channel"], e["edge"]) for e in phase.events("load")][:len(launches)] == [
        (channel, load) for channel in sorted(launches)]
    held = {e["channel"]: (e["t_L"], e["R"]) for e in phase.events("launch") if e["t_L"] < released}
    assert held == due, held
    spanned = [k for launch, _ in due.values() for k in range(launch - 1, launch + 2)]
    assert all(not phase.bits[k] >> BIT_RST_MAC & 1 for k in spanned)
    cuts = {e["channel"]: e["symbol"] for e in phase.events("underrun")}
    assert cuts == {channel: (profile >> 4) & 0x3FF for channel, (_, profile) in launches.items()}, cuts
    assert len(phase.events("launch")) == len(launches) + 4 and not drops_of(phase)

    # The reset clears the toggles, and each cut toggles its underrun bit once after the reset
    case.drop_level = [0] * 4
    case.underrun_level = [0] * 4
    phase.finish()


def case_reset_core_pair():
    """A core reset with A on air and B loaded behind it on channel 0, a burst in its payload on channel 1 and one in
    its preamble on channel 2. Everything stops at once, and after the reset the MAC sends the registers and a pair at
    g_min again, in the first cycle that mac_ready allows."""
    case = Case("reset_core_pair", 212)
    start = 410000
    ts = ticks(start, 6000, "A")
    phase = case.phase("core_reset_with_b_loaded", "A", ts)
    configure(phase, profiles=pair_profiles(QAM16, 16))
    phase.top_config(top_gain_word(205, 23))
    grant = start + 40
    symbols = burst_symbols(phase, 0, 0, 40)
    phase.burst(0, 0, 0, 0, 40, grant)
    phase.burst(0, 1, 1, 1, 40, gap_grant(grant, symbols, G_MIN))
    phase.burst(1, 0, 1, 0, 200, grant + 20)
    phase.run()
    end_a = next(e["edge"] for e in phase.events("end") if e["channel"] == 0)
    reset_edge = end_a + 100
    phase.burst(2, 0, 0, 0, 60, ts[reset_edge - 450] + 40)
    phase.run()
    launch_2 = launches_of(phase, 2)[0]["t_L"]
    assert launch_2 < reset_edge < launch_2 + 16 * N["A"]
    assert launches_of(phase, 0)[1]["t_L"] > reset_edge + 100
    phase.core_reset(reset_edge, 40)

    settle = reset_edge + 600
    sent = reset_edge + 10
    phase.new_segment(settle)
    phase.segments[0].hi = reset_edge
    for channel in range(4):
        phase.config(channel, CARRIER["A"], carrier_word(14.0 + 5 * channel, "A"), at=sent)
        phase.config(channel, CHANNEL_GAIN, 1400, at=sent)
        phase.config(channel, TIMING_ADVANCE, 10 * channel, at=sent)
    phase.top_config(top_gain_word(190, 8), at=sent)
    restart = ts[settle] + 10
    phase.burst(0, 1, 0, 0, 40, restart, at=sent)
    phase.burst(0, 0, 1, 1, 40, gap_grant(restart, symbols, G_MIN), at=sent)
    phase.run()
    assert len(phase.events("launch", 1)) == 2 and launch_gaps(phase, 0, 1) == [G_MIN]
    assert min(e["first_dac_cycle"] for e in phase.events("window_open", 1)) > settle
    phase.finish()
    case.write()


def case_rate_request():
    """A rate request while B is loaded behind A. Both are sent in mode A, the switch waits until B's window has
    closed, and pairs at g_min follow in mode B and again in mode A."""
    case = Case("rate_request", 213)
    start = 420000
    ts = ticks(start, 4400, "A")
    phase = case.phase("request_with_b_loaded", "A", ts)
    configure(phase, profiles=pair_profiles(QAM64, 8))
    phase.top_config(top_gain_word(185, 31))
    grant = start + 40
    symbols = burst_symbols(phase, 0, 0, 60)
    phase.burst(0, 0, 0, 0, 60, grant)
    phase.burst(0, 0, 1, 1, 40, gap_grant(grant, symbols, G_MIN))
    out = phase.run()
    load_b = [e for e in phase.events("load") if e["channel"] == 0][1]["edge"]
    launch_b = launches_of(phase, 0)[1]["t_L"]
    phase.rate_request(load_b + 60, 1)
    assert launch_b - load_b > 150
    end = last_en(out)
    phase.ts = hold(phase.ts, end, end + 60)
    phase.run()
    assert launch_gaps(phase, 0) == [G_MIN]
    phase.finish()

    case.rate(1)
    phase = case.phase("pair_in_b", "B", ticks(start + 5000, 3600, "B"))
    grant = start + 5040
    phase.burst(1, 1, 1, 0, 50, grant)
    phase.burst(1, 1, 0, 1, 30, gap_grant(grant, 8 + 50, G_MIN))
    phase.run()
    assert launch_gaps(phase, 1) == [G_MIN]
    phase.finish()

    case.rate(0)
    phase = case.phase("pair_back_in_a", "A", ticks(start + 9000, 3800, "A"))
    grant = start + 9040
    phase.burst(2, 0, 0, 0, 50, grant)
    phase.burst(2, 1, 1, 1, 30, gap_grant(grant, 8 + 50, G_MIN))
    phase.run()
    assert launch_gaps(phase, 2) == [G_MIN]
    phase.finish()
    case.write()


def case_ts_wrap():
    """Pairs whose grants lie either side of the timestamp's wrap through 2^32: g_min is sent, g_min - 1 dropped."""
    case = Case("ts_wrap", 214)
    ts = ticks(0xFFFFFF80, 4000, "A")
    phase = case.phase("pairs_across_wrap", "A", ts)
    configure(phase, profiles=pair_profiles(QAM16, 8))
    phase.top_config(top_gain_word(195, 14))
    for channel, gap in enumerate((G_MIN, G_MIN - 1, G_MIN)):
        grant = (0xFFFFFFC0 + 3 * channel) & 0xFFFFFFFF
        symbols = burst_symbols(phase, channel, 0, 24 + 4 * channel)
        grant_b = gap_grant(grant, symbols, gap)
        assert grant_b < grant
        phase.burst(channel, 0, channel & 1, 0, 24 + 4 * channel, grant)
        phase.burst(channel, 1, 1, 1, 20, grant_b)
    phase.run()
    assert [(e["channel"], e["reason"]) for e in drops_of(phase)] == [(1, "gap")]
    assert launch_gaps(phase, 0) == [G_MIN] and launch_gaps(phase, 2) == [G_MIN]
    assert any(e["grant"] < 0x100 for e in phase.events("launch"))
    phase.finish()
    case.write()


def min_gap_phase(case):
    """The same chain of five bursts at g_min on all four channels, so that afe_en shows each gap, from which the bench
    prints FIGURE min_gap_symbols."""
    n = N["A"]
    start = 9000
    ts = ticks(start, 10200, "A")
    phase = case.phase("chains_at_min_gap", "A", ts)
    payload = 48
    for channel in range(4):
        phase.config(channel, PROFILE_BASE + 2, profile_word(QAM64, channel & 1, 8, 200 * channel))
    symbols = 8 + payload
    for channel in range(4):
        grant = start + 40
        for index in range(5):
            phase.burst(channel, index & 1, channel & 1, 2, payload, grant, at=None if index < 3 else 2000)
            grant = gap_grant(grant, symbols, G_MIN)
    out = phase.run()
    assert min_gap_symbols(out) == G_MIN and not drops_of(phase)
    phase.armed.append(f"gap 0 {phase.count} {n} {SPAN} {G_MIN}")
    phase.finish(workload=True)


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
    "back_to_back": case_back_to_back,
    "chains": case_chains,
    "pairs": case_pairs,
    "g1_end_strobe": case_g1_end_strobe,
    "g2_skips": case_g2_skips,
    "g3_fault_sweep_a": case_g3_fault_sweep_a,
    "g3_fault_sweep_b": case_g3_fault_sweep_b,
    "g5_loaded_fault": case_g5_loaded_fault,
    "underrun_pair": case_underrun_pair,
    "warning_pair": case_warning_pair,
    "reset_mac_pair": case_reset_mac_pair,
    "reset_core_pair": case_reset_core_pair,
    "rate_request": case_rate_request,
    "ts_wrap": case_ts_wrap,
    "chains_shortest": case_chains_shortest,
}


# Bench runs, each a comma list of cases that one simulation takes in turn, since sign-off allows twelve runs. A
# case that stops the scan clock comes first in its run.
RUNS = [
    "workload",
    "mode_b,back_to_back",
    "chains",
    "g1_end_strobe,ts_wrap",
    "pairs,modulations",
    "config_during_burst,g2_skips",
    "fault,g5_loaded_fault,warning_pair",
    "g3_fault_sweep_a,g3_fault_sweep_b",
    "reset_core,reset_core_pair,reset_mac",
    "reset_mac_pair,underrun_pair,late_grants",
    "rate_change,rate_request,gain_step",
    "scan_clock_stopped,ta_sweep,chains_shortest",
]

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args()
    failed = []
    for name in args.names or ALL:
        try:
            ALL[name]()
        except AssertionError:
            traceback.print_exc()
            print(f"{name}: the model does not give the outcome that the case states, so it was not written")
            failed.append(name)
    if failed:
        print(f"not written: {' '.join(failed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
