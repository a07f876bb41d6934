#!/usr/bin/env python3
"""Release 2.0 reference model, with two bursts in flight on one channel."""

import ubm_model as release_1

# Some of these names are only passed on to case generators
from ubm_model import (ABORT_DELAY, BITS_PER_SYMBOL, COEF_SET_BASE, DAC_AFTER_RAMP, FAR_LIMIT,  # noqa: F401
                       GAIN_REGISTER_AHEAD_OF_DAC, LAUNCH_LIMIT, MODE_N, PREAMBLE_BASE, PROFILE_BASE, RAMP_OFFSET,
                       SETUP_LIMIT, TX_DATA_AFTER_RAMP, Output, Timeline, channel_stages, channel_window, fixed_latency,
                       interpolate, last_sample, launch_delay, map_symbols, mode_bit, payload_words_needed,
                       pre_equalize, profile_fields, ramp_scale_mix, ramp_weight, resample, sat, tick_schedule,
                       typical_coefficients, unit_coefficients)

# Partition and scheduler timing in clocks, as the RTL pins it
SLOT_OFFSET = 3
COPY_END = 25
FREE_DELAY = 3
ABORT_END_DELAY = 1
CANCEL_END = 2
END_COUNT_OFFSET = 0
ENDED_DELAY = 3
CANCEL_ENDED = 1

# Gap rule
G_MIN = 8
GAP_SYMBOLS = 9
GAP_SLACK = 6

# Check of a waiting head while the channel is not free. With False, R < 64 T drops it. With True, once the
# front end's burst has ended and only the coefficient copy or the ctl_free delay holds the channel, R + 64 e < 64 T
# drops it as on a free channel, so that a burst shorter than the copy does not cost the next grant.
WAIT_RULE_USES_END = True


def gap_clocks(n):
    """T, the least distance from an end to the next launch that the scheduler accepts."""
    return GAP_SYMBOLS * n - GAP_SLACK


def drop_reason(distance, r, fault, warning=False):
    """The 1.x reasons, with release 1.1's warning."""
    if fault:
        return "fault"
    if warning:
        return "warning"
    if distance >= FAR_LIMIT:
        return "far"
    if r < SETUP_LIMIT:
        return "late"
    return None


def evaluation_outcome(distance, r, fault, warning, free, e, n, ended=False):
    """Load, wait or the drop reason for a head descriptor at a tick edge.

    e is t_E - E of the channel's last end in clocks, or None if no burst has
    ended. ended tells whether the burst in the front end has reached its end.
    """
    reason = drop_reason(distance, r, fault, warning)
    if reason is not None:
        return reason
    limit = 64 * gap_clocks(n)
    if free or (WAIT_RULE_USES_END and ended):
        if e is not None and r + 64 * e < limit:
            return "gap"
        return "load" if free else "wait"
    if r < limit:
        return "gap"
    return "wait"


def levels(spans, n_edges):
    """Per-edge level of a pin sample from (first, last) edge spans."""
    high = [False] * n_edges
    for first, last in spans:
        for k in range(max(first, 0), min(last + 1, n_edges)):
            high[k] = True
    return high


def slot_cycle(t_launch, n, symbol):
    return t_launch + SLOT_OFFSET + symbol * n


def free_edge(burst):
    """First edge at which the scheduler sees ctl_free after this burst."""
    if burst["end"] is None:
        return burst["t_L"] + CANCEL_END + FREE_DELAY
    return max(burst["end"], burst["t_L"] + COPY_END) + FREE_DELAY


class Channel(release_1.Channel):
    def __init__(self, queues, markers):
        super().__init__(queues)
        self.taken = [0, 0]
        self.markers = markers
        self.limit = [self.next_limit(queue) for queue in range(2)]
        self.front = None
        self.launched = []
        self.windows = []

    def next_limit(self, queue):
        later = [marker[queue] for marker in self.markers if marker[queue] > self.taken[queue]]
        return min(later) if later else len(self.queues[queue])

    def take(self, queue, count):
        first = self.taken[queue]
        words = self.queues[queue][first:min(first + count, self.limit[queue])]
        self.taken[queue] += len(words)
        return words

    def clear(self, marker):
        for queue in range(2):
            self.taken[queue] = max(self.taken[queue], marker[queue])
            self.limit[queue] = self.next_limit(queue)

    def free(self, edge):
        return self.loaded is None and (self.front is None or edge >= free_edge(self.front))

    def last_end(self, edge):
        for burst in reversed(self.launched):
            if burst["end"] is not None and burst["end"] <= edge:
                return burst["end"]
        return None


class Block(release_1.Block):
    """The whole block in release 2.0, with the same inputs and outputs as release 1.x's model.

    Inputs keep 1.x's convention: a write, descriptor or top_config stamped e
    is seen from edge e + 1, and a fault or warning stamped e is the pin
    sample of edge e.

    A channel holds at most one loaded burst and the windows of its launched
    bursts. The front end serves one burst from its load to its end E, the
    slot cycle of its last symbol or of the symbol at which an underrun cuts
    it. A burst whose window an abort closes earlier ends ABORT_END_DELAY
    after the window's last cycle. The scheduler evaluates the head
    descriptor at every tick edge at which nothing is loaded, and loads only
    while the channel is free.

    A burst takes its profile, preamble, carrier word and payload at its load,
    and its coefficient set at its launch. A fault starts the abort limit of
    every window launched before the fault edge, so a window that has not
    reached the ramp register may lose samples or never open.

    Events are 1.x's with a few more fields (burst, a number per evaluated
    descriptor, and e at an evaluation), the drop reason "gap", and an "end"
    event at edge E with its kind (finish, cut or abort).

    mac_reset(e) clears the queues at core edge e as the partitions see it.
    Not modelled: the core reset, the MAC-side parser and crossing, the
    scheduler's queue depth and the release of a rate change.
    """

    def __init__(self, span=6):
        super().__init__(span)
        self.warnings = []
        self.clears = []

    def warning(self, first_edge, last_edge):
        self.warnings.append((first_edge, last_edge))

    def mac_reset(self, edge):
        """Queue clear at edge, taking every word given to payload() before this call."""
        marker = [[len(self.payloads[channel][queue]) for queue in range(2)] for channel in range(4)]
        self.clears.append((edge, marker))

    # scheduler
    def evaluate(self, edge, index, descriptor, ts, fine, mode, fault, warning, out):
        """Returns False when the descriptor stays at the head."""
        channel = self.channels[index]
        n = MODE_N[mode]
        advance = (27 * channel.timing_advance) // 8 if mode == 0 else 3 * channel.timing_advance
        burst = {"grant": descriptor["grant"], "mode": mode, "advance": advance,
                 "latency": fixed_latency(self.span, n)}
        r, distance = self.remaining(burst, ts, fine)
        last_end = channel.last_end(edge)
        e = None if last_end is None else edge - last_end + END_COUNT_OFFSET
        front = channel.front
        # The scheduler learns of an end from ctl_last, a clock after E, and of a cancel at the launch itself
        if front is None:
            ended = True
        elif front["end"] is None:
            ended = front["t_L"] + CANCEL_ENDED <= edge
        else:
            ended = front["end"] + ENDED_DELAY <= edge
        outcome = evaluation_outcome(distance, r, fault, warning, channel.free(edge), e, n, ended)
        if outcome == "wait":
            return False

        # loaded or dropped, the descriptor takes its words out of the queue
        profile = channel.read(PROFILE_BASE + descriptor["profile"])
        needed = payload_words_needed(profile, descriptor["symbols"])
        words = channel.take(descriptor["queue"], needed)
        number = self.burst_count
        self.burst_count += 1
        if outcome != "load":
            out.events.append({"type": "drop", "edge": edge, "channel": index, "reason": outcome,
                               "grant": descriptor["grant"], "R": r, "D": distance, "e": e, "burst": number})
            return True

        modulation, _, preamble, _ = profile_fields(profile)
        arrived = min(descriptor["symbols"], len(words) * 32 // BITS_PER_SYMBOL[modulation])
        burst.update({
            "burst": number,
            "coef_set": descriptor["coef_set"],
            "carrier": channel.carrier[mode],
            "preamble": preamble,
            "symbols_iq": map_symbols(profile, channel.cfgram[PREAMBLE_BASE:], words, arrived),
            "cut": arrived < descriptor["symbols"],
        })
        channel.loaded = burst
        out.events.append({"type": "load", "edge": edge, "channel": index, "queue": descriptor["queue"],
                           "coef_set": descriptor["coef_set"], "profile": descriptor["profile"],
                           "symbols": descriptor["symbols"], "grant": descriptor["grant"],
                           "mode": "AB"[mode], "R": r, "D": distance, "e": e, "burst": number})
        return True

    def cancel(self, edge, index, r, out):
        """A loaded burst whose launch edge falls in a fault."""
        channel = self.channels[index]
        burst = channel.loaded
        channel.loaded = None
        burst.update({"t_L": edge, "end": None})
        channel.front = burst
        out.events.append({"type": "drop", "edge": edge, "channel": index, "reason": "fault",
                           "grant": burst["grant"], "R": r, "burst": burst["burst"]})

    def launch(self, edge, index, r, out):
        channel = self.channels[index]
        burst = channel.loaded
        channel.loaded = None
        n = MODE_N[burst["mode"]]
        mu = launch_delay(r)

        # the coefficient copy follows the launch, so the set is read here
        base = COEF_SET_BASE[burst["coef_set"]]
        burst["coefs"] = [channel.read(base + k) for k in range(24)]
        burst.update({"t_L": edge, "mu": mu})
        self.set_symbols(burst, burst["symbols_iq"], burst["cut"])

        ramp_start = edge + 8 * n + RAMP_OFFSET
        window = {"burst": burst, "ramp_start": ramp_start, "abort_index": None, "carrier": burst["carrier"],
                  "t_L": edge}
        self.shape(window)
        burst["window"] = window
        channel.windows.append(window)
        channel.front = burst
        channel.launched.append(burst)
        out.events.append({"type": "launch", "edge": edge, "t_L": edge, "mu": mu, "channel": index, "R": r,
                           "peak_dac_cycle": edge + burst["latency"], "mode": "AB"[burst["mode"]],
                           "symbols": len(burst["symbols_iq"]), "grant": burst["grant"], "burst": burst["burst"]})
        out.events.append({"type": "window_open", "edge": edge + 2, "channel": index,
                           "first_dac_cycle": ramp_start + DAC_AFTER_RAMP, "samples": window["length"],
                           "burst": burst["burst"]})
        if burst["cut"]:
            out.events.append({"type": "underrun", "edge": edge, "channel": index,
                               "symbol": len(burst["symbols_iq"]), "burst": burst["burst"]})

    def set_symbols(self, burst, symbols_iq, cut):
        """Symbols sent and the natural end, for a launched burst."""
        n = MODE_N[burst["mode"]]
        burst["symbols_iq"] = symbols_iq
        burst["cut"] = cut
        count = len(symbols_iq)
        burst["end"] = slot_cycle(burst["t_L"], n, count if cut else count - 1)
        burst["end_kind"] = "cut" if cut else "finish"

    def shape(self, window):
        burst = window["burst"]
        equalized = pre_equalize(burst["coefs"], burst["symbols_iq"])
        window["resampled"] = resample(interpolate(burst["mode"], self.span, equalized), burst["mu"])
        window["length"] = len(window["resampled"])

    def abort(self, edge, index, out):
        """Abort limit from a fault edge, in every window launched before it."""
        channel = self.channels[index]
        for window in channel.windows:
            if window["abort_index"] is not None or window["t_L"] >= edge:
                continue
            abort_index = edge + ABORT_DELAY - window["ramp_start"]
            if abort_index > last_sample(window["length"]):
                continue
            window["abort_index"] = abort_index
            out.events.append({"type": "abort", "edge": edge, "channel": index, "first_sample": abort_index,
                               "burst": window["burst"]["burst"]})
            self.stop_early(window)

    def stop_early(self, window):
        """Abort end of a front end that is still serving the burst of an aborted window."""
        # the limit can run out before the ramp register sees a sample, and the front end stops then too
        burst = window["burst"]
        close = window["ramp_start"] + last_sample(window["length"], window["abort_index"])
        if close + ABORT_END_DELAY < burst["end"]:
            burst["end"] = close + ABORT_END_DELAY
            burst["end_kind"] = "abort"

    def clear_queues(self, edge, marker, out):
        """MAC reset: the front end drops the words it holds, so its burst is cut at the next payload symbol."""
        for index, channel in enumerate(self.channels):
            channel.clear(marker[index])
            channel.pending = [descriptor for descriptor in channel.pending if descriptor["edge"] >= edge]
            loaded = channel.loaded
            if loaded is not None and len(loaded["symbols_iq"]) > loaded["preamble"]:
                loaded["symbols_iq"] = loaded["symbols_iq"][:loaded["preamble"]]
                loaded["cut"] = True
            burst = channel.front
            if burst is None or burst["end"] is None or burst["end"] <= edge:
                continue
            n = MODE_N[burst["mode"]]
            following = max(0, (edge - burst["t_L"] - SLOT_OFFSET) // n + 1)
            cut = max(burst["preamble"], following)
            if cut >= len(burst["symbols_iq"]):
                continue
            self.set_symbols(burst, burst["symbols_iq"][:cut], True)
            window = burst["window"]
            self.shape(window)
            if window["abort_index"] is not None:
                self.stop_early(window)
            out.events.append({"type": "underrun", "edge": edge, "channel": index, "symbol": cut,
                               "burst": burst["burst"]})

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
        clears = {}
        for edge, marker in self.clears:
            clears.setdefault(edge, marker)

        out = Output(n_edges)
        markers = [[marker[channel] for _, marker in self.clears] for channel in range(4)]
        self.channels = [Channel(queues, markers[index]) for index, queues in enumerate(self.payloads)]
        self.burst_count = 0
        writes = sorted(self.writes, key=lambda item: (item[0], item[1]))
        gain_timelines = [Timeline() for _ in range(4)]
        for edge, _, channel, address, data in writes:
            if address == 0x102:
                gain_timelines[channel].write(edge, data & 0xFFF)
        channel_gain = [timeline.per_cycle(n_edges) for timeline in gain_timelines]
        for descriptor in sorted(self.descriptors, key=lambda item: item["edge"]):
            self.channels[descriptor["channel"]].pending.append(descriptor)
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
            fine = 0 if changed or k == 0 else min(fine + 1, release_1.FINE_MAX)

            if k in clears:
                self.clear_queues(k, clears[k], out)

            # launch, abort and evaluation
            for index, channel in enumerate(self.channels):
                was_loaded = channel.loaded is not None
                if was_loaded:
                    r, _ = self.remaining(channel.loaded, ts[k], fine)
                    if r < LAUNCH_LIMIT:
                        if fault[k]:
                            self.cancel(k, index, r, out)
                        else:
                            self.launch(k, index, r, out)

                if fault[k]:
                    self.abort(k, index, out)

                if not was_loaded and changed and channel.pending and channel.pending[0]["edge"] < k:
                    if self.evaluate(k, index, channel.pending[0], ts[k], fine, modes[k], fault[k], warning[k],
                                     out):
                        channel.pending.pop(0)

            # configuration written at this edge
            while write_index < len(writes) and writes[write_index][0] <= k:
                self.apply_write(*writes[write_index][2:])
                write_index += 1

            # ramp register in cycle k, then scale and mixer
            for index, channel in enumerate(self.channels):
                sending = None
                for window in list(channel.windows):
                    c = k - window["ramp_start"]
                    last = last_sample(window["length"], window["abort_index"])
                    if 0 <= c <= last:
                        if sending is not None:
                            raise ValueError(f"channel {index}: bursts {sending} and {window['burst']['burst']} "
                                             f"share the ramp register in cycle {k}")
                        sending = window["burst"]["burst"]
                        weight = ramp_weight(c, window["length"], window["abort_index"])
                        mixed = ramp_scale_mix(c, window["resampled"][c], weight, channel_gain[index][k],
                                               window["carrier"])[2]
                        if k + TX_DATA_AFTER_RAMP < n_edges:
                            tx_data[index][k + TX_DATA_AFTER_RAMP] = mixed
                            tx_active[index][k + TX_DATA_AFTER_RAMP] = 1
                    if c == last:
                        channel.windows.remove(window)
                        out.events.append({"type": "window_close", "edge": k + 1, "channel": index,
                                           "samples": max(last + 1, 0),
                                           "aborted": window["abort_index"] is not None,
                                           "last_dac_cycle": k + DAC_AFTER_RAMP, "burst": window["burst"]["burst"]})

        # ends as they stand after every fault and clear
        for index, channel in enumerate(self.channels):
            for burst in channel.launched:
                if burst["end"] < n_edges:
                    n = MODE_N[burst["mode"]]
                    symbol = (burst["end"] - burst["t_L"] - SLOT_OFFSET) // n
                    out.events.append({"type": "end", "edge": burst["end"], "channel": index,
                                       "kind": burst["end_kind"], "symbol": symbol, "grant": burst["grant"],
                                       "burst": burst["burst"]})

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


def min_gap_symbols(out):
    """Smallest gap g, in symbols, between consecutive bursts of one channel that were both sent unaborted.

    g counts the symbol periods strictly between the earlier burst's last
    symbol peak and the later burst's first, from the launch edges and mu, so
    it is fractional where the timing advances differ or mode A's ticks round.
    None if no such pair was sent.
    """
    aborted = {event["burst"] for event in out.events if event["type"] == "window_close" and event["aborted"]}
    closed = {event["burst"] for event in out.events if event["type"] == "window_close"}
    smallest = None
    for channel in range(4):
        launches = [event for event in out.events if event["type"] == "launch" and event["channel"] == channel]
        for earlier, later in zip(launches, launches[1:]):
            if {earlier["burst"], later["burst"]} & aborted or not {earlier["burst"], later["burst"]} <= closed:
                continue
            if earlier["mode"] != later["mode"]:
                continue
            n = MODE_N[mode_bit(earlier["mode"])]
            distance = (later["t_L"] + later["mu"] / 64) - (earlier["t_L"] + earlier["mu"] / 64)
            gap = distance / n - earlier["symbols"]
            if smallest is None or gap < smallest:
                smallest = gap
    return smallest
