import pytest

import ortler_model as model

SAMPLE = model.SAMPLE_PERIOD_NS


def test_running_clock_at_160_mhz():
    assert model.CORE_PERIOD_NS == 6.25
    assert model.watchdog_withdraws(SAMPLE) is False
    assert list(model.seen_spacings(SAMPLE)) == [4, 5, 6, 7]


@pytest.mark.parametrize("lost", [1, 2, 3, 10])
def test_lost_edges_at_160_mhz(lost):
    assert model.watchdog_withdraws((lost + 1) * SAMPLE) is True


def test_single_lost_edge_seen_spacing():
    assert list(model.seen_spacings(2 * SAMPLE)) == [9, 10, 11, 12]


def test_sample_reset_trips_watchdog():
    assert model.watchdog_withdraws(195.3) is True


# ratios on a grid of eighths, where the spacings in core cycles come out exact
@pytest.mark.parametrize("limit", [5, 6, 7, 8, 9, 10])
def test_bounds_agree_with_seen_spacings(limit):
    core = 6.25
    for eighths in range(16, 96):
        ratio = eighths / 8
        running = model.watchdog_withdraws(ratio * core, limit, core)
        lost_edge = model.watchdog_withdraws(2 * ratio * core, limit, core)
        assert (running is False) == (ratio <= model.running_ratio_bound(limit))
        assert (lost_edge is True) == (ratio >= model.lost_edge_ratio_bound(limit))


def test_limit_7_range():
    assert model.WATCHDOG_LIMIT == 7
    assert model.lost_edge_ratio_bound(7) == 4.5
    assert model.running_ratio_bound(7) == 6
    low, high = model.watchdog_core_range_mhz(7)
    assert (round(low, 1), round(high, 1)) == (138.2, 184.3)


@pytest.mark.parametrize("core_period_ns", [5.43, 6.25, 6.6, 7.0, 7.23])
def test_limit_7_holds_over_range(core_period_ns):
    assert model.watchdog_holds(7, core_period_ns)


def test_limit_7_not_for_128_mhz():
    assert model.watchdog_withdraws(2 * SAMPLE, 7, 7.8125) is None
    assert list(model.seen_spacings(2 * SAMPLE, 7.8125))[0] == 7
    assert not model.watchdog_holds(7, 7.8125)


def test_limit_7_above_range():
    assert model.watchdog_withdraws(SAMPLE, 7, 5.42) is None
    assert not model.watchdog_holds(7, 5.42)


def test_limit_6_withdraws_running_clock_at_160_mhz():
    assert model.watchdog_withdraws(SAMPLE, 6, 6.25) is None
    assert not model.watchdog_holds(6, 6.25)
    assert model.watchdog_holds(6, 7.8125)
    low, high = model.watchdog_core_range_mhz(6)
    assert (round(low, 1), round(high, 1)) == (122.9, 153.6)


def test_limit_8_misses_lost_edge_below_153_6_mhz():
    low, high = model.watchdog_core_range_mhz(8)
    assert round(low, 1) == 153.6
    assert model.watchdog_withdraws(2 * SAMPLE, 8, 6.6) is None
    assert not model.watchdog_holds(8, 6.6)
    assert not model.watchdog_holds(8, 6.52)
    assert model.watchdog_holds(8, 6.51)
    assert model.watchdog_holds(8, 6.25)


# limit by the WATCHDOG field of CTRL

def test_watchdog_field_limits():
    assert [model.watchdog_limit(field) for field in range(8)] == list(range(6, 14))
    for field in (-1, 8):
        with pytest.raises(ValueError):
            model.watchdog_limit(field)
    assert model.watchdog_limit(1) == model.WATCHDOG_LIMIT


@pytest.mark.parametrize("field, low_mhz, high_mhz", [(0, 122.9, 153.6), (1, 138.2, 184.3)])
def test_watchdog_field_core_ranges(field, low_mhz, high_mhz):
    low, high = model.watchdog_core_range_mhz(model.watchdog_limit(field))
    assert (round(low, 1), round(high, 1)) == (low_mhz, high_mhz)


# 184.3 MHz as 5.4259 ns, just inside the top of the range of field 1
@pytest.mark.parametrize(
    "core_period_ns, fields",
    [(7.8125, [0]), (7.23, [0, 1]), (7.0, [0, 1]), (6.6, [0, 1]), (6.25, [1, 2]), (5.43, [1, 2, 3]),
     (5.4259, [1, 2, 3]), (5.42, [2, 3, 4])],
)
def test_watchdog_fields_by_core_period(core_period_ns, fields):
    assert model.watchdog_fields(core_period_ns) == fields


def test_watchdog_field_one_off_at_the_ends():
    # 128 MHz with field 1: a lost edge can be seen 7 cycles apart and pass a limit of seven
    assert model.watchdog_withdraws(2 * SAMPLE, model.watchdog_limit(1), 7.8125) is None
    # 160 and 184.3 MHz with field 0: a running clock can be seen 7 cycles apart and trip six
    for core in (6.25, 5.4259):
        assert model.watchdog_withdraws(SAMPLE, model.watchdog_limit(0), core) is None
    # field 2 misses a lost edge from 6.6 to 7.8125 ns
    for core in (6.6, 7.0, 7.23, 7.8125):
        assert model.watchdog_withdraws(2 * SAMPLE, model.watchdog_limit(2), core) is None
    assert model.watchdog_withdraws(2 * SAMPLE, model.watchdog_limit(2), 6.25) is True


def quiet_trips(spacings, limit):
    count = model.QuietCount()
    tripped = []
    for spacing in spacings:
        lost = False
        for cycle in range(1, spacing + 1):
            lost |= count.step(cycle == spacing, limit)
        tripped.append(lost)
    return tripped


@pytest.mark.parametrize("field", range(8))
def test_quiet_count_trips_at_limit_plus_one(field):
    limit = model.watchdog_limit(field)
    assert quiet_trips([limit, limit + 1, limit, limit + 5], limit) == [False, True, False, True]


def test_quiet_count_stops_at_limit():
    count = model.QuietCount()
    for _ in range(40):
        assert count.count <= 13
        count.step(False, 13)
    assert count.count == 13 and count.lost(13)


def test_lowered_limit_trips_at_once():
    count = model.QuietCount()
    for _ in range(9):
        count.step(False, model.watchdog_limit(4))
    assert count.count == 9 and not count.lost(10)
    assert count.lost(model.watchdog_limit(0))
    assert count.step(False, model.watchdog_limit(0))
    assert count.count == 9


def test_equal_compare_would_wait_for_the_wrap():
    # what an equality compare would do with the count above a lowered limit: blind until the
    # 4-bit count wraps and comes up to the limit again
    count, limit, blind = 9, 6, 0
    while count != limit:
        count = (count + 1) % 16
        blind += 1
    assert blind == 13


def test_raised_limit_counts_on():
    count = model.QuietCount()
    for _ in range(10):
        count.step(False, 6)
    assert count.count == 6 and count.lost(6)
    assert not count.lost(7)
    assert count.step(False, 7)
    assert count.count == 7
