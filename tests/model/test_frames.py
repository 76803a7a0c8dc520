# Frame packing and lane map

import os
import random
import tempfile

from trigger_model.frames import (LANES, SLOTS, TOWERS, build_frame, frame_hex, hex_bits, input_frame,
                                  lane_towers, parse_frame, payload_towers, read_lanes_hex,
                                  slot_column, tower_codes, tower_energy, tower_index, tower_lane,
                                  tower_word, write_lanes_hex)
from trigger_model.output import (jet_record, no_result_frames, output_frames, parse_jet_record,
                                  parse_output_frame)
from trigger_model.ranking import EMPTY, Jet, errored_jet


def test_sync_and_event_number_positions():
    frame = build_frame(0xABC, "0" * 180)
    assert frame[:8] == "10110100"
    assert frame[8:20] == "101010111100"
    assert frame_hex(frame)[:5] == "b4abc"
    assert len(frame) == 216


def test_tower_word_fields():
    word = tower_word(1, 2, 3, 4, 5)
    assert word == 0x12345
    assert tower_codes(word) == (1, 2, 3, 4, 5)
    assert tower_energy(word) == 10
    assert tower_energy(tower_word(15, 15, 15, 15, 15)) == 60


def test_lane_map_centre_out():
    assert [slot_column(0, slot) for slot in range(SLOTS)] == [8, 7, 6, 5, 4, 3, 2, 1, 0]
    assert [slot_column(1, slot) for slot in range(SLOTS)] == [9, 10, 11, 12, 13, 14, 15, 16, 17]
    assert tower_lane(7, 8) == 14 and tower_lane(7, 9) == 15 and tower_lane(15, 17) == 31
    seen = sorted(tower_index(lane // 2, slot_column(lane, slot)) for lane in range(LANES) for slot in range(SLOTS))
    assert seen == list(range(TOWERS))


def test_slot_bits_hold_tower_msb_first():
    grid = [0] * TOWERS
    grid[tower_index(3, 6)] = tower_word(0xA, 0xB, 0xC, 0xD, 0xE)
    frame = input_frame(0, grid, 6)
    slot = 2
    assert frame[20 + 20 * slot:40 + 20 * slot] == format(0xABCDE, "020b")


def test_input_frame_round_trip():
    generator = random.Random(5)
    grid = [generator.randrange(1 << 20) for _ in range(TOWERS)]
    rebuilt = [None] * TOWERS
    for lane in range(LANES):
        frame = parse_frame(input_frame(77, grid, lane))
        assert frame.sync_ok and frame.crc_ok and frame.event_number == 77
        for slot, word in enumerate(payload_towers(frame.payload)):
            rebuilt[tower_index(lane // 2, slot_column(lane, slot))] = word
        assert payload_towers(frame.payload) == lane_towers(grid, lane)
    assert rebuilt == grid


def test_lanes_hex_round_trip_and_digit_order():
    streams = ["1000" + "0000" * 2] + ["0001" * 3] + ["0000" * 3] * 30
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "lanes.hex")
        write_lanes_hex(path, streams, ["test"])
        with open(path) as handle:
            lines = handle.read().splitlines()
        assert lines[0] == "// test"
        assert lines[1] == "81" + "0" * 30
        assert read_lanes_hex(path) == streams


def test_hex_helpers_are_inverse():
    frame = build_frame(0x123, "1100" * 45)
    assert hex_bits(frame_hex(frame)) == frame
    assert len(frame_hex(frame)) == 54


def test_jet_record_layout():
    jet = Jet(valid=True, eta=0xA, phi=0x11, score=0xBEEF, calibrated=0x1234,
              window_energy=0x1ABC, seed_energy=0x2A, time=0xF0)
    bits = jet_record(jet)
    assert len(bits) == 88
    assert bits[0:2] == "10"
    assert bits[2:6] == "1010"
    assert bits[6:11] == "10001"
    assert bits[11:27] == format(0xBEEF, "016b")
    assert bits[27:43] == format(0x1234, "016b")
    assert bits[43:56] == format(0x1ABC, "013b")
    assert bits[56:62] == "101010"
    assert bits[62:70] == "11110000"
    assert bits[70:88] == "0" * 18
    back = parse_jet_record(bits)
    assert (back.valid, back.eta, back.phi, back.score, back.calibrated, back.window_energy,
            back.seed_energy, back.time) == (True, 0xA, 0x11, 0xBEEF, 0x1234, 0x1ABC, 0x2A, 0xF0)


def test_errored_and_empty_records():
    assert jet_record(errored_jet(100)) == "01" + "0" * 86
    assert jet_record(EMPTY) == "0" * 88


def test_output_frames_ranks_and_status():
    jets = [Jet(seed_index=i, valid=True, eta=4 + i, phi=5, score=1000 - i, calibrated=50,
                window_energy=60, seed_energy=20, time=16 * i + 3) for i in range(8)]
    frames = output_frames(0x0FF, True, 1, jets)
    assert len(frames) == 4
    for lane, frame in enumerate(frames):
        fields = parse_output_frame(frame)
        assert fields["sync_ok"] and fields["crc_ok"] and fields["event_number"] == 0x0FF
        assert fields["input_error"] and not fields["no_result"] and fields["bank"] == 1
        assert frame[20:24] == "1010"
        assert [jet.eta for jet in fields["jets"]] == [4 + 2 * lane, 5 + 2 * lane]
        assert [jet.time for jet in fields["jets"]] == [32 * lane + 3, 32 * lane + 19]
        assert all(jet.valid for jet in fields["jets"])

    # fill lane 3 with rank 6 only
    fields = parse_output_frame(output_frames(0x0FF, False, 0, jets[:7])[3])
    assert fields["jets"][0].valid and fields["jets"][0].time == 99
    assert fields["jets"][1] == EMPTY


def test_no_result_frames():
    for frame in no_result_frames(0x010, False):
        fields = parse_output_frame(frame)
        assert fields["no_result"] and not fields["input_error"] and fields["bank"] == 0
        assert frame[24:200] == "0" * 176 and fields["crc_ok"]
