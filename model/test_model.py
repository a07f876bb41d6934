#!/usr/bin/env python3
"""Self-checks of the reference model; run with pytest or python3."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ubm_model import (DAC_AFTER_RAMP, MODE_N, Block, channel_stages, channel_window, drop_reason,  # noqa: E402
                       fixed_latency, interpolate, map_symbols, payload_words_needed, pre_equalize, tick_schedule,
                       unit_coefficients)

SPAN = 8
UNIT = unit_coefficients()
QPSK = 0
TIMING_ADVANCE_21_CLOCKS_B = 448
TIMING_ADVANCE_27_CLOCKS_A = 512


def boundary_edge(ts, value):
    return ts.index(value)


def single_burst(timing_advance, grant, carriers=(0, 0), profile=QPSK, payload_symbols=1, payload=None,
                 descriptor_edge=0, faults=(), warnings=()):
    block = Block(span=SPAN)
    for k in range(24):
        block.config(-1, 0, k, UNIT[k])
    block.config(-1, 0, 0x30, profile)
    block.config(-1, 0, 0x100, carriers[0])
    block.config(-1, 0, 0x101, carriers[1])
    block.config(-1, 0, 0x102, 2048)
    block.config(-1, 0, 0x103, timing_advance)
    block.top_config(-1, 256)
    block.descriptor(descriptor_edge, 0, 0, 0, 0, payload_symbols, grant)
    block.payload(0, 0, payload or [0] * payload_words_needed(profile, payload_symbols))
    for first, last in faults:
        block.fault(first, last)
    for first, last in warnings:
        block.warning(first, last)
    return block


def events_of(out, kind):
    return [event for event in out.events if event["type"] == kind]


def argmax(values):
    return max(range(len(values)), key=lambda k: values[k])


# pre-equalizer and RRC


def test_unit_equalizer_passes_symbols():
    generator = random.Random(3)
    for modulation in range(5):
        words = [generator.getrandbits(32) for _ in range(40)]
        symbols = map_symbols(modulation, [], words, 200)
        assert pre_equalize(UNIT, symbols) == symbols, f"modulation {modulation} changed by the unit equalizer"


def test_single_symbol_peak():
    symbol = (784, -560)
    for mode in (0, 1):
        n = MODE_N[mode]
        for span in (6, 8, 10, 12):
            interpolated = interpolate(mode, span, pre_equalize(UNIT, [symbol]))
            peak = (span // 2) * n
            magnitudes = [abs(re) + abs(im) for re, im in interpolated]
            assert argmax(magnitudes) == peak, f"mode {mode} span {span}: peak at {argmax(magnitudes)}, not {peak}"
            assert all(abs(a - b) <= 1 for a, b in zip(interpolated[peak], symbol)), \
                f"mode {mode} span {span}: peak {interpolated[peak]} against {symbol}"


# launch timing


def test_launch_integer_advance_mode_b():
    ts = tick_schedule(5000, 1500, "B")
    grant = 5000 + 70
    out = single_burst(TIMING_ADVANCE_21_CLOCKS_B, grant).run(ts, 1500, "B")
    launch = events_of(out, "launch")[0]
    expected = boundary_edge(ts, grant) - 21
    assert launch["mu"] == 0, f"mu {launch['mu']} for a whole-clock advance"
    assert argmax(out.dac) == expected, f"peak at afe_dac in cycle {argmax(out.dac)}, expected {expected}"
    assert launch["peak_dac_cycle"] == expected


def test_launch_mode_a_within_half_clock():
    # 13.5 clocks per tick leave half a clock of uncertainty, and R can be negative at the launch edge
    ts = tick_schedule(5000, 1700, "A")
    negative = 0
    for timing_advance in [TIMING_ADVANCE_27_CLOCKS_A] + list(range(0, 1200, 7)):
        for grant in (5080, 5081):
            out = single_burst(timing_advance, grant).run(ts, 1700, "A")
            launch = events_of(out, "launch")[0]
            negative += launch["R"] < 0
            peak = launch["t_L"] + fixed_latency(SPAN, 27) + launch["mu"] / 64
            target = boundary_edge(ts, grant) - 27 * timing_advance / 512
            assert abs(peak - target) <= 0.5 + 1 / 64, f"TA {timing_advance}, grant {grant}: peak {peak}, target {target}"
    assert negative, "no launch with a negative R was reached"


def test_launch_fractional_advance():
    ts = tick_schedule(5000, 1500, "B")
    grant = 5000 + 70
    whole = single_burst(TIMING_ADVANCE_21_CLOCKS_B, grant).run(ts, 1500, "B")
    fraction = single_burst(TIMING_ADVANCE_21_CLOCKS_B + 16, grant).run(ts, 1500, "B")
    whole_launch = events_of(whole, "launch")[0]
    fraction_launch = events_of(fraction, "launch")[0]
    assert fraction_launch["t_L"] == whole_launch["t_L"] - 1, "a 21.75-clock advance must launch one clock earlier"
    assert fraction_launch["mu"] == 16, f"mu {fraction_launch['mu']}, expected 16"
    for k in range(len(ts) - 1):
        expected = 0.25 * whole.dac[k] + 0.75 * whole.dac[k + 1]
        assert abs(fraction.dac[k] - expected) <= 2, f"cycle {k}: {fraction.dac[k]} against {expected}"


# drop rule


def test_drop_rule_at_limit():
    for distance, remaining, fault, reason in ((100, 64 * 32 - 64, False, "late"), (100, 64 * 32, False, None),
                                               (100, 64 * 32 + 64, False, None), (1 << 20, 64 * 32 + 64, False, "far"),
                                               ((1 << 20) - 1, 64 * 32 + 64, False, None),
                                               (100, 64 * 32 + 64, True, "fault")):
        assert drop_reason(distance, remaining, fault) == reason, f"D {distance}, R {remaining}, fault {fault}"
    for distance, remaining, fault, reason in ((100, 64 * 32 + 64, False, "warning"), (100, 64 * 32 + 64, True, "fault"),
                                               (1 << 20, 64 * 32 + 64, False, "warning")):
        assert drop_reason(distance, remaining, fault, True) == reason, f"D {distance}, R {remaining}, with the warning"


def test_drop_rule_through_scheduler():
    # R at an evaluation edge is a multiple of 3 in mode B, so 2048 itself is out of reach
    ts = tick_schedule(5000, 800, "B")
    grant = 5001 + 29
    latency = fixed_latency(SPAN, 24)
    residue = (768 * 29 - 64 * latency) % 3
    cases = []
    for target, dropped in ((64 * 31, True), (64 * 32 - 1, True), (64 * 32, False), (64 * 33, False)):
        step = -1 if dropped else 1
        remaining = target
        while remaining % 3 != residue:
            remaining += step
        cases.append((remaining, dropped))
    for remaining, dropped in cases:
        timing_advance = (768 * 29 - 64 * latency - remaining) // 3
        out = single_burst(timing_advance, grant).run(ts, 800, "B")
        evaluated = (events_of(out, "drop") + events_of(out, "load"))[0]
        assert evaluated["R"] == remaining, f"R {evaluated['R']} at evaluation, expected {remaining}"
        assert (evaluated["type"] == "drop") == dropped, f"R {remaining}: {evaluated['type']}"


def test_grant_after_timestamp_wrap():
    start = (1 << 32) - 30
    ts = tick_schedule(start, 1500, "B")
    grant = 40
    out = single_burst(TIMING_ADVANCE_21_CLOCKS_B, grant).run(ts, 1500, "B")
    assert events_of(out, "load"), "grant after the wrap was not loaded"
    expected = boundary_edge(ts, grant) - 21
    assert argmax(out.dac) == expected, f"peak at afe_dac in cycle {argmax(out.dac)}, expected {expected}"

    past = single_burst(TIMING_ADVANCE_21_CLOCKS_B, start - 1).run(ts, 200, "B")
    assert [event["reason"] for event in events_of(past, "drop")] == ["far"], "grant in the past was not dropped"


# carrier words and abort


def test_carrier_word_per_rate():
    carriers = (0x1234_5678, 0x2A3B_4C5D)
    generator = random.Random(5)
    words = [generator.getrandbits(32) for _ in range(10)]
    for mode in ("A", "B"):
        ts = tick_schedule(7000, 2500, mode)
        block = single_burst(0, 7000 + 60, carriers, profile=4, payload_symbols=50, payload=words)
        out = block.run(ts, 2500, mode)
        opened = events_of(out, "window_open")[0]
        closed = events_of(out, "window_close")[0]
        seen = out.channel_samples[0][opened["first_dac_cycle"]:closed["last_dac_cycle"] + 1]
        carrier = carriers[0] if mode == "A" else carriers[1]
        symbols = map_symbols(4, [], words, 50)
        mu = events_of(out, "launch")[0]["mu"]
        assert seen == channel_window(mode, SPAN, UNIT, symbols, mu, carrier, 2048), f"mode {mode} burst differs"


def test_abort_ramp():
    generator = random.Random(7)
    words = [generator.getrandbits(32) for _ in range(10)]
    ts = tick_schedule(7000, 2500, "B")
    fault_edge = 900
    block = single_burst(0, 7000 + 60, profile=4, payload_symbols=50, payload=words,
                         faults=((fault_edge, fault_edge + 300),))
    block.descriptor(fault_edge + 10, 0, 0, 0, 0, 1, 7000 + 200)
    out = block.run(ts, 2500, "B")
    launch = events_of(out, "launch")[0]
    abort_index = fault_edge + 4 - (launch["t_L"] + 8 * 24 + 15)
    stages = channel_stages("B", SPAN, UNIT, map_symbols(4, [], words, 50), launch["mu"], 0, 2048, abort_index)
    assert stages["w"][abort_index:] == list(range(252, -1, -4)), "abort weights are not 252 down to 0"
    closed = events_of(out, "window_close")[0]
    assert closed["samples"] == abort_index + 64 and closed["aborted"], f"window closed after {closed['samples']} samples"
    assert [event["reason"] for event in events_of(out, "drop")] == ["fault"], "grant in the fault was not dropped"


# driver warning


def warning_burst(warnings=(), faults=()):
    generator = random.Random(11)
    words = [generator.getrandbits(32) for _ in range(10)]
    return single_burst(0, 7000 + 60, profile=4, payload_symbols=50, payload=words, warnings=warnings, faults=faults)


def test_warning_at_evaluation_edge():
    ts = tick_schedule(7000, 2500, "B")
    evaluation = boundary_edge(ts, 7001)
    for warnings, dropped in ((((evaluation - 1, evaluation + 40),), True), (((evaluation, evaluation + 40),), True),
                              (((evaluation + 1, evaluation + 40),), False), (((evaluation, evaluation),), True),
                              (((evaluation - 1, evaluation - 1), (evaluation + 1, evaluation + 1)), False)):
        out = warning_burst(warnings).run(ts, 2500, "B")
        drops = events_of(out, "drop")
        loads = events_of(out, "load")
        if dropped:
            assert [(e["reason"], e["edge"]) for e in drops] == [("warning", evaluation)] and not loads, \
                f"warnings {warnings}: not dropped at edge {evaluation}"
            assert not any(out.dac) and not any(out.en), f"warnings {warnings}: a dropped grant went on air"
        else:
            assert not drops and [e["edge"] for e in loads] == [evaluation], f"warnings {warnings}: not loaded"


def test_warning_leaves_loaded_burst_and_window():
    ts = tick_schedule(7000, 2500, "B")
    evaluation = boundary_edge(ts, 7001)
    plain = warning_burst().run(ts, 2500, "B")
    launch = events_of(plain, "launch")[0]["t_L"]
    opened = events_of(plain, "window_open")[0]["first_dac_cycle"]
    for first in (evaluation + 1, launch - 1, launch, opened + 200):
        out = warning_burst(((first, 2499),)).run(ts, 2500, "B")
        assert not events_of(out, "drop") and not events_of(out, "abort"), f"warning from {first} stopped the burst"
        assert out.dac == plain.dac and out.en == plain.en, f"warning from {first} changed the burst"


def test_warning_skips_payload():
    # The dropped grant's words leave the queue, so the next grant on it sends its own payload
    ts = tick_schedule(7000, 4000, "B")
    generator = random.Random(13)
    dropped_words = [generator.getrandbits(32) for _ in range(10)]
    kept_words = [generator.getrandbits(32) for _ in range(10)]
    later = boundary_edge(ts, 7040)
    block = single_burst(0, 7000 + 30, profile=4, payload_symbols=50, payload=dropped_words,
                         warnings=((0, later - 100),))
    block.descriptor(later, 0, 0, 0, 0, 50, 7000 + 120)
    block.payload(0, 0, kept_words)
    out = block.run(ts, 4000, "B")
    alone = single_burst(0, 7000 + 120, profile=4, payload_symbols=50, payload=kept_words).run(ts, 4000, "B")
    assert [e["reason"] for e in events_of(out, "drop")] == ["warning"], "the first grant was not dropped"
    assert out.dac == alone.dac, "the grant after the warning did not send its own payload"


def test_warning_with_fault_is_fault():
    ts = tick_schedule(7000, 2500, "B")
    evaluation = boundary_edge(ts, 7001)
    launch = events_of(warning_burst().run(ts, 2500, "B"), "launch")[0]["t_L"]
    for first, last in ((evaluation - 5, evaluation + 5), (launch - 3, launch + 3), (launch + 600, launch + 700)):
        fault = warning_burst(faults=((first, last),)).run(ts, 2500, "B")
        both = warning_burst(warnings=((first - 20, last + 20),), faults=((first, last),)).run(ts, 2500, "B")
        assert both.dac == fault.dac and both.en == fault.en, f"fault {first} to {last}: the warning changed it"
        assert [e["reason"] for e in events_of(both, "drop")] == [e["reason"] for e in events_of(fault, "drop")]
        assert len(events_of(both, "abort")) == len(events_of(fault, "abort"))
    assert [e["reason"] for e in events_of(warning_burst(faults=((evaluation, evaluation),)).run(ts, 2500, "B"),
                                           "drop")] == ["fault"]


# payload queues and the MAC reset


QAM64 = 4


def queue_burst(grant, symbols, profile=QAM64, edge=0):
    """A burst on channel 0, queue 0, whose payload the caller gives."""
    block = single_burst(0, grant, profile=profile, payload_symbols=symbols, payload=[], descriptor_edge=edge)
    block.payloads[0][0] = []
    return block


def test_segment_to_full_queue_is_dropped():
    # 256 words wait for a 40-symbol burst (8 words) and a discard of 248; a segment that finds them all there
    # leaves no word, and the burst and the one after the discard send their own payload
    ts = tick_schedule(7000, 4500, "B")
    generator = random.Random(17)
    first = [generator.getrandbits(32) for _ in range(8)]
    skipped = [generator.getrandbits(32) for _ in range(248)]
    last = [generator.getrandbits(32) for _ in range(8)]
    later = boundary_edge(ts, 7030)
    for count in (1, 2, 63, 64):
        block = queue_burst(7000 + 40, 40, edge=200)
        block.payload(0, 0, first + skipped)
        block.payload(0, 0, [generator.getrandbits(32) for _ in range(count)], edge=100)
        block.descriptor(200, 0, 0, 0, 0, 1322, 7000 - 10)
        block.descriptor(later, 0, 0, 0, 0, 40, 7000 + 200)
        block.payload(0, 0, last)
        out = block.run(ts, 4500, "B")
        assert [(e["edge"], e["dropped"]) for e in events_of(out, "queue_full")] == [(100, count)], \
            f"{count} words to a full queue: {events_of(out, 'queue_full')}"
        alone = queue_burst(7000 + 40, 40, edge=200)
        alone.payload(0, 0, first)
        alone.descriptor(later, 0, 0, 0, 0, 40, 7000 + 200)
        alone.payload(0, 0, last)
        assert out.dac == alone.run(ts, 4500, "B").dac, f"{count} words to a full queue changed the bursts"


def test_segment_to_nearly_full_queue_keeps_what_fits():
    ts = tick_schedule(7000, 2500, "B")
    generator = random.Random(19)
    skipped = [generator.getrandbits(32) for _ in range(250)]
    extra = [generator.getrandbits(32) for _ in range(10)]
    after = [generator.getrandbits(32) for _ in range(2)]
    block = queue_burst(7000 - 10, 1333, edge=200)
    block.payload(0, 0, skipped)
    block.payload(0, 0, extra, edge=100)
    block.payload(0, 0, after)
    block.descriptor(200, 0, 0, 0, 0, 40, 7000 + 60)
    out = block.run(ts, 2500, "B")
    assert [e["dropped"] for e in events_of(out, "queue_full")] == [4], "6 of 10 words fit after 250"
    alone = queue_burst(7000 + 60, 40)
    alone.payload(0, 0, extra[:6] + after)
    assert out.dac == alone.run(ts, 2500, "B").dac, "the burst after the discard did not get the words that fit"


def preamble_burst(grant, preamble, payload):
    block = queue_burst(grant, 40, profile=QAM64 | (preamble << 4))
    for address in range(0x40, 0x100):
        block.config(-1, 0, address, 0x9C63_5A1E ^ (address * 0x0101_0101))
    block.payload(0, 0, payload)
    return block


def test_mac_reset_cuts_loaded_burst_at_payload():
    ts = tick_schedule(7000, 3000, "B")
    generator = random.Random(23)
    words = [generator.getrandbits(32) for _ in range(8)]
    for preamble in (8, 40):
        plain = preamble_burst(7000 + 60, preamble, words).run(ts, 3000, "B")
        load = events_of(plain, "load")[0]["edge"]
        launch = events_of(plain, "launch")[0]
        assert launch["t_L"] > load + 150, "the launch must come well after the reset"
        block = preamble_burst(7000 + 60, preamble, words)
        block.descriptor(load + 20, 0, 0, 0, 0, 40, 7000 + 200)
        block.mac_reset(load + 100)
        out = block.run(ts, 3000, "B")
        assert [(e["edge"], e["symbol"]) for e in events_of(out, "underrun")] == [(launch["t_L"], preamble)], \
            f"P {preamble}: underrun {events_of(out, 'underrun')}"
        assert len(events_of(out, "launch")) == 1, f"P {preamble}: the waiting descriptor was not discarded"
        closed = events_of(out, "window_close")[0]
        assert closed["samples"] == (preamble + SPAN - 1) * 24, f"P {preamble}: {closed['samples']} samples"
        symbols = map_symbols(QAM64 | (preamble << 4), block.channels[0].cfgram[0x40:], [], 0)
        expected = channel_window("B", SPAN, UNIT, symbols, launch["mu"], 0, 2048)
        first = events_of(out, "window_open")[0]["first_dac_cycle"]
        assert out.channel_samples[0][first:first + len(expected)] == expected, f"P {preamble}: window differs"


def test_mac_reset_and_burst_on_air():
    ts = tick_schedule(7000, 3000, "B")
    words = [0x1234_5678] * 8
    plain = preamble_burst(7000 + 60, 8, words).run(ts, 3000, "B")
    launch = events_of(plain, "launch")[0]["t_L"]
    last_slot = launch + 3 + 47 * 24
    late = preamble_burst(7000 + 60, 8, words)
    late.mac_reset(last_slot + 1)
    assert late.run(ts, 3000, "B").dac == plain.dac, "a reset after the last symbol changed the window"
    early = preamble_burst(7000 + 60, 8, words)
    early.mac_reset(last_slot - 24)
    try:
        early.run(ts, 3000, "B")
    except ValueError:
        return
    raise AssertionError("a MAC reset in the payload of a burst on air was taken as exact")


# channel occupancy


def occupancy_block(kind, mode, grant):
    generator = random.Random(29)
    words = [generator.getrandbits(32) for _ in range(10)]
    block = single_burst(0, grant, profile=QAM64, payload_symbols=50, payload=words[:4] if kind == "cut" else words)
    block.descriptor(0, 0, 0, 0, 0, 1, grant + 400)
    block.payload(0, 0, [0])
    return block


def test_idle_from_third_edge_after_last_sample():
    for mode in ("A", "B"):
        n = MODE_N[mode == "B"]
        ts = tick_schedule(7000, 4000, mode)
        grant = 7000 + 40
        launch = events_of(occupancy_block("finished", mode, grant).run(ts, 4000, mode), "launch")[0]["t_L"]
        ramp_start = launch + 8 * n + 15
        faults = {"finished": (), "cut": (), "aborted": ((ramp_start + 300, ramp_start + 310),),
                  "aborted_before_opening": ((launch + 1, launch + 6),)}
        for kind, fault in faults.items():
            block = occupancy_block(kind, mode, grant)
            for first, last in fault:
                block.fault(first, last)
            closed = events_of(block.run(ts, 4000, mode), "window_close")[0]
            last_sample = closed["last_dac_cycle"] - DAC_AFTER_RAMP
            if kind == "aborted_before_opening":
                assert closed["samples"] <= 0 and last_sample == launch + 1 + 4 + 63, f"mode {mode}: {closed}"
            for offset in (1, 2, 3):
                # afe_ts holds from the launch and ticks at last_sample + offset, then 40 clocks later
                tick = last_sample + offset
                held = ts[:launch + 1] + [ts[launch]] * (tick - launch - 1)
                held += [ts[launch] + 1] * 40 + tick_schedule(ts[launch] + 2, 4000 - tick - 40, mode)
                block = occupancy_block(kind, mode, grant)
                for first, last in fault:
                    block.fault(first, last)
                out = block.run(held, 4000, mode)
                second = (events_of(out, "load") + events_of(out, "drop"))[-1]
                expected = tick if offset == 3 else tick + 40
                assert second["edge"] == expected, \
                    f"mode {mode}, {kind}: last sample after edge {last_sample}, tick at +{offset}, " \
                    f"evaluated at {second['edge']} instead of {expected}"


if __name__ == "__main__":
    failures = 0
    for name, check in list(globals().items()):
        if name.startswith("test_") and callable(check):
            try:
                check()
                print(f"PASS {name}")
            except Exception as error:
                failures += 1
                print(f"FAIL {name}: {type(error).__name__}: {error}")
    sys.exit(1 if failures else 0)
