# Lisboa-acq model self-checks

import hashlib
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import acq_model as model  # noqa: E402

PULSE = [25, 71, 106, 125, 125, 106, 71, 25]
KNOWN_ANSWER = "498cb67140ce3dd5"


def synthetic_burst(span, start, length, amplitude=40, frequency=0.0, seed=5):
    rng = random.Random(seed)
    reference = [(rng.choice((1, -1)), rng.choice((1, -1))) for _ in range(span.span)]
    symbols = reference + [(rng.choice((1, -1)), rng.choice((1, -1))) for _ in range(length - span.span)]
    count = 8 * span.burst_words(length)
    values = [0j] * count
    for m, symbol in enumerate(symbols):
        for t, weight in enumerate(PULSE):
            s = start + 2 * m + t
            if s < count:
                rotation = complex(math.cos(2 * math.pi * frequency * s), math.sin(2 * math.pi * frequency * s))
                values[s] += amplitude * weight / 125 * complex(*symbol) * rotation
    samples = [(max(-128, min(127, round(v.real))), max(-128, min(127, round(v.imag)))) for v in values]
    return samples, model.CoefficientSet(list(PULSE), reference)


# Constants and tables

def test_span_constants():
    expected = {32: (60, 15, 28, 524288, 2048, 52), 48: (76, 19, 28, 349525, 1365, 76),
                24: (52, 13, 28, 699051, 2731, 40)}
    for p, values in expected.items():
        span = model.Span(p)
        got = (span.window, span.window_words, span.offset_max, span.k_step, span.k_amp, span.start_mul)
        assert got == values, (p, got)
    assert model.Span(32).burst_words(256) == 72
    assert model.Span(30).burst_words(256) == 72


def test_tables():
    assert (model.COS[0], model.SIN[0], model.COS[64], model.SIN[64], model.COS[128]) == (127, 0, 0, 127, -127)
    for k in range(256):
        for value in (127 * math.cos(2 * math.pi * k / 256), 127 * math.sin(2 * math.pi * k / 256)):
            assert abs(value - math.floor(value) - 0.5) > 1e-6, k


def test_latency_table():
    def peak(offset, lane):
        return model.Peak(offset, lane, (0, 0), (0, 0), 0, 0, 0)

    span = model.Span(24)
    assert model.first_sample_latency(span, peak(14, 0)) == 100
    assert model.first_sample_latency(model.Span(48), peak(14, 0)) == 124
    extra = [model.first_sample_latency(span, peak(offset, lane)) - 100 for offset in range(4, 8) for lane in (0, 1)]
    assert extra == [0, 0, 0, 0, 0, 1, 1, 1], extra

    # last candidates that the search can report, and the one it leaves out
    assert model.first_sample_latency(span, peak(28, 0)) == 100
    assert model.first_sample_latency(span, peak(27, 1)) == 101
    try:
        model.first_sample_latency(span, peak(28, 1))
    except ValueError:
        pass
    else:
        raise AssertionError("a latency for the late lane at the last offset")

    # one cycle for each write that meets a first read
    assert model.first_read_cycles(span, 1000) == (1005, 1087)
    assert model.first_read_waits(span, 1000, [1002]) == [1, 0]
    assert model.first_read_waits(span, 1000, [1002, 1003]) == [2, 0]
    assert model.first_read_waits(span, 1000, [1001, 1003, 1083]) == [0, 0]
    assert model.first_read_waits(span, 1000, [1002, 1085]) == [1, 1]
    assert model.first_sample_latency(span, peak(14, 0), [1, 1]) == 102


# CORDIC, delta wrap and square root

def test_cordic_quadrants():
    for degrees in range(0, 360, 15):
        for radius in (1000, 200000, (1 << 18) - 1):
            a = round(radius * math.cos(math.radians(degrees)))
            b = round(radius * math.sin(math.radians(degrees)))
            want = round(degrees / 360 * 65536) % 65536
            got = model.vector_angle(a, b)
            error = (got - want + 32768) % 65536 - 32768
            assert abs(error) <= (8 if radius > 100000 else 24), (degrees, radius, got, want)
    assert model.vector_angle(0, 0) == sum(model.ATAN)


def angle_vector(theta, radius=100000):
    turns = theta / 65536
    return (round(radius * math.cos(2 * math.pi * turns)), round(radius * math.sin(2 * math.pi * turns)))


def test_delta_wrap():
    span = model.Span(32)
    for theta1, theta2 in ((65000, 500), (500, 65000), (30000, 34000), (100, 32900)):
        peak = model.Peak(10, 0, angle_vector(theta1), angle_vector(theta2), 0, 0, 0)
        result = model.estimate(peak, span)
        assert result.delta == model.to_signed(result.theta2 - result.theta1, 16)
        want = model.to_signed(theta2 - theta1, 16)
        assert abs(result.delta - want) <= 16, (theta1, theta2, result.delta)
        assert result.theta_end == (result.theta2 + (result.delta >> 1)) & 0xFFFF
        assert result.step == (result.delta * span.k_step) >> 16
        assert result.start == ((result.theta2 << 8) - result.step * span.start_mul) & 0xFFFFFF
    peak = model.Peak(10, 0, angle_vector(65000), angle_vector(500), 0, 0, 0)
    assert model.estimate(peak, span).delta > 0


def test_amp_square_root():
    span = model.Span(32)
    for root in (0, 1, 99, 100, 255, 1000):
        for offset in (0, -1):
            target = root * root + offset
            if target < 0:
                continue
            total = math.ceil(target * 2 ** 18 / span.k_amp)
            peak = model.Peak(4, 0, (0, 0), (0, 0), total, 0, 0)
            assert ((total * span.k_amp) >> 18) == target
            assert model.estimate(peak, span).amp == math.isqrt(target)


# Known answers

def test_zero_input():
    span = model.Span(32)
    coefficients = model.CoefficientSet.zero(32)
    samples = [(0, 0)] * (8 * span.burst_words(64))
    peak, result, symbols, correlation = model.process_burst(samples, coefficients, span, 64)
    assert (peak.offset, peak.lane, peak.metric) == (4, 0, 0)
    assert (result.theta2, result.delta, result.step, result.amp) == (18177, 0, 0, 0)
    assert result.start == 18177 << 8
    assert correlation == (0, 0) and all(symbol == ((0, 0), (0, 0)) for symbol in symbols)


def test_clean_burst_peak():
    span = model.Span(32)
    for start in (3, 10, 25, 46):
        samples, coefficients = synthetic_burst(span, start, 64)
        peak, result, _, correlation = model.process_burst(samples, coefficients, span, 64)
        assert (peak.offset, peak.lane) == ((start + 7) // 2, (start + 7) % 2), start
        assert abs(result.delta) < 1200 and correlation[0] > 0
    samples, coefficients = synthetic_burst(span, 12, 64, frequency=0.002)
    _, result, _, _ = model.process_burst(samples, coefficients, span, 64)
    assert 0.5 * 0.002 * 65536 * 32 < result.delta < 1.5 * 0.002 * 65536 * 32


def test_known_answer():
    span = model.Span(32)
    samples, coefficients = synthetic_burst(span, 17, 96, frequency=-0.001, seed=9)
    peak, result, symbols, correlation = model.process_burst(samples, coefficients, span, 96)
    beats = model.burst_beats(7, 0x1234, 3, 1, 96, peak, result, symbols, correlation)
    text = "\n".join(model.expect_line(beat) for beat in beats)
    digest = hashlib.sha256(text.encode()).hexdigest()[:16]
    assert digest == KNOWN_ANSWER, digest
    descriptor = beats[0].data
    assert descriptor & 0xFFFF == 0x1234 and descriptor >> 60 == 3
    trailer = beats[-1].data
    assert (trailer >> 40) & 0xFF == peak.offset and (trailer >> 49) & 1 == 1 and (trailer >> 50) & 0xFF == 95


def test_last_candidates():
    for p in (24, 32, 48):
        span = model.Span(p)
        last = 2 * span.offset_max - 7
        for start, want in ((last - 1, (span.offset_max - 1, 1)), (last, (span.offset_max, 0)),
                            (last + 1, (span.offset_max, 0))):
            samples, coefficients = synthetic_burst(span, start, 64)
            peak, _, _, _ = model.process_burst(samples, coefficients, span, 64)
            assert (peak.offset, peak.lane) == want, (p, start, peak.offset, peak.lane)


def test_other_spans():
    for p in (24, 26, 44, 48):
        span = model.Span(p)
        samples, coefficients = synthetic_burst(span, 20, p + 8)
        peak, _, symbols, _ = model.process_burst(samples, coefficients, span, p + 8)
        assert (peak.offset, peak.lane) == (13, 1) and len(symbols) == p + 8


# Beat formats and stream comparison

def test_line_formats():
    beat = model.Beat(0x1234, 0x13, 1, (1 << 128) - 1)
    assert len(model.beat_line(beat)) == 48 and model.beat_line(beat).startswith("0000123400000033")
    assert model.event_line(77, model.EVENT_END, 0) == "0000004dff000000"
    out = model.OutBeat(9, model.BEAT_TRAILER, 1, 0xFEDCBA9876543210)
    assert len(model.expect_line(out)) == 20 and model.parse_expect_line(model.expect_line(out)) == out


def test_comparison_detects_corruption():
    span = model.Span(32)
    samples, coefficients = synthetic_burst(span, 9, 40)
    first = model.burst_beats(2, 5, 0, 0, 40, *model.process_burst(samples, coefficients, span, 40))
    second = model.burst_beats(4, 6, 0, 0, 40, *model.process_burst(samples, coefficients, span, 40))
    status = [model.OutBeat(0, model.BEAT_STATUS, 1, 77)]
    expected = first + second + status
    interleaved = status + [beat for pair in zip(first, second) for beat in pair]
    assert model.compare_streams(expected, interleaved) == []
    corrupted = list(expected)
    corrupted[10] = model.OutBeat(corrupted[10].tid, corrupted[10].user, corrupted[10].last,
                                  corrupted[10].data ^ (1 << 33))
    differences = model.compare_streams(expected, corrupted)
    assert len(differences) == 1 and "stream 2 beat 10" in differences[0], differences
    swapped = list(expected)
    swapped[3], swapped[4] = swapped[4], swapped[3]
    assert len(model.compare_streams(expected, swapped)) == 2
    assert model.compare_streams(expected, expected[:-1])


# Control timing

def control_run(beats, events, end):
    return model.Slice(model.Span(32), beats, events, end).run()


def base_events():
    events = [(0, model.EVENT_RESET, 0), (20, model.EVENT_RESET, 1), (0, model.EVENT_READY, 1),
              (0, model.EVENT_NCR, 0)]
    for rising in (60, 97, 134, 171):
        events += [(rising, model.EVENT_NCR, 1), (rising + 18, model.EVENT_NCR, 0)]
    return events


def config(cycle, data, last=1):
    return model.Beat(cycle, 0x10, last, data)


def test_reset_acceptance():
    status = model.header_data(model.STATUS)
    beats = [config(25, status), config(200, status), config(201, status), config(202, status)]
    events = base_events() + [(200, model.EVENT_RESET, 0), (240, model.EVENT_RESET, 1)]
    run = control_run(beats, events, 600)
    assert run.accepted == [25, 200, 201, 245], run.accepted
    assert run.discarded == [False, True, True, False]
    assert [request.cycle for request in run.statuses] == [25, 245]
    assert run.statuses[0].data >> 48 == 0 and run.statuses[1].data >> 48 == 0


def test_test_mode_release():
    status = model.header_data(model.STATUS)
    beats = [config(25, status), config(200, status), config(201, status), config(202, status)]
    events = base_events() + [(190, model.EVENT_TEST, 1), (200, model.EVENT_RESET, 0), (240, model.EVENT_RESET, 1),
                              (252, model.EVENT_TEST, 0)]
    run = control_run(beats, events, 600)
    assert run.accepted == [25, 200, 201, 243], run.accepted
    assert run.discarded == [False, True, True, False] and not run.problems, run.problems
    events = base_events() + [(190, model.EVENT_TEST, 1), (200, model.EVENT_RESET, 0), (240, model.EVENT_RESET, 1),
                              (242, model.EVENT_TEST, 0)]
    run = control_run(beats, events, 600)
    assert any("test_mode changes close to a reset edge" in text for text in run.problems), run.problems


def drained_run(pulses, end=1200):
    plan = model.header_data(model.PLAN) | model.plan_fields(3, 32, 3)
    beats = [config(30, plan)] + [model.Beat(150 + 4 * n, 3, 0, 0, 3, n) for n in range(20)]
    events = base_events() + [(150, model.EVENT_READY, 0), (800, model.EVENT_RESET, 0),
                              (840, model.EVENT_RESET, 1)]
    for cycle in pulses:
        events += [(cycle, model.EVENT_READY, 1), (cycle + 1, model.EVENT_READY, 0)]
    return control_run(beats, events, end)


def test_reset_cuts_output():
    run = drained_run([600, 660])
    assert not run.problems, run.problems
    burst = run.bursts[0]
    assert burst.cut == 2 and not burst.cleared and run.partial() == [burst] and not run.delivered()
    assert len(burst.beats) == 34 and burst.beats[0].user == model.BEAT_DESCRIPTOR
    run = drained_run([600, 801])
    assert any("m_axis_tready is high while the reset cuts" in text for text in run.problems), run.problems
    run = drained_run([210, 600])
    assert any("reset meets burst 0" in text for text in run.problems), run.problems


def test_window_boundary():
    plan = model.header_data(model.PLAN) | model.plan_fields(3, 32, 3)
    beats = [config(30, plan), model.Beat(139, 3, 0, 0, 3, 0, "edge"), model.Beat(140, 3, 0, 0, 3, 1, "edge")]
    run = control_run(beats, base_events(), 300)
    burst = run.bursts[0]
    assert (burst.tick, burst.open_cycle, burst.boundary) == (3, 137, 140)
    assert (burst.first_beat, burst.first_cycle, burst.start) == (1, 140, 0)
    assert run.write_counts[3] == 1


def test_abort_returns_drops():
    span = model.Span(32)
    run = model.Slice(span, [], [], 0)
    carrier = 3
    words = span.burst_words(256)
    index = 0

    def feed(count):
        nonlocal index
        for _ in range(count):
            cycle = 1000 + 200 * index
            run.sample_beat(cycle, model.Beat(cycle, carrier, 0, 0, carrier, index), index)
            index += 1

    # open A and write it whole, then open B on the next beat
    run.open_window(990, carrier, 10, 256)
    feed(words)
    older = run.bursts[0]
    run.open_window(1000 + 200 * index - 10, carrier, 11, 256)
    feed(1)
    newer = run.bursts[1]
    assert (older.close_cycle is not None, newer.start) == (True, words), (older.close_cycle, newer.start)

    # drop a third window with two in flight, so that B's close event carries one drop
    run.open_window(1000 + 200 * index - 10, carrier, 12, 32)
    assert run.bursts[2].dropped == "two in flight"
    feed(span.window_words - 1)
    assert (newer.close_cycle is not None, newer.close_drops, run.carrier_drops[carrier]) == (True, 1, 0)

    # reach A's first word: the guard drops B after its close and gives its count back
    feed(model.REGION_WORDS - words - span.window_words)
    assert newer.dropped == "" and run.carrier_drops[carrier] == 0
    feed(1)
    assert newer.dropped == "write guard" and newer.drop_beat == model.REGION_WORDS, newer.drop_beat
    assert (run.carrier_drops[carrier], run.dropped) == (2, 2), (run.carrier_drops[carrier], run.dropped)

    # retire A and check that C's close event carries both drops
    for shadow in run.shadows:
        shadow.jobs[older.ident].retire_cycle = 1000 + 200 * index
    run.open_window(1000 + 200 * index - 10, carrier, 13, 100)
    feed(span.window_words)
    later = run.bursts[3]
    assert (later.close_cycle is not None, later.close_drops) == (True, 2), later.close_drops
    assert not run.problems, run.problems


def test_config_errors():
    plan = model.header_data(model.PLAN) | model.plan_fields(1, 64, 9)
    beats = [
        config(26, plan ^ 1),
        config(28, model.header_data(model.PLAN) | model.plan_fields(1, 31, 9)),
        config(30, model.header_data(model.COEF), 1),
        config(32, model.header_data(model.STATUS), 0), config(33, 0, 1),
        config(35, plan), config(36, plan),
        config(38, model.header_data(model.PLAN) | model.plan_fields(2, 64, 0)),
        config(115, model.header_data(model.STATUS)),
    ]
    run = control_run(beats, base_events(), 300)
    data = run.statuses[0].data
    assert (data & 0xFFF, (data >> 12) & 0xFFF, (data >> 36) & 0xFFF, data >> 48) == (4, 2, 0, 2), hex(data)


TESTS = [test_span_constants, test_tables, test_latency_table, test_cordic_quadrants, test_delta_wrap,
         test_amp_square_root, test_zero_input, test_clean_burst_peak, test_known_answer, test_last_candidates,
         test_other_spans, test_line_formats, test_comparison_detects_corruption, test_reset_acceptance,
         test_test_mode_release, test_reset_cuts_output, test_window_boundary, test_config_errors]


def main():
    # Later tests join the list here, because the counter-clear patch rewrites TESTS.
    tests = TESTS + [test_abort_returns_drops]
    failures = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failures += 1
            print(f"FAIL {test.__name__}: {error}")
            continue
        print(f"pass {test.__name__}")
    print(f"test_model: {len(tests) - failures} of {len(tests)} passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
