# Energy-weighted window time

import os

from trigger_model.chain import Settings, process_event
from trigger_model.frames import LANES, TOWERS, lane_towers, tower_index, tower_lane, tower_word
from trigger_model.timing import LaneVerdict
from trigger_model.weights import read_weights
from trigger_model.windows import weighted_time, window_sums, window_time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
WEIGHTS = os.path.join(ROOT, "tests", "cases", "weights_synthetic.djw")
ALL = (1 << LANES) - 1


def view_of(towers, fill=0):
    view = [fill] * TOWERS
    for (eta, phi), word in towers.items():
        view[tower_index(eta, phi)] = word
    return view


def test_time_is_zero_without_energy():
    assert window_sums(view_of({}, tower_word(0, 0, 0, 0, 15)), 8, 8) == (0, 0)
    assert window_time(view_of({}, tower_word(0, 0, 0, 0, 15)), 8, 8) == 0
    assert window_time(view_of({}, None), 8, 8) == 0
    assert weighted_time(0, 0) == 0


def test_one_code_gives_sixteen_times_the_code():
    view = view_of({}, tower_word(1, 1, 1, 1, 9))
    assert window_sums(view, 7, 7) == (324, 2916)
    assert window_time(view, 7, 7) == 144
    for code in range(16):
        assert window_time(view_of({}, tower_word(2, 0, 3, 1, code)), 6, 10) == 16 * code


def test_two_towers_weighted_by_energy():
    # 16 * 320 / 60 = 85.3, rounded to 85
    view = view_of({(8, 8): tower_word(10, 10, 10, 10, 3), (5, 11): tower_word(5, 5, 5, 5, 10)})
    assert window_sums(view, 8, 8) == (60, 320)
    assert window_time(view, 8, 8) == 85


def test_midpoint_rounds_up():
    # 16 * 21 / 32 = 10.5 exactly
    view = view_of({(8, 8): tower_word(6, 5, 5, 5, 1), (9, 9): tower_word(3, 3, 3, 2, 0)})
    assert window_sums(view, 8, 8) == (32, 21)
    assert window_time(view, 8, 8) == 11

    # 16 * 34 / 33 = 16.48, just below the half
    view = view_of({(8, 8): tower_word(8, 8, 8, 8, 1), (10, 10): tower_word(1, 0, 0, 0, 2)})
    assert window_sums(view, 8, 8) == (33, 34)
    assert window_time(view, 8, 8) == 16
    assert weighted_time(64, 2) == 1 and weighted_time(64, 1) == 0


def test_largest_sums():
    view = view_of({}, tower_word(15, 15, 15, 15, 15))
    energy, weighted = window_sums(view, 8, 8)
    assert (energy, weighted) == (4860, 72900)
    assert 16 * weighted + energy // 2 == 1168830
    assert [value.bit_length() for value in (energy, weighted, 16 * weighted + energy // 2)] == [13, 17, 21]
    assert window_time(view, 8, 8) == 240

    # A seed must beat its four earlier neighbours, so its window holds at most 4856.
    for eta, phi in ((7, 7), (7, 8), (7, 9), (8, 7)):
        view[tower_index(eta, phi)] = tower_word(15, 15, 15, 14, 15)
    assert window_sums(view, 8, 8) == (4856, 72840)
    assert window_time(view, 8, 8) == 240


def test_masked_and_outside_towers_do_not_count():
    # The masked tower alone would move the time from 64 to 133.
    seed = {(7, 6): tower_word(10, 10, 10, 10, 4)}
    assert window_time(view_of(seed), 7, 6) == 64
    hot = tower_word(15, 15, 0, 0, 14)
    assert window_time(view_of({**seed, (10, 3): hot}), 7, 6) == 133
    masked = view_of(seed)
    masked[tower_index(10, 3)] = None
    assert window_sums(masked, 7, 6) == (40, 160) and window_time(masked, 7, 6) == 64
    assert window_time(view_of({**seed, (12, 6): hot, (7, 11): hot}), 7, 6) == 64


def verdicts_of(grid, bad_lanes=()):
    return [LaneVerdict(present=True, good=lane not in bad_lanes, towers=lane_towers(grid, lane))
            for lane in range(LANES)]


def test_bad_lane_and_edge_row_leave_the_time():
    weights = read_weights(WEIGHTS)
    grid = [tower_word(0, 0, 0, 0, 5)] * TOWERS
    grid[tower_index(5, 6)] = tower_word(10, 10, 10, 10, 4)
    grid[tower_index(4, 9)] = tower_word(2, 2, 2, 2, 8)
    grid[tower_index(8, 3)] = tower_word(15, 15, 0, 0, 14)
    grid[tower_index(1, 7)] = tower_word(15, 15, 15, 0, 15)
    bad = tower_lane(8, 3)
    settings = Settings(lane_enable=ALL, edge_rows=1 << 1, seed_threshold=12)

    # 16 * (160 + 64) / 48 = 74.7, the bad lane and the edge row left out
    outcome = process_event(verdicts_of(grid, (bad,)), settings, weights, 5, 0)
    jet = outcome.ranked[0]
    assert outcome.bad_mask == 1 << bad and len(outcome.seeds) == 1
    assert jet.valid and (jet.eta, jet.phi) == (5, 6)
    assert (jet.window_energy, outcome.windows[0].weighted_sum, jet.time) == (48, 224, 75)

    # count the lane once it is good, 16 * 644 / 78 = 132.1
    outcome = process_event(verdicts_of(grid), settings, weights, 5, 0)
    assert (outcome.ranked[0].window_energy, outcome.ranked[0].time) == (78, 132)

    # keep the errored record all zero
    outcome = process_event(verdicts_of(grid, (tower_lane(6, 6),)), settings, weights, 5, 0)
    assert outcome.ranked[0].error and outcome.ranked[0].time == 0
    assert outcome.windows[0].time == 132
