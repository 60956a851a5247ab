# Lisboa-acq reference model

import math
from collections import deque
from dataclasses import dataclass, field

MARKER = 0xA5C3
PLAN = 1
COEF = 2
COUNTER_LOAD = 3
STATUS = 4
PAYLOAD_BEATS = {PLAN: 0, COEF: 1, COUNTER_LOAD: 0, STATUS: 0}
CARRIERS = 16
MAX_LENGTH = 256
REGION_WORDS = 128
COUNT_LIMIT = 4095
DROP_LIMIT = 15
LEAD_PAIRS = 4

ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]
COS = [math.floor(127 * math.cos(2 * math.pi * k / 256) + 0.5) for k in range(256)]
SIN = [math.floor(127 * math.sin(2 * math.pi * k / 256) + 0.5) for k in range(256)]

# Configuration packets are assumed to act within this many cycles of their last beat
CONFIG_SETTLE = 20
# Status beats are assumed to be built within this many cycles when the datapath is idle
STATUS_SETTLE = 29
# Cycles kept clear of every exact boundary that a run does not probe on purpose
MARGIN = 4

BEAT_DESCRIPTOR = 0
BEAT_SAMPLES = 1
BEAT_TRAILER = 2
BEAT_STATUS = 3

EVENT_NCR = 1
EVENT_RESET = 2
EVENT_READY = 3
EVENT_TEST = 4
EVENT_END = 255


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_field(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value):
    return min(value + 1, COUNT_LIMIT)


class Span:
    """Constants derived from the correlator span P."""

    def __init__(self, span):
        if span % 2 or not 24 <= span <= 48:
            raise ValueError(f"span {span} must be even and within 24..48")
        self.span = span
        self.half = span // 2
        self.window = 4 * ((span + 28 + 3) // 4)
        self.window_words = self.window // 4
        self.offset_min = 4
        self.offset_max = self.window - span
        self.k_step = math.floor(2 ** 24 / span + 0.5)
        self.k_amp = math.floor(2 ** 16 / span + 0.5)
        self.start_mul = 3 * span // 2 + 4

    def burst_words(self, length):
        # N(L) still reaches word (offset_max + length) // 4, which only the late lane at offset_max, left out
        # of the peak search, would need
        return (self.offset_max + length) // 4 + 1


@dataclass
class CoefficientSet:
    taps: list
    reference: list

    @classmethod
    def zero(cls, span):
        return cls([0] * 8, [(1, 1)] * span)

    def taps_field(self):
        return sum(to_field(tap, 8) << (8 * t) for t, tap in enumerate(self.taps))

    def reference_field(self):
        bits = 0
        for k, (real, imaginary) in enumerate(self.reference):
            bits |= (real < 0) << (2 * k)
            bits |= (imaginary < 0) << (2 * k + 1)
        return bits

    @classmethod
    def decode(cls, taps_field, reference_field, span):
        taps = [to_signed(taps_field >> (8 * t), 8) for t in range(8)]
        reference = []
        for k in range(span):
            real = -1 if (reference_field >> (2 * k)) & 1 else 1
            imaginary = -1 if (reference_field >> (2 * k + 1)) & 1 else 1
            reference.append((real, imaginary))
        return cls(taps, reference)


# Input beats and output beats

@dataclass
class Beat:
    cycle: int
    user: int
    last: int
    data: int
    carrier: int = -1
    index: int = -1
    tag: str = ""

    @property
    def is_config(self):
        return (self.user >> 4) & 1 == 1


@dataclass(frozen=True)
class OutBeat:
    tid: int
    user: int
    last: int
    data: int

    def stream(self):
        return "status" if self.user == BEAT_STATUS else self.tid


def header_data(kind, length=None, fields=0):
    if length is None:
        length = PAYLOAD_BEATS.get(kind, 0)
    return MARKER | (kind & 0xFF) << 16 | (length & 0xFF) << 24 | fields


def plan_fields(carrier, length, tick):
    return (carrier & 0xF) << 32 | (length & 0x1FF) << 36 | (tick & 0xFFFFFFFF) << 64


# Datapath arithmetic

def word_samples(word):
    return [(to_signed(word >> (16 * k), 8), to_signed(word >> (16 * k + 8), 8)) for k in range(8)]


def pack_samples(samples):
    word = 0
    for k, (real, imaginary) in enumerate(samples):
        word |= to_field(real, 8) << (16 * k) | to_field(imaginary, 8) << (16 * k + 8)
    return word


def derotate(sample, phase):
    index = (phase >> 16) & 0xFF
    cosine = COS[index]
    sine = SIN[index]
    real, imaginary = sample
    return ((real * cosine + imaginary * sine) >> 6, (imaginary * cosine - real * sine) >> 6)


def filter_output(derotated, j, taps, first):
    real = 0
    imaginary = 0
    for t in range(8):
        if j - t >= first:
            real += taps[t] * derotated[j - t - first][0]
            imaginary += taps[t] * derotated[j - t - first][1]
    return (real >> 7, imaginary >> 7)


def conjugate_product(reference, output):
    real, imaginary = reference
    return (real * output[0] + imaginary * output[1], real * output[1] - imaginary * output[0])


def half_sums(lane_outputs, reference, half):
    first = [0, 0]
    second = [0, 0]
    for k, output in enumerate(lane_outputs):
        product = conjugate_product(reference[k], output)
        target = first if k < half else second
        target[0] += product[0]
        target[1] += product[1]
    return tuple(first), tuple(second)


def power(output):
    return (output[0] ** 2 + output[1] ** 2) >> 8


def metric(first, second):
    return sum((component >> 4) ** 2 for component in first + second)


@dataclass
class Peak:
    offset: int
    lane: int
    first: tuple
    second: tuple
    even: int
    odd: int
    metric: int


@dataclass
class Estimate:
    theta1: int
    theta2: int
    delta: int
    theta_end: int
    step: int
    start: int
    amp: int


def candidate_lanes(span, offset):
    return (0, 1) if offset < span.offset_max else (0,)


def pass_one(samples, coefficients, span):
    count = 2 * span.window
    derotated = [derotate(samples[j], 0) for j in range(count)]
    outputs = [filter_output(derotated, j, coefficients.taps, 0) for j in range(count)]

    # search offsets in order, lane 0 before lane 1, strict improvement only
    # The late lane at the last offset is left out, because its trailer pair would need the first sample
    # after the window.
    best = None
    for offset in range(span.offset_min, span.offset_max + 1):
        even = sum(power(outputs[2 * (offset + k)]) for k in range(span.span))
        odd = sum(power(outputs[2 * (offset + k) + 1]) for k in range(span.span))
        for lane in candidate_lanes(span, offset):
            lane_outputs = [outputs[2 * (offset + k) + lane] for k in range(span.span)]
            first, second = half_sums(lane_outputs, coefficients.reference, span.half)
            value = metric(first, second)
            if best is None or value > best.metric:
                best = Peak(offset, lane, first, second, even, odd, value)
    return best


# Estimator after "Programmable Digital Modem" (Poklemba, COMSAT), section "Burst-Mode Synchronization
# Techniques", with the end-of-preamble phase taken a quarter preamble past theta2
def vector_angle(a, b):
    x, y, z = a, b, 0
    if a < 0:
        x, y, z = -a, -b, 0x8000
    x = to_signed(x, 22)
    y = to_signed(y, 22)
    for i, angle in enumerate(ATAN):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x = to_signed(x, 22)
        y = to_signed(y, 22)
        z &= 0xFFFF
    return z


def estimate(peak, span):
    theta1 = vector_angle(*peak.first)
    theta2 = vector_angle(*peak.second)
    delta = to_signed(theta2 - theta1, 16)
    theta_end = (theta2 + (delta >> 1)) & 0xFFFF
    step = to_signed((delta * span.k_step) >> 16, 24)
    start = ((theta2 << 8) - step * span.start_mul) & 0xFFFFFF
    amp = math.isqrt(((peak.even + peak.odd) * span.k_amp) >> 18)
    if amp >= 1 << 12:
        raise ValueError(f"amp {amp} exceeds its 12-bit field")
    return Estimate(theta1, theta2, delta, theta_end, step, start, amp)


def last_sample(peak, length):
    return 2 * (peak.offset + length - 1) + peak.lane + 1


def pass_two(samples, coefficients, span, peak, result, length):
    first = 2 * (peak.offset - 4) + peak.lane
    final = last_sample(peak, length)
    if final >= len(samples):
        raise ValueError(f"sample {final} lies beyond the burst's {len(samples) // 8} words")

    # derotate from the first segment's first sample; outputs do not depend on where segments resume
    derotated = []
    for j in range(first, final + 1):
        phase = (result.start + result.step * (j - first)) & 0xFFFFFF
        derotated.append(derotate(samples[j], phase))
    symbols = []
    for n in range(peak.offset, peak.offset + length):
        on_time = filter_output(derotated, 2 * n + peak.lane, coefficients.taps, first)
        late = filter_output(derotated, 2 * n + peak.lane + 1, coefficients.taps, first)
        symbols.append((on_time, late))

    # correlate the on-time lane of the first P symbols for the trailer
    lane_outputs = [symbols[k][0] for k in range(span.span)]
    first_sum, second_sum = half_sums(lane_outputs, coefficients.reference, span.half)
    correlation = (first_sum[0] + second_sum[0], first_sum[1] + second_sum[1])
    return symbols, correlation


def descriptor_data(tick, result, drops):
    return (to_field(tick, 16) | result.theta_end << 16 | to_field(result.delta, 16) << 32
            | to_field(result.amp, 12) << 48 | min(drops, DROP_LIMIT) << 60)


def symbol_data(symbol):
    on_time, late = symbol
    return (to_field(on_time[0], 16) | to_field(on_time[1], 16) << 16
            | to_field(late[0], 16) << 32 | to_field(late[1], 16) << 48)


def trailer_data(correlation, peak, set_index, length):
    return (to_field(correlation[0], 20) | to_field(correlation[1], 20) << 20 | peak.offset << 40
            | peak.lane << 48 | set_index << 49 | (length - 1) << 50)


def status_data(counts, counter):
    bad, refused_plan, refused_coef, dropped = counts
    return bad | refused_plan << 12 | refused_coef << 24 | dropped << 36 | to_field(counter, 16) << 48


def process_burst(samples, coefficients, span, length):
    """Both passes of one burst from its window samples; returns the intermediate results."""
    peak = pass_one(samples, coefficients, span)
    result = estimate(peak, span)
    symbols, correlation = pass_two(samples, coefficients, span, peak, result, length)
    return peak, result, symbols, correlation


def burst_beats(carrier, tick, drops, set_index, length, peak, result, symbols, correlation):
    beats = [OutBeat(carrier, BEAT_DESCRIPTOR, 0, descriptor_data(tick, result, drops))]
    beats += [OutBeat(carrier, BEAT_SAMPLES, 0, symbol_data(symbol)) for symbol in symbols]
    beats.append(OutBeat(carrier, BEAT_TRAILER, 1, trailer_data(correlation, peak, set_index, length)))
    return beats


# Comparison of beat streams

def split_streams(beats):
    streams = {}
    for beat in beats:
        streams.setdefault(beat.stream(), []).append(beat)
    return streams


def compare_streams(expected, actual):
    """Returns a list of differences; an empty list means the beats agree stream by stream."""
    differences = []
    expected_streams = split_streams(expected)
    actual_streams = split_streams(actual)
    for stream in sorted(set(expected_streams) | set(actual_streams), key=str):
        wanted = expected_streams.get(stream, [])
        seen = actual_streams.get(stream, [])
        for position, (want, got) in enumerate(zip(wanted, seen)):
            if want != got:
                differences.append(f"stream {stream} beat {position}: expected {want} got {got}")
        if len(wanted) != len(seen):
            differences.append(f"stream {stream}: expected {len(wanted)} beats, got {len(seen)}")
    return differences


# Vector file lines

def beat_line(beat):
    return f"{beat.cycle:08x}{(beat.last << 5) | beat.user:08x}{beat.data:032x}"


def event_line(cycle, kind, value):
    return f"{cycle:08x}{kind:02x}{value:06x}"


def expect_line(beat):
    return f"{beat.tid:02x}{(beat.user << 6) | (beat.last << 5):02x}{beat.data:016x}"


def parse_expect_line(line):
    value = int(line, 16)
    return OutBeat((value >> 72) & 0xF, (value >> 70) & 0x3, (value >> 69) & 1, value & (2 ** 64 - 1))


# First-sample latency

# Latency steps in cycles
LATENCY_TO_CLOSE = 4
LATENCY_TO_PASS_ONE = 1
LATENCY_FIRST_READ = 3
LATENCY_ESTIMATE = 26
LATENCY_TO_PASS_TWO = 2
LATENCY_PAIR = 5
LATENCY_OUTPUT = 1
LATENCY_LIMIT = 128
# A beat accepted at edge a passes the pin register and the buffer's decision and is written in cycle a + 3
WRITE_AFTER_ACCEPT = 3


def first_read_waits(span, close_cycle, bank_beats):
    """Cycles by which the pass-one and the pass-two first read wait for writes to their bank, given the cycles
    at which the bank's written beats were accepted."""
    written = {cycle + WRITE_AFTER_ACCEPT for cycle in bank_beats}
    request = close_cycle + LATENCY_TO_CLOSE + LATENCY_TO_PASS_ONE
    waits = []
    for step in (0, LATENCY_FIRST_READ + span.window - 1 + LATENCY_ESTIMATE + LATENCY_TO_PASS_TWO):
        request += step
        wait = 0
        while request in written:
            request += 1
            wait += 1
        waits.append(wait)
    return waits


def first_read_cycles(span, close_cycle):
    one = close_cycle + LATENCY_TO_CLOSE + LATENCY_TO_PASS_ONE
    return one, one + LATENCY_FIRST_READ + span.window - 1 + LATENCY_ESTIMATE + LATENCY_TO_PASS_TWO


def first_sample_latency(span, peak, waits=(0, 0)):
    """Cycles from the closing beat at the pins to the first sample beat valid on m_axis, for a burst with no
    other burst queued and m_axis_tready high, with the given waits of its two first reads."""
    if peak.lane not in candidate_lanes(span, peak.offset):
        raise ValueError(f"offset {peak.offset} lane {peak.lane} is no candidate of the peak search")
    cycles = (LATENCY_TO_CLOSE + LATENCY_TO_PASS_ONE + LATENCY_FIRST_READ + span.window - 1 + LATENCY_ESTIMATE
              + LATENCY_TO_PASS_TWO + LATENCY_FIRST_READ + LEAD_PAIRS + LATENCY_PAIR + LATENCY_OUTPUT)

    # wait for the next word when the second pair needs it
    if (2 * peak.offset + peak.lane) % 8 >= 5:
        cycles += 1
    return cycles + sum(waits)


# Datapath timing bounds

@dataclass(frozen=True)
class Timing:
    """One plausible corner of the scheduler and datapath timing, used only to prove that an outcome
    does not depend on timing."""
    name: str
    pass_one_tail: int
    estimator: int
    segment_gap: int
    pipeline: int
    fifo: int
    status_delay: int
    round_robin: bool
    floor_follows_reads: bool


FAST = Timing("fast", 14, 8, 2, 12, 100, 2, False, True)
SLOW = Timing("slow", 40, 30, 10, 24, 28, STATUS_SETTLE - 4, True, False)


class Job:
    def __init__(self, burst):
        self.burst = burst
        self.state = "open"
        self.symbol = 0
        self.segment_symbol = 0
        self.resume_word = 0
        self.ready_cycle = 0
        self.ready_since = 0
        self.started_two = False
        self.produced = 0
        self.transferred = 0
        self.pass_one_cycle = None
        self.first_sample = None
        self.retire_cycle = None
        self.done_cycle = None
        self.last_word = 0

    @property
    def total(self):
        return self.burst.length + 2


class Shadow:
    """Scheduler, datapath and output FIFO at transaction level with one set of timing figures."""

    def __init__(self, span, timing, log):
        self.span = span
        self.timing = timing
        self.log = log
        self.jobs = {}
        self.queue = deque()
        self.segment = None
        self.fifo = deque()
        self.pipe = deque()
        self.status_requests = deque()
        self.status_built = 0
        self.status_out = 0
        self.last_carrier = CARRIERS - 1

    def open(self, burst):
        self.jobs[burst.ident] = Job(burst)
        self.log[burst.ident] = self.jobs[burst.ident]

    def close(self, burst):
        job = self.jobs[burst.ident]
        job.state = "queued"
        job.last_word = last_sample(burst.peak, burst.length) // 8
        self.queue.append(job)

    def remove(self, burst):
        job = self.jobs.pop(burst.ident)
        if job.state == "queued":
            self.queue.remove(job)
        elif job.state != "open":
            return f"{self.timing.name}: dropped burst {burst.ident} had already reached {job.state}"
        return None

    def in_flight(self, burst):
        job = self.jobs.get(burst.ident)
        return job is not None and job.retire_cycle is None

    def floor(self, burst):
        job = self.jobs[burst.ident]
        if not job.started_two:
            return burst.start
        symbol = job.symbol if self.timing.floor_follows_reads else job.segment_symbol
        return burst.start + (2 * (burst.peak.offset + symbol) + burst.peak.lane - 8) // 8

    def request_status(self, identifier, cycle):
        self.status_requests.append((cycle + self.timing.status_delay, identifier))

    def idle(self):
        return (not self.fifo and not self.pipe and self.segment is None and not self.queue
                and not self.status_requests and all(job.retire_cycle is not None for job in self.jobs.values()))

    def credit(self, extra):
        return len(self.fifo) + len(self.pipe) + extra <= self.timing.fifo

    def step(self, cycle, write_counts, ready, built):
        timing = self.timing

        # drain one beat
        if ready and self.fifo:
            owner = self.fifo.popleft()
            if owner is None:
                self.status_out += 1
            else:
                owner.transferred += 1
                if owner.transferred == owner.total:
                    owner.done_cycle = cycle

        # collect datapath results
        while self.pipe and self.pipe[0][0] <= cycle:
            _, job, kind = self.pipe.popleft()
            self.fifo.append(job)
            job.produced += 1
            if kind == "sample" and job.first_sample is None:
                job.first_sample = cycle
            if kind == "trailer":
                job.retire_cycle = cycle
                job.state = "retired"

        # wake estimated and yielded bursts
        for job in self.jobs.values():
            if job.state == "estimating" and cycle >= job.ready_cycle:
                job.state = "ready"
                job.ready_since = cycle
            elif job.state == "waiting":
                written = write_counts[job.burst.carrier] - job.burst.start
                if written >= min(job.resume_word + 8, job.last_word + 1):
                    job.state = "ready"
                    job.ready_since = cycle

        # insert status beats between segments
        if (self.segment is None and self.status_requests and self.status_requests[0][0] <= cycle
                and self.credit(1)):
            _, identifier = self.status_requests.popleft()
            self.fifo.append(None)
            self.status_built += 1
            built(identifier, timing.name, cycle)

        if self.segment is None:
            self.segment = self.pick(cycle)
        if self.segment is not None:
            self.advance(cycle, write_counts)

    def eligible(self, head):
        carrier = head.burst.carrier
        return all(job.retire_cycle is not None for job in self.jobs.values()
                   if job.burst.carrier == carrier and job.burst.ident < head.burst.ident)

    def pick(self, cycle):
        if self.queue and self.eligible(self.queue[0]):
            job = self.queue.popleft()
            job.state = "pass_one"
            job.pass_one_cycle = cycle
            return {"job": job, "pass": 1, "wait": self.timing.segment_gap, "pairs": self.span.window}
        ready = [job for job in self.jobs.values() if job.state == "ready"]
        if not ready:
            return None
        if self.timing.round_robin:
            ready.sort(key=lambda job: ((job.burst.carrier - self.last_carrier - 1) % CARRIERS, job.burst.ident))
        else:
            ready.sort(key=lambda job: (job.ready_since, job.burst.ident))
        job = ready[0]
        job.state = "running"
        job.segment_symbol = job.symbol
        self.last_carrier = job.burst.carrier
        return {"job": job, "pass": 2, "wait": self.timing.segment_gap, "lead": LEAD_PAIRS}

    def advance(self, cycle, write_counts):
        segment = self.segment
        job = segment["job"]
        burst = job.burst
        if segment["wait"] > 0:
            segment["wait"] -= 1
            return
        if segment["pass"] == 1:
            segment["pairs"] -= 1
            if segment["pairs"] == 0:
                job.state = "estimating"
                job.ready_cycle = cycle + self.timing.pass_one_tail + self.timing.estimator
                self.segment = None
            return
        if not job.started_two:
            if self.credit(3):
                self.pipe.append((cycle + self.timing.pipeline, job, "descriptor"))
                job.started_two = True
            return
        if segment["lead"] > 0:
            segment["lead"] -= 1
            return
        word = (2 * (burst.peak.offset + job.symbol) + burst.peak.lane + 1) // 8
        if burst.start + word >= write_counts[burst.carrier]:
            job.state = "waiting"
            job.resume_word = word
            self.segment = None
            return
        if not self.credit(3):
            return
        self.pipe.append((cycle + self.timing.pipeline, job, "sample"))
        job.symbol += 1
        if job.symbol == burst.length:
            self.pipe.append((cycle + self.timing.pipeline + 1, job, "trailer"))
            job.state = "draining"
            self.segment = None


# Control model

@dataclass
class Burst:
    ident: int
    carrier: int
    length: int
    words: int
    tick: int
    set_index: int
    coefficients: CoefficientSet
    open_cycle: int
    boundary: int
    epoch: int
    start: int = None
    first_beat: int = None
    first_cycle: int = None
    close_cycle: int = None
    close_position: int = None
    close_drops: int = 0
    dropped: str = ""
    drop_cycle: int = None
    drop_beat: int = None
    cleared: bool = False
    cut: int = None
    peak: Peak = None
    result: Estimate = None
    symbols: list = None
    correlation: tuple = None
    samples: list = None
    beats: list = None


@dataclass
class StatusRequest:
    identifier: int
    cycle: int
    snapshots: dict = field(default_factory=dict)
    data: int = None


class Slice:
    """Cycle model of the control path; the datapath arithmetic is applied per burst."""

    def __init__(self, span, beats, events, end_cycle, timings=(FAST, SLOW)):
        self.span = span
        self.beats = beats
        self.events = sorted(events, key=lambda event: event[0])
        self.end_cycle = end_cycle
        self.timings = timings
        self.problems = []
        self.accepted = [None] * len(beats)
        self.discarded = [False] * len(beats)
        self.bursts = []
        self.statuses = []
        self.step_cycles = []
        self.config_marks = []
        self.resets = []
        self.releases = []
        self.test_changes = []
        self.cuts = []
        self.logs = {timing.name: {} for timing in timings}
        self.writes = []
        self.epoch = 0
        self.clear()

    def clear(self):
        span = self.span
        self.counter = 0
        self.pending_load = None
        self.plan = [[] for _ in range(CARRIERS)]
        self.sets = [CoefficientSet.zero(span.span), CoefficientSet.zero(span.span)]
        self.active = 0
        self.parser = "header"
        self.stash = None
        self.bad = 0
        self.refused_plan = 0
        self.refused_coef = 0
        self.dropped = 0
        self.carrier_drops = [0] * CARRIERS
        self.write_counts = [0] * CARRIERS
        self.stores = [dict() for _ in range(CARRIERS)]
        self.carrier_bursts = [[] for _ in range(CARRIERS)]
        self.shadows = [Shadow(span, timing, self.logs[timing.name]) for timing in self.timings]

    def problem(self, cycle, text):
        self.problems.append(f"cycle {cycle}: {text}")

    def counts(self):
        return (self.bad, self.refused_plan, self.refused_coef, self.dropped)

    def agree(self, cycle, decisions, what):
        if len(set(decisions)) > 1:
            names = ", ".join(f"{timing.name}={decision}" for timing, decision in zip(self.timings, decisions))
            self.problem(cycle, f"{what} depends on datapath timing ({names})")
        return decisions[0]

    # Main loop

    def run(self):
        levels = {EVENT_NCR: 0, EVENT_RESET: 0, EVENT_READY: 0, EVENT_TEST: 0}
        event_position = 0
        self.ncr_history = ncr_history = []
        self.ready_history = ready_history = []
        previous_test = 0
        steps_due = set()
        stage1 = stage2 = 0
        reset_a = reset_b = 0
        tready = 0
        discarding = True
        beat_position = 0
        previous_reset = 0
        previous_ncr = 0

        for cycle in range(self.end_cycle + 1):
            while event_position < len(self.events) and self.events[event_position][0] <= cycle:
                _, kind, value = self.events[event_position]
                if kind in levels:
                    levels[kind] = value
                event_position += 1
            reset_level = levels[EVENT_RESET]
            ncr_level = levels[EVENT_NCR]
            ready_level = levels[EVENT_READY]
            test_level = levels[EVENT_TEST]
            ncr_history.append(ncr_level)
            ready_history.append(ready_level)
            if test_level != previous_test:
                self.test_changes.append(cycle)
            previous_test = test_level

            # take the offered beat
            accepted = None
            if beat_position < len(self.beats) and self.beats[beat_position].cycle <= cycle and tready:
                accepted = beat_position
                self.accepted[beat_position] = cycle
                beat_position += 1

            # advance the reset pipeline; test_mode passes rst_n around the synchronizer
            if not reset_level:
                stage1 = stage2 = 0
            if test_level:
                synchronized = reset_level
            else:
                synchronized = stage2 if reset_level else 0
            resetting = not reset_b
            stage1, stage2 = (1, stage1) if reset_level else (0, 0)
            reset_a, reset_b, tready = synchronized, reset_a, reset_a & reset_b
            if previous_reset and not reset_level:
                self.begin_reset(cycle)
                discarding = True
            if not previous_reset and reset_level:
                self.check_release(cycle)
            if discarding and reset_level and not resetting:
                discarding = False
            previous_reset = reset_level

            # step the slot counter
            if ncr_level and not previous_ncr:
                steps_due.add(cycle + 3)
            previous_ncr = ncr_level
            if cycle in steps_due:
                steps_due.discard(cycle)
                if not discarding:
                    self.counter_step(cycle)

            if accepted is not None:
                beat = self.beats[accepted]
                if discarding:
                    self.discarded[accepted] = True
                elif beat.is_config:
                    self.config_beat(cycle, beat)
                else:
                    self.sample_beat(cycle, beat, accepted)

            for shadow in self.shadows:
                shadow.step(cycle, self.write_counts, ready_level, self.status_built)

        if beat_position < len(self.beats):
            self.problem(self.end_cycle, f"{len(self.beats) - beat_position} beats were never accepted")
        self.check_margins()
        self.finish()
        return self

    # Reset

    def begin_reset(self, cycle):
        # refuse a reset that would cut a burst or status beat half way through the output, unless the
        # beats that left before it are known exactly
        self.resets.append(cycle)
        cut = {}
        for shadow in self.shadows:
            for job in shadow.jobs.values():
                complete = job.done_cycle is not None
                untouched = job.produced == 0 and (job.burst.close_cycle is None
                                                   or job.burst.close_cycle > cycle - 40)
                if complete or untouched:
                    continue
                if self.drained_exactly(job, cycle):
                    cut.setdefault(job.burst.ident, []).append(job.transferred)
                    continue
                self.problem(cycle, f"reset meets burst {job.burst.ident} in {job.state} "
                                    f"({shadow.timing.name} timing)")
            if shadow.status_requests or shadow.status_out != shadow.status_built:
                self.problem(cycle, f"reset meets a status beat ({shadow.timing.name} timing)")
        for ident, counts in cut.items():
            if len(counts) != len(self.shadows) or len(set(counts)) > 1:
                self.problem(cycle, f"reset cuts burst {ident} after {counts} beats, which depends on timing")
                continue
            self.bursts[ident].cut = counts[0]
            self.cuts.append((cycle, ident))
        for burst in self.bursts:
            if (not burst.dropped and burst.cut is None and burst.epoch == self.epoch
                    and not self.complete_before_reset(burst)):
                burst.cleared = True
        for request in self.statuses:
            if request.data is None and len(request.snapshots) < len(self.timings):
                request.data = "cleared"
        self.epoch += 1
        self.clear()

    def drained_exactly(self, job, cycle):
        # Every cycle with m_axis_tready high since the burst closed moved one of its own beats, so no
        # faster or slower datapath could have moved a different number.
        close = job.burst.close_cycle
        if close is None or job.transferred == 0:
            return False
        return sum(self.ready_history[close:cycle]) == job.transferred

    def complete_before_reset(self, burst):
        return all(log.get(burst.ident) is not None and log[burst.ident].done_cycle is not None
                   for log in self.logs.values())

    def check_release(self, cycle):
        self.releases.append(cycle)
        self.config_marks.append((cycle, "release", None))

    # Slot counter and plan

    def counter_step(self, cycle):
        step = {"cycle": cycle, "opened": False, "popped": set()}
        self.step_cycles.append(step)
        if self.pending_load is not None:
            self.counter = self.pending_load
        else:
            self.counter = (self.counter + 1) & 0xFFFFFFFF
        self.pending_load = None
        for carrier in range(CARRIERS):
            queue = self.plan[carrier]
            if not queue:
                continue
            tick, length = queue[0]
            distance = to_signed(tick - self.counter, 32)
            if distance <= 0:
                queue.pop(0)
                step["popped"].add(carrier)
            if distance == 0:
                step["opened"] = True
                self.open_window(cycle, carrier, tick, length)
            elif distance < 0:
                self.refused_plan = saturate(self.refused_plan)

    def live_bursts(self, carrier):
        return [burst for burst in self.carrier_bursts[carrier] if not burst.dropped]

    def open_window(self, cycle, carrier, tick, length):
        # bind the active set now; the first beat written is the first accepted from E0+6 on
        burst = Burst(len(self.bursts), carrier, length, self.span.burst_words(length), tick, self.active,
                      self.sets[self.active], cycle, cycle + 3, self.epoch)
        self.bursts.append(burst)
        live = self.live_bursts(carrier)
        decisions = [sum(1 for other in live if shadow.in_flight(other)) >= 2 for shadow in self.shadows]
        if self.agree(cycle, decisions, f"window drop on carrier {carrier}"):
            burst.dropped = "two in flight"
            self.count_drop(carrier)
            return
        self.carrier_bursts[carrier].append(burst)
        for shadow in self.shadows:
            shadow.open(burst)

    def count_drop(self, carrier):
        self.carrier_drops[carrier] = min(self.carrier_drops[carrier] + 1, DROP_LIMIT)
        self.dropped = saturate(self.dropped)

    # Configuration packets

    def config_beat(self, cycle, beat):
        data = beat.data
        last = beat.last
        if self.parser == "discard":
            if last:
                self.parser = "header"
            return
        if self.parser == "payload":
            if not last:
                self.bad = saturate(self.bad)
                self.parser = "discard"
                return
            target = 1 - self.active
            self.sets[target] = CoefficientSet.decode(self.stash, data, self.span.span)
            self.active = target
            self.parser = "header"
            self.config_marks.append((cycle, "coef", None))
            return

        # check the header before any packet-specific action
        marker = data & 0xFFFF
        kind = (data >> 16) & 0xFF
        length = (data >> 24) & 0xFF
        bad = marker != MARKER or kind not in PAYLOAD_BEATS or length != PAYLOAD_BEATS[kind]
        if not bad and kind == PLAN:
            plan_length = (data >> 36) & 0x1FF
            bad = not self.span.span <= plan_length <= MAX_LENGTH
        if not bad:
            bad = bool(last) if kind == COEF else not last
        if bad:
            self.bad = saturate(self.bad)
            self.parser = "header" if last else "discard"
            return

        if kind == COEF:
            self.config_marks.append((cycle, "coef header", None))
            inactive = 1 - self.active
            decisions = [any(burst.set_index == inactive and shadow.in_flight(burst)
                             for carrier in range(CARRIERS) for burst in self.live_bursts(carrier))
                         for shadow in self.shadows]
            if self.agree(cycle, decisions, f"coefficient set {inactive} in use"):
                self.refused_coef = saturate(self.refused_coef)
                self.parser = "discard"
                return
            self.stash = (data >> 32) & 0xFFFFFFFFFFFFFFFF
            self.parser = "payload"
            return

        if kind == PLAN:
            carrier = (data >> 32) & 0xF
            plan_length = (data >> 36) & 0x1FF
            tick = (data >> 64) & 0xFFFFFFFF
            self.config_marks.append((cycle, "plan", (carrier, to_signed(tick - self.counter, 32))))
            queue = self.plan[carrier]
            late = to_signed(tick - self.counter, 32) <= 0
            full = len(queue) == 2
            disorder = len(queue) == 1 and to_signed(tick - queue[0][0], 32) <= 0
            if late or full or disorder:
                self.refused_plan = saturate(self.refused_plan)
            else:
                queue.append((tick, plan_length))
        elif kind == COUNTER_LOAD:
            self.config_marks.append((cycle, "load", None))
            self.pending_load = (data >> 32) & 0xFFFFFFFF
        elif kind == STATUS:
            self.config_marks.append((cycle, "status", None))
            request = StatusRequest(len(self.statuses), cycle)
            self.statuses.append(request)
            for shadow in self.shadows:
                shadow.request_status(request.identifier, cycle)

    def status_built(self, identifier, timing_name, cycle):
        request = self.statuses[identifier]
        request.snapshots[timing_name] = (self.counts(), self.counter & 0xFFFF, cycle)
        if len(request.snapshots) == len(self.timings):
            values = {snapshot[:2] for snapshot in request.snapshots.values()}
            if len(values) > 1:
                self.problem(cycle, f"status beat {identifier} depends on datapath timing {request.snapshots}")
            counts, counter, _ = request.snapshots[self.timings[0].name]
            request.data = status_data(counts, counter)

    # Sample beats and the buffer

    def guard(self, shadow, live, word):
        flying = [burst for burst in live if shadow.in_flight(burst)]
        if len(flying) < 2 or flying[0].start is None:
            return False
        oldest = flying[0]
        return shadow.floor(oldest) <= word - REGION_WORDS < oldest.start + oldest.words

    def sample_beat(self, cycle, beat, position):
        carrier = beat.user & 0xF
        live = self.live_bursts(carrier)
        written = self.write_counts[carrier]
        for burst in live:
            if burst.start is None and burst.boundary <= cycle:
                burst.start = written
                burst.first_beat = beat.index
                burst.first_cycle = cycle
        if not any(burst.start is not None and written < burst.start + burst.words for burst in live):
            return

        # refuse a write over a word that the oldest burst still needs
        decisions = [self.guard(shadow, live, written) for shadow in self.shadows]
        if self.agree(cycle, decisions, f"write guard on carrier {carrier} word {written}"):
            newest = live[-1]

            # Return the count that its close event took, since that burst's descriptor never goes out.
            if newest.close_cycle is not None:
                self.carrier_drops[carrier] = min(self.carrier_drops[carrier] + newest.close_drops, DROP_LIMIT)
            newest.dropped = "write guard"
            newest.drop_cycle = cycle
            newest.drop_beat = beat.index
            self.count_drop(carrier)
            for shadow in self.shadows:
                text = shadow.remove(newest)
                if text:
                    self.problem(cycle, text)
            return

        # write, close and keep each burst's words once complete
        self.stores[carrier][written] = beat.data
        self.write_counts[carrier] = written + 1
        self.writes.append((cycle, carrier))
        for burst in live:
            if burst.start is None:
                continue
            if written == burst.start + self.span.window_words - 1:
                self.close(burst, cycle, position)
            if written == burst.start + burst.words - 1:
                burst.samples = self.window_samples(burst, burst.words)

    def close(self, burst, cycle, position):
        burst.close_cycle = cycle
        burst.close_position = position
        burst.close_drops = self.carrier_drops[burst.carrier]
        self.carrier_drops[burst.carrier] = 0
        samples = self.window_samples(burst, self.span.window_words)
        burst.peak = pass_one(samples, burst.coefficients, self.span)
        if last_sample(burst.peak, burst.length) // 8 >= burst.words:
            self.problem(cycle, f"burst {burst.ident} peak at offset {burst.peak.offset} lane {burst.peak.lane} "
                                f"needs a word beyond its {burst.words}")
        for shadow in self.shadows:
            shadow.close(burst)

    def window_samples(self, burst, words):
        store = self.stores[burst.carrier]
        samples = []
        for n in range(burst.start, burst.start + words):
            samples += word_samples(store[n])
        return samples

    # Checks and results

    def check_margins(self):
        for mark_cycle, kind, detail in self.config_marks:
            if kind == "release":
                window = (mark_cycle - MARGIN, mark_cycle + 2 * MARGIN)
            elif kind == "status":
                window = (mark_cycle - MARGIN, mark_cycle + STATUS_SETTLE)
            else:
                window = (mark_cycle - MARGIN, mark_cycle + CONFIG_SETTLE)
            for step in self.step_cycles:
                if not window[0] <= step["cycle"] <= window[1]:
                    continue
                if kind == "plan":
                    carrier, distance = detail
                    sensitive = carrier in step["popped"] or abs(distance) <= 3
                elif kind in ("coef", "coef header"):
                    sensitive = step["opened"]
                else:
                    sensitive = True
                if sensitive:
                    self.problem(mark_cycle, f"{kind} lies {step['cycle'] - mark_cycle} cycles from a counter step")
        for release in self.releases:
            for edge in range(release - 7, release + 6):
                if 0 <= edge < len(self.ncr_history) and self.ncr_history[edge]:
                    self.problem(release, "ncr_ref is high near the reset release")
                    break
        for reset_cycle in self.resets:
            for step in self.step_cycles:
                if reset_cycle - MARGIN <= step["cycle"] <= reset_cycle + MARGIN:
                    self.problem(reset_cycle, "reset lies close to a counter step")
        # A test_mode change while the synchronizer releases would pulse the internal reset.
        for change in self.test_changes:
            for edge in self.resets + self.releases:
                if abs(change - edge) <= MARGIN:
                    self.problem(change, "test_mode changes close to a reset edge")
        # The pin register may still move a beat at the first two edges of a reset.
        for reset_cycle, ident in self.cuts:
            if any(self.ready_history[reset_cycle:reset_cycle + 3]):
                self.problem(reset_cycle, f"m_axis_tready is high while the reset cuts burst {ident}")
        for burst in self.bursts:
            if burst.dropped or burst.cleared:
                continue
            for position, beat in enumerate(self.beats):
                cycle = self.accepted[position]
                if (beat.carrier == burst.carrier and not beat.is_config and cycle is not None
                        and burst.boundary - MARGIN <= cycle < burst.boundary + MARGIN and beat.tag != "edge"):
                    self.problem(cycle, f"beat of carrier {burst.carrier} is {cycle - burst.boundary} cycles "
                                        f"from the window boundary of burst {burst.ident}")

    def finish(self):
        for shadow in self.shadows:
            if not shadow.idle() or shadow.status_out != shadow.status_built:
                self.problem(self.end_cycle, f"output not complete at the end ({shadow.timing.name} timing)")
            for job in shadow.jobs.values():
                if job.done_cycle is None:
                    self.problem(self.end_cycle, f"burst {job.burst.ident} not delivered ({shadow.timing.name})")
        for burst in self.bursts:
            if burst.dropped or burst.cleared:
                continue
            if burst.samples is None:
                self.problem(self.end_cycle, f"burst {burst.ident} never received all its words")
                continue
            if last_sample(burst.peak, burst.length) >= len(burst.samples):
                continue
            samples = burst.samples
            burst.result = estimate(burst.peak, self.span)
            burst.symbols, burst.correlation = pass_two(samples, burst.coefficients, self.span, burst.peak,
                                                        burst.result, burst.length)
            burst.beats = burst_beats(burst.carrier, burst.tick, burst.close_drops, burst.set_index,
                                      burst.length, burst.peak, burst.result, burst.symbols, burst.correlation)
        for request in self.statuses:
            if request.data is None:
                self.problem(self.end_cycle, f"status beat {request.identifier} never built")

    def delivered(self):
        return [burst for burst in self.bursts if not burst.dropped and not burst.cleared and burst.cut is None]

    def partial(self):
        return [burst for burst in self.bursts if burst.cut is not None]

    def status_beats(self):
        return [OutBeat(0, BEAT_STATUS, 1, request.data) for request in self.statuses
                if isinstance(request.data, int)]

    def completion(self):
        cycles = [0]
        for log in self.logs.values():
            cycles += [job.done_cycle for job in log.values() if job.done_cycle is not None]
        cycles += [snapshot[2] for request in self.statuses for snapshot in request.snapshots.values()]
        return max(cycles)
