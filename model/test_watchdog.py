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
