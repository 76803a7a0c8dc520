# Ranking keys and calibration

from trigger_model.calibration import calibrate, gain_of
from trigger_model.output import output_frames, parse_output_frame
from trigger_model.ranking import EMPTY, Jet, errored_jet, rank


def valid(index, score, calibrated):
    return Jet(seed_index=index, valid=True, eta=index // 18, phi=index % 18, score=score,
               calibrated=calibrated, window_energy=10, seed_energy=10)


def test_valid_before_errored_before_empty():
    ranked = rank([EMPTY, errored_jet(80), valid(100, 1, 1)])
    assert [jet.seed_index for jet in ranked] == [100, 80, None]


def test_score_then_energy_then_index():
    jets = [valid(120, 500, 7), valid(90, 500, 9), valid(100, 700, 1), valid(80, 500, 9)]
    assert [jet.seed_index for jet in rank(jets)] == [100, 80, 90, 120]


def test_errored_jets_order_by_index():
    assert [jet.seed_index for jet in rank([errored_jet(150), errored_jet(76)])] == [76, 150]


def test_all_eight_jets_leave_the_card():
    jets = rank([valid(76 + index, 1000 - index, 5) for index in range(8)])
    frames = output_frames(1, False, 0, jets)
    records = [jet for frame in frames for jet in parse_output_frame(frame)["jets"]]
    assert [jet.valid for jet in records] == [True] * 8
    assert [jet.score for jet in records] == [1000 - index for index in range(8)]
    assert records[6].phi == 82 % 18 and records[7].phi == 83 % 18


def test_ranks_six_and_seven_empty_or_errored():
    for count, tail in ((6, [False, False]), (7, [True, False]), (8, [True, True])):
        jets = rank([valid(76 + index, 1000 - index, 5) for index in range(count)])
        records = [jet for frame in output_frames(1, False, 0, jets) for jet in parse_output_frame(frame)["jets"]]
        assert [jet.valid for jet in records] == [True] * 6 + tail
        assert all(jet == EMPTY for jet in records[count:])
    jets = rank([errored_jet(77)] + [valid(78 + index, 500, 5) for index in range(7)])
    records = [jet for frame in output_frames(1, True, 0, jets) for jet in parse_output_frame(frame)["jets"]]
    assert [jet.valid for jet in records] == [True] * 7 + [False]
    assert records[7].error and records[7].time == 0 and records[7].eta == 0


def test_gain_lookup_and_clamp():
    table = [[4096 + 16 * eta_bin + energy_bin for energy_bin in range(16)] for eta_bin in range(8)]
    assert gain_of(table, 4, 63) == 4096
    assert gain_of(table, 4, 64) == 4097
    assert gain_of(table, 11, 4860) == 4096 + 16 * 7 + 15
    assert calibrate(table, 4, 100) == (100 * 4097) >> 12
    big = [[60000] * 16] * 8
    assert calibrate(big, 6, 4860) == 65535
    assert calibrate(big, 6, 4000) == 58593
