// Spy unit testbench

`timescale 1ns / 1ps

module tb_spy;

  localparam int LANES         = 32;
  localparam int GROUPS        = 510;
  localparam int RING_WORDS    = 4590;
  localparam int FRAME_BITS    = 216;
  localparam int RELEASE_DELAY = 1;
  localparam int FIRST_EVENT   = 4000;

  localparam logic [11:0] REG_LANE     = 12'h400;
  localparam logic [11:0] REG_COMMAND  = 12'h401;
  localparam logic [11:0] REG_SETTINGS = 12'h402;
  localparam logic [11:0] REG_STATUS   = 12'h403;
  localparam logic [11:0] REG_CAPTURE  = 12'h404;
  localparam logic [11:0] REG_REFUSAL  = 12'h405;

  // Clocks
  logic clk_lane = 1'b0;
  logic clk_proc = 1'b0;
  logic clk_eth  = 1'b0;

  always #4.1667 clk_lane = !clk_lane;
  always #5.0    clk_proc = !clk_proc;
  always #4.0    clk_eth  = !clk_eth;

  logic rst_lane = 1'b0;
  // The design takes the spy's two reset copies from one synchronizer, so
  // they change on the same edge
  logic rst_lane_host;
  assign rst_lane_host = rst_lane;
  logic rst_proc = 1'b0;
  logic rst_eth  = 1'b0;
  logic lane_in_reset = 1'b0;

  // Device under test
  logic [LANES-1:0][3:0] io_word;
  logic [LANES-1:0][3:0] rx_word;
  logic                  side_realign;
  logic [LANES-1:0]      side_switch;
  logic                  side_realign_live;
  logic [11:0]           side_realign_number;
  logic                  release_strobe = 1'b0;
  logic [11:0]           release_event_number = '0;
  logic [LANES-1:0][5:0] measured_offset;
  logic [LANES-1:0][1:0] lane_bit_position;
  logic                  crc_error_any = 1'b0;
  logic                  capture_enable = 1'b0;
  logic                  record_valid;
  logic                  record_first;
  logic [31:0]           record_data;
  logic                  record_ready = 1'b0;
  logic                  window_request = 1'b0;
  logic                  window_write = 1'b0;
  logic [11:0]           window_address = '0;
  logic [31:0]           window_write_data = '0;
  logic                  window_done;
  logic [31:0]           window_read_data;
  logic [2:0]            window_status;

  spy_unit #(.RELEASE_DELAY(RELEASE_DELAY)) dut (.*);

  // Results
  int errors = 0;
  int checks = 0;
  string scenario;

  task automatic fail(input string check, input string message);
    errors++;
    if (errors <= 20) $display("FAIL %s: %s", check, message);
  endtask

  // Frames: marker, event number, payload from a hash, CRC-16/CCITT-FALSE
  function automatic logic [15:0] crc_bits(input logic [215:0] frame);
    logic [15:0] crc = 16'hFFFF;
    for (int bit_index = 8; bit_index < 200; bit_index++)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ frame[215 - bit_index]) ? 16'h1021 : 16'h0000);
    return crc;
  endfunction

  int variant = 0;

  function automatic logic [215:0] make_frame(input int lane, input int event_index, input int kind);
    logic [215:0] frame;
    logic [31:0] seed;
    frame[215:208] = 8'hB4;
    frame[207:196] = 12'(FIRST_EVENT + event_index);
    seed = 32'(lane * 7919 + event_index * 104729 + kind * 15485863) ^ 32'h5A5A1234;
    for (int bit_index = 20; bit_index < 200; bit_index++) begin
      seed = seed * 32'd1103515245 + 32'd12345;
      frame[215 - bit_index] = seed[16];
    end
    frame[15:0] = crc_bits(frame);
    return frame;
  endfunction

  // Lane L carries frame n from stream bit frame_start[L] + 216 n, where a
  // stream bit s goes out in word s / 4 at bit 3 - s % 4
  longint frame_start [LANES];
  int     frame_lag [LANES];
  int     blank_lane = -1;
  int     late_lane = -1;
  int     late_event = -1;

  function automatic logic stream_bit(input int lane, input longint position);
    longint relative = position - frame_start[lane];
    int event_index = int'(relative >= 0 ? relative / FRAME_BITS : -((-relative + FRAME_BITS - 1) / FRAME_BITS));
    int bit_index = int'(relative - longint'(event_index) * FRAME_BITS);
    logic [215:0] frame = make_frame(lane, event_index, 0);
    return frame[215 - bit_index];
  endfunction

  // Cycle count, aligned with the unit's free word position
  longint cycle = 0;
  logic [215:0] current_frame [LANES];
  int current_event [LANES];

  always @(posedge clk_lane) cycle <= cycle + 1;

  // Drive the words for the next cycle, caching one frame per lane
  always @(posedge clk_lane) begin
    for (int lane = 0; lane < LANES; lane++) begin
      automatic logic [3:0] word;
      for (int bit_slot = 0; bit_slot < 4; bit_slot++) begin
        automatic longint relative = 4 * (cycle + 1) + bit_slot - frame_start[lane];
        automatic int event_index = int'(relative >= 0 ? relative / FRAME_BITS : -((-relative + FRAME_BITS - 1) / FRAME_BITS));
        automatic int bit_index = int'(relative - longint'(event_index) * FRAME_BITS);
        if (event_index != current_event[lane]) begin
          current_event[lane] = event_index;
          current_frame[lane] = make_frame(lane, event_index, 0);
        end
        word[3 - bit_slot] = current_frame[lane][215 - bit_index];
      end
      io_word[lane] <= word;
    end
  end

  // Stand in for the lane side: release point, offsets and bit positions
  longint release_first;

  initial begin
    automatic longint latest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      frame_lag[lane]   = $urandom_range(0, 53 * 4 + 3);
      frame_start[lane] = 4 * 300 + frame_lag[lane];
      current_event[lane] = -1000;
    end
    for (int lane = 0; lane < LANES; lane++)
      if ((frame_start[lane] + 215) / 4 > latest) latest = (frame_start[lane] + 215) / 4;
    release_first = latest;
    for (int lane = 0; lane < LANES; lane++) begin
      automatic longint last_bit = frame_start[lane] + 215;
      measured_offset[lane]   = 6'(release_first - last_bit / 4);
      lane_bit_position[lane] = 2'(3 - last_bit % 4);
    end
  end

  // Register the receivers' CRC flags, reduce them per side, then for both
  // sides, each in a register, so crc_error_any comes three lane cycles after
  // the frame's end
  logic [LANES-1:0] receiver_crc_error = '0;
  logic [LANES-1:0] crc_error_word = '0;
  logic [1:0]       side_crc_error = '0;

  always @(posedge clk_lane) begin
    crc_error_word <= receiver_crc_error;
    side_crc_error <= {|crc_error_word[31:16], |crc_error_word[15:0]};
    crc_error_any  <= |side_crc_error;
  end

  always @(posedge clk_lane) begin
    automatic longint since = cycle + 1 - RELEASE_DELAY - release_first;
    release_strobe <= since >= 0 && since % 54 == 0;
    release_event_number <= 12'(FIRST_EVENT + since / 54);
  end

  // Window port master in clk_eth
  // Count the requests made and the answers of the lane clock
  int requests_made = 0;
  int answers_seen = 0;
  logic answer_last = 1'b0;

  always @(posedge clk_lane) begin
    if (dut.answer_toggle != answer_last) answers_seen++;
    answer_last <= dut.answer_toggle;
  end

  // Call at a clk_eth edge to present the request in the cycle after it
  task automatic window_request_now(input logic write, input logic [11:0] address, input logic [31:0] data,
                                    output logic [31:0] read_data, output logic [2:0] status);
    int waited = 0;
    requests_made++;
    window_request    <= 1'b1;
    window_write      <= write;
    window_address    <= address;
    window_write_data <= data;
    do begin
      @(posedge clk_eth);
      waited++;
    end while (!window_done && waited < 65536);
    window_request <= 1'b0;
    read_data = window_read_data;
    status    = window_done ? window_status : 3'd4;
  endtask

  task automatic window_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output logic [2:0] status);
    @(posedge clk_eth);
    window_request_now(write, address, data, read_data, status);
  endtask

  task automatic expect_access(input string check, input logic write, input logic [11:0] address,
                               input logic [31:0] data, input logic [2:0] want_status,
                               output logic [31:0] read_data);
    logic [2:0] status;
    window_access(write, address, data, read_data, status);
    checks++;
    if (status != want_status)
      fail(check, $sformatf("%s 0x%03x gave status %0d, expected %0d (data 0x%08x)",
                            write ? "write" : "read", address, status, want_status, read_data));
  endtask

  // Expect a refusal with its reason in the answer and in SPY_REFUSAL
  task automatic expect_refusal(input string check, input logic write, input logic [11:0] address,
                                input logic [31:0] data, input int reason);
    logic [31:0] value;
    expect_access(check, write, address, data, 3'd6, value);
    checks++;
    if (value != 32'(reason))
      fail(check, $sformatf("%s 0x%03x refused with reason %0d, expected %0d", write ? "write" : "read",
                            address, value, reason));
    expect_access(check, 1'b0, REG_REFUSAL, 0, 3'd0, value);
    checks++;
    if (value != 32'(reason))
      fail(check, $sformatf("SPY_REFUSAL reads %0d after a refusal with reason %0d", value, reason));
  endtask

  // Memory model from the recording, half-word h of lane L
  logic [17:0] model [LANES][GROUPS * 2];
  longint freeze_cycle = -1;
  longint freeze_point = -1;
  logic   recording_last = 1'b1;

  always @(posedge clk_lane) begin
    if (recording_last && !dut.recording) freeze_cycle <= cycle - 1;
    recording_last <= dut.recording;
    if (dut.freeze_now) freeze_point <= cycle;
  end

  // Each lane records up to the end of its frame that ends in the last
  // recorded slot, freeze_cycle being that slot's release point. A lane
  // without an offset counts as offset 0.
  function automatic longint lane_last(input int lane);
    return freeze_cycle - (measured_offset[lane] == 6'd63 ? 0 : longint'(measured_offset[lane]));
  endfunction

  // Cycle of the newest recorded word at a position
  function automatic longint word_cycle(input int lane, input int position);
    longint last = lane_last(lane);
    return last - ((last - position) % RING_WORDS + RING_WORDS) % RING_WORDS;
  endfunction

  function automatic logic [17:0] expected_half(input int lane, input int half_word);
    logic [17:0] value;
    for (int bit_index = 0; bit_index < 18; bit_index++) begin
      automatic int stream_index = 18 * (half_word % 2) + bit_index;
      automatic longint recorded = word_cycle(lane, 9 * (half_word / 2) + stream_index / 4);
      value[17 - bit_index] = stream_bit(lane, 4 * recorded + stream_index % 4);
    end
    return value;
  endfunction

  task automatic wait_lane(input int cycles);
    repeat (cycles) @(posedge clk_lane);
  endtask

  task automatic freeze_and_wait(output int freeze_group);
    logic [31:0] value;
    expect_access("freeze", 1'b1, REG_COMMAND, 32'd1, 3'd0, value);
    do begin
      wait_lane(20);
      expect_access("freeze", 1'b0, REG_STATUS, 0, 3'd0, value);
    end while (value[0]);
    freeze_group = int'(value[24:16]);
    checks += 3;
    if (!value[4]) fail("freeze", "memory not full at freeze");
    check_stop_slot("freeze");
    if (((freeze_cycle + 1) % RING_WORDS) / 9 != freeze_group)
      fail("freeze", $sformatf("freeze group %0d does not hold the word after cycle %0d", freeze_group, freeze_cycle));
    $display("  frozen at group %0d, freeze point in cycle %0d, last slot ends in cycle %0d", freeze_group,
             freeze_point, freeze_cycle);
  endtask

  // The last recorded slot ends at a release point and is the first slot
  // that starts 24 to 77 words after the freeze point
  task automatic check_stop_slot(input string check);
    longint slot_start = freeze_cycle - 53;
    if (freeze_cycle < 0 || (freeze_cycle - release_first) % 54 != 0)
      fail(check, $sformatf("recording stopped after cycle %0d, not at a release point", freeze_cycle));
    if (slot_start - freeze_point < 24 || slot_start - freeze_point > 77)
      fail(check, $sformatf("last slot starts in cycle %0d, %0d words after the freeze point", slot_start,
                            slot_start - freeze_point));
  endtask

  // Read every lane back and compare with the stream
  task automatic read_back(input int freeze_group, input int lane_count);
    logic [31:0] value;
    for (int lane = 0; lane < lane_count; lane++) begin
      int mismatches = 0;
      expect_access("readback", 1'b1, REG_LANE, lane, 3'd0, value);
      for (int half_word = 0; half_word < GROUPS * 2; half_word++) begin
        logic [17:0] want = expected_half(lane, half_word);
        expect_access("readback", 1'b0, 12'(half_word), 0, 3'd0, value);
        model[lane][half_word] = value[17:0];
        checks++;
        if (value != {14'd0, want}) begin
          mismatches++;
          if (mismatches <= 3)
            fail("readback", $sformatf("lane %0d half-word %0d is 0x%05x, expected 0x%05x",
                                       lane, half_word, value, want));
        end
      end
      $display("  lane %0d read back, %0d mismatches", lane, mismatches);
    end
  endtask

  // Playback check: the lane side must see the model at the same position
  logic playback_check = 1'b0;
  int   restarts = 0;
  int   lane_played [LANES];
  int   lane_switches [LANES];
  longint lane_first [LANES];
  longint lane_final [LANES];
  longint realign_cycle [$];
  logic   realign_live [$];
  logic [11:0] realign_number [$];

  task automatic clear_played();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_played[lane] = 0;
      lane_switches[lane] = 0;
      lane_first[lane]  = -1;
      lane_final[lane]  = -1;
    end
  endtask

  // Follow each lane's source from its own switch requests
  logic [LANES-1:0] side_played = '0;

  always @(posedge clk_lane)
    for (int lane = 0; lane < LANES; lane++)
      if (rst_lane) side_played[lane] <= 1'b0;
      else if (side_switch[lane]) side_played[lane] <= !side_realign_live;

  // Note every source switch request, and check every lane's word against
  // the memory while it plays and against the pins otherwise
  always @(posedge clk_lane) begin
    if (side_realign) begin
      restarts++;
      realign_cycle.push_back(cycle);
      realign_live.push_back(side_realign_live);
      realign_number.push_back(side_realign_number);
    end
    if (playback_check) begin
      automatic int position = int'(cycle % RING_WORDS);
      automatic int group = position / 9;
      automatic int word_index = position % 9;
      for (int lane = 0; lane < LANES; lane++) begin
        automatic logic [35:0] group_bits = {model[lane][2 * group], model[lane][2 * group + 1]};
        automatic logic [3:0] want = side_played[lane] ? group_bits[35 - 4 * word_index -: 4] : io_word[lane];
        checks++;
        if (side_switch[lane]) lane_switches[lane]++;
        if (side_played[lane]) begin
          if (lane_first[lane] < 0) lane_first[lane] = cycle;
          lane_final[lane] = cycle;
          lane_played[lane]++;
        end
        if (rx_word[lane] !== want)
          fail("playback", $sformatf("cycle %0d lane %0d (%s) word %0d of group %0d is %h, expected %h", cycle,
                                     lane, side_played[lane] ? "played" : "pins", word_index, group,
                                     rx_word[lane], want));
      end
    end
  end

  // Every lane plays exactly one pass, from the word after its last recorded
  // frame to the end of that frame
  task automatic check_pass(input string check);
    for (int lane = 0; lane < LANES; lane++) begin
      checks += 3;
      if (lane_switches[lane] != 2)
        fail(check, $sformatf("lane %0d requested %0d source switches", lane, lane_switches[lane]));
      if (lane_played[lane] != RING_WORDS)
        fail(check, $sformatf("lane %0d played %0d words", lane, lane_played[lane]));
      if (lane_first[lane] % RING_WORDS != (lane_last(lane) + 1) % RING_WORDS
          || lane_final[lane] % RING_WORDS != lane_last(lane) % RING_WORDS)
        fail(check, $sformatf("lane %0d played from cycle %0d to %0d, its last recorded word is in cycle %0d",
                              lane, lane_first[lane], lane_final[lane], lane_last(lane)));
    end
  endtask

  // Capture check: records against the frames of the selected events
  int records_seen = 0;
  int record_word = -1;
  int record_event = -1;
  logic [31:0] record_expected [216];
  logic proc_ready_random = 1'b1;

  function automatic int event_of_release(input longint at_cycle);
    return int'((at_cycle - release_first) / 54);
  endfunction

  task automatic expected_record(input int event_index);
    logic [7:0] bytes [864];
    for (int lane = 0; lane < LANES; lane++) begin
      logic [215:0] frame = make_frame(lane, event_index, 0);
      for (int byte_index = 0; byte_index < 27; byte_index++)
        bytes[27 * lane + byte_index] = lane == blank_lane || (lane == late_lane && event_index <= late_event)
                                        ? 8'd0 : frame[215 - 8 * byte_index -: 8];
    end
    for (int word = 0; word < 216; word++)
      record_expected[word] = {bytes[4 * word], bytes[4 * word + 1], bytes[4 * word + 2], bytes[4 * word + 3]};
  endtask

  int capture_expected_events [$];
  longint selected_cycle = 0;

  // The selection takes its terms in the strobe word and starts the record
  // in the next, where the capture sees rst_lane one lane word late, so a
  // lane reset in the strobe word or the next drops the event
  logic rst_lane_late = 1'b0;
  logic selection_late = 1'b0;
  int   selection_event;

  always @(posedge clk_lane) begin
    rst_lane_late <= rst_lane;
    selection_late <= release_strobe && release_event_number[4:0] == 0 && dut.capture_enable_lane
                      && dut.recording && !dut.capture_busy && dut.slot_free;
    selection_event <= ((int'(release_event_number) - FIRST_EVENT) % 4096 + 4096) % 4096;
    if (selection_late && !rst_lane && !rst_lane_late) begin
      capture_expected_events.push_back(selection_event);
      selected_cycle = cycle - 1;
    end
    if (dut.record_done)
      $display("  record written %0d words after its release point", cycle - selected_cycle + RELEASE_DELAY);
  end

  always @(posedge clk_proc) begin
    record_ready <= proc_ready_random ? 1'($urandom_range(0, 3) != 0) : 1'b1;
    if (record_valid && record_ready) begin
      if (record_first) begin
        checks++;
        if (record_word >= 0 && record_word != 216)
          fail("capture", $sformatf("record started after %0d words", record_word));
        if (capture_expected_events.size() == 0) begin
          fail("capture", "record without a selected event");
          record_event = -1;
        end else begin
          record_event = capture_expected_events.pop_front();
          expected_record(record_event);
        end
        record_word = 0;
      end else if (record_word < 0 || record_word >= 216) begin
        checks++;
        fail("capture", $sformatf("word %0d outside a record", record_word));
      end
      if (record_word >= 0 && record_word < 216 && record_event >= 0) begin
        checks++;
        if (record_data != record_expected[record_word])
          fail("capture", $sformatf("event %0d word %0d is %h, expected %h", FIRST_EVENT + record_event,
                                    record_word, record_data, record_expected[record_word]));
        if (record_word == 215) begin
          records_seen++;
          $display("  record of event %0d compared", FIRST_EVENT + record_event);
        end
      end
      record_word++;
    end
  end

  // Cycle in which each stored word was recorded
  // The model follows every lane's own recording flag and group writes, and
  // MEMORY_FULL must never be set while a stored word is older than the
  // last restart of the group count.
  logic [LANES-1:0] lane_recording;
  logic [LANES-1:0] lane_writes;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_probes
    assign lane_recording[lane] = dut.lanes[lane].spy.recording;
    assign lane_writes[lane]    = dut.lanes[lane].spy.write_a && dut.lanes[lane].spy.write_all
                                  && dut.lanes[lane].spy.lane_armed;
  end

  longint stored_cycle [LANES][RING_WORDS];
  longint group_cycle [LANES][9];
  logic   group_taken [LANES][9];
  longint restart_cycle = 0;
  longint full_cycle = -1;
  logic   full_last = 1'b0;

  initial
    for (int lane = 0; lane < LANES; lane++)
      for (int position = 0; position < RING_WORDS; position++) stored_cycle[lane][position] = -1;

  task automatic check_fresh(input string check, input string when);
    int stale = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int position = 0; position < RING_WORDS; position++)
        if (stored_cycle[lane][position] < restart_cycle) begin
          stale++;
          if (stale <= 3)
            fail(check, $sformatf("%s: lane %0d position %0d holds a word of cycle %0d, the count restarted in cycle %0d",
                                  when, lane, position, stored_cycle[lane][position], restart_cycle));
        end
    checks++;
  endtask

  always @(posedge clk_lane) begin
    automatic int word_index = int'(cycle % 9);
    if (dut.record_command || (rst_lane && dut.stopping)) restart_cycle = cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_writes[lane])
        for (int index = 0; index < 9; index++)
          if (group_taken[lane][index])
            stored_cycle[lane][int'(group_cycle[lane][index] % RING_WORDS)] = group_cycle[lane][index];
      group_cycle[lane][word_index] = cycle;
      group_taken[lane][word_index] = lane_recording[lane];
    end
    if (dut.memory_full && !full_last) begin
      full_cycle = cycle;
      check_fresh("memory_full", $sformatf("MEMORY_FULL set in cycle %0d", cycle));
    end
    full_last <= dut.memory_full;
  end

  // Wait for MEMORY_FULL after a restart in the given cycle. It must come
  // with the 510th group that starts three or more words after the restart.
  task automatic wait_full(input string check, input longint since);
    while (!dut.memory_full && cycle < since + RING_WORDS + 100) wait_lane(1);
    wait_lane(1);
    checks++;
    if (!dut.memory_full)
      fail(check, $sformatf("MEMORY_FULL not set %0d words after the restart", cycle - since));
    else if (full_cycle - since < RING_WORDS + 3 || full_cycle - since > RING_WORDS + 12)
      fail(check, $sformatf("MEMORY_FULL set %0d words after the restart", full_cycle - since));
    else
      $display("  MEMORY_FULL set %0d words after the restart in cycle %0d", full_cycle - since, since);
  endtask

  // Lanes with the largest and the smallest measured offset
  function automatic int lane_by_offset(input logic largest);
    int chosen = 0;
    for (int lane = 1; lane < LANES; lane++)
      if (largest ? measured_offset[lane] > measured_offset[chosen] : measured_offset[lane] < measured_offset[chosen])
        chosen = lane;
    return chosen;
  endfunction

  // Note the word of the group in which each record command is taken
  longint record_cycle = -1;
  int     record_phase = -1;

  always @(posedge clk_lane)
    if (dut.record_command) begin
      record_cycle = cycle;
      record_phase = int'(dut.phase);
    end

  // Scenarios
  task automatic run_record();
    int freeze_group;
    string dump_path;
    int dump;
    wait_lane(RING_WORDS + 600);

    // Freeze while a capture record is read, so that its reads meet the
    // reads of the lanes' last groups
    capture_enable = 1'b1;
    wait (dut.capture_busy);
    capture_enable = 1'b0;
    wait_lane(100);
    freeze_and_wait(freeze_group);
    checks++;
    if (!dut.capture_busy) fail("record", "capture record finished before the freeze, reason 3 not tried");
    expect_refusal("record", 1'b0, 12'd5, 0, 3);
    expect_refusal("record", 1'b1, REG_COMMAND, 32'd2, 3);
    expect_refusal("record", 1'b1, REG_COMMAND, 32'd3, 3);
    wait (!dut.capture_busy);
    read_back(freeze_group, LANES);

    // Dump the half-words read back for the host tool
    if ($value$plusargs("dump=%s", dump_path)) begin
      dump = $fopen(dump_path, "w");
      $fdisplay(dump, "freeze_group %0d", freeze_group);
      for (int lane = 0; lane < LANES; lane++) begin
        $fwrite(dump, "lane %0d", lane);
        for (int half_word = 0; half_word < GROUPS * 2; half_word++)
          $fwrite(dump, " %05x", model[lane][half_word]);
        $fwrite(dump, "\n");
      end
      $fclose(dump);
    end
  endtask

  task automatic run_playback();
    int freeze_group;
    logic [31:0] value;
    wait_lane(RING_WORDS + 600);

    // Lane 9 has no offset, so it stops and switches at the release point
    measured_offset[9] = 6'd63;
    freeze_and_wait(freeze_group);
    read_back(freeze_group, LANES);

    // Replace the frames of lane 5 where the frozen ones were, with new payloads
    expect_access("playback", 1'b1, REG_LANE, 5, 3'd0, value);
    for (int half_word = 0; half_word < GROUPS * 2; half_word++) begin
      logic [17:0] bits;
      for (int bit_index = 0; bit_index < 18; bit_index++) begin
        int stream_index = 18 * (half_word % 2) + bit_index;
        longint recorded = word_cycle(5, 9 * (half_word / 2) + stream_index / 4);
        longint relative = 4 * recorded + stream_index % 4 - frame_start[5];
        int event_index = int'(relative / FRAME_BITS);
        logic [215:0] frame = make_frame(5, event_index, 1);
        bits[17 - bit_index] = frame[215 - int'(relative % FRAME_BITS)];
      end
      if (bits != model[5][half_word]) begin
        expect_access("playback", 1'b1, 12'(half_word), {14'd0, bits}, 3'd0, value);
        model[5][half_word] = bits;
      end
    end
    expect_access("playback", 1'b0, 12'd7, 0, 3'd0, value);
    checks++;
    if (value[17:0] != model[5][7]) fail("playback", "written half-word does not read back");

    // One pass, then back to the pins
    restarts = 0;
    clear_played();
    realign_cycle.delete();
    realign_live.delete();
    realign_number.delete();
    playback_check = 1'b1;
    expect_access("playback", 1'b1, REG_COMMAND, 32'd3, 3'd0, value);
    expect_access("playback", 1'b1, 12'd3, 0, 3'd6, value);
    checks++;
    if (value != 32'd2) fail("playback", $sformatf("write during playback refused with reason %0d", value));
    expect_refusal("playback", 1'b1, REG_COMMAND, 32'd2, 2);
    expect_refusal("playback", 1'b0, 12'd4, 0, 2);
    wait_lane(2 * RING_WORDS + 200);
    playback_check = 1'b0;
    check_pass("playback");
    checks++;
    if (restarts != 2) fail("playback", $sformatf("%0d source switch requests", restarts));
    $display("  lane 0 played %0d words from cycle %0d, %0d source switch requests", lane_played[0],
             lane_first[0], restarts);

    // The first played slot holds the oldest recorded event, 84 before the
    // last one, and the request comes in word 3 of the slot with the number
    // of the release point before it in the played numbering
    if (restarts == 2) begin
      automatic longint last_release = (freeze_cycle - release_first) / 54;
      automatic logic [11:0] first_played = 12'(FIRST_EVENT + last_release - 84);
      checks += 4;
      if (realign_cycle[0] % RING_WORDS != (freeze_cycle - 50) % RING_WORDS || realign_live[0])
        fail("playback", $sformatf("switch to the memories requested in cycle %0d (live %0d), not in word 3 of the slot",
                                   realign_cycle[0], realign_live[0]));
      if (realign_number[0] != first_played - 12'd2)
        fail("playback", $sformatf("request number %03x, expected %03x", realign_number[0], first_played - 12'd2));
      if (realign_cycle[1] != realign_cycle[0] + RING_WORDS || !realign_live[1])
        fail("playback", $sformatf("switch to the pins requested in cycle %0d (live %0d), not one pass after %0d",
                                   realign_cycle[1], realign_live[1], realign_cycle[0]));
      $display("  switch requests in cycles %0d and %0d, played numbers start at %03x", realign_cycle[0],
               realign_cycle[1], realign_number[0] + 12'd2);
    end
    expect_access("playback", 1'b0, REG_STATUS, 0, 3'd0, value);
    checks++;
    if (value[6:5] != 0 || value[15:8] != 1) fail("playback", $sformatf("status 0x%08x after one pass", value));

    // Loop, stop in the third pass, and expect a request at every pass boundary
    realign_cycle.delete();
    realign_live.delete();
    realign_number.delete();
    clear_played();
    playback_check = 1'b1;
    expect_access("playback", 1'b1, REG_SETTINGS, 32'h0000_0002, 3'd0, value);
    expect_access("playback", 1'b1, REG_COMMAND, 32'd3, 3'd0, value);
    while (realign_cycle.size() < 3) wait_lane(100);
    expect_access("playback", 1'b1, REG_COMMAND, 32'd4, 3'd0, value);
    wait_lane(160);
    playback_check = 1'b0;
    checks++;
    if (realign_cycle.size() != 4 || !realign_live[3]) begin
      fail("playback", $sformatf("%0d source switch requests in a looped playback", realign_cycle.size()));
    end else begin
      for (int index = 0; index < 3; index++) begin
        checks += 2;
        if (realign_live[index] || realign_number[index] != realign_number[0])
          fail("playback", $sformatf("request %0d of the loop: live %0d, number %03x", index, realign_live[index],
                                     realign_number[index]));
        if (realign_cycle[index] % RING_WORDS != (freeze_cycle - 50) % RING_WORDS)
          fail("playback", $sformatf("request %0d of the loop in cycle %0d, not in word 3 of the pass's first slot",
                                     index, realign_cycle[index]));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        checks++;
        if (lane_switches[lane] != 4)
          fail("playback", $sformatf("lane %0d requested %0d source switches in a looped playback", lane,
                                     lane_switches[lane]));
      end
      checks++;
      if ((realign_cycle[3] - realign_cycle[0]) % 54 != 0)
        fail("playback", $sformatf("switch back to the pins requested in cycle %0d, not in word 3 of a slot",
                                   realign_cycle[3]));
      $display("  looped playback: requests in cycles %0d, %0d, %0d, back to the pins after cycle %0d",
               realign_cycle[0], realign_cycle[1], realign_cycle[2], realign_cycle[3]);
    end
    expect_access("playback", 1'b1, REG_SETTINGS, 32'h0000_0000, 3'd0, value);
  endtask

  // A lane that the lane side measures only after it locks: its offset comes
  // three words after the strobe of the second selected event, one word after
  // the unit takes the offsets, so that record holds zeros for it and the
  // next ones its frames
  int         late_selections = 0;
  int         late_countdown = 0;
  logic [5:0] late_value;

  always @(posedge clk_lane) begin
    if (late_lane >= 0 && late_event == 1 << 30 && late_countdown == 0
        && release_strobe && release_event_number[4:0] == 0 && dut.capture_enable_lane) begin
      late_selections++;
      if (late_selections == 2) begin
        late_countdown = 2;
        late_event = ((int'(release_event_number) - FIRST_EVENT) % 4096 + 4096) % 4096;
        $display("  lane %0d measured three words after the strobe of event %0d", late_lane, FIRST_EVENT + late_event);
      end
    end else if (late_countdown > 0) begin
      late_countdown--;
      if (late_countdown == 0) measured_offset[late_lane] <= late_value;
    end
  end

  task automatic late_offset(input int lane);
    late_value = measured_offset[lane];
    measured_offset[lane] = 6'd63;
    late_event = 1 << 30;
    late_lane = lane;
  endtask

  task automatic run_capture();
    int wanted;
    logic [31:0] value;
    blank_lane = 9;
    measured_offset[9] = 6'd63;
    capture_enable = 1'b1;
    late_offset(14);
    wait_lane(54 * 32 * 4 + 200);
    capture_enable = 1'b0;
    wait_lane(3000);
    expect_access("capture", 1'b0, REG_CAPTURE, 0, 3'd0, value);
    wanted = int'(value[15:0]);
    checks += 2;
    if (records_seen < 3 || records_seen != wanted)
      fail("capture", $sformatf("%0d records compared, %0d written", records_seen, wanted));
    if (value[31:16] != 0) fail("capture", $sformatf("%0d selections skipped", value[31:16]));
    checks++;
    if (late_event < 0 || late_event == 1 << 30) fail("capture", "the late lane was never measured");
    $display("  %0d records compared", records_seen);
  endtask

  // From the fourth cycle of a lane reset the lane side must see the pins
  int reset_cycles = 0;

  always @(posedge clk_lane) begin
    if (rst_lane && reset_cycles >= 3) begin
      checks++;
      if (rx_word !== io_word)
        fail("lane_reset", $sformatf("cycle %0d of a lane reset does not pass the pins", reset_cycles + 1));
    end
    reset_cycles <= rst_lane ? reset_cycles + 1 : 0;
  end

  task automatic lane_reset_pulse(input int eth_cycles_before, input int lane_cycles);
    @(posedge clk_eth) lane_in_reset <= 1'b1;
    repeat (eth_cycles_before) @(posedge clk_eth);
    @(posedge clk_lane) rst_lane <= 1'b1;
    wait_lane(lane_cycles);
    @(posedge clk_lane) rst_lane <= 1'b0;
  endtask

  task automatic run_lane_reset();
    int freeze_group;
    logic [31:0] value;
    logic [2:0] status;
    wait_lane(RING_WORDS + 600);
    freeze_and_wait(freeze_group);
    expect_access("lane_reset", 1'b1, REG_LANE, 3, 3'd0, value);

    // A request during the reset gets status 3 and does nothing
    fork
      lane_reset_pulse(4, 200);
      begin
        repeat (20) @(posedge clk_eth);
        expect_access("lane_reset", 1'b1, REG_LANE, 7, 3'd3, value);
        expect_access("lane_reset", 1'b0, 12'd10, 0, 3'd3, value);
      end
    join
    wait_lane(10);

    // Serve an access in the first cycle after the reset ends
    @(posedge clk_eth) lane_in_reset <= 1'b0;
    window_request_now(1'b0, REG_LANE, 0, value, status);
    checks += 2;
    if (status != 3'd0 || value != 32'd3)
      fail("lane_reset", $sformatf("first access after reset: status %0d, lane %0d", status, value));
    expect_access("lane_reset", 1'b0, REG_STATUS, 0, 3'd0, value);
    if (!value[2] || value[24:16] != 9'(freeze_group))
      fail("lane_reset", $sformatf("freeze lost in lane reset, status 0x%08x", value));

    // Memory kept through the reset
    expect_access("lane_reset", 1'b0, 12'd101, 0, 3'd0, value);
    checks++;
    if (value[17:0] != expected_half(3, 101)) fail("lane_reset", "memory changed in lane reset");

    // Reset in mid-request, then playback stopped by a reset
    fork
      begin
        window_access(1'b0, 12'd102, 0, value, status);
        checks++;
        if (status != 3'd0 && status != 3'd3)
          fail("lane_reset", $sformatf("request met by reset gave status %0d", status));
      end
      begin
        repeat (3) @(posedge clk_eth);
        lane_reset_pulse(0, 50);
      end
    join
    @(posedge clk_eth) lane_in_reset <= 1'b0;
    expect_access("lane_reset", 1'b1, REG_COMMAND, 32'd3, 3'd0, value);
    wait_lane(RING_WORDS + 100);
    checks++;
    if (side_played != '1) fail("lane_reset", $sformatf("playback not running on every lane: %h waiting %0d playing %0d pass %0d", side_played, dut.play_waiting, dut.playing, dut.passes));
    lane_reset_pulse(2, 20);
    @(posedge clk_eth) lane_in_reset <= 1'b0;
    wait_lane(4);
    checks++;
    if (side_played != '0 || rx_word !== io_word) fail("lane_reset", "playback not stopped by a lane reset");
    window_access(1'b0, REG_STATUS, 0, value, status);
    checks++;
    if (status != 3'd0 || value[6:5] != 0) fail("lane_reset", $sformatf("status 0x%08x after reset", value));
  endtask

  task automatic run_proc_reset();
    logic [31:0] value;
    int earlier;
    capture_enable = 1'b1;

    // Hold the processing reset in the middle of a record
    wait (record_valid && record_first);
    wait_lane(40);
    @(posedge clk_proc) rst_proc <= 1'b1;
    @(posedge clk_proc);
    capture_expected_events.delete();
    record_word = -1;
    repeat (100) @(posedge clk_proc);
    checks++;
    if (record_valid) fail("proc_reset", "record offered during the processing reset");
    @(posedge clk_proc) rst_proc <= 1'b0;
    earlier = records_seen;

    // The next selected event comes whole
    wait_lane(54 * 32 * 2 + 1500);
    capture_enable = 1'b0;
    wait_lane(1500);
    checks++;
    if (records_seen - earlier < 1) fail("proc_reset", "no whole record after the processing reset");
    $display("  %0d records after the processing reset", records_seen - earlier);
  endtask

  task automatic run_eth_reset();
    logic [31:0] value;
    logic [2:0] status;
    wait_lane(200);
    expect_access("eth_reset", 1'b1, REG_SETTINGS, 32'h0000_0502, 3'd0, value);
    expect_access("eth_reset", 1'b0, REG_SETTINGS, 0, 3'd0, value);

    // Reset the Ethernet side while the lane clock works on a request, then
    // access in the first cycle after the reset
    @(posedge clk_eth);
    window_request <= 1'b1;
    window_write   <= 1'b0;
    window_address <= REG_SETTINGS;
    requests_made++;
    repeat (4) @(posedge clk_eth);
    rst_eth <= 1'b1;
    window_request <= 1'b0;
    repeat (10) @(posedge clk_eth);
    rst_eth <= 1'b0;
    window_request_now(1'b0, REG_SETTINGS, 0, value, status);
    checks++;
    if (status != 3'd0 || value != 32'h0000_0502)
      fail("eth_reset", $sformatf("first access after Ethernet reset: status %0d, value 0x%08x", status, value));

    // Every request ran exactly once
    wait_lane(50);
    $display("  %0d requests made, %0d answered", requests_made, answers_seen);
    checks++;
    if (answers_seen != requests_made)
      fail("eth_reset", $sformatf("%0d requests made, %0d answered by the lane clock", requests_made, answers_seen));
  endtask

  task automatic run_refusals();
    logic [31:0] value;
    wait_lane(200);
    expect_access("refusals", 1'b0, REG_REFUSAL, 0, 3'd0, value);
    checks++;
    if (value != 0) fail("refusals", $sformatf("SPY_REFUSAL reads %0d before any refusal", value));
    expect_refusal("refusals", 1'b0, 12'd0, 0, 1);
    expect_refusal("refusals", 1'b1, 12'd9, 32'h1234, 1);
    expect_refusal("refusals", 1'b1, REG_COMMAND, 32'd3, 1);
    expect_refusal("refusals", 1'b1, REG_SETTINGS, 32'h0000_7F00, 4);
    expect_access("refusals", 1'b1, REG_REFUSAL, 0, 3'd5, value);
    expect_access("refusals", 1'b0, REG_COMMAND, 0, 3'd5, value);
    expect_access("refusals", 1'b1, REG_STATUS, 0, 3'd5, value);
    expect_access("refusals", 1'b0, 12'h406, 0, 3'd5, value);
    expect_access("refusals", 1'b1, REG_COMMAND, 32'd9, 3'd5, value);
    expect_access("refusals", 1'b1, REG_COMMAND, 32'h8000_0001, 3'd5, value);

    // Freeze on a CRC error of lane 20 after a delay of two events
    expect_access("refusals", 1'b1, REG_SETTINGS, 32'h0000_0201, 3'd0, value);
    wait_lane(RING_WORDS);
    @(posedge clk_lane) receiver_crc_error[20] <= 1'b1;
    @(posedge clk_lane) receiver_crc_error[20] <= 1'b0;
    begin
      longint error_cycle = cycle;
      wait (!dut.recording);
      wait_lane(2);
      checks += 3;
      $display("  freeze point %0d words after the receiver's error, recording stopped after cycle %0d",
               freeze_point - error_cycle, freeze_cycle);
      if (freeze_point - error_cycle < 110 || freeze_point - error_cycle > 110 + 10)
        fail("refusals", $sformatf("freeze point %0d words after the error", freeze_point - error_cycle));
      check_stop_slot("refusals");
    end
    expect_access("refusals", 1'b0, REG_STATUS, 0, 3'd0, value);
    checks++;
    if (value[3:0] != 4'b1100) fail("refusals", $sformatf("status 0x%08x after an error freeze", value));
    expect_access("refusals", 1'b1, REG_COMMAND, 32'd2, 3'd0, value);
    expect_access("refusals", 1'b0, REG_STATUS, 0, 3'd0, value);
    checks++;
    if (value[3:0] != 4'b0001) fail("refusals", $sformatf("status 0x%08x after record", value));
  endtask

  // Raise a receiver's CRC error for the frame of the lane that ends next,
  // two words after its last word as the receiver does, and return its event
  task automatic crc_error_at_frame_end(input int lane, output int event_index);
    longint frame_end = release_first - longint'(measured_offset[lane]);
    while ((cycle + 1 - 2 - frame_end) % 54 != 0) wait_lane(1);
    event_index = int'((cycle + 1 - 2 - frame_end) / 54);
    @(posedge clk_lane) receiver_crc_error[lane] <= 1'b1;
    @(posedge clk_lane) receiver_crc_error[lane] <= 1'b0;
  endtask

  // Status bits 4 to 0: full, by error, frozen, pending, recording
  task automatic expect_state(input string check, input logic [4:0] want, input string when);
    logic [31:0] value;
    expect_access(check, 1'b0, REG_STATUS, 0, 3'd0, value);
    checks++;
    if (value[4:0] != want)
      fail(check, $sformatf("%s: status bits 4 to 0 are %05b, expected %05b", when, value[4:0], want));
  endtask

  // Wait until the lane that stops first has stopped, and a group boundary
  // has passed since
  task automatic wait_first_stop(input string check, input int lane);
    longint limit = cycle + 2 * RING_WORDS;
    while (lane_recording[lane] && cycle < limit) wait_lane(1);
    wait_lane(10);
    checks++;
    if (lane_recording[lane] || !dut.stop_now)
      fail(check, $sformatf("lane %0d did not stop ten words before the end of the stop slot", lane));
  endtask

  task automatic run_memory_full();
    logic [31:0] value;
    int tries = 0;
    int first_stop = lane_by_offset(1'b1);
    wait_lane(RING_WORDS + 600);

    // Record command in the first word of a group, while recording and some
    // groups after the count last restarted
    do begin
      wait_lane(900 + tries);
      expect_access("memory_full", 1'b1, REG_COMMAND, 32'd2, 3'd0, value);
      wait_lane(4);
      tries++;
    end while (record_phase != 0 && tries < 60);
    checks++;
    if (record_phase != 0) fail("memory_full", "no record command taken in the first word of a group");
    $display("  record command in word %0d of a group in cycle %0d, try %0d", record_phase, record_cycle, tries);
    expect_state("memory_full", 5'b00001, "after the record command");
    wait_full("memory_full", record_cycle);

    // Record command in the stop slot, after the lane that stops first has
    // left a group unwritten, and one or two words before a group starts,
    // where the lanes record again only after that group's first word
    tries = 0;
    do begin
      expect_access("memory_full", 1'b1, REG_COMMAND, 32'd1, 3'd0, value);
      wait_first_stop("memory_full", first_stop);
      wait_lane(tries % 9);
      expect_access("memory_full", 1'b1, REG_COMMAND, 32'd2, 3'd0, value);
      checks++;
      if (!dut.recording) fail("memory_full", "record command taken after the stop slot");
      wait_lane(20);
      tries++;
    end while (record_phase < 7 && tries < 60);
    checks++;
    if (record_phase < 7) fail("memory_full", "no record command in the stop slot taken in word 7 or 8");
    $display("  record command in word %0d of a group in cycle %0d, try %0d, lane %0d (offset %0d) stopped",
             record_phase, record_cycle, tries, first_stop, measured_offset[first_stop]);
    expect_state("memory_full", 5'b00001, "after the record command in the stop slot");
    wait_full("memory_full", record_cycle);

    // Frozen memories read back whole after the restart
    begin
      int freeze_group;
      freeze_and_wait(freeze_group);
      check_fresh("memory_full", "frozen");
      read_back(freeze_group, 4);
    end
  endtask

  task automatic run_stop_reset();
    logic [31:0] value;
    int event_index;
    longint reset_cycle;
    int first_stop = lane_by_offset(1'b1);
    wait_lane(RING_WORDS + 600);

    // A lane reset cancels a pending freeze that a CRC error started
    expect_access("stop_reset", 1'b1, REG_SETTINGS, 32'h0000_0201, 3'd0, value);
    crc_error_at_frame_end(20, event_index);
    wait_lane(40);
    expect_state("stop_reset", 5'b11011, "freeze delay running");
    lane_reset_pulse(2, 10);
    wait_lane(4);
    @(posedge clk_eth) lane_in_reset <= 1'b0;
    wait_lane(10);
    expect_state("stop_reset", 5'b10001, "after a lane reset in the freeze delay");
    checks++;
    if (restart_cycle > cycle - 100) fail("stop_reset", "group count restarted without a lane stopped");

    // A lane reset in the stop slot, after the lane that stops first has stopped
    expect_access("stop_reset", 1'b1, REG_SETTINGS, 32'h0000_0001, 3'd0, value);
    crc_error_at_frame_end(20, event_index);
    wait_first_stop("stop_reset", first_stop);
    reset_cycle = cycle;
    lane_reset_pulse(0, 10);
    wait_lane(4);
    @(posedge clk_eth) lane_in_reset <= 1'b0;
    wait_lane(10);
    expect_state("stop_reset", 5'b00001, "after a lane reset in the stop slot");
    checks++;
    if (restart_cycle < reset_cycle) fail("stop_reset", "group count not restarted by the lane reset");
    $display("  lane reset in the stop slot in cycle %0d, lane %0d (offset %0d) had stopped", restart_cycle,
             first_stop, measured_offset[first_stop]);
    wait_full("stop_reset", restart_cycle);

    // Then a whole freeze on the next error
    wait_lane(100);
    crc_error_at_frame_end(20, event_index);
    wait (!dut.recording);
    wait_lane(20);
    expect_state("stop_reset", 5'b11100, "frozen by an error");
    check_fresh("stop_reset", "frozen");
  endtask

  // The event of a CRC error must stay in the memories with the longest
  // freeze delay taken, and a longer one must be refused
  task automatic run_freeze_limit();
    logic [31:0] value;
    logic [2:0] status;
    int event_index;
    int lane = lane_by_offset(1'b0);
    wait_lane(RING_WORDS + 600);
    for (int delay = 83; delay >= 82; delay--) begin
      window_access(1'b1, REG_SETTINGS, 32'(delay << 8 | 1), value, status);
      checks++;
      if (delay > 82 && (status != 3'd6 || value != 32'd4))
        fail("freeze_limit", $sformatf("delay %0d answered status %0d with data %0d", delay, status, value));
      if (delay <= 82 && status != 3'd0)
        fail("freeze_limit", $sformatf("delay %0d refused with status %0d", delay, status));
      expect_access("freeze_limit", 1'b0, REG_SETTINGS, 0, 3'd0, value);
      $display("  delay %0d: status %0d, settings read 0x%08x", delay, status, value);
      if (status == 3'd0) begin
        automatic longint error_end;
        crc_error_at_frame_end(lane, event_index);
        error_end = release_first + 54 * longint'(event_index) - longint'(measured_offset[lane]);
        wait (!dut.recording);
        wait_lane(2);
        checks += 2;
        $display("  error in event %0d of lane %0d (offset %0d), last recorded event %0d", event_index, lane,
                 measured_offset[lane], event_of_release(freeze_cycle));
        if (event_of_release(freeze_cycle) - event_index > 84)
          fail("freeze_limit", $sformatf("delay %0d: the error's event is %0d before the newest one", delay,
                                         event_of_release(freeze_cycle) - event_index));
        for (longint word = error_end - 53; word <= error_end; word++)
          if (stored_cycle[lane][int'(word % RING_WORDS)] != word) begin
            fail("freeze_limit", $sformatf("delay %0d: word of cycle %0d of the erroring frame not held", delay, word));
            break;
          end
        expect_access("freeze_limit", 1'b1, REG_COMMAND, 32'd2, 3'd0, value);
        wait_lane(RING_WORDS + 100);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "record";
    $display("scenario %s", scenario);
    wait_lane(5);
    checks++;
    if (dut.phase != 4'(cycle % 9)) fail("position", "word position not aligned with the testbench");
    case (scenario)
      "record":     run_record();
      "playback":   run_playback();
      "capture":    run_capture();
      "lane_reset": run_lane_reset();
      "proc_reset": run_proc_reset();
      "eth_reset":  run_eth_reset();
      "refusals":   run_refusals();
      "memory_full":  run_memory_full();
      "stop_reset":   run_stop_reset();
      "freeze_limit": run_freeze_limit();
      default:      fail("scenario", {"unknown scenario ", scenario});
    endcase
    $display("RESULT %s %0d checks %0d errors", scenario, checks, errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL timeout");
    $display("RESULT %s %0d checks %0d errors", scenario, checks, errors + 1);
    $finish;
  end

endmodule
