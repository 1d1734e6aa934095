import math
from pathlib import Path

import numpy as np
import pytest

import make_cases
import ortler_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def literal_search(capture, beam_words, hyp_words):
    start = beam_words[2] & 0x3FF
    length = min(max((beam_words[2] >> 16) & 0x3FF, 1), 993 - start)
    count = min(max((beam_words[3] >> 24) & 0x1F, 1), 16)
    taps = beam_words[0] | (beam_words[1] << 32)
    peaks = []
    for h in range(count):
        inc = (hyp_words[h // 2] >> (32 * (h % 2))) & 0xFFFFFFFF
        y = {}
        for n in range(start, start + length + 31):
            a = (((n - start) * inc) % 2**32) >> 24
            c = math.floor(2047 * math.cos(2 * math.pi * a / 256) + 0.5)
            s = math.floor(2047 * math.sin(2 * math.pi * a / 256) + 0.5)
            x_i, x_q = int(capture[n][0]), int(capture[n][1])
            y[n] = ((x_i * c + x_q * s + 1024) >> 11, (x_q * c - x_i * s + 1024) >> 11)
        best = (0, start)
        for t in range(start, start + length):
            ci = 0
            cq = 0
            for k in range(32):
                a_k = -1 if (taps >> (2 * k)) & 1 else 1
                b_k = -1 if (taps >> (2 * k + 1)) & 1 else 1
                ci += a_k * y[t + k][0] + b_k * y[t + k][1]
                cq += a_k * y[t + k][1] - b_k * y[t + k][0]
            m = ((ci >> 3) ** 2 + (cq >> 3) ** 2) % 2**32
            if m > best[0]:
                best = (m, t)
        peaks.append(best)
    return peaks


def random_capture(rng, amplitude=2048):
    return rng.integers(-amplitude, amplitude, (model.SAMPLES, 2))


def random_increments(rng, count=16):
    return [int(value) for value in rng.integers(0, 1 << 32, count)]


def search_of(capture, taps, start, length, hyp_count, increments):
    beam_words = model.encode_beam(taps, start, length, 0, hyp_count)
    return model.search(capture, beam_words, model.encode_hypotheses(increments))


def planted_capture(rng, taps, timing, inc, amplitude, noise, start=0):
    symbols = make_cases.qpsk_symbols(taps)
    signal = rng.normal(0, noise, model.SAMPLES) + 1j * rng.normal(0, noise, model.SAMPLES)
    n = np.arange(timing, timing + 32)
    angle = 2 * math.pi * (((n - start) * inc) & model.MASK32) / 2.0**32
    signal[timing : timing + 32] += amplitude * symbols * np.exp(1j * angle)
    return make_cases.quantize(signal)


def best_of(hyp, timing, metric_value, inc):
    return model.Best(hyp, timing, metric_value, inc)


# sine and cosine tables

def test_table_values():
    assert model.COS_TABLE[0] == 2047
    assert model.SIN_TABLE[0] == 0
    assert model.COS_TABLE[64] == 0
    assert model.SIN_TABLE[64] == 2047
    assert model.COS_TABLE[128] == -2047
    assert model.SIN_TABLE[128] == 0
    assert model.SIN_TABLE[192] == -2047
    assert model.COS_TABLE[32] == 1447
    assert model.SIN_TABLE[32] == 1447
    assert model.COS_TABLE[1] == 2046
    assert model.SIN_TABLE[1] == 50


def test_table_symmetry():
    for a in range(256):
        assert model.COS_TABLE[a] == model.COS_TABLE[(256 - a) % 256]
        assert model.SIN_TABLE[a] == -model.SIN_TABLE[(256 - a) % 256]
        assert model.COS_TABLE[a] == model.SIN_TABLE[(a + 64) % 256]
        assert model.COS_TABLE[a] == -model.COS_TABLE[(a + 128) % 256]
        assert model.SIN_TABLE[a] == -model.SIN_TABLE[(a + 128) % 256]


def test_table_rounding_margin():
    for a in range(256):
        for value in (2047 * math.cos(2 * math.pi * a / 256), 2047 * math.sin(2 * math.pi * a / 256)):
            assert abs((value + 0.5) - round(value + 0.5)) > 1e-6 or abs(value) < 1e-9


# nco and rotator

def test_nco_phase_wrap():
    assert list(model.nco_angles(4, 0xFFFFFFFF)) == [0, 255, 255, 255]
    assert list(model.nco_angles(4, 0x80000000)) == [0, 128, 0, 128]
    assert list(model.nco_angles(3, 0x00FFFFFF)) == [0, 0, 1]
    assert model.nco_angles(258, 1 << 24)[255] == 255
    assert model.nco_angles(258, 1 << 24)[256] == 0
    assert model.nco_angles(1024, 0x12345678)[1023] == ((1023 * 0x12345678) % 2**32) >> 24


def test_rotate_hand():
    samples = [(1000, -500), (1000, -500)]
    assert model.rotate(samples, 1 << 30).tolist() == [[1000, -500], [-500, -1000]]
    assert model.rotate([(1, 0), (-1, 0), (0, 0)], 0).tolist() == [[1, 0], [-1, 0], [0, 0]]


def test_rotate_floor_on_half():
    # index 32 gives C = S = 1447 and a sum of exactly -2893.5 before the floor
    y = model.rotate([(0, 0), (-2048, -2048)], 1 << 29)
    assert y[1].tolist() == [-2894, 0]


def test_rotate_many_increments():
    rng = np.random.default_rng(1)
    samples = random_capture(rng)[:100]
    increments = random_increments(rng, 5)
    together = model.rotate(samples, increments)
    for index, inc in enumerate(increments):
        assert np.array_equal(together[index], model.rotate(samples, inc))


# correlator and metric

def test_correlate_hand():
    ones = [(1, 0)] * 32
    ci, cq = model.correlate(ones, 0)
    assert (ci.tolist(), cq.tolist()) == ([32], [-32])
    assert model.metric(ci, cq).tolist() == [32]

    ci, cq = model.correlate(ones, model.MASK64)
    assert (ci.tolist(), cq.tolist()) == ([-32], [32])

    impulse = [(5, 3)] + [(0, 0)] * 31
    ci, cq = model.correlate(impulse, 0b01)
    assert (ci.tolist(), cq.tolist()) == ([-2], [-8])
    assert model.metric(ci, cq).tolist() == [2]


def test_correlate_tap_order():
    # tap 31 meets the last sample of the span
    impulse = [(0, 0)] * 31 + [(7, 0)]
    ci, cq = model.correlate(impulse, 0)
    assert (ci.tolist(), cq.tolist()) == ([7], [-7])
    ci, cq = model.correlate(impulse, 1 << 62)
    assert (ci.tolist(), cq.tolist()) == ([-7], [-7])
    ci, cq = model.correlate(impulse, 1 << 63)
    assert (ci.tolist(), cq.tolist()) == ([7], [7])


def test_correlate_length():
    ci, cq = model.correlate(np.zeros((1024, 2), dtype=np.int64), 0x1234)
    assert ci.shape == (993,)
    assert cq.shape == (993,)


def test_metric_floor():
    assert model.metric([-1], [7]).tolist() == [1]
    assert model.metric([8], [-9]).tolist() == [5]
    assert model.metric([-8], [0]).tolist() == [1]


# search

def test_search_matches_literal_short_window():
    rng = np.random.default_rng(2)
    capture = random_capture(rng)
    beam_words = model.encode_beam(int(rng.integers(0, 1 << 62)), 37, 20, 0, 3)
    hyp_words = model.encode_hypotheses(random_increments(rng))
    result = model.search(capture, beam_words, hyp_words)
    assert result.peaks == literal_search(capture, beam_words, hyp_words)


def test_search_matches_literal_full_window():
    rng = np.random.default_rng(3)
    taps = int(rng.integers(0, 1 << 62)) | (1 << 63)
    capture = planted_capture(rng, taps, 600, 0x01000000, 1200, 300)
    beam_words = model.encode_beam(taps, 0, 993, 0, 4)
    hyp_words = model.encode_hypotheses([0xFF000000, 0x01000000, 0, 0x80000000])
    result = model.search(capture, beam_words, hyp_words)
    assert result.peaks == literal_search(capture, beam_words, hyp_words)
    assert (result.best.hyp, result.best.timing) == (1, 600)


def test_search_planted_peak():
    rng = np.random.default_rng(4)
    taps = int(rng.integers(0, 1 << 63))
    increments = [((h - 8) * (3 << 24)) & model.MASK32 for h in range(16)]
    capture = planted_capture(rng, taps, 437, increments[9], 850 * math.sqrt(2), 200)
    result = search_of(capture, taps, 0, 993, 16, increments)
    assert result.best.hyp == 9
    assert result.best.timing == 437
    assert result.best.inc == increments[9]
    assert result.peaks[9] == (result.best.metric, 437)
    assert all(result.peaks[h][0] < result.best.metric for h in range(16) if h != 9)


def test_search_planted_window():
    rng = np.random.default_rng(5)
    taps = int(rng.integers(0, 1 << 63))
    increments = random_increments(rng)
    capture = planted_capture(rng, taps, 345, increments[2], 1200, 200, start=300)
    result = search_of(capture, taps, 300, 50, 5, increments)
    assert (result.best.hyp, result.best.timing) == (2, 345)
    assert len(result.peaks) == 5


def test_joined_capture_samples():
    burst = np.arange(2 * (model.SAMPLES + 30)).reshape(-1, 2)
    joined = model.joined_capture(burst, 100, 30)
    assert len(joined) == model.SAMPLES
    assert np.array_equal(joined[:100], burst[:100])
    assert np.array_equal(joined[100:], burst[130 : model.SAMPLES + 30])
    assert np.array_equal(model.joined_capture(burst, 1024, 30), burst[: model.SAMPLES])
    with pytest.raises(ValueError):
        model.joined_capture(burst[: model.SAMPLES], 100, 30)


# a stop ahead of the unique word moves or hides the peak; one behind the window leaves the
# report alone, so the report fields cannot tell every joined capture
def test_joined_capture_search():
    rng = np.random.default_rng(4)
    taps = int(rng.integers(0, 1 << 63))
    increments = [((h - 8) * (3 << 24)) & model.MASK32 for h in range(16)]
    capture = planted_capture(rng, taps, 437, increments[9], 850 * math.sqrt(2), 200)
    burst = np.concatenate([capture, random_capture(rng)[:20]])
    whole = search_of(capture, taps, 0, 993, 16, increments).best
    early = search_of(model.joined_capture(burst, 300, 20), taps, 0, 993, 16, increments).best
    late = search_of(model.joined_capture(burst, 700, 20), taps, 0, 993, 16, increments).best
    assert (whole.hyp, whole.timing) == (9, 437)
    assert (early.hyp, early.timing) == (9, 417)
    assert late == whole


def test_peak_earliest_timing():
    taps = 0x0123456789ABCDEF
    symbols = make_cases.qpsk_symbols(taps)
    capture = np.zeros((1024, 2), dtype=np.int64)
    for timing in (100, 300):
        capture[timing : timing + 32, 0] = 900 * symbols.real
        capture[timing : timing + 32, 1] = 900 * symbols.imag
    result = search_of(capture, taps, 0, 993, 1, [0])
    assert result.peaks[0][1] == 100
    metrics = model.metric(*model.correlate(model.rotate(capture, 0), taps))
    assert metrics[100] == metrics[300] == result.peaks[0][0]


def test_peak_zero_window():
    capture = np.zeros((1024, 2), dtype=np.int64)
    capture[:200] = 1500
    result = search_of(capture, 0xFFFF, 200, 100, 3, [1, 2, 3])
    assert result.peaks == [(0, 200)] * 3
    assert result.best == best_of(0, 200, 0, 1)


def test_best_lowest_hypothesis():
    rng = np.random.default_rng(6)
    taps = int(rng.integers(0, 1 << 63))
    increments = random_increments(rng)
    increments[13] = increments[5]
    capture = planted_capture(rng, taps, 222, increments[5], 1200, 200)
    result = search_of(capture, taps, 0, 993, 16, increments)
    assert result.peaks[5] == result.peaks[13]
    assert result.best.hyp == 5


def test_window_outside_ignored():
    rng = np.random.default_rng(7)
    capture = random_capture(rng)
    increments = random_increments(rng)
    result = search_of(capture, 0xABCDEF, 500, 40, 16, increments)
    masked = np.zeros_like(capture)
    masked[500 : 500 + 40 + 31] = capture[500 : 500 + 40 + 31]
    assert search_of(masked, 0xABCDEF, 500, 40, 16, increments) == result


def test_unused_hypotheses_ignored():
    rng = np.random.default_rng(8)
    capture = random_capture(rng)
    increments = random_increments(rng)
    other = increments[:9] + random_increments(rng, 7)
    first = search_of(capture, 0x55AA, 10, 300, 9, increments)
    second = search_of(capture, 0x55AA, 10, 300, 9, other)
    assert first == second
    assert len(first.peaks) == 9


def test_decode_window_and_count():
    def settings(start, length, hyp_count):
        return model.decode_beam(model.encode_beam(0, start, length, 0x123456, hyp_count))

    assert settings(0, 993, 16)[1:] == (0, 993, 0x123456, 16)
    assert settings(900, 300, 9).window_length == 93
    assert settings(400, 0, 8).window_length == 1
    assert settings(0, 1023, 1).window_length == 993
    assert settings(992, 5, 1).window_length == 1
    assert settings(0, 1, 0).hyp_count == 1
    assert settings(0, 1, 17).hyp_count == 16
    assert settings(0, 1, 31).hyp_count == 16
    assert settings(1000, 10, 1)[1:3] == (model.WINDOW_START_MAX, 1)


def test_decode_ignores_other_bits():
    words = [0x11111111, 0x22222222, 0xFC00FC00 | 5 | (7 << 16), 0xE0000000 | (3 << 24) | 0xABCDEF]
    assert model.decode_beam(words) == model.BeamSettings(0x2222222211111111, 5, 7, 0xABCDEF, 3)


def test_hypothesis_words():
    increments = list(range(0x10000000, 0x10000010))
    words = model.encode_hypotheses(increments)
    assert words[0] == 0x10000001_10000000
    assert words[7] == 0x1000000F_1000000E
    assert model.decode_hypotheses(words) == increments


# report and peak words

def test_report_word():
    word = model.report_word(0x1234, 0x2A, 0xB, 0x3E5, 0x15, 0xDEADBEEF)
    assert word == 0x1234_AAFE_5577_AB6F


def test_peak_word():
    assert model.peak_word(0xDEADBEEF, 0x3E5, 0x1234) == 0x1234_03E5_DEADBEEF
    assert model.peak_word(7, 992) == 0x0000_03E0_0000_0007


# history filters

def test_filter_first_and_second_update():
    history = model.History()
    rank, words = history.update(3, 0x0042, best_of(0, 100, 1000, (-5) & model.MASK32), 3)
    assert rank == 0
    assert words[0] == (25600, 100 | (0x42 << 32) | (1 << 48))
    assert words[1] == ((-1280) & model.MASK64, 0xFFFFFFFB | (0x42 << 32) | (1 << 48))
    assert words[2] == (256000, 1000 | (0x42 << 32) | (1 << 48))

    rank, words = history.update(3, 0x0043, best_of(0, 50, 1001, (-5) & model.MASK32), 3)
    assert words[0] == (24000, 50 | (0x43 << 32) | (2 << 48))
    assert words[1][0] == (-1280) & model.MASK64
    assert words[2][0] == 256032


def test_filter_floor_and_shift_zero():
    assert model.filter_step(7, 0, 1, 3) == 6
    assert model.filter_step(1, 0, 1, 1) == 0
    assert model.filter_step(0, 1, 1, 3) == 32
    assert model.filter_step(-256, -2, 5, 7) == -256 + ((-512 + 256) >> 7)
    assert model.filter_step(123456, 9, 10, 0) == 2304
    assert model.filter_step(123456, 9, 0, 5) == 2304


def test_filter_negative_increment():
    history = model.History()
    history.update(0, 0, best_of(0, 0, 0, 0x80000000), 2)
    assert history.state(1, 0) == -(1 << 31) * 256
    history.update(0, 1, best_of(0, 0, 0, 0x7FFFFFFF), 2)
    expected = -(1 << 39) + ((0x7FFFFFFF * 256 + (1 << 39)) >> 2)
    assert history.state(1, 0) == expected


def test_filter_state_near_limit():
    # the difference is exact, so the state moves halfway toward the measurement
    assert model.filter_step(-(1 << 63), 1000, 1, 1) == -(1 << 62) + 128000


def test_update_count_held():
    history = model.History()
    for memory in range(3):
        history.memories[memory][4 * 9 + 1] = 65534 << 48
    history.update(9, 1, best_of(0, 1, 1, 1), 3)
    assert [history.count(memory, 9) for memory in range(3)] == [65535] * 3
    history.update(9, 2, best_of(0, 1, 1, 1), 3)
    assert [history.count(memory, 9) for memory in range(3)] == [65535] * 3


def test_unused_history_words_kept():
    history = model.History()
    history.memories[2][4 * 5 + 2] = 0x1111
    history.memories[2][4 * 5 + 3] = 0x2222
    history.update(5, 0, best_of(0, 1, 1, 1), 3)
    assert history.memories[2][4 * 5 + 2 : 4 * 5 + 4] == [0x1111, 0x2222]


# rank

def test_rank_ties_and_order():
    history = model.History()

    def power(beam, metric_value):
        return history.update(beam, 0, best_of(0, 0, metric_value, 0), 3)[0]

    assert power(5, 100) == 0
    assert power(10, 100) == 1
    assert power(3, 100) == 0
    assert power(7, 0) == 3 + 5
    assert power(20, 200) == 0
    assert history.rank(5) == 2
    assert history.rank(63) == 4 + 59


def test_rank_signed_state():
    history = model.History()
    history.memories[2][4 * 63] = (-1) & model.MASK64
    history.update(1, 0, best_of(0, 0, 10, 0), 3)
    assert history.update(62, 1, best_of(0, 0, 0, 0), 3)[0] == 1 + 61
    assert history.rank(63) == 63


# generated cases

def case_words(name):
    return [int(line, 16) for line in (CASES / name).read_text().splitlines()[2:]]


def case_captures(name):
    words = np.array(case_words(name), dtype=np.int64)
    samples = np.stack([words >> 12, words & 0xFFF], axis=-1)
    samples = np.where(samples >= 2048, samples - 4096, samples)
    return samples.reshape(-1, model.SAMPLES, 2)


def test_cases_up_to_date(tmp_path):
    make_cases.make_cases(tmp_path)
    names = sorted(path.name for path in tmp_path.iterdir())
    assert len(names) == 9
    for name in names:
        committed = CASES / name
        assert committed.exists(), f"{committed} is missing, run model/make_cases.py"
        assert committed.read_text() == (tmp_path / name).read_text(), f"{name} is stale"


@pytest.mark.parametrize(
    "name, lines, digits",
    [
        ("beam_table.hex", 256, 8),
        ("hyp_table.hex", 512, 16),
        ("captures.hex", 16 * 1024, 6),
        ("peaks.hex", 256, 16),
        ("best.hex", 16, 16),
        ("workload.hex", 12, 2),
        ("workload_captures.hex", 12 * 1024, 6),
        ("workload_reports.hex", 12, 16),
        ("workload_history.hex", 384, 16),
    ],
)
def test_case_file_format(name, lines, digits):
    text = (CASES / name).read_text().splitlines()
    assert text[0] == make_cases.HEADER
    assert text[1].startswith("// ")
    data = text[2:]
    assert len(data) == lines
    assert all(len(line) == digits and int(line, 16) >= 0 for line in data)


def test_workload_reports_agree():
    reports = case_words("workload_reports.hex")
    best = case_words("best.hex")
    mask = ~((0xFFFF << 48) | (0x3F << 22)) & model.MASK64
    for search_number, beam in enumerate(make_cases.WORKLOAD):
        report = reports[search_number]
        assert report >> 48 == search_number
        assert (report >> 42) & 0x3F == beam
        if search_number in make_cases.REPEAT_PLAN:
            timing, hyp, _ = make_cases.REPEAT_PLAN[search_number]
            assert ((report >> 38) & 0xF, (report >> 28) & 0x3FF) == (hyp, timing)
            assert report & mask != best[beam] & mask
        else:
            assert report & mask == best[beam] & mask


def test_workload_captures_distinct():
    captures = case_captures("captures.hex")
    workload = case_captures("workload_captures.hex")
    for search_number, beam in enumerate(make_cases.WORKLOAD):
        if search_number in make_cases.REPEAT_PLAN:
            earlier = [j for j in range(search_number) if make_cases.WORKLOAD[j] == beam]
            assert all(not np.array_equal(workload[search_number], workload[j]) for j in earlier)
        else:
            assert np.array_equal(workload[search_number], captures[beam])


def test_workload_filters_move():
    beam_table = case_words("beam_table.hex")
    hyp_table = case_words("hyp_table.hex")
    workload = case_captures("workload_captures.hex")
    history = model.History()
    updates = {}
    for search_number, beam in enumerate(make_cases.WORKLOAD):
        result = model.search(workload[search_number], beam_table[4 * beam : 4 * beam + 4],
                              hyp_table[8 * beam : 8 * beam + 8])
        best = result.best
        before = [history.state(memory, beam) for memory in range(3)]
        history.update(beam, search_number, best, make_cases.FILTER_SHIFT)
        after = [history.state(memory, beam) for memory in range(3)]
        measurements = [best.timing, model.to_signed(best.inc, 32), best.metric]
        updates.setdefault(beam, []).append((before, after, measurements))
    assert history.image() == case_words("workload_history.hex")

    # beam 0 is searched three times and beam 2 twice
    assert [len(updates[beam]) for beam in (0, 2)] == [3, 2]
    for beam in (0, 2):
        for before, after, measurements in updates[beam][1:]:
            for memory in range(3):
                scaled = measurements[memory] * model.MEASUREMENT_SCALE
                assert after[memory] != before[memory]
                assert after[memory] != scaled
                assert after[memory] == before[memory] + ((scaled - before[memory]) >> 3)


# registers

def test_register_reset_values():
    registers = model.Registers()
    assert registers.read(model.CTRL) == model.CTRL_RESET
    assert registers.read(model.STATUS) == 0
    assert registers.read(model.DROPPED) == 0
    assert registers.read(model.ID) == 0x4E42_4D08
    assert registers.read(model.REVISION) == 0x0000_0401
    assert registers.read(0x20) is None


def test_read_only_registers_refuse_writes():
    registers = model.Registers()
    for offset in (model.STATUS, model.NEXT_SEARCH, model.DROPPED, model.REPORTED, model.ID, model.REVISION):
        assert not registers.cycle(write=(offset, 0xFFFF_FFFF))
    assert registers.read(model.REVISION) == 0x0000_0401
    assert registers.read(model.CTRL) == model.CTRL_RESET


def test_status_fields_kept_apart_from_withdrawn():
    registers = model.Registers()
    assert registers.read(model.STATUS, fields=0xFFFF_FFFF) == 0x3FFF
    registers.cycle(discard=True)
    assert registers.read(model.STATUS, fields=0x0A48) == 0x4A48


def test_withdrawn_set_by_discard():
    registers = model.Registers()
    registers.cycle()
    assert not registers.withdrawn
    registers.cycle(discard=True)
    assert registers.read(model.STATUS) == model.STATUS_WITHDRAWN
    registers.cycle()
    assert registers.withdrawn


def test_withdrawn_kept_by_read_modify_write():
    registers = model.Registers()
    registers.cycle(write=(model.CTRL, 0x51))
    registers.cycle(discard=True)
    ctrl = registers.read(model.CTRL)
    assert ctrl == 0x51
    assert not ctrl & model.CTRL_CLEAR_WITHDRAWN
    assert registers.cycle(write=(model.CTRL, ctrl & ~model.CTRL_ENABLE))
    assert registers.cycle(write=(model.CTRL, ctrl))
    assert registers.read(model.STATUS) == model.STATUS_WITHDRAWN


def test_withdrawn_cleared_by_write_of_one():
    registers = model.Registers()
    registers.cycle(discard=True)
    assert registers.cycle(write=(model.CTRL, 0x171))
    assert registers.read(model.STATUS) == 0
    assert registers.read(model.CTRL) == 0x71
    assert registers.cycle(write=(model.CTRL, 0x100))
    assert registers.read(model.CTRL) == 0x00
    assert not registers.withdrawn


def test_withdrawn_discard_wins_over_clear():
    registers = model.Registers()
    registers.cycle(discard=True)
    assert registers.cycle(write=(model.CTRL, 0x131), discard=True)
    assert registers.withdrawn
    assert registers.read(model.CTRL) == 0x31
    registers.cycle(write=(model.CTRL, 0x131))
    assert not registers.withdrawn
    registers.cycle(write=(model.CTRL, 0x131), discard=True)
    assert registers.withdrawn


def test_withdrawn_not_set_by_drop():
    registers = model.Registers()
    registers.cycle(dropped=7)
    registers.cycle(dropped=9)
    assert registers.read(model.DROPPED) == 0x0009_0002
    assert registers.read(model.STATUS) == 0


def test_withdrawn_cleared_by_block_reset_only():
    registers = model.Registers()
    registers.cycle(discard=True)
    registers.cycle(write=(model.REQUEST, 5))
    registers.cycle(write=(model.STATUS, 0xFFFF_FFFF))
    registers.cycle(write=(model.CTRL + 2, 0x100))
    assert registers.withdrawn
    registers.block_reset()
    assert registers.read(model.STATUS) == 0
    assert registers.read(model.CTRL) == model.CTRL_RESET


def test_release_2_0_registers():
    registers = model.Registers(revision=None)
    assert registers.read(model.REVISION) is None
    assert not registers.cycle(write=(model.REVISION, 0))
    registers.cycle(discard=True)
    assert registers.read(model.STATUS) == 0
    assert registers.cycle(write=(model.CTRL, 0x131))
    assert registers.read(model.CTRL) == 0x31


def release_answers(registers, answering):
    return [registers.read(offset, answering=up) for offset, up in zip((model.ID, model.REVISION, model.ID), answering)]


@pytest.mark.parametrize(
    "revision, answering, release",
    [
        (model.REVISION_4_1, (True, True, True), "4.1"),
        (model.REVISION_2_1, (True, True, True), "2.1"),
        (model.REVISION_2_1, (False, True, False), "2.1"),
        # a core stop that fits between two answered reads of ID is taken for an older release
        (model.REVISION_2_1, (True, False, True), "2.0 or earlier"),
        (model.REVISION_2_1, (False, False, False), None),
        (model.REVISION_2_1, (True, False, False), None),
        (model.REVISION_2_1, (False, False, True), None),
        (None, (True, True, True), "2.0 or earlier"),
        (None, (True, True, False), None),
        (None, (False, False, False), None),
    ],
)
def test_release_identification(revision, answering, release):
    registers = model.Registers(revision=revision)
    assert model.identify_release(*release_answers(registers, answering)) == release


# WATCHDOG field, CTRL bits 11:9

def test_watchdog_field_after_block_reset():
    registers = model.Registers()
    assert registers.read(model.CTRL) == model.CTRL_RESET == 0x0000_0030
    assert registers.watchdog == 0
    assert registers.watchdog_limit() == 6


def test_old_start_sequence_keeps_limit_6():
    registers = model.Registers()
    assert registers.cycle(write=(model.CTRL, 0x0000_0031))
    assert registers.read(model.CTRL) == 0x0000_0031
    assert registers.watchdog_limit() == 6


@pytest.mark.parametrize("field", range(8))
def test_watchdog_field_read_back(field):
    registers = model.Registers()
    assert registers.cycle(write=(model.CTRL, (field << 9) | 0x31))
    assert registers.read(model.CTRL) == (field << 9) | 0x31
    assert registers.watchdog_limit() == 6 + field


def test_read_modify_write_keeps_watchdog_field():
    registers = model.Registers()
    registers.cycle(write=(model.CTRL, 0x0000_0231))
    ctrl = registers.read(model.CTRL)
    assert registers.cycle(write=(model.CTRL, ctrl & ~model.CTRL_ENABLE))
    assert registers.read(model.CTRL) == 0x0000_0230
    ctrl = registers.read(model.CTRL)
    assert registers.cycle(write=(model.CTRL, (ctrl & ~0x70) | 0x50 | model.CTRL_ENABLE))
    assert registers.read(model.CTRL) == 0x0000_0251
    assert registers.watchdog_limit() == 7


def test_clear_withdrawn_reads_0_beside_watchdog_field():
    registers = model.Registers()
    registers.cycle(discard=True)
    assert registers.cycle(write=(model.CTRL, 0xFFFF_FFFF))
    assert registers.read(model.CTRL) == 0x0000_0E71
    assert not registers.read(model.CTRL) & model.CTRL_CLEAR_WITHDRAWN
    assert not registers.withdrawn
    assert registers.watchdog_limit() == 13


def test_watchdog_field_kept_by_refused_writes_and_cleared_by_block_reset():
    registers = model.Registers()
    registers.cycle(write=(model.CTRL, 0x0000_0831))
    assert not registers.cycle(write=(model.CTRL + 2, 0x0000_0E00))
    assert not registers.cycle(write=(model.STATUS, 0x0000_0E00))
    assert registers.cycle(write=(model.REQUEST, 0x0000_0E05))
    assert registers.watchdog == 4
    registers.block_reset()
    assert registers.read(model.CTRL) == model.CTRL_RESET
    assert registers.watchdog_limit() == 6


def test_release_2_1_to_4_0_registers_have_no_watchdog_field():
    registers = model.Registers(revision=model.REVISION_2_1)
    assert registers.cycle(write=(model.CTRL, 0x0000_0E31))
    assert registers.read(model.CTRL) == 0x0000_0031
    assert registers.watchdog_limit() is None
