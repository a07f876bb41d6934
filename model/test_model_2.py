#!/usr/bin/env python3
"""Self-checks of the release 2.0 reference model; run with pytest or python3."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ubm_model as release_1  # noqa: E402
from ubm_model_2 import (ABORT_END_DELAY, CANCEL_END, CANCEL_ENDED, COPY_END, END_COUNT_OFFSET,  # noqa: E402
                         ENDED_DELAY, FREE_DELAY, G_MIN,
                         MODE_N, SLOT_OFFSET, Block, channel_window, evaluation_outcome, fixed_latency, gap_clocks, map_symbols,
                         min_gap_symbols, mode_bit, payload_words_needed, tick_schedule, typical_coefficients,
                         unit_coefficients)

SPAN = 6
FIRST_TICK = 7000
UNIT = unit_coefficients()
TYPICAL = typical_coefficients()
CARRIER_A = 0x1234_5678
CARRIER_B = 0x2A3B_4C5D
TIMING_ADVANCE = 0x103
CHANNEL_GAIN = 0x102


def profile_word(modulation, differential=0, preamble=0, offset=0):
    return modulation | (differential << 3) | (preamble << 4) | (offset << 14)


PROFILES = (profile_word(0), profile_word(4, 1, 16, 5), profile_word(2, 0, 8, 3070), profile_word(1, 1, 4, 100),
            profile_word(3, 1, 0, 0), profile_word(0, 0, 768, 17), profile_word(4, 0, 0, 0), profile_word(2, 1, 2, 9))
P768 = 5


def skewed_coefficients(seed):
    rng = random.Random(seed)
    words = []
    for k in range(24):
        re = 14000 if k == 7 else rng.randint(-700, 700)
        im = rng.randint(-700, 700)
        words.append(((re & 0xFFFF) << 16) | (im & 0xFFFF))
    return words


class Plan:
    """Channel 0's settings, bursts and pin events, built into either release's model."""

    def __init__(self, mode, seed=1, first_tick=FIRST_TICK):
        self.mode = mode
        self.first_tick = first_tick
        self.n = MODE_N[mode_bit(mode)]
        self.rng = random.Random(seed)
        self.cfgram = {}
        for k in range(24):
            self.cfgram[k] = UNIT[k]
            self.cfgram[0x18 + k] = TYPICAL[k]
        for index, word in enumerate(PROFILES):
            self.cfgram[0x30 + index] = word
        for k in range(192):
            self.cfgram[0x40 + k] = self.rng.getrandbits(32)
        self.registers = {0x100: CARRIER_A, 0x101: CARRIER_B, CHANNEL_GAIN: 2048, TIMING_ADVANCE: 0}
        self.bursts = []
        self.writes = []
        self.faults = []
        self.warnings = []
        self.clears = []

    def burst(self, grant, profile=0, symbols=20, queue=0, coef_set=0, edge=0, words=None):
        if words is None:
            needed = payload_words_needed(self.cfgram[0x30 + profile], symbols)
            words = [self.rng.getrandbits(32) for _ in range(needed)]
        self.bursts.append({"grant": grant & 0xFFFFFFFF, "profile": profile, "symbols": symbols, "queue": queue,
                            "coef_set": coef_set, "edge": edge, "words": words})
        return len(self.bursts) - 1

    def symbol_count(self, index):
        burst = self.bursts[index]
        return (PROFILES[burst["profile"]] >> 4 & 0x3FF) + burst["symbols"]

    def after(self, index, gap):
        """Grant of a burst that follows burst index at gap g with equal timing advances."""
        return self.bursts[index]["grant"] + 2 * (self.symbol_count(index) + gap)

    def symbols_iq(self, index, count=None):
        burst = self.bursts[index]
        store = [self.cfgram[0x40 + k] for k in range(192)]
        profile = PROFILES[burst["profile"]]
        return map_symbols(profile, store, burst["words"], burst["symbols"])[:count]

    def edges(self):
        ahead = [(burst["grant"] - self.first_tick) & 0xFFFFFFFF for burst in self.bursts]
        ticks = max(ahead)
        last = ahead.index(ticks)
        return int(ticks * self.n / 2) + (self.symbol_count(last) + SPAN + 2) * self.n + 200

    def ts(self, count):
        return tick_schedule(self.first_tick, count, self.mode)

    def block(self, release=2, only=None, settings=None, faults=None, gain_writes_only=False):
        block = (Block if release == 2 else release_1.Block)(span=SPAN)
        initial = {**self.cfgram, **self.registers, **(settings or {})}
        for address, data in initial.items():
            block.config(-1, 0, address, data)
        block.top_config(-1, 256)
        for index, burst in enumerate(self.bursts):
            if only is None or index in only:
                block.descriptor(burst["edge"], 0, burst["queue"], burst["coef_set"], burst["profile"],
                                 burst["symbols"], burst["grant"])
                block.payload(0, burst["queue"], burst["words"])
        for edge, address, data in self.writes:
            if not gain_writes_only or address == CHANNEL_GAIN:
                block.config(edge, 0, address, data)
        for first, last in self.faults if faults is None else faults:
            block.fault(first, last)
        if release == 2:
            for first, last in self.warnings:
                block.warning(first, last)
            for edge in self.clears:
                block.mac_reset(edge)
        return block

    def run(self, count=None, **options):
        count = count or self.edges()
        return self.block(**options).run(self.ts(count), count, self.mode)

    def alone(self, index, count=None, settings=None, faults=()):
        """Burst index alone in the 1.x model, with the settings that it sees in the full run."""
        count = count or self.edges()
        block = self.block(release=1, only={index}, settings=settings, faults=faults, gain_writes_only=True)
        return block.run(self.ts(count), count, self.mode)


def events_of(out, kind, burst=None):
    return [event for event in out.events if event["type"] == kind and (burst is None or event["burst"] == burst)]


def samples(out):
    return out.channel_samples[0]


def combined(*outs):
    return [sum(values) for values in zip(*(samples(out) for out in outs))]


def check_sent_alone(out, expected, name):
    """Channel 0 equals the sum of the bursts run alone, and no two of them share a clock."""
    for k in range(len(samples(out))):
        on_air = [one for one in expected if one.en[k]]
        assert len(on_air) <= 1, f"{name}: two bursts in cycle {k}"
    total = combined(*expected)
    mismatches = [k for k in range(len(total)) if total[k] != samples(out)[k]]
    assert not mismatches, f"{name}: {len(mismatches)} samples differ, first in cycle {mismatches[0]}"
    enabled = [int(any(one.en[k] for one in expected)) for k in range(len(out.en))]
    assert out.en == enabled, f"{name}: afe_en differs"


def outcome(out, burst):
    """("load" or "drop", reason, edge) of the first evaluation that took a burst off the head."""
    found = [event for event in out.events if event["type"] in ("load", "drop") and event["burst"] == burst]
    if not found:
        return None
    event = found[0]
    return event["type"], event.get("reason"), event["edge"]


def launch_of(out, burst):
    return events_of(out, "launch", burst)[0]


def end_of(out, burst):
    return events_of(out, "end", burst)[0]


def pair(mode, gap, first_symbols=30, second_symbols=20, first_profile=1, second_profile=2, first_tick=FIRST_TICK):
    plan = Plan(mode, first_tick=first_tick)
    plan.burst(first_tick + 60, profile=first_profile, symbols=first_symbols, coef_set=1)
    plan.burst(plan.after(0, gap), profile=second_profile, symbols=second_symbols, queue=1)
    return plan


# single bursts against release 1.x


def test_single_bursts_match_release_1():
    for mode in ("A", "B"):
        for profile, symbols, coef_set, advance in ((0, 1, 0, 0), (1, 50, 1, 300), (2, 37, 0, 1000),
                                                   (3, 60, 1, 7), (4, 45, 0, 513), (7, 3, 1, 64)):
            plan = Plan(mode, seed=profile)
            plan.registers[TIMING_ADVANCE] = advance
            plan.burst(FIRST_TICK + 70, profile=profile, symbols=symbols, coef_set=coef_set)
            new = plan.run()
            old = plan.run(release=1)
            name = f"mode {mode} profile {profile}"
            assert new.dac == old.dac and new.en == old.en and new.gain == old.gain, f"{name}: pins differ"
            assert new.channel_samples == old.channel_samples, f"{name}: channel samples differ"
            kept = [event for event in new.events if event["type"] != "end"]
            assert len(kept) == len(old.events), f"{name}: {len(kept)} events against {len(old.events)}"
            for event, reference in zip(kept, old.events):
                assert {key: event[key] for key in reference} == reference, f"{name}: {event} against {reference}"
            launch = events_of(new, "launch")[0]
            end = events_of(new, "end")[0]
            assert end["kind"] == "finish" and end["edge"] == launch["t_L"] + SLOT_OFFSET + (launch["symbols"] - 1) \
                * plan.n, f"{name}: end {end}"


# pairs and chains


def test_pair_at_g_min_each_as_alone():
    for mode in ("A", "B"):
        plan = pair(mode, G_MIN)

        # the second burst has its own timing advance, carrier and gain
        carrier = 0x3333_0001 if mode == "A" else 0x0777_7777
        address = 0x100 + mode_bit(mode)
        plan.writes += [(100, TIMING_ADVANCE, 9), (100, address, carrier)]
        first = plan.run()
        launches = events_of(first, "launch")
        assert len(launches) == 2, f"mode {mode}: {len(launches)} launches"
        gain_edge = (events_of(first, "window_close", 0)[0]["edge"] + launches[1]["t_L"] + 8 * plan.n + 15) // 2
        plan.writes.append((gain_edge, CHANNEL_GAIN, 1400))

        out = plan.run()
        alone = [plan.alone(0), plan.alone(1, settings={TIMING_ADVANCE: 9, address: carrier})]
        check_sent_alone(out, alone, f"mode {mode}")
        assert [launch_of(out, index)["t_L"] for index in (0, 1)] == \
            [events_of(one, "launch")[0]["t_L"] for one in alone], f"mode {mode}: launch edges differ"
        advance_q = (27 * 9) // 8 if mode == "A" else 3 * 9
        gap = min_gap_symbols(out)
        assert abs(gap - (G_MIN - advance_q / 64 / plan.n)) < 0.6 / plan.n, f"mode {mode}: figure {gap}"


def test_gap_7_dropped_8_9_16_sent():
    for mode in ("A", "B"):
        for gap in (7, 8, 9, 16):
            plan = pair(mode, gap)
            out = plan.run()
            result = outcome(out, 1)
            if gap < G_MIN:
                assert result[:2] == ("drop", "gap"), f"mode {mode} g {gap}: {result}"
                check_sent_alone(out, [plan.alone(0)], f"mode {mode} g {gap}")
                assert min_gap_symbols(out) is None
            else:
                assert result[0] == "load", f"mode {mode} g {gap}: {result}"
                check_sent_alone(out, [plan.alone(0), plan.alone(1)], f"mode {mode} g {gap}")
                assert abs(min_gap_symbols(out) - gap) < 0.03, f"mode {mode} g {gap}: {min_gap_symbols(out)}"


def test_pair_across_timestamp_wrap():
    for mode in ("A", "B"):
        plan = pair(mode, G_MIN, first_tick=(1 << 32) - 70)
        assert plan.bursts[0]["grant"] > plan.bursts[1]["grant"]
        check_sent_alone(plan.run(), [plan.alone(0), plan.alone(1)], f"mode {mode}")


def test_timing_advance_half_clock_steps():
    # TA in 1/256 tick: 9 is 0.47 clock in mode A and 10 is 0.47 clock in mode B
    for mode, step in (("A", 9), ("B", 10)):
        for gap, raised, sent in ((G_MIN, step, True), (G_MIN, -step, True), (G_MIN - 1, step, False),
                                  (G_MIN - 1, -step, False)):
            plan = pair(mode, gap)
            plan.registers[TIMING_ADVANCE] = 2 * step
            plan.writes.append((100, TIMING_ADVANCE, 2 * step + raised))
            out = plan.run()
            name = f"mode {mode} g {gap} TA step {raised}"
            if sent:
                check_sent_alone(out, [plan.alone(0), plan.alone(1, settings={TIMING_ADVANCE: 2 * step + raised})],
                                 name)
            else:
                assert outcome(out, 1)[:2] == ("drop", "gap"), f"{name}: {outcome(out, 1)}"


def chain(mode, profile, symbols, count=4):
    plan = Plan(mode, seed=len(symbols))
    plan.burst(FIRST_TICK + 60, profile=profile, symbols=symbols[0], queue=0)
    for index in range(1, count):
        plan.burst(plan.after(index - 1, G_MIN), profile=profile, symbols=symbols[index % len(symbols)],
                   queue=index % 2, coef_set=index % 2)
    return plan


def check_chain(plan, name):
    out = plan.run()
    drops = events_of(out, "drop")
    assert not drops, f"{name}: dropped {[(event['burst'], event['reason'], event['edge']) for event in drops]}"
    check_sent_alone(out, [plan.alone(index) for index in range(len(plan.bursts))], name)
    assert abs(min_gap_symbols(out) - G_MIN) < 0.03, f"{name}: figure {min_gap_symbols(out)}"


def test_chains_at_g_min():
    for mode in ("A", "B"):
        check_chain(chain(mode, 0, (20, 7, 33, 12)), f"mode {mode} P 0")
        check_chain(chain(mode, P768, (1, 2)), f"mode {mode} P 768")


def test_chain_of_shortest_bursts():
    # One payload symbol and no preamble, so each end comes while the coefficient copy still runs
    for mode in ("A", "B"):
        check_chain(chain(mode, 0, (1,)), f"mode {mode} one symbol")


# scheduler rules


def expected_remaining(plan, grant, ts, advance):
    distance = (grant - ts) & 0xFFFFFFFF
    per_tick, advance_q = (864, (27 * advance) // 8) if plan.mode == "A" else (768, 3 * advance)
    return per_tick * distance - advance_q - 64 * fixed_latency(SPAN, plan.n)


def test_constants_of_the_specification():
    assert (SLOT_OFFSET, COPY_END, FREE_DELAY, ABORT_END_DELAY, CANCEL_END, END_COUNT_OFFSET, ENDED_DELAY,
            CANCEL_ENDED) == (3, 25, 3, 1, 2, 0, 3, 1)
    assert G_MIN == 8 and gap_clocks(27) == 237 and gap_clocks(24) == 210


def test_gap_rule_at_its_limit():
    for distance, r, free, e, n, result in ((100, 64 * 237, True, 0, 27, "load"),
                                            (100, 64 * 237 - 1, True, 0, 27, "gap"),
                                            (100, 64 * 200, True, 37, 27, "load"),
                                            (100, 64 * 200 - 1, True, 37, 27, "gap"),
                                            (100, 64 * 200, True, None, 27, "load"),
                                            (100, 64 * 210, False, 0, 24, "wait"),
                                            (100, 64 * 210 - 1, False, 0, 24, "gap"),
                                            (100, 64 * 31, True, 500, 24, "late")):
        assert evaluation_outcome(distance, r, False, False, free, e, n) == result, (r, free, e, n)


def test_gap_rule_through_scheduler():
    # B's timing advance is swept so that R + 64 e at its evaluation crosses 64 T, with R worked out here
    for mode, per_unit in (("A", 27 / 8), ("B", 3)):
        plan = pair(mode, G_MIN)
        out = plan.run()
        launch = launch_of(out, 0)
        end = launch["t_L"] + SLOT_OFFSET + (launch["symbols"] - 1) * plan.n
        base = events_of(out, "load", 1)[0]
        centre = int((base["R"] + 64 * base["e"] - 64 * gap_clocks(plan.n)) / per_unit)
        seen = set()
        for advance in range(centre - 12, centre + 12):
            plan.writes = [(100, TIMING_ADVANCE, advance)]
            out = plan.run(count=end + 400)
            result = outcome(out, 1)
            ts = plan.ts(result[2] + 1)
            event = (events_of(out, "load", 1) + events_of(out, "drop", 1))[0]
            r = expected_remaining(plan, plan.bursts[1]["grant"], ts[result[2]], advance)
            assert event["R"] == r, f"mode {mode} TA {advance}: R {event['R']}, expected {r}"
            if result[2] >= max(end, launch["t_L"] + COPY_END) + FREE_DELAY:
                value = r + 64 * (result[2] - end) - 64 * gap_clocks(plan.n)
                assert (result[0] == "load") == (value >= 0), f"mode {mode} TA {advance}: {result} at {value}"
                seen.add((result[0], min(max(value, -64), 63) // 4))
        assert ("load", 0) in seen and ("drop", -1) in seen, f"mode {mode}: the limit was not reached, {seen}"


def test_gap_rule_for_late_descriptor():
    # C arrives only after B's end, so the free rule alone judges it, with e counted from B's end and not A's
    for mode in ("A", "B"):
        for gap in (G_MIN - 1, G_MIN):
            plan = Plan(mode)
            plan.burst(FIRST_TICK + 60, profile=1, symbols=10)
            plan.burst(plan.after(0, G_MIN), profile=3, symbols=12, queue=1)
            plan.burst(plan.after(1, gap), symbols=8)
            plain = plan.run()
            end = end_of(plain, 1)["edge"]
            plan.bursts[2]["edge"] = end + 1
            out = plan.run()
            result = outcome(out, 2)
            name = f"mode {mode} g {gap}"
            assert result[2] >= end + FREE_DELAY, f"{name}: evaluated at {result[2]}, B ends at {end}"
            if gap < G_MIN:
                assert result[:2] == ("drop", "gap"), f"{name}: {result}"
                check_sent_alone(out, [plan.alone(0), plan.alone(1)], name)
            else:
                check_sent_alone(out, [plan.alone(index) for index in range(3)], name)


def test_free_edge_against_tick_phase():
    # A's timing advance moves its end against the tick edges until one falls exactly on the first free cycle
    for mode in ("A", "B"):
        exact = 0
        for symbols in (1, 6):
            for advance in range(0, 300, 7):
                plan = Plan(mode)
                plan.registers[TIMING_ADVANCE] = advance
                plan.burst(FIRST_TICK + 60, symbols=symbols)
                plan.burst(plan.after(0, 16), symbols=3, queue=1)
                out = plan.run()
                launch = launch_of(out, 0)["t_L"]
                free = max(end_of(out, 0)["edge"], launch + COPY_END) + FREE_DELAY
                ts = plan.ts(free + 20)
                expected = next(k for k in range(free, free + 20) if ts[k] != ts[k - 1])
                assert outcome(out, 1) == ("load", None, expected), \
                    f"mode {mode} K {symbols} TA {advance}: {outcome(out, 1)}, expected {expected}"
                exact += expected == free
        assert exact, f"mode {mode}: no tick edge fell on the first free cycle"


def test_evaluation_while_not_free():
    for mode in ("A", "B"):
        plan = Plan(mode)
        plan.burst(FIRST_TICK + 60, profile=1, symbols=40)
        plan.burst(plan.after(0, 2), symbols=10, queue=1)
        plan.burst(FIRST_TICK + 10, symbols=10, queue=1)
        plan.burst(plan.after(0, G_MIN), profile=3, symbols=10, queue=0)
        out = plan.run()
        launch = launch_of(out, 0)
        end = end_of(out, 0)["edge"]
        ts = plan.ts(end)
        ticks = [k for k in range(launch["t_L"] + 1, end) if ts[k] != ts[k - 1]]

        # the close grant waits while R >= 64 T and is dropped at the first tick edge with less, before A ends
        limit = 64 * gap_clocks(plan.n)
        drop = next(k for k in ticks if expected_remaining(plan, plan.bursts[1]["grant"], ts[k], 0) < limit)
        assert drop > ticks[0] and outcome(out, 1) == ("drop", "gap", drop), \
            f"mode {mode}: close grant {outcome(out, 1)}, expected at {drop}"
        following = ticks[ticks.index(drop) + 1]
        assert outcome(out, 2) == ("drop", "far", following), f"mode {mode}: past grant {outcome(out, 2)}"

        # the head at g_min waits for the first tick edge at which the channel is free
        free = max(end, launch["t_L"] + COPY_END) + FREE_DELAY
        ts = plan.ts(free + 20)
        expected = next(k for k in range(free, free + 20) if ts[k] != ts[k - 1])
        assert outcome(out, 3) == ("load", None, expected), f"mode {mode}: {outcome(out, 3)}, expected {expected}"
        check_sent_alone(out, [plan.alone(0), plan.alone(3)], f"mode {mode}")


def test_copy_holds_channel_after_short_burst():
    for mode in ("A", "B"):
        plan = Plan(mode)
        plan.burst(FIRST_TICK + 60, symbols=1)
        plan.burst(plan.after(0, 16), symbols=5, queue=1)
        out = plan.run()
        launch = launch_of(out, 0)["t_L"]
        assert end_of(out, 0)["edge"] == launch + SLOT_OFFSET
        free = launch + COPY_END + FREE_DELAY
        ts = plan.ts(free + 20)
        expected = next(k for k in range(free, free + 20) if ts[k] != ts[k - 1])
        assert outcome(out, 1) == ("load", None, expected), f"mode {mode}: {outcome(out, 1)}, expected {expected}"
        check_sent_alone(out, [plan.alone(0), plan.alone(1)], f"mode {mode}")


def test_drops_while_on_air_skip_their_own_words():
    # Drops on both queues by warning, by a past grant and by the gap rule at A's first, middle and last words
    for mode in ("A", "B"):
        plan = Plan(mode)
        plan.burst(FIRST_TICK + 60, profile=6, symbols=150, queue=0)
        plain = plan.run()
        launch = launch_of(plain, 0)["t_L"]
        end = end_of(plain, 0)["edge"]
        ts = plan.ts(end)
        ticks = [k for k in range(launch + 1, end) if ts[k] != ts[k - 1]]
        middle = len(ticks) // 2

        # each descriptor arrives one tick ahead of its evaluation
        plan.warnings = [(ticks[0], ticks[0])]
        plan.burst(FIRST_TICK + 2000, symbols=30, queue=1, edge=launch)
        plan.burst(FIRST_TICK + 1, profile=6, symbols=40, queue=0, edge=ticks[middle - 1])
        plan.burst(plan.after(0, 3), profile=6, symbols=25, queue=0, edge=ticks[-4])
        plan.burst(plan.after(0, 3), profile=1, symbols=12, queue=1, edge=ticks[-4])
        kept = plan.burst(plan.after(0, 20), profile=6, symbols=30, queue=0, edge=ticks[-4])
        out = plan.run()
        drops = [(event["burst"], event["reason"], event["edge"]) for event in events_of(out, "drop")]
        assert drops == [(1, "warning", ticks[0]), (2, "far", ticks[middle]), (3, "gap", ticks[-3]),
                         (4, "gap", ticks[-2])], f"mode {mode}: {drops}"
        check_sent_alone(out, [plan.alone(0), plan.alone(kept)], f"mode {mode}")


def test_warning_drops_evaluations_only():
    for mode in ("A", "B"):
        plan = pair(mode, G_MIN)
        plan.burst(plan.after(1, 12), symbols=15, queue=1)
        plain = plan.run()
        launch = launch_of(plain, 0)["t_L"]
        evaluation = outcome(plain, 1)[2]
        ts = plan.ts(evaluation)
        first_tick = next(k for k in range(launch + 1, evaluation) if ts[k] != ts[k - 1])

        # high across A's launch and B's first evaluation, while the channel is not free, and then at a free one
        plan.warnings = [(launch - 5, first_tick)]
        out = plan.run()
        result = outcome(out, 1)
        assert result[:2] == ("drop", "warning") and result[2] < end_of(out, 0)["edge"], f"mode {mode}: {result}"
        check_sent_alone(out, [plan.alone(0), plan.alone(2)], f"mode {mode} while not free")

        plan.warnings = [(evaluation, evaluation)]
        out = plan.run()
        assert outcome(out, 1) == ("drop", "warning", evaluation), f"mode {mode}: {outcome(out, 1)}"
        check_sent_alone(out, [plan.alone(0), plan.alone(2)], f"mode {mode} when free")


def test_coefficient_set_taken_at_launch():
    for mode in ("A", "B"):
        new_set = skewed_coefficients(5)
        for when in ("after the first launch", "before the first launch"):
            plan = pair(mode, G_MIN)
            plan.bursts[0]["coef_set"] = 0
            plain = plan.run()
            first_launch = launch_of(plain, 0)["t_L"]
            second_load = outcome(plain, 1)[2]
            edge = (first_launch + second_load) // 2 if when.startswith("after") else first_launch - 40
            assert outcome(plain, 0)[2] < edge
            plan.writes = [(edge + k, k, new_set[k]) for k in range(24)]
            out = plan.run()
            fresh = {k: new_set[k] for k in range(24)}
            first = plan.alone(0, settings=None if when.startswith("after") else fresh)
            check_sent_alone(out, [first, plan.alone(1, settings=fresh)], f"mode {mode}, write {when}")


# faults


def test_fault_around_second_launch():
    for mode in ("A", "B"):
        plan = pair(mode, G_MIN, first_symbols=40, second_symbols=20, second_profile=0)
        plain = plan.run()
        launch = launch_of(plain, 1)
        second = launch["t_L"]
        ramp_start = second + 8 * plan.n + 15
        natural_end = end_of(plain, 1)["edge"]
        symbols = plan.symbols_iq(1)
        for length in (50, 300):
            for start in range(second - 20, second + 241, 10):
                plan.faults = [(start, start + length)]
                out = plan.run()
                name = f"mode {mode} fault {start - second:+d} for {length}"
                first = plan.alone(0, faults=plan.faults)
                if start <= second <= start + length:
                    assert outcome(out, 1)[:2] == ("load", None) and not events_of(out, "launch", 1), name
                    assert [event["reason"] for event in events_of(out, "drop")] == ["fault"], name
                    check_sent_alone(out, [first], name)
                    continue
                abort_at = start + 4 - ramp_start
                expected = channel_window(mode, SPAN, UNIT, symbols, launch["mu"], CARRIER_A if mode == "A"
                                          else CARRIER_B, 2048, abort_at)
                seen = samples(out)[ramp_start + 10:ramp_start + 10 + len(symbols) * plan.n + SPAN * plan.n]
                assert seen[:len(expected)] == expected and not any(seen[len(expected):]), name
                assert samples(out)[:ramp_start + 10] == samples(first)[:ramp_start + 10], name
                if start + 4 + 63 < ramp_start:
                    assert not expected and not any(seen), f"{name}: B has samples"
                close = ramp_start + min(len(expected) - 1, abort_at + 63)
                end = end_of(out, 1)
                if close + ABORT_END_DELAY < natural_end:
                    assert (end["kind"], end["edge"]) == ("abort", close + ABORT_END_DELAY), f"{name}: {end}"
                else:
                    assert (end["kind"], end["edge"]) == ("finish", natural_end), f"{name}: {end}"

        # one fault while A ramps and another after B's launch: B takes the limit of the second
        plan.faults = [(second - 150, second - 100), (ramp_start - 50, ramp_start - 30)]
        out = plan.run()
        expected = channel_window(mode, SPAN, UNIT, symbols, launch["mu"], CARRIER_A if mode == "A" else CARRIER_B,
                                  2048, -46)
        seen = samples(out)[ramp_start + 10:]
        assert len(expected) == 18 and seen[:18] == expected and not any(seen[18:]), f"mode {mode}: two faults"
        assert samples(out)[:ramp_start + 10] == samples(plan.alone(0, faults=plan.faults))[:ramp_start + 10]


def test_fault_ending_near_second_launch():
    for mode in ("A", "B"):
        plan = pair(mode, G_MIN)
        plain = plan.run()
        second = launch_of(plain, 1)["t_L"]
        load = outcome(plain, 1)[2]

        # C arrives after every fault below, so only B's launch edge decides
        plan.burst(plan.after(1, G_MIN), symbols=12, queue=0, edge=second + 1)

        # the last fault comes while B is loaded and ends long before its launch
        for last, sent in ((second - 1, True), (second, False), (second + 1, False), (load + 41, True)):
            plan.faults = [(last - 40, last)]
            out = plan.run()
            first = plan.alone(0, faults=plan.faults)
            name = f"mode {mode} fault ending {last - second:+d}"
            if sent:
                check_sent_alone(out, [first, plan.alone(1), plan.alone(2)], name)
                continue
            drops = [(event["reason"], event["edge"]) for event in events_of(out, "drop")]
            assert drops == [("fault", second)], f"{name}: {drops}"
            check_sent_alone(out, [first, plan.alone(2)], name)

            # a cancelled burst has no end, and its front end is free again at once
            assert not events_of(out, "end", 1), f"{name}: B has an end"
            free = second + CANCEL_END + FREE_DELAY
            ts = plan.ts(free + 20)
            expected = next(k for k in range(max(free, second + 2), free + 20) if ts[k] != ts[k - 1])
            assert outcome(out, 2) == ("load", None, expected), f"{name}: C {outcome(out, 2)}, expected {expected}"


def test_abort_end_frees_channel():
    for mode in ("A", "B"):
        plan = pair(mode, G_MIN, first_symbols=200)
        plain = plan.run()
        first = launch_of(plain, 0)
        start = first["t_L"] + 8 * plan.n + 15 + 1000
        plan.faults = [(start, start + 20)]

        # B arrives after the fault, which would otherwise drop it at a tick edge while A is on air
        plan.bursts[1]["edge"] = start + 21
        out = plan.run()
        end = end_of(out, 0)
        close = events_of(out, "window_close", 0)[0]
        assert close["aborted"] and (end["kind"], end["edge"]) == ("abort", close["edge"] - 1 + ABORT_END_DELAY), \
            f"mode {mode}: {end}"
        ts = plan.ts(end["edge"] + 40)
        free = end["edge"] + FREE_DELAY
        expected = next(k for k in range(free, free + 20) if ts[k] != ts[k - 1])
        assert outcome(out, 1) == ("load", None, expected), f"mode {mode}: {outcome(out, 1)}, expected {expected}"
        check_sent_alone(out, [plan.alone(0, faults=plan.faults), plan.alone(1)], f"mode {mode}")


# underrun and MAC reset


def test_underrun_in_first_with_second_behind():
    for mode in ("A", "B"):
        plan = pair(mode, G_MIN, first_symbols=60, first_profile=6)
        cut = 60 * 6 // 32 * 32 // 6
        plan.bursts[0]["words"] = plan.bursts[0]["words"][:60 * 6 // 32]
        out = plan.run()
        launch = launch_of(out, 0)
        assert [event["symbol"] for event in events_of(out, "underrun")] == [cut], f"mode {mode}: underrun"
        end = end_of(out, 0)
        assert (end["kind"], end["edge"]) == ("cut", launch["t_L"] + SLOT_OFFSET + cut * plan.n), f"mode {mode}: {end}"
        check_sent_alone(out, [plan.alone(0), plan.alone(1)], f"mode {mode}")

        # the gap after a cut burst counts from the cut symbol, which is its end E
        for gap in (G_MIN - 1, G_MIN):
            closer = Plan(mode)
            closer.burst(FIRST_TICK + 60, profile=6, symbols=60, words=plan.bursts[0]["words"])
            closer.burst(FIRST_TICK + 60 + 2 * (cut + 1 + gap), symbols=20, queue=1)
            out = closer.run()
            if gap < G_MIN:
                assert outcome(out, 1)[:2] == ("drop", "gap"), f"mode {mode} g {gap} after the cut: {outcome(out, 1)}"
            else:
                check_sent_alone(out, [closer.alone(0), closer.alone(1)], f"mode {mode} g {gap} after the cut")


def test_mac_reset_cuts_both_bursts():
    for mode in ("A", "B"):
        plan = pair(mode, G_MIN, first_symbols=60, second_symbols=30)
        plan.burst(plan.after(1, 20), symbols=10, queue=0, edge=5)
        plain = plan.run()
        first = launch_of(plain, 0)["t_L"]
        second_load = outcome(plain, 1)[2]
        mu = launch_of(plain, 0)["mu"]
        carrier = CARRIER_A if mode == "A" else CARRIER_B
        preamble = 16
        for symbol, cut in ((5, preamble), (preamble + 20, preamble + 20), (preamble + 50, preamble + 50)):
            clear = first + SLOT_OFFSET + symbol * plan.n - plan.n // 2
            assert clear < second_load
            plan.clears = [clear]
            out = plan.run()
            name = f"mode {mode} clear at symbol {symbol}"
            cuts = [(event["burst"], event["symbol"]) for event in events_of(out, "underrun")]
            assert cuts == [(0, cut)], f"{name}: {cuts}"
            assert end_of(out, 0)["edge"] == first + SLOT_OFFSET + cut * plan.n, f"{name}: {end_of(out, 0)}"
            assert not events_of(out, "launch", 1), f"{name}: B was loaded after the clear"
            expected = channel_window(mode, SPAN, TYPICAL, plan.symbols_iq(0, cut), mu, carrier, 2048)
            ramp_start = first + 8 * plan.n + 15
            assert samples(out)[ramp_start + 10:ramp_start + 10 + len(expected)] == expected, f"{name}: A's window"
            assert not any(samples(out)[ramp_start + 10 + len(expected):]), f"{name}: A runs on"

        # B loaded when the clear comes: cut at its first payload symbol, and the waiting descriptor is discarded
        clear = second_load + 10
        plan.clears = [clear]
        out = plan.run()
        launch = launch_of(out, 1)
        cuts = [(event["burst"], event["symbol"]) for event in events_of(out, "underrun")]
        assert cuts == [(1, 8)], f"mode {mode}: {cuts}"
        assert end_of(out, 1)["edge"] == launch["t_L"] + SLOT_OFFSET + 8 * plan.n
        assert not events_of(out, "launch", 2) and outcome(out, 2) is None, f"mode {mode}: the held descriptor ran"
        expected = channel_window(mode, SPAN, UNIT, plan.symbols_iq(1, 8), launch["mu"], carrier, 2048)
        ramp_start = launch["t_L"] + 8 * plan.n + 15
        assert samples(out)[ramp_start + 10:ramp_start + 10 + len(expected)] == expected, f"mode {mode}: B's window"
        assert not any(samples(out)[ramp_start + 10 + len(expected):]), f"mode {mode}: B runs on"

        # A's front end has ended, so its window runs to its own end
        assert samples(out)[:ramp_start + 10] == samples(plan.alone(0))[:ramp_start + 10], f"mode {mode}: A"


def test_min_gap_figure():
    for mode in ("A", "B"):
        assert abs(min_gap_symbols(pair(mode, 16).run()) - 16) < 0.03
        plan = pair(mode, G_MIN)
        second = launch_of(plan.run(), 1)["t_L"]
        plan.faults = [(second + 300, second + 310)]
        out = plan.run()
        assert events_of(out, "window_close", 1)[0]["aborted"] and min_gap_symbols(out) is None, \
            f"mode {mode}: an aborted pair was counted"


if __name__ == "__main__":
    failures = 0
    for name, check in list(globals().items()):
        if name.startswith("test_") and callable(check):
            try:
                check()
                print(f"PASS {name}")
            except Exception as error:
                failures += 1
                print(f"FAIL {name}: {type(error).__name__} {error}")
    sys.exit(1 if failures else 0)
