#!/usr/bin/env python3
"""Plant one bug at a time in a copy of rtl/lane and show that the testbench check aimed at it fails."""

import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PLANTED = os.path.join(os.environ.get("LANE_TB_BUILD", os.path.join(ROOT, "build", "lane")), "planted")

# name, file, original text, planted text, runs, check that must fail
BUGS = [
    ("lock_after_three_frames", "lane_receiver.sv",
     "else if (frame_count == 2'd3) begin\n            state       <= LOCK;",
     "else if (frame_count == 2'd2) begin\n            state       <= LOCK;",
     ["basic"], "lock"),
    ("crc_ignored_in_mask", "lane_receiver.sv",
     "assign frame_good = frame_ok && crc_zero && !cut;",
     "assign frame_good = frame_ok && !cut;",
     ["errors"], "mask"),
    ("present_cleared_for_next_event", "lane_event_timer.sv",
     "assign copy_parity = event_now[0];",
     "assign copy_parity = !event_now[0];",
     ["basic"], "towers"),
    ("phase_counter_modulo_44", "lane_proc_timing.sv",
     "localparam logic [5:0] LAST_PHASE = 6'(PROC_CYCLES_PER_EVENT - 1);",
     "localparam logic [5:0] LAST_PHASE = 6'(PROC_CYCLES_PER_EVENT - 2);",
     ["basic"], "phase"),
    ("slots_one_cycle_early", "lane_proc_timing.sv",
     "if (event_phase == 6'(int'(LAST_PHASE) - 1 - SLOT_LEAD[slot])) begin",
     "if (event_phase == 6'(int'(LAST_PHASE) - 2 - SLOT_LEAD[slot])) begin",
     ["basic"], "slots"),
    ("reads_one_cycle_early", "lane_proc_timing.sv",
     "event_phase  <= 6'd1;",
     "event_phase  <= 6'd2;",
     ["basic"], "margins"),
    ("live_before_counter_start", "lane_proc_timing.sv",
     "event_live   <= mask_live && started;",
     "event_live   <= mask_live;",
     ["basic"], "live"),
    ("slip_compare_inverted", "lane_proc_timing.sv",
     "slip_armed && toggle_sync[1] == level_before)",
     "slip_armed && toggle_sync[1] != level_before)",
     ["basic"], "counters"),
    ("offset_bus_one_word_off", "lane_event_timer.sv",
     "bus_offset       <= phase_last ? '0 : LAST_WORD - phase;",
     "bus_offset       <= phase_last ? 6'd1 : LAST_WORD + 6'd1 - phase;",
     ["basic"], "offsets"),
    ("launch_one_word_late", "lane_event_timer.sv",
     "* LOAD_EVENTS - RX_PIPE_WORDS) - 2) - 6'(io_latency);",
     "* LOAD_EVENTS - RX_PIPE_WORDS) - 1) - 6'(io_latency);",
     ["basic"], "output"),
    ("launch_ignores_io_latency", "lane_event_timer.sv",
     "* LOAD_EVENTS - RX_PIPE_WORDS) - 2) - 6'(io_latency);",
     "* LOAD_EVENTS - RX_PIPE_WORDS) - 2) - 6'd4;",
     ["basic"], "output"),
    ("invalid_offset_taken_as_reference", "lane_report_stage.sv",
     "candidate         <= lane_enable & (offset_ok | {SIDE_LANES{control.measure_mode}});",
     "candidate         <= lane_enable;",
     ["reference"], "output"),
    ("no_measurement_without_a_valid_offset", "lane_event_timer.sv",
     "assign measure_mode   = measure_pending || !offsets_valid || !offset_any;",
     "assign measure_mode   = measure_pending || !offsets_valid;",
     ["no_offset"], "mask"),
    ("read_address_copies_one_cycle_late", "lane_proc_timing.sv",
     "if (event_phase == 6'(int'(LAST_PHASE) - 2 - SLOT_LEAD[slot])) begin",
     "if (event_phase == 6'(int'(LAST_PHASE) - 1 - SLOT_LEAD[slot])) begin",
     ["basic"], "towers"),
    ("reference_word_taken_early", "lane_event_timer.sv",
     "if (|reference_stage[4:2]) reference_capture",
     "if (|reference_stage[3:1]) reference_capture",
     ["basic"], "mask"),
    ("crc_flag_one_word_early", "lane_side.sv",
     "crc_error_any <= !rst_middle && |side_crc_error;",
     "crc_error_any <= !rst_middle && |crc_error;",
     ["errors"], "counters"),
    ("release_strobe_one_word_late", "lane_event_timer.sv",
     "release_strobe       <= !rst_lane && state == RUN && event_valid && phase == '0;",
     "release_strobe       <= !rst_lane && state == RUN && event_valid && phase == 6'd1;",
     ["basic"], "release"),
    ("realign_ignored", "lane_event_timer.sv",
     "assign realign_take = realign && event_valid;",
     "assign realign_take = 1'b0;",
     ["realign"], "mask"),
    ("report_switch_one_event_early", "lane_event_timer.sv",
     "renumber_left <= phase_last ? 2'd1 : 2'd2;",
     "renumber_left <= 2'd1;",
     ["realign"], "output"),
    ("cut_frame_counted_as_crc_error", "lane_receiver.sv",
     "assign crc_error = frame_end && locked && !crc_zero && !cut && !played_last;",
     "assign crc_error = frame_end && locked && !crc_zero && !played_last;",
     ["realign"], "counters"),
    ("played_frame_counted_as_crc_error", "lane_receiver.sv",
     "assign crc_error = frame_end && locked && !crc_zero && !cut && !played_last;",
     "assign crc_error = frame_end && locked && !crc_zero && !cut;",
     ["realign"], "counters"),
    ("cut_frame_counted_against_lock", "lane_receiver.sv",
     "if (verdict && !cut) begin",
     "if (verdict) begin",
     ["realign"], "lock"),
    ("no_offset_after_late_lock", "lane_receiver.sv",
     "(offset_follow && offset_missing && offset_match)",
     "1'b0",
     ["late_lock"], "offsets"),
    ("offset_kept_after_unlock", "lane_receiver.sv",
     "|| (offset_follow && !locked))",
     "|| 1'b0)",
     ["late_lock"], "offsets"),
    ("valid_mark_never_cleared", "lane_output.sv",
     "else if (launch) consumed[parity] <= written_seen[parity];",
     "",
     ["no_stale"], "stale"),
    ("rank7_time_bit_dropped", "lane_output.sv",
     "assign write_value.jets[rank] = result_jets[rank][JET_BITS-1 -: JET_USED_BITS];",
     "assign write_value.jets[rank] = result_jets[rank][JET_BITS-1 -: JET_USED_BITS]\n"
     "      & ~JET_USED_BITS'(rank == SEEDS - 1);",
     ["basic"], "stale"),
]


def main():
    selected = set(sys.argv[1:])
    caught = missed = 0
    for name, filename, original, planted, runs, check in BUGS:
        if selected and name not in selected:
            continue
        folder = os.path.join(PLANTED, name)
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl", "lane"), folder)
        path = os.path.join(folder, filename)
        with open(path) as handle:
            text = handle.read()
        if text.count(original) != 1:
            print("MISSED %s: the line to change is not found once in %s" % (name, filename), flush=True)
            missed += 1
            continue
        with open(path, "w") as handle:
            handle.write(text.replace(original, planted))
        print("planting %s in %s, running %s" % (name, filename, " ".join(runs)), flush=True)
        result = subprocess.run([sys.executable, os.path.join(ROOT, "tb", "lane", "run_lane_tests.py"),
                                 "--quick", "--rtl", folder] + runs, capture_output=True, text=True)
        failed_checks = set()
        for line in result.stdout.splitlines():
            match = re.match(r"FAIL \S+: (.*)", line)
            if match:
                failed_checks.update(part.strip() for part in match.group(1).split(","))
        if check in failed_checks and result.returncode != 0:
            caught += 1
            print("caught %s: check %s failed (%s)" % (name, check, ", ".join(sorted(failed_checks))), flush=True)
        else:
            missed += 1
            print("MISSED %s: check %s did not fail (failed: %s)" % (
                name, check, ", ".join(sorted(failed_checks)) or "none"), flush=True)
    print("%d passed, %d failed" % (caught, missed))
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
