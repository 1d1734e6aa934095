import math
from typing import NamedTuple

import numpy as np

SAMPLES = 1024
TAPS = 32
TIMINGS = SAMPLES - TAPS + 1
BEAMS = 64
HYPOTHESES = 16
HISTORY_MEMORIES = 3
TIMING_MEMORY = 0
FREQUENCY_MEMORY = 1
POWER_MEMORY = 2

TABLE_AMPLITUDE = 2047
ROTATOR_SHIFT = 11
METRIC_SHIFT = 3
MEASUREMENT_SCALE = 256
COUNT_MAX = 65535
REPORT_METRIC_SHIFT = 10

# a start above 992 is outside the beam table's range, read here as 992 like the other
# fields that read as their nearest legal value
WINDOW_START_MAX = TIMINGS - 1

# the filter difference is formed exactly, as in the interface manual, so the new state lies
# between the old state and the measurement
FILTER_DIFFERENCE_WRAPS = False

# the power states are ranked as signed 64-bit numbers, as they are kept
RANK_SIGNED = True

MASK10 = (1 << 10) - 1
MASK16 = (1 << 16) - 1
MASK22 = (1 << 22) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def angle_table(function):
    return np.array(
        [math.floor(TABLE_AMPLITUDE * function(2 * math.pi * a / 256) + 0.5) for a in range(256)],
        dtype=np.int64,
    )


COS_TABLE = angle_table(math.cos)
SIN_TABLE = angle_table(math.sin)


# nco and rotator

def nco_angles(count, inc):
    k = np.arange(count, dtype=np.int64)
    increments = np.asarray(inc, dtype=np.int64)[..., None] & MASK32
    return ((k * increments) & MASK32) >> 24


def rotate(samples, inc):
    samples = np.asarray(samples, dtype=np.int64)
    angles = nco_angles(samples.shape[0], inc)
    cosine = COS_TABLE[angles]
    sine = SIN_TABLE[angles]
    x_i = samples[:, 0]
    x_q = samples[:, 1]
    rounding = 1 << (ROTATOR_SHIFT - 1)
    y_i = (x_i * cosine + x_q * sine + rounding) >> ROTATOR_SHIFT
    y_q = (x_q * cosine - x_i * sine + rounding) >> ROTATOR_SHIFT
    return np.stack([y_i, y_q], axis=-1)


# correlator and metric

def tap_signs(taps):
    bits = np.array([(int(taps) >> bit) & 1 for bit in range(2 * TAPS)], dtype=np.int64)
    signs = 1 - 2 * bits
    return signs[0::2], signs[1::2]


def correlate(y, taps):
    y = np.asarray(y, dtype=np.int64)
    sign_i, sign_q = tap_signs(taps)
    window_i = np.lib.stride_tricks.sliding_window_view(y[..., 0], TAPS, axis=-1)
    window_q = np.lib.stride_tricks.sliding_window_view(y[..., 1], TAPS, axis=-1)
    ci = window_i @ sign_i + window_q @ sign_q
    cq = window_q @ sign_i - window_i @ sign_q
    return ci, cq


def metric(ci, cq):
    ci = np.asarray(ci, dtype=np.int64) >> METRIC_SHIFT
    cq = np.asarray(cq, dtype=np.int64) >> METRIC_SHIFT
    return (ci * ci + cq * cq) & MASK32


# table words

class BeamSettings(NamedTuple):
    taps: int
    window_start: int
    window_length: int
    tune_freq: int
    hyp_count: int


def decode_beam(beam_words):
    words = [int(word) & MASK32 for word in beam_words]
    taps = words[0] | (words[1] << 32)
    start = min(words[2] & MASK10, WINDOW_START_MAX)
    length = max((words[2] >> 16) & MASK10, 1)
    length = min(length, TIMINGS - start)
    tune_freq = words[3] & ((1 << 24) - 1)
    hyp_count = min(max((words[3] >> 24) & 0x1F, 1), HYPOTHESES)
    return BeamSettings(taps, start, length, tune_freq, hyp_count)


def encode_beam(taps, window_start, window_length, tune_freq, hyp_count):
    return [
        taps & MASK32,
        (taps >> 32) & MASK32,
        (window_start & MASK10) | ((window_length & MASK10) << 16),
        (tune_freq & ((1 << 24) - 1)) | ((hyp_count & 0x1F) << 24),
    ]


def decode_hypotheses(hyp_words):
    increments = []
    for word in hyp_words:
        increments.append(int(word) & MASK32)
        increments.append((int(word) >> 32) & MASK32)
    return increments


def encode_hypotheses(increments):
    increments = [int(inc) & MASK32 for inc in increments]
    increments += [0] * (HYPOTHESES - len(increments))
    return [increments[2 * w] | (increments[2 * w + 1] << 32) for w in range(HYPOTHESES // 2)]


def peak_word(metric_value, timing, search_number=0):
    return (metric_value & MASK32) | ((timing & MASK10) << 32) | ((search_number & MASK16) << 48)


def report_word(search_number, beam, hyp, timing, rank, metric_value):
    return (
        ((search_number & MASK16) << 48)
        | ((beam & 0x3F) << 42)
        | ((hyp & 0xF) << 38)
        | ((timing & MASK10) << 28)
        | ((rank & 0x3F) << 22)
        | ((metric_value >> REPORT_METRIC_SHIFT) & MASK22)
    )


# search

class Best(NamedTuple):
    hyp: int
    timing: int
    metric: int
    inc: int


class SearchResult(NamedTuple):
    settings: BeamSettings
    peaks: list
    best: Best


def search(capture, beam_words, hyp_words):
    settings = decode_beam(beam_words)
    increments = decode_hypotheses(hyp_words)[: settings.hyp_count]
    capture = np.asarray(capture, dtype=np.int64)
    start = settings.window_start
    samples = capture[start : start + settings.window_length + TAPS - 1]

    y = rotate(samples, increments)
    ci, cq = correlate(y, settings.taps)
    metrics = metric(ci, cq)

    # argmax keeps the first of equal values: earliest timing, lowest hypothesis
    offsets = np.argmax(metrics, axis=1)
    peak_metrics = metrics[np.arange(settings.hyp_count), offsets]
    peaks = [(int(peak_metrics[h]), start + int(offsets[h])) for h in range(settings.hyp_count)]
    hyp = int(np.argmax(peak_metrics))
    best = Best(hyp, peaks[hyp][1], peaks[hyp][0], increments[hyp])
    return SearchResult(settings, peaks, best)


# A capture that went on across a stop of smp_clk keeps samples 0 to STOP_AT - 1 of the
# burst and then the burst from STOP_AT + LOST on, because the receiver goes on during the
# stop. The block discards such a capture, and the testbench uses this to show why.
def joined_capture(burst, stop_at, lost):
    burst = np.asarray(burst)
    if not 0 <= stop_at <= SAMPLES or lost < 0 or len(burst) < SAMPLES + lost:
        raise ValueError("the burst must hold the capture and the samples lost in the stop")
    return np.concatenate([burst[:stop_at], burst[stop_at + lost : SAMPLES + lost]])


# sample clock watchdog
# The core sees a heartbeat change two to four core cycles after the smp_clk edge, so the seen
# spacing of two changes is within two cycles of theirs, both ends open. A limit of L quiet
# cycles withdraws a grant, which takes seen changes L + 1 cycles apart.
CORE_PERIOD_NS = 6.25
SAMPLE_PERIOD_NS = 32.552
SYNCHRONIZER_SPREAD = 2
WATCHDOG_LIMIT = 7

# The limit is six quiet cycles plus the WATCHDOG field of CTRL, so 6 to 13. The field resets to
# 0, the value for 128 MHz, and 160 MHz takes 1, which gives WATCHDOG_LIMIT at CORE_PERIOD_NS.
WATCHDOG_BASE = 6
WATCHDOG_FIELD_MAX = 7


def seen_spacings(spacing_ns, core_period_ns=CORE_PERIOD_NS):
    cycles = spacing_ns / core_period_ns
    low = math.floor(cycles - SYNCHRONIZER_SPREAD) + 1
    high = math.ceil(cycles + SYNCHRONIZER_SPREAD) - 1
    return range(max(low, 1), high + 1)


# True: always withdrawn; False: never; None: it depends on the phase of the two clocks
def watchdog_withdraws(spacing_ns, limit=WATCHDOG_LIMIT, core_period_ns=CORE_PERIOD_NS):
    seen = seen_spacings(spacing_ns, core_period_ns)
    if seen[0] > limit:
        return True
    if seen[-1] <= limit:
        return False
    return None


# True when a running smp_clk keeps its grant in every phase and a single lost edge is withdrawn
# in every phase
def watchdog_holds(limit=WATCHDOG_LIMIT, core_period_ns=CORE_PERIOD_NS, sample_period_ns=SAMPLE_PERIOD_NS):
    running = watchdog_withdraws(sample_period_ns, limit, core_period_ns)
    lost_edge = watchdog_withdraws(2 * sample_period_ns, limit, core_period_ns)
    return running is False and lost_edge is True


# the largest sample-to-core period ratio at which a running clock is never withdrawn
def running_ratio_bound(limit=WATCHDOG_LIMIT):
    return limit - 1


# the smallest ratio at which a single lost edge is always withdrawn
def lost_edge_ratio_bound(limit=WATCHDOG_LIMIT):
    return (limit + 2) / 2


# the core_clk range in MHz over which the limit holds, for a given sample period
def watchdog_core_range_mhz(limit=WATCHDOG_LIMIT, sample_period_ns=SAMPLE_PERIOD_NS):
    sample_mhz = 1000.0 / sample_period_ns
    return lost_edge_ratio_bound(limit) * sample_mhz, running_ratio_bound(limit) * sample_mhz


def watchdog_limit(field):
    if not 0 <= field <= WATCHDOG_FIELD_MAX:
        raise ValueError(f"WATCHDOG field {field} is not 0 to {WATCHDOG_FIELD_MAX}")
    return WATCHDOG_BASE + field


# the values of the WATCHDOG field whose limit holds at a core period
def watchdog_fields(core_period_ns, sample_period_ns=SAMPLE_PERIOD_NS):
    return [
        field
        for field in range(WATCHDOG_FIELD_MAX + 1)
        if watchdog_holds(watchdog_limit(field), core_period_ns, sample_period_ns)
    ]


# The scheduler's quiet count, one core cycle a step. A seen heartbeat change restarts it, it
# stops at the limit, and the watchdog trips while the count reaches or passes the limit. A limit
# lowered below the count therefore trips at once instead of waiting for the count to wrap.
class QuietCount:
    WIDTH = 4

    def __init__(self):
        self.count = 0

    def lost(self, limit):
        return self.count >= limit

    def step(self, changed, limit):
        if changed:
            self.count = 0
        elif not self.lost(limit):
            self.count = (self.count + 1) % (1 << self.WIDTH)
        return self.lost(limit)


# history filters and rank

def filter_step(state, measurement, count, filter_shift):
    scaled = measurement * MEASUREMENT_SCALE
    if count == 0 or filter_shift == 0:
        return scaled
    difference = scaled - state
    if FILTER_DIFFERENCE_WRAPS:
        difference = to_signed(difference, 64)
    return to_signed(state + (difference >> filter_shift), 64)


class History:
    def __init__(self):
        self.memories = [[0] * (4 * BEAMS) for _ in range(HISTORY_MEMORIES)]

    def state(self, memory, beam):
        return to_signed(self.memories[memory][4 * beam], 64)

    def count(self, memory, beam):
        return self.memories[memory][4 * beam + 1] >> 48

    def rank(self, beam):
        if RANK_SIGNED:
            states = [self.state(POWER_MEMORY, other) for other in range(BEAMS)]
        else:
            states = [self.memories[POWER_MEMORY][4 * other] for other in range(BEAMS)]
        own = states[beam]
        greater = sum(1 for other in range(BEAMS) if other != beam and states[other] > own)
        equal_lower = sum(1 for other in range(beam) if states[other] == own)
        return greater + equal_lower

    def update(self, beam, search_number, best, filter_shift):
        if not 0 <= filter_shift <= 7:
            raise ValueError("filter shift must be 0 to 7")
        measurements = [best.timing, to_signed(best.inc, 32), best.metric]
        words = []
        for memory, measurement in enumerate(measurements):
            count = self.count(memory, beam)
            state = filter_step(self.state(memory, beam), measurement, count, filter_shift)
            state_word = state & MASK64
            info_word = (
                (measurement & MASK32)
                | ((search_number & MASK16) << 32)
                | (min(count + 1, COUNT_MAX) << 48)
            )
            self.memories[memory][4 * beam] = state_word
            self.memories[memory][4 * beam + 1] = info_word
            words.append((state_word, info_word))
        return self.rank(beam), words

    def image(self):
        return [
            self.memories[memory][4 * beam + k]
            for memory in range(HISTORY_MEMORIES)
            for beam in range(BEAMS)
            for k in range(2)
        ]


# registers

CTRL = 0x00
STATUS = 0x04
REQUEST = 0x08
NEXT_SEARCH = 0x0C
DROPPED = 0x10
REPORTED = 0x14
ID = 0x18
REVISION = 0x1C

ID_BASE = 0x4E42_4D00
# releases 2.1 to 4.0 read 0x0000_0201
REVISION_2_1 = 0x0000_0201
REVISION_4_1 = 0x0000_0401
CTRL_RESET = 0x0000_0030
CTRL_ENABLE = 1 << 0
CTRL_CLEAR_WITHDRAWN = 1 << 8
CTRL_WATCHDOG_SHIFT = 9
FILTER_SHIFT_RESET = 3
STATUS_WITHDRAWN = 1 << 14

# STATUS bits 13:0 come from the queue, the scheduler and the sweep, outside this model
STATUS_FIELDS = (1 << 14) - 1


class Registers:
    def __init__(self, lanes=8, revision=REVISION_4_1):
        self.lanes = lanes
        self.revision = revision
        self.block_reset()

    def block_reset(self):
        self.enable = 0
        self.filter_shift = FILTER_SHIFT_RESET
        self.watchdog = 0
        self.withdrawn = False
        self.dropped_count = 0
        self.dropped_last = 0
        self.next_search = 0
        self.reported = 0

    def known(self, offset):
        last = ID if self.revision is None else REVISION
        return offset % 4 == 0 and 0 <= offset <= last

    # the WATCHDOG field came with release 4.1
    def has_watchdog_field(self):
        return self.revision is not None and self.revision >= REVISION_4_1

    def watchdog_limit(self):
        return watchdog_limit(self.watchdog) if self.has_watchdog_field() else None

    def ctrl(self):
        return self.enable | (self.filter_shift << 4) | (self.watchdog << CTRL_WATCHDOG_SHIFT)

    def status(self, fields=0):
        return (fields & STATUS_FIELDS) | (STATUS_WITHDRAWN if self.withdrawn else 0)

    # None stands for an ERROR answer
    def read(self, offset, fields=0, answering=True):
        if not answering or not self.known(offset):
            return None
        words = {
            CTRL: self.ctrl(),
            STATUS: self.status(fields),
            REQUEST: 0,
            NEXT_SEARCH: self.next_search & MASK16,
            DROPPED: (self.dropped_last << 16) | self.dropped_count,
            REPORTED: self.reported & MASK32,
            ID: ID_BASE | self.lanes,
            REVISION: self.revision,
        }
        return words[offset]

    # One core cycle: a register write that the core executes, a discarded capture, and the
    # number of a search that a core reset drops. Returns False when the write ends in ERROR.
    def cycle(self, write=None, discard=False, dropped=None):
        accepted = True
        clear = False
        if write is not None:
            offset, data = write
            accepted = self.known(offset) and offset in (CTRL, REQUEST)
            if accepted and offset == CTRL:
                self.enable = data & CTRL_ENABLE
                self.filter_shift = (data >> 4) & 7
                if self.has_watchdog_field():
                    self.watchdog = (data >> CTRL_WATCHDOG_SHIFT) & WATCHDOG_FIELD_MAX
                clear = self.revision is not None and bool(data & CTRL_CLEAR_WITHDRAWN)
        if dropped is not None:
            self.dropped_count = (self.dropped_count + 1) & MASK16
            self.dropped_last = dropped & MASK16
        if discard and self.revision is not None:
            self.withdrawn = True
        elif clear:
            self.withdrawn = False
        return accepted


# The release from the answers to reads of ID, REVISION and ID again, one right after the
# other (None for ERROR): a string such as "2.1", "2.0 or earlier", or None when not known.
def identify_release(id_first, revision, id_again):
    if revision is not None:
        return f"{(revision >> 8) & 0xFF}.{revision & 0xFF}"
    if id_first is not None and id_again is not None:
        return "2.0 or earlier"
    return None
