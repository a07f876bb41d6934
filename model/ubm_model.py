#!/usr/bin/env python3
"""Bit-exact reference model of Vashkari-UBM at the core-clock edge level.

Edge k is the k-th rising edge of the core clock, and cycle k is the clock
cycle after it. A register written at edge k holds its new value in cycle k,
and logic that decides at edge k sees the values of cycle k - 1.
"""

import argparse
import cmath
import math
import random
import sys

from rrc_tables import MODE_N, RRC, rrc_pulse, sine_cosine

# Symbol mapping
BITS_PER_SYMBOL = (2, 3, 4, 5, 6)
CONSTELLATION_SCALE = (512, 296, 229, 162, 112)
POINTS_32QAM = ((1, 1), (3, 1), (1, 3), (3, 3), (5, 1), (5, 3), (1, 5), (3, 5))
PREAMBLE_STORE_SYMBOLS = 3072
PREAMBLE_MAX = 768

# Pipeline offsets from the launch edge t_L, in cycles
RAMP_OFFSET = 15
TX_DATA_AFTER_RAMP = 4
DAC_AFTER_RAMP = 10
GAIN_REGISTER_AHEAD_OF_DAC = 3

# Scheduler
SETUP_LIMIT = 64 * 32
LAUNCH_LIMIT = 64
FAR_LIMIT = 1 << 20
FINE_MAX = 255
ABORT_START_WEIGHT = 4 * 63
ABORT_DELAY = 4
IDLE_AFTER_RAMP = 3

# Burst control strobes symbol j in cycle t_L + SYMBOL_SLOT_OFFSET + jN
SYMBOL_SLOT_OFFSET = 3

# Payload queue depth in words
QUEUE_WORDS = 256

COEF_SET_BASE = (0x00, 0x18)
PROFILE_BASE = 0x30
PREAMBLE_BASE = 0x40


def sat(value, bits):
    """Limit value to the signed range of bits."""
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def mode_bit(mode):
    """0 for mode A (N = 27), 1 for mode B (N = 24)."""
    if mode in ("A", "a", 0):
        return 0
    if mode in ("B", "b", 1):
        return 1
    raise ValueError(f"mode must be 'A' or 'B', not {mode!r}")


def check_span(span):
    if span not in (6, 8, 10, 12):
        raise ValueError(f"RRC span must be 6, 8, 10 or 12, not {span}")


def fixed_latency(span, n):
    """L = (8 + S/2) N + 25, launch edge to the first peak at afe_dac."""
    return (8 + span // 2) * n + 25


# ---------------------------------------------------------------------------
# Mapper


def map_point(modulation, value):
    """One symbol value of b bits to (I, Q), quadrant already final in value[1:0]."""
    quadrant = value & 3
    point = value >> 2
    if modulation == 0:
        a, c = 1, 1
    elif modulation == 1:
        a, c = (3, 1) if point & 1 else (1, 1)
    elif modulation == 2:
        a, c = 1 + 2 * (point & 1), 1 + 2 * ((point >> 1) & 1)
    elif modulation == 3:
        a, c = POINTS_32QAM[point & 7]
    else:
        a, c = 1 + 2 * (point & 3), 1 + 2 * ((point >> 2) & 3)

    rotated = ((a, c), (-c, a), (-a, -c), (c, -a))[quadrant]
    scale = CONSTELLATION_SCALE[modulation]
    return (scale * rotated[0], scale * rotated[1])


def profile_fields(profile_word):
    modulation = min(profile_word & 7, 4)
    differential = (profile_word >> 3) & 1
    preamble_length = min((profile_word >> 4) & 0x3FF, PREAMBLE_MAX)
    preamble_offset = (profile_word >> 14) & 0xFFF
    return modulation, differential, preamble_length, preamble_offset


def payload_words_needed(profile_word, payload_symbols):
    modulation = profile_fields(profile_word)[0]
    return (payload_symbols * BITS_PER_SYMBOL[modulation] + 31) // 32


def unpack(words, bits, count):
    """count values of bits each, LSB first, crossing word boundaries."""
    values = []
    for j in range(count):
        value = 0
        for bit in range(bits):
            position = j * bits + bit
            value |= ((words[position // 32] >> (position % 32)) & 1) << bit
        values.append(value)
    return values


def map_symbols(profile_word, preamble_store_words, payload_words, payload_symbols):
    """Mapper output of a burst: P preamble symbols, then the payload.

    preamble_store_words are the 192 words of u_cfgram 0x40 to 0xFF.
    """
    modulation, differential, preamble_length, preamble_offset = profile_fields(profile_word)
    if preamble_offset >= PREAMBLE_STORE_SYMBOLS:
        raise ValueError(f"preamble offset {preamble_offset} is beyond the store (0 to 3071)")
    if len(payload_words) * 32 < payload_symbols * BITS_PER_SYMBOL[modulation]:
        raise ValueError("payload words do not cover the payload symbols")

    symbols = []
    for j in range(preamble_length):
        index = (preamble_offset + j) % PREAMBLE_STORE_SYMBOLS
        word = preamble_store_words[index // 16]
        if word is None:
            raise ValueError(f"preamble word 0x{PREAMBLE_BASE + index // 16:02x} was never written")
        symbols.append(map_point(0, (word >> (2 * (index % 16))) & 3))

    previous_quadrant = 0
    for value in unpack(payload_words, BITS_PER_SYMBOL[modulation], payload_symbols):
        quadrant = value & 3
        if differential:
            quadrant = (previous_quadrant + quadrant) & 3
        previous_quadrant = quadrant
        symbols.append(map_point(modulation, (value & ~3) | quadrant))
    return symbols


# ---------------------------------------------------------------------------
# Channel datapath


def coefficient_pairs(coefs):
    """24 u_cfgram words to (real, imaginary) Q1.14 pairs."""
    if len(coefs) != 24:
        raise ValueError("a coefficient set has 24 words")
    return [(signed(word >> 16, 16), signed(word, 16)) for word in coefs]


def pre_equalize(coefs, symbols):
    """y[n] for n = 0 .. K-1; symbols outside the burst are zero."""
    taps = coefficient_pairs(coefs)
    count = len(symbols)
    out = []
    for n in range(count):
        sum_re = 0
        sum_im = 0
        for k, (c_re, c_im) in enumerate(taps):
            j = n + 7 - k
            if 0 <= j < count:
                x_re, x_im = symbols[j]
                sum_re += c_re * x_re - c_im * x_im
                sum_im += c_re * x_im + c_im * x_re
        out.append((sat(sum_re >> 14, 12), sat(sum_im >> 14, 12)))
    return out


def window_length(span, n, symbol_count):
    return (symbol_count + span - 1) * n


def interpolate(mode, span, equalized):
    """r(c) for the window, c = 0 .. W-1; y is zero outside 0 .. K-1."""
    n = MODE_N[mode]
    table = RRC[(mode, span)]
    count = len(equalized)
    out = []
    for c in range(window_length(span, n, count)):
        m, p = divmod(c, n)
        sum_re = 0
        sum_im = 0
        for k in range(span):
            if 0 <= m - k < count:
                h = table[p + k * n]
                sum_re += h * equalized[m - k][0]
                sum_im += h * equalized[m - k][1]
        out.append((sat(sum_re >> 11, 13), sat(sum_im >> 11, 13)))
    return out


def resample(interpolated, mu):
    """z(c) = r(c) + ((r(c-1) - r(c)) mu) >>> 6 with r(-1) = 0."""
    if not 0 <= mu <= 63:
        raise ValueError(f"mu must be 0 to 63, not {mu}")
    out = []
    previous = (0, 0)
    for current in interpolated:
        out.append(tuple(now + (((before - now) * mu) >> 6) for now, before in zip(current, previous)))
        previous = current
    return out


def ramp_weight(c, length, abort_index=None):
    """w(c), limited by the abort ramp from sample abort_index on."""
    weight = min(256, 4 * c, 4 * (length - 1 - c))
    if abort_index is not None and c >= abort_index:
        weight = min(weight, ABORT_START_WEIGHT - 4 * (c - abort_index))
    return weight


def last_sample(length, abort_index=None):
    """Index of the window's last sample (negative if an early abort leaves none)."""
    if abort_index is None:
        return length - 1
    return min(length - 1, abort_index + ABORT_START_WEIGHT // 4)


def ramp_scale_mix(c, resampled, weight, gain, carrier):
    """e(c), f(c) and d(c) for one window sample."""
    ramped = tuple((part * weight) >> 8 for part in resampled)
    scaled = tuple(sat((part * gain) >> 11, 13) for part in ramped)
    sine, cosine = sine_cosine(((c * carrier) & 0xFFFFFFFF) >> 22)
    mixed = sat((scaled[0] * cosine - scaled[1] * sine) >> 11, 14)
    return ramped, scaled, mixed


def channel_stages(mode, span, coefs, symbols_iq, mu, carrier, gain, abort_at=None):
    """Every stage of one channel window, for debugging a datapath against it."""
    mode = mode_bit(mode)
    check_span(span)
    equalized = pre_equalize(coefs, symbols_iq)
    interpolated = interpolate(mode, span, equalized)
    resampled = resample(interpolated, mu)
    length = len(resampled)
    stages = {"y": equalized, "r": interpolated, "z": resampled, "w": [], "e": [], "f": [], "d": []}
    for c in range(last_sample(length, abort_at) + 1):
        weight = ramp_weight(c, length, abort_at)
        sample_gain = gain[c] if isinstance(gain, (list, tuple)) else gain
        ramped, scaled, mixed = ramp_scale_mix(c, resampled[c], weight, sample_gain, carrier)
        stages["w"].append(weight)
        stages["e"].append(ramped)
        stages["f"].append(scaled)
        stages["d"].append(mixed)
    return stages


def channel_window(mode, span, coefs, symbols_iq, mu, carrier, gain, abort_at=None):
    """d(c) of one window, c = 0 .. W-1 (fewer after an abort).

    coefs are the 24 coefficient words, symbols_iq the mapper output. A cut at
    symbol j is symbols_iq[:j]. abort_at is the sample index c that is in the
    ramp register in cycle a + 2 when abort is first high in cycle a, so
    abort_at = a - t_S - 8N - 11. gain is one value or a list per sample.
    """
    return channel_stages(mode, span, coefs, symbols_iq, mu, carrier, gain, abort_at)["d"]


# ---------------------------------------------------------------------------
# Block


class Timeline:
    """Register value per cycle from writes at given edges; 0 before the first."""

    def __init__(self):
        self.writes = []

    def write(self, edge, value):
        self.writes.append((edge, value))

    def per_cycle(self, n_cycles):
        values = [0] * n_cycles
        writes = sorted(self.writes, key=lambda item: item[0])
        index = 0
        current = 0
        for cycle in range(n_cycles):
            while index < len(writes) and writes[index][0] <= cycle:
                current = writes[index][1]
                index += 1
            values[cycle] = current
        return values


class Output:
    def __init__(self, n_edges):
        self.dac = [0] * n_edges
        self.gain = [0] * n_edges
        self.en = [0] * n_edges
        self.events = []
        self.channel_samples = [[0] * n_edges for _ in range(4)]


class Channel:
    def __init__(self, queues):
        self.cfgram = [None] * 256
        self.carrier = [0, 0]
        self.timing_advance = 0
        self.pending = []
        self.queues = [list(words) for words in queues]
        self.loaded = None
        self.window = None
        self.idle_from = 0
        self.settled_from = [0, 0]

    def idle(self, edge):
        return self.loaded is None and self.window is None and edge >= self.idle_from

    def read(self, address):
        word = self.cfgram[address]
        if word is None:
            raise ValueError(f"u_cfgram word 0x{address:02x} is read by a burst but was never written")
        return word


class Block:
    """The whole block, driven by edge-stamped configuration, descriptors, faults and warnings.

    A write, top_config or descriptor stamped with edge e is in its register
    in cycle e, so the scheduler and the burst loads see it from edge e + 1.
    The channel gain is taken in the cycle in which a sample is in the ramp
    register, and the top's register three cycles before the afe_dac word. A
    fault stamped e is the afe_drv_status[0] sample of edge e, and a warning
    stamped e the afe_drv_status[1] sample. A warning only rejects the
    descriptors evaluated at its edges, and loads, launches and windows go on.

    A channel is idle for evaluation from the third edge after the cycle in
    which its last window sample is in the ramp register, whether the window
    finished, was cut or was closed by a fault. A loaded burst whose launch
    edge falls in a fault is dropped there, and its channel is idle from the
    next edge. Payload words that are missing when a burst is loaded cut it at
    the first symbol that needs one.

    Payload segments are taken in the order given, as the MAC sends them when
    the queue has room. A segment given with an edge was sent at that edge
    without room, and the words that find 256 in the queue are dropped.

    A MAC reset at edge e empties the queues and discards every descriptor
    stamped before e. Every word given to payload() without an edge counts as
    sent before it. A burst loaded but not launched then keeps its launch and
    is cut at its first payload symbol.

    Not modelled: the core reset, the MAC-side parser and crossing, the
    scheduler's queue depth, and the release of a rate change (the mode list
    is the mode flag itself).
    """

    def __init__(self, span=6):
        check_span(span)
        self.span = span
        self.payloads = [[[], []] for _ in range(4)]
        self.top_gain = Timeline()
        self.writes = []
        self.descriptors = []
        self.faults = []
        self.warnings = []
        self.unwaited = []
        self.mac_resets = []

    def config(self, edge, channel, address, data):
        self.writes.append((edge, len(self.writes), channel, address, data & 0xFFFFFFFF))

    def top_config(self, edge, data):
        self.top_gain.write(edge, data & 0xFFFFFFFF)

    def descriptor(self, edge, channel, queue, coef_set, profile, symbols, grant):
        if symbols == 0:
            return
        self.descriptors.append({"edge": edge, "channel": channel, "queue": queue, "coef_set": coef_set,
                                 "profile": profile, "symbols": symbols, "grant": grant & 0xFFFFFFFF})

    def payload(self, channel, queue, words, edge=None):
        words = [word & 0xFFFFFFFF for word in words]
        if edge is None:
            self.payloads[channel][queue].extend(words)
        else:
            self.unwaited.append({"edge": edge, "channel": channel, "queue": queue, "words": words,
                                  "position": len(self.payloads[channel][queue])})

    def mac_reset(self, edge):
        self.mac_resets.append(edge)

    def fault(self, first_edge, last_edge):
        self.faults.append((first_edge, last_edge))

    def warning(self, first_edge, last_edge):
        self.warnings.append((first_edge, last_edge))

    # configuration writes
    def apply_write(self, channel_index, address, data):
        channel = self.channels[channel_index]
        if address < 0x100:
            channel.cfgram[address] = data
        elif address in (0x100, 0x101):
            channel.carrier[address - 0x100] = data
        elif address == 0x103:
            channel.timing_advance = data & 0x3FFFFF

    def remaining(self, burst, ts, fine):
        """R in 1/64 clock at an edge with timestamp ts and fine count fine."""
        distance = (burst["grant"] - ts) & 0xFFFFFFFF
        ticks = 864 * distance if burst["mode"] == 0 else 768 * distance
        return ticks - 64 * fine - burst["advance"] - 64 * burst["latency"], distance

    def evaluate(self, edge, index, descriptor, ts, fine, mode, fault, warning, out):
        channel = self.channels[index]
        n = MODE_N[mode]
        advance = (27 * channel.timing_advance) // 8 if mode == 0 else 3 * channel.timing_advance
        burst = {"grant": descriptor["grant"], "mode": mode, "advance": advance,
                 "latency": fixed_latency(self.span, n)}
        r, distance = self.remaining(burst, ts, fine)
        reason = drop_reason(distance, r, fault, warning)

        # every descriptor takes its words out of the queue, a dropped one as a discard
        profile = channel.read(PROFILE_BASE + descriptor["profile"])
        queue = channel.queues[descriptor["queue"]]
        needed = payload_words_needed(profile, descriptor["symbols"])
        words = queue[:needed]
        if any(isinstance(word, dict) for word in words):
            raise ValueError(f"channel {index} evaluates a descriptor at edge {edge} ahead of a segment sent "
                             f"without room that has not reached queue {descriptor['queue']}")
        del queue[:needed]

        if reason is not None:
            channel.settled_from[descriptor["queue"]] = skip_settled(edge, needed)
            out.events.append({"type": "drop", "edge": edge, "channel": index, "reason": reason,
                               "grant": descriptor["grant"], "R": r, "D": distance})
            return

        modulation = profile_fields(profile)[0]
        arrived = min(descriptor["symbols"], len(words) * 32 // BITS_PER_SYMBOL[modulation])
        base = COEF_SET_BASE[descriptor["coef_set"]]
        burst.update({
            "coefs": [channel.read(base + k) for k in range(24)],
            "carrier": channel.carrier[mode],
            "symbols_iq": map_symbols(profile, channel.cfgram[PREAMBLE_BASE:], words, arrived),
            "cut": arrived < descriptor["symbols"],
            "preamble": profile_fields(profile)[2],
            "queue": descriptor["queue"],
            "words": needed,
        })
        channel.loaded = burst
        channel.settled_from[descriptor["queue"]] = None
        out.events.append({"type": "load", "edge": edge, "channel": index, "queue": descriptor["queue"],
                           "coef_set": descriptor["coef_set"], "profile": descriptor["profile"],
                           "symbols": descriptor["symbols"], "grant": descriptor["grant"],
                           "mode": "AB"[mode], "R": r, "D": distance})

    def launch(self, edge, index, r, out):
        channel = self.channels[index]
        burst = channel.loaded
        channel.loaded = None
        n = MODE_N[burst["mode"]]
        mu = launch_delay(r)
        equalized = pre_equalize(burst["coefs"], burst["symbols_iq"])
        resampled = resample(interpolate(burst["mode"], self.span, equalized), mu)
        ramp_start = edge + 8 * n + RAMP_OFFSET
        channel.window = {"ramp_start": ramp_start, "resampled": resampled, "length": len(resampled),
                          "abort_index": None, "carrier": burst["carrier"], "t_L": edge, "queue": burst["queue"],
                          "last_slot": edge + SYMBOL_SLOT_OFFSET + (len(burst["symbols_iq"]) - 1) * n,
                          "payload": len(burst["symbols_iq"]) > burst["preamble"]}
        out.events.append({"type": "launch", "edge": edge, "t_L": edge, "mu": mu, "channel": index, "R": r,
                           "peak_dac_cycle": edge + burst["latency"]})
        out.events.append({"type": "window_open", "edge": edge + 2, "channel": index,
                           "first_dac_cycle": ramp_start + DAC_AFTER_RAMP, "samples": len(resampled)})
        if burst["cut"]:
            out.events.append({"type": "underrun", "edge": edge, "channel": index,
                               "symbol": len(burst["symbols_iq"])})

    def arrive(self, edge, segment, out):
        """A segment sent without room reaches its queue, and keeps only the words that fit."""
        channel = self.channels[segment["channel"]]
        queue = channel.queues[segment["queue"]]
        place = next(index for index, entry in enumerate(queue) if entry is segment)
        if any(isinstance(entry, dict) for entry in queue[:place]):
            raise ValueError(f"segments sent without room to channel {segment['channel']} queue {segment['queue']} "
                             f"arrive out of the order given")

        # the words ahead are exactly the queue's fill only while nothing reads or skips there
        settled = channel.settled_from[segment["queue"]]
        if settled is None or edge < settled:
            raise ValueError(f"a segment reaches channel {segment['channel']} queue {segment['queue']} at edge {edge} "
                             f"while a burst or skip frees its words at a pace that the model does not follow")
        kept = segment["words"][:max(0, QUEUE_WORDS - place)]
        queue[place:place + 1] = kept
        if len(kept) < len(segment["words"]):
            out.events.append({"type": "queue_full", "edge": edge, "channel": segment["channel"],
                               "queue": segment["queue"], "dropped": len(segment["words"]) - len(kept)})

    def clear_queues(self, edge, out):
        """MAC reset alone: the queues and the scheduler's descriptors go, and a loaded burst keeps only its
        preamble."""
        for index, channel in enumerate(self.channels):
            for queue in range(2):
                channel.queues[queue] = [entry for entry in channel.queues[queue]
                                         if isinstance(entry, dict) and entry["edge"] > edge]
                channel.settled_from[queue] = edge
            channel.pending = [descriptor for descriptor in channel.pending if descriptor["edge"] >= edge]
            loaded = channel.loaded
            if loaded is not None:
                channel.settled_from[loaded["queue"]] = None
                if len(loaded["symbols_iq"]) > loaded["preamble"]:
                    loaded["symbols_iq"] = loaded["symbols_iq"][:loaded["preamble"]]
                    loaded["cut"] = True
            window = channel.window
            if window is not None:
                channel.settled_from[window["queue"]] = None
                if window["payload"] and edge <= window["last_slot"]:
                    raise ValueError(f"a MAC reset at edge {edge} meets the payload of channel {index}'s burst on air, "
                                     f"whose cut depends on the words its read side holds")

    def run(self, ts, n_edges, mode=None):
        """Run n_edges core-clock edges; ts[k] is afe_ts sampled at edge k."""
        if len(ts) < n_edges:
            raise ValueError("ts needs one value per edge")
        if mode is None or isinstance(mode, (str, int)):
            modes = [mode_bit(mode or "A")] * n_edges
        else:
            if len(mode) < n_edges:
                raise ValueError("mode needs one flag per edge")
            modes = [mode_bit(flag) for flag in mode[:n_edges]]
        fault = levels(self.faults, n_edges)
        warning = levels(self.warnings, n_edges)

        out = Output(n_edges)
        self.channels = [Channel(queues) for queues in self.payloads]
        writes = sorted(self.writes, key=lambda item: (item[0], item[1]))
        gain_timelines = [Timeline() for _ in range(4)]
        for edge, _, channel, address, data in writes:
            if address == 0x102:
                gain_timelines[channel].write(edge, data & 0xFFF)
        channel_gain = [timeline.per_cycle(n_edges) for timeline in gain_timelines]
        for descriptor in sorted(self.descriptors, key=lambda item: item["edge"]):
            self.channels[descriptor["channel"]].pending.append(descriptor)
        arrivals = {}
        for segment in self.unwaited:
            channel = self.channels[segment["channel"]]
            queue = channel.queues[segment["queue"]]
            words_ahead = 0
            place = 0
            while place < len(queue) and (isinstance(queue[place], dict) or words_ahead < segment["position"]):
                words_ahead += not isinstance(queue[place], dict)
                place += 1
            queue.insert(place, segment)
            arrivals.setdefault(segment["edge"], []).append(segment)
        resets = set(self.mac_resets)
        tx_data = [[0] * n_edges for _ in range(4)]
        tx_active = [[0] * n_edges for _ in range(4)]

        write_index = 0
        while write_index < len(writes) and writes[write_index][0] < 0:
            self.apply_write(*writes[write_index][2:])
            write_index += 1

        fine = 0
        for k in range(n_edges):
            # timestamp unit
            changed = k > 0 and ts[k] != ts[k - 1]
            fine = 0 if changed or k == 0 else min(fine + 1, FINE_MAX)

            # MAC side
            if k in resets:
                self.clear_queues(k, out)
            for segment in arrivals.get(k, []):
                self.arrive(k, segment, out)

            # scheduler and abort
            for index, channel in enumerate(self.channels):
                was_idle = channel.idle(k)
                if channel.loaded is not None:
                    r, _ = self.remaining(channel.loaded, ts[k], fine)
                    if r < LAUNCH_LIMIT:
                        if fault[k]:
                            out.events.append({"type": "drop", "edge": k, "channel": index, "reason": "fault",
                                               "grant": channel.loaded["grant"], "R": r})
                            channel.settled_from[channel.loaded["queue"]] = skip_settled(k, channel.loaded["words"])
                            channel.loaded = None
                        else:
                            self.launch(k, index, r, out)

                window = channel.window
                if fault[k] and window is not None and window["abort_index"] is None and window["t_L"] < k:
                    abort_index = k + ABORT_DELAY - window["ramp_start"]
                    if abort_index <= last_sample(window["length"]):
                        window["abort_index"] = abort_index
                        out.events.append({"type": "abort", "edge": k, "channel": index,
                                           "first_sample": abort_index})

                if was_idle and changed and channel.pending and channel.pending[0]["edge"] < k:
                    self.evaluate(k, index, channel.pending.pop(0), ts[k], fine, modes[k], fault[k],
                                  warning[k], out)

            # configuration written at this edge
            while write_index < len(writes) and writes[write_index][0] <= k:
                self.apply_write(*writes[write_index][2:])
                write_index += 1

            # ramp register in cycle k, then scale and mixer
            for index, channel in enumerate(self.channels):
                window = channel.window
                if window is None:
                    continue
                c = k - window["ramp_start"]
                last = last_sample(window["length"], window["abort_index"])
                if 0 <= c <= last:
                    weight = ramp_weight(c, window["length"], window["abort_index"])
                    mixed = ramp_scale_mix(c, window["resampled"][c], weight, channel_gain[index][k],
                                           window["carrier"])[2]
                    if k + TX_DATA_AFTER_RAMP < n_edges:
                        tx_data[index][k + TX_DATA_AFTER_RAMP] = mixed
                        tx_active[index][k + TX_DATA_AFTER_RAMP] = 1
                if c == last:
                    channel.window = None
                    channel.idle_from = k + IDLE_AFTER_RAMP
                    channel.settled_from[window["queue"]] = k + IDLE_AFTER_RAMP
                    out.events.append({"type": "window_close", "edge": k + 1, "channel": index,
                                       "samples": last + 1, "aborted": window["abort_index"] is not None,
                                       "last_dac_cycle": k + DAC_AFTER_RAMP})

        # transport, adder, gain and clip in the top
        top = self.top_gain.per_cycle(n_edges)
        delay = DAC_AFTER_RAMP - TX_DATA_AFTER_RAMP
        for k in range(n_edges):
            if k >= delay:
                total = sum(tx_data[index][k - delay] for index in range(4))
                for index in range(4):
                    out.channel_samples[index][k] = tx_data[index][k - delay]
                out.en[k] = int(any(tx_active[index][k - delay] for index in range(4)))
            else:
                total = 0
            register = top[k - GAIN_REGISTER_AHEAD_OF_DAC] if k >= GAIN_REGISTER_AHEAD_OF_DAC else 0
            out.dac[k] = sat((total * (register & 0x3FF) + 128) >> 8, 14)
            out.gain[k] = (register >> 16) & 0x3F

        out.events.sort(key=lambda event: event["edge"])
        return out


def levels(spans, n_edges):
    """Per-edge level of a pin sample from (first, last) edge spans."""
    high = [False] * n_edges
    for first, last in spans:
        for k in range(max(first, 0), min(last + 1, n_edges)):
            high[k] = True
    return high


def drop_reason(distance, r, fault, warning=False):
    """Why a descriptor evaluated with D = distance and R = r is dropped, or None."""
    if fault:
        return "fault"
    if warning:
        return "warning"
    if distance >= FAR_LIMIT:
        return "far"
    if r < SETUP_LIMIT:
        return "late"
    return None


def skip_settled(edge, words):
    """First edge by which a skip of words from edge has surely ended. The skip has no fixed pace, so two clocks a
    word and a margin are allowed."""
    return edge + 2 * words + 32


def launch_delay(r):
    """mu from R at the launch edge.

    In mode A, R drops by 96 at a tick change after a 13-clock tick, so the
    first R below 64 can be -32 to -1. Such an R gives mu = 0, which keeps the
    peak within half a clock of its target, the error that the 13.5-clock tick
    estimate already carries. Taking the low six bits instead would leave the
    burst up to a whole clock late.
    """
    return max(r, 0)


def tick_schedule(first_value, n_edges, mode="A", phase=0):
    """afe_ts per edge: 13 and 14 clocks per tick alternating in mode A, 12 in mode B.

    phase is the number of edges the first value has already lasted.
    """
    lengths = (13, 14) if mode_bit(mode) == 0 else (12, 12)
    values = []
    value = first_value & 0xFFFFFFFF
    tick = 0
    count = phase
    while len(values) < n_edges:
        values.append(value)
        count += 1
        if count == lengths[tick % 2]:
            count = 0
            tick += 1
            value = (value + 1) & 0xFFFFFFFF
    return values


# ---------------------------------------------------------------------------
# Quantization budget


def float_chain(mode, span, coefs, symbols_iq, mu, carrier, gain, digital_gain, exact_tables=True):
    """The same chain without rounding or saturation, with the same nominal gains."""
    n = MODE_N[mode]
    taps = [complex(re, im) / 16384 for re, im in coefficient_pairs(coefs)]
    symbols = [complex(i, q) for i, q in symbols_iq]
    count = len(symbols)
    equalized = []
    for m in range(count):
        equalized.append(sum(taps[k] * symbols[m + 7 - k] for k in range(24) if 0 <= m + 7 - k < count))

    if exact_tables:
        peak = rrc_pulse(0.0)
        table = [2047 * rrc_pulse((i - span * n // 2) / n) / peak for i in range(span * n)]
    else:
        table = RRC[(mode, span)]
    length = window_length(span, n, count)
    interpolated = []
    for c in range(length):
        m, p = divmod(c, n)
        interpolated.append(sum(table[p + k * n] * equalized[m - k] for k in range(span) if 0 <= m - k < count) / 2048)

    out = []
    previous = 0
    for c, current in enumerate(interpolated):
        resampled = current + (previous - current) * mu / 64
        previous = current
        scaled = resampled * ramp_weight(c, length) / 256 * gain / 2048
        if exact_tables:
            angle = 2 * math.pi * ((c * carrier) & 0xFFFFFFFF) / 2 ** 32
            sine, cosine = 2047 * math.sin(angle), 2047 * math.cos(angle)
        else:
            sine, cosine = sine_cosine(((c * carrier) & 0xFFFFFFFF) >> 22)
        mixed = (scaled.real * cosine - scaled.imag * sine) / 2048
        out.append(mixed * digital_gain / 256)
    return out


def fixed_chain(mode, span, coefs, symbols_iq, mu, carrier, gain, digital_gain):
    """One channel through the bit-exact datapath and the top's gain and clip."""
    samples = channel_window(mode, span, coefs, symbols_iq, mu, carrier, gain)
    return [sat((d * digital_gain + 128) >> 8, 14) for d in samples]


def receive(mode, span, samples, carrier, symbol_range):
    """Mix down, matched-filter and sample at the symbol peaks."""
    n = MODE_N[mode]
    peak = rrc_pulse(0.0)
    reach = span * n
    pulse = {offset: rrc_pulse(offset / n) / peak for offset in range(-reach, reach + 1)}
    baseband = [2 * value * cmath.exp(-2j * math.pi * ((c * carrier) & 0xFFFFFFFF) / 2 ** 32)
                for c, value in enumerate(samples)]
    decisions = []
    for j in symbol_range:
        centre = (span // 2) * n + j * n
        total = 0
        for offset in range(-reach, reach + 1):
            c = centre + offset
            if 0 <= c < len(baseband):
                total += baseband[c] * pulse[offset]
        decisions.append(total)
    return decisions


def error_ratio_db(reference, measured, fit=False):
    """Signal to error in dB, optionally after one best complex gain on measured."""
    if fit:
        scale = sum(b.conjugate() * a for a, b in zip(reference, measured)) / sum(abs(b) ** 2 for b in measured)
        measured = [scale * b for b in measured]
    signal = sum(abs(value) ** 2 for value in reference)
    error = sum(abs(a - b) ** 2 for a, b in zip(reference, measured))
    return 10 * math.log10(signal / error) if error else float("inf")


def unit_coefficients():
    return [0x40000000 if k == 7 else 0 for k in range(24)]


def typical_coefficients():
    """Inverse of a -20 dB echo one symbol late and a -30 dB echo one symbol early."""
    late = 0.1 * cmath.exp(0.6j)
    early = 0.0316 * cmath.exp(-2.1j)
    taps = [0j] * 24
    taps[7] = 1.0
    for k in range(1, 5):
        taps[7 + k] = (-late) ** k
    taps[6] = -early
    taps[5] = early ** 2
    words = []
    for tap in taps:
        re = round(tap.real * 16384)
        im = round(tap.imag * 16384)
        words.append(((re & 0xFFFF) << 16) | (im & 0xFFFF))
    return words


def budget(symbol_count=600, seed=1):
    span = 6
    mu = 21
    gain = 2048
    digital_gain = 256
    profile = 4
    generator = random.Random(seed)
    words = [generator.getrandbits(32) for _ in range(payload_words_needed(profile, symbol_count))]
    symbols = map_symbols(profile, [], words, symbol_count)
    inner = range(24, symbol_count - 24)
    rows = []
    for mode, clock in ((0, 138.24e6), (1, 122.88e6)):
        carrier = round(30e6 / clock * 2 ** 32)
        for name, coefs in (("unit", unit_coefficients()), ("typical", typical_coefficients())):
            fixed = fixed_chain(mode, span, coefs, symbols, mu, carrier, gain, digital_gain)
            ideal = float_chain(mode, span, coefs, symbols, mu, carrier, gain, digital_gain)
            tables = float_chain(mode, span, coefs, symbols, mu, carrier, gain, digital_gain, exact_tables=False)
            fixed_rx = receive(mode, span, fixed, carrier, inner)
            ideal_rx = receive(mode, span, ideal, carrier, inner)
            tables_rx = receive(mode, span, tables, carrier, inner)
            rows.append(("AB"[mode], name, error_ratio_db(ideal_rx, fixed_rx, fit=True),
                         error_ratio_db(ideal_rx, fixed_rx), error_ratio_db(ideal_rx, tables_rx, fit=True),
                         error_ratio_db(ideal, fixed), max(abs(value) for value in fixed)))

    print(f"64-QAM, {symbol_count} symbols (seed {seed}), S = {span}, mu = {mu}, carrier 30 MHz, "
          f"G = {gain}, D = {digital_gain}, one channel")
    print(f"MER over symbols {inner.start} to {inner.stop - 1} after an ideal matched-filter receiver,")
    print("with one complex gain fitted (carrier phase and gain recovery) and without")
    print(f"{'mode':<5}{'equalizer':<10}{'MER dB':>8}{'no fit dB':>11}{'tables only dB':>16}"
          f"{'sample SNR dB':>15}{'peak |afe_dac|':>16}")
    for mode, name, mer, raw, tables_only, snr, peak in rows:
        print(f"{mode:<5}{name:<10}{mer:>8.1f}{raw:>11.1f}{tables_only:>16.1f}{snr:>15.1f}{peak:>16d}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Vashkari-UBM reference model.")
    parser.add_argument("--budget", action="store_true", help="print the quantization budget")
    args = parser.parse_args()
    if args.budget:
        rows = budget()
        worst = min(row[2] for row in rows)
        if worst < 40:
            print(f"worst MER {worst:.1f} dB is below 40 dB")
            return 1
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
