#!/usr/bin/env python3
# Planted bugs for the spy testbench

import os
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import run_spy_tests  # noqa: E402

ROOT = run_spy_tests.ROOT

# Each bug: the scenario that must fail, the file, the text and its replacement
BUGS = (
    ("record", "spy_lane.sv",
     "if (write_b && (write_all ? lane_armed : selected)) memory[address_b] <= shift[17:0];",
     "if (write_b && (write_all ? lane_armed : selected)) memory[address_b] <= shift[18:1];"),
    ("playback", "spy_lane.sv",
     "assign rx_word   = play_select ? shift[39:36] : io_word;",
     "assign rx_word   = play_select || (at_end && play_target) ? shift[39:36] : io_word;"),
    ("record", "spy_unit.sv",
     "end else if (at_seven && armed) begin",
     "end else if (phase == 4'd8 && armed) begin"),
    ("playback", "spy_unit.sv",
     "side_play_read[side]    <= play_read_soon;",
     "side_play_read[side]    <= play_read_late;"),
    ("capture", "spy_capture.sv",
     "release_event_low == 5'd0",
     "release_event_low[3:0] == 4'd0"),
    ("capture", "spy_capture.sv",
     "bit_start        <= {end_phase, 2'b00} + 6'd4 - {4'd0, bit_position};",
     "bit_start        <= {end_phase, 2'b00} + 6'd4 - {5'd0, bit_position[0]};"),
    ("capture", "spy_capture.sv",
     "if (pick_ready[3]) begin",
     "if (pick_ready[2]) begin"),
    ("lane_reset", "spy_window.sv",
     "        if (lane_in_reset) begin\n          window_done      <= 1'b1;\n          window_status    <= STATUS_IN_RESET;",
     "        if (lane_in_reset) begin\n          window_done      <= 1'b1;\n          window_status    <= 3'd0;"),
    ("lane_reset", "spy_window.sv",
     "  signal_sync answer_sync",
     "  logic reset_late;\n  always_ff @(posedge clk_eth) reset_late <= lane_in_reset;\n  signal_sync answer_sync"),
    ("proc_reset", "spy_record_buffer.sv",
     "|| (rst_proc && written_proc != taken)",
     "|| 1'b0"),
    ("eth_reset", "spy_window.sv",
     "    if (rst_eth) begin\n      waiting <= 1'b0;",
     "    if (rst_eth) begin\n      waiting <= 1'b0;\n      toggle  <= 1'b0;"),
    ("refusals", "spy_unit.sv",
     "    if (recording) refusal = REFUSED_RECORDING;",
     "    if (1'b0) refusal = REFUSED_RECORDING;"),
    ("refusals", "spy_unit.sv",
     "freeze_words   <= {freeze_delay, 6'd0} - {3'd0, freeze_delay, 3'd0} - {5'd0, freeze_delay, 1'b0};",
     "freeze_words   <= {freeze_delay, 6'd0} - {3'd0, freeze_delay, 3'd0} - {5'd0, freeze_delay, 1'b0} + 13'd9;"),
    ("refusals", "spy_unit.sv",
     "assign refusable_next      = data_access || (register_index == 3'd1 && request_write && command_code == 3'd3);",
     "assign refusable_next      = data_access;"),
    ("capture", "spy_capture.sv",
     "group_offset[side][group]   <= side_offsets[side][4 * group + int'(side_lane[side][1:0])];",
     "group_offset[side][group]   <= measured_offset[16 * side + 4 * group + int'(side_lane[side][1:0])];"),
    ("playback", "spy_unit.sv",
     "side_realign_number <= freeze_number - 12'd86;",
     "side_realign_number <= freeze_number - 12'd85;"),
    ("playback", "spy_unit.sv",
     "if (slot_ahead == 6'd49) side_realign <= jump_ahead;",
     "if (slot_ahead == 6'd48) side_realign <= jump_ahead;"),
    ("capture", "spy_capture.sv",
     "        if (extract_done) begin\n          state <= IDLE;\n          busy  <= 1'b0;",
     "        if (extract_done) begin\n          state <= IDLE;\n          busy  <= 1'b1;"),
    ("record", "spy_lane.sv",
     "recording ? io_word : shift[35:32];",
     "io_word;"),
    ("record", "spy_lane.sv",
     "if (end_load) lane_end <= &measured_offset ? 6'd0 : measured_offset;",
     "if (end_load) lane_end <= &measured_offset ? 6'd0 : measured_offset + 1'b1;"),
    ("playback", "spy_lane.sv",
     "if (end_load) lane_end <= &measured_offset ? 6'd0 : measured_offset;",
     "if (end_load) lane_end <= measured_offset;"),
    ("record", "spy_lane.sv",
     "      lane_armed <= recording;",
     "      lane_armed <= 1'b1;"),
    ("record", "spy_unit.sv",
     "if (release_strobe && recording) slot_ahead <= 6'(51 - RELEASE_DELAY);",
     "if (release_strobe && recording) slot_ahead <= 6'(52 - RELEASE_DELAY);"),
    ("playback", "spy_lane.sv",
     "assign switching = at_end && play_jump;",
     "assign switching = at_end && (play_jump || play_target);"),
    ("record", "spy_capture.sv",
     "phase != 4'd7 && phase != 4'd5;",
     "phase != 4'd7;"),
    ("freeze_limit", "spy_unit.sv",
     "localparam logic [6:0] FREEZE_DELAY_LIMIT = 7'd82;",
     "localparam logic [6:0] FREEZE_DELAY_LIMIT = 7'd83;"),
    ("memory_full", "spy_unit.sv",
     "else if (phase == '0) group_fresh <= restart_age[1];",
     "else if (phase == '0) group_fresh <= 1'b1;"),
    ("stop_reset", "spy_unit.sv",
     "assign restart = record_command || (rst_lane && stopping);",
     "assign restart = record_command;"),
    ("stop_reset", "spy_unit.sv",
     "if (record_command || cancel) frozen_by_error <= 1'b0;",
     "if (record_command) frozen_by_error <= 1'b0;"),
    ("stop_reset", "spy_unit.sv",
     "    if (at_six) play_read_soon <= merge_group;",
     "    if (at_six && !rst_lane) play_read_soon <= merge_group;"),
    ("refusals", "spy_unit.sv",
     "if (!rst_lane_host && host_answering && !class_unknown && reply_refused) last_refusal <= reply_reason;",
     "if (1'b0) last_refusal <= reply_reason;"),
)

# Planted bugs that need a line elsewhere in the file as well
EXTRA = {
    3: ("  for (genvar side = 0; side < 2; side++) begin : sides",
        "  logic play_read_late;\n  always_ff @(posedge clk_lane) play_read_late <= play_read_soon;\n\n"
        "  for (genvar side = 0; side < 2; side++) begin : sides"),
    8: ("        if (lane_in_reset) begin\n          window_done      <= 1'b1;",
        "        if (lane_in_reset || reset_late) begin\n          window_done      <= 1'b1;"),
}


def main():
    build_root = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "spy", "planted")
    caught = 0
    for number, (scenario, name, text, replacement) in enumerate(BUGS):
        folder = os.path.join(build_root, "bug%d" % number)
        rtl = os.path.join(folder, "rtl")
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        shutil.copytree(os.path.join(ROOT, "rtl", "spy"), rtl)
        path = os.path.join(rtl, name)
        source = open(path).read()
        edits = [(text, replacement)] + ([EXTRA[number]] if number in EXTRA else [])
        for old, new in edits:
            if source.count(old) < 1:
                print("bug %d: text not found in %s, the plant is stale" % (number, name))
                return 1
            source = source.replace(old, new, 1)
        open(path, "w").write(source)
        print("bug %d: %s in %s, expect %s to fail" % (number, replacement.strip().splitlines()[-1][:60],
                                                        name, scenario), flush=True)
        binary = run_spy_tests.build(folder, rtl)
        if binary is None:
            print("  build failed, not counted as caught")
            continue
        ok, detail = run_spy_tests.run_scenario(binary, scenario, folder)
        print("  %s: %s" % ("caught" if not ok else "MISSED", detail.splitlines()[0]), flush=True)
        caught += not ok
    print("%d of %d planted bugs caught" % (caught, len(BUGS)))
    return 0 if caught == len(BUGS) else 1


if __name__ == "__main__":
    sys.exit(main())
