// Lane side unit testbench

`timescale 1ps/1ps

module tb_lane_side;

  import trigger_pkg::*;
  import lane_pkg::RX_PIPE_WORDS;

  parameter int RX_IO  = 2;
  parameter int TX_IO  = 2;
  parameter int TAPS   = 32;
  parameter int SETTLE = 216;
  parameter int DWELL  = 432;
  parameter int STEP   = 2;

  localparam int  MAX_EVENTS  = 4400;
  localparam int  MAX_LINES   = 240000;
  localparam int  MAX_ACTIONS = 160;
  int stub_latency = 100;
  localparam int  PROC_PS     = 10000;
  localparam real LANE_PS     = 25000.0 / 3.0;

  // DUT ports
  logic                              clk_lane = 1'b0;
  logic                              clk_proc = 1'b0;
  logic                              rst_lane = 1'b1;
  logic                              rst_proc = 1'b1;
  logic [LANES-1:0][WORD_BITS-1:0]   rx_word = '0;
  logic [TX_LANES-1:0][WORD_BITS-1:0] tx_word;
  logic [LANES-1:0]                  delay_loadn, delay_move, delay_direction;
  logic [5:0]                        event_phase;
  logic                              phase_locked;
  logic                              phase_restart;
  logic                              slot_valid;
  logic [3:0]                        slot_index;
  tower_t [LANES-1:0]                slot_tower;
  logic                              mask_valid;
  logic [LANES-1:0]                  lane_good, lane_bad;
  logic [11:0]                       event_number;
  logic                              event_live;
  logic                              result_write = 1'b0;
  logic [11:0]                       result_event_number = '0;
  frame_status_t                     result_status = '0;
  jet_t [SEEDS-1:0]                  result_jets = '0;
  logic [LANES-1:0]                  lane_enable = '1;
  logic [LANES-1:0][5:0]             lane_offset = '0;
  logic                              offsets_valid = 1'b0;
  logic                              output_stop = 1'b0;
  logic                              measure_request = 1'b0;
  logic [6:0]                        delay_tap = 7'd9;
  logic                              scan_request = 1'b0;
  logic                              offset_clear = 1'b0;
  logic                              counter_request = 1'b0;
  logic [3:0]                        io_latency = 4'(RX_IO + TX_IO);
  logic [LANES-1:0]                  lane_locked;
  logic [LANES-1:0][5:0]             measured_offset;
  logic                              measure_done;
  logic [LANES-1:0]                  offset_changed;
  logic [LANES-1:0][7:0]             crc_error_count;
  logic                              counter_done;
  logic [15:0]                       sync_slip_count;
  logic [15:0]                       no_result_count;
  logic                              event_synced, event_measuring, spread_refused;
  logic                              scan_busy, scan_done;
  logic                              release_strobe, crc_error_any;
  logic [11:0]                       release_event_number;
  logic [LANES-1:0][1:0]             lane_bit_position;
  logic                              realign = 1'b0;
  logic                              realign_live = 1'b0;
  logic [11:0]                       realign_event_number = '0;
  logic [LANES-1:0]                  realign_lanes;

  lane_side #(
    .RX_IO_WORDS(RX_IO), .TX_IO_WORDS(TX_IO), .DELAY_TAPS(TAPS),
    .DELAY_SETTLE_WORDS(SETTLE), .DELAY_DWELL_WORDS(DWELL), .DELAY_STEP_WORDS(STEP)
  ) dut (.*);

  // Count failures per check
  string check_names [$];
  int    check_fails [string];
  int    errors_printed = 0;

  function automatic void declare(string name);
    check_names.push_back(name);
    check_fails[name] = 0;
  endfunction

  function automatic void fail(string name, string message);
    check_fails[name]++;
    if (errors_printed < 30) $display("ERROR %0t ps [%s] %s", $time, name, message);
    else if (errors_printed == 30) $display("ERROR further errors are counted, not printed");
    errors_printed++;
  endfunction

  // Read the case
  string folder;
  int    line_count;
  logic [127:0] lines [MAX_LINES];

  int  events = 0;
  int  event_evn     [MAX_EVENTS];
  int  event_report  [MAX_EVENTS];
  int  event_offsets [int];
  int  event_capture [MAX_EVENTS];
  int  event_present [MAX_EVENTS];
  int  event_good    [MAX_EVENTS];
  int  event_rule    [MAX_EVENTS];
  int  event_bad_any [MAX_EVENTS];
  bit  event_towers  [MAX_EVENTS];
  int  towers [int];

  int  lock_expect   [LANES][$];
  int  unlock_expect [LANES][$];
  int  crc_expect    [LANES];
  int  offset_expect [LANES];
  int  options [string];
  int  action_line [MAX_ACTIONS];
  string action_text [MAX_ACTIONS];
  int  actions = 0;

  function automatic void split(string text, ref string tokens [$]);
    string token = "";
    tokens.delete();
    for (int index = 0; index < text.len(); index++) begin
      byte character = text[index];
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (token.len() > 0) tokens.push_back(token);
        token = "";
      end else token = {token, string'(character)};
    end
    if (token.len() > 0) tokens.push_back(token);
  endfunction

  task automatic read_expected();
    int    handle;
    string text;
    string tokens [$];
    handle = $fopen({folder, "/expect.txt"}, "r");
    if (handle == 0) $fatal(1, "cannot open %s/expect.txt", folder);
    while ($fgets(text, handle) != 0) begin
      split(text, tokens);
      if (tokens.size() == 0 || tokens[0][0] == "#") continue;
      case (tokens[0])
        "option": options[tokens[1]] = tokens[2].atoi();
        "action": begin
          action_line[actions] = tokens[1].atoi();
          action_text[actions] = text.substr(tokens[0].len() + tokens[1].len() + 2, text.len() - 2);
          actions++;
        end
        "event": begin
          int index = tokens[1].atoi();
          event_evn[index]     = tokens[2].atohex();
          event_report[index]  = event_evn[index];
          event_capture[index] = tokens[3].atoi();
          event_present[index] = tokens[4].atohex();
          event_good[index]    = tokens[5].atohex();
          event_rule[index]    = tokens[6].atoi();
          event_bad_any[index] = tokens[7].atoi();
          event_towers[index]  = tokens[8].atoi() != 0;
          if (event_towers[index])
            for (int position = 0; position < LANES * SLOTS; position++)
              towers[index * LANES * SLOTS + position] = tokens[9 + position].atohex();
          events = index + 1;
        end
        "report":     event_report[tokens[1].atoi()] = tokens[2].atohex();
        "offsets":
          for (int lane = 0; lane < LANES; lane++)
            event_offsets[tokens[1].atoi() * LANES + lane] = tokens[2 + lane].atoi();
        "lock":       lock_expect[tokens[1].atoi()].push_back(tokens[2].atoi());
        "unlock":     unlock_expect[tokens[1].atoi()].push_back(tokens[2].atoi());
        "crc_errors": crc_expect[tokens[1].atoi()] = tokens[2].atoi();
        "offset":     offset_expect[tokens[1].atoi()] = tokens[2].atoi();
        default: $fatal(1, "unknown line in expect.txt: %s", text);
      endcase
    end
    $fclose(handle);
  endtask

  function automatic int option(string name, int fallback);
    return options.exists(name) ? options[name] : fallback;
  endfunction

  // Place lane edges at exact multiples of 50/6 ns and shift the processing clock by proc_phase_ps
  longint proc_phase_ps = 3100;
  int     lane_cycle = 0;
  int     proc_cycle = 0;
  longint proc_edge_ps = 0;
  longint last_proc_edge_ps = 0;

  initial begin
    longint edge_time;
    void'($value$plusargs("proc_phase_ps=%d", proc_phase_ps));
    void'($value$plusargs("stub_latency=%d", stub_latency));
    for (longint edge_index = 0; ; edge_index++) begin
      edge_time = longint'(edge_index * LANE_PS + 0.5) + 100000;
      #(edge_time - $time);
      lane_cycle = int'(edge_index) + 1;
      clk_lane = 1'b1;
      edge_time = longint'((edge_index + 0.5) * LANE_PS + 0.5) + 100000;
      #(edge_time - $time) clk_lane = 1'b0;
    end
  end

  initial begin
    #(100000 + proc_phase_ps);
    forever begin
      clk_proc = 1'b1;
      #(PROC_PS / 2) clk_proc = 1'b0;
      #(PROC_PS / 2);
    end
  end

  // Model the input delays, inverting a lane's bits outside its eye
  int tap [LANES];
  bit scan_mode = 1'b0;
  int eye_low [LANES];
  int eye_high [LANES];

  always @(posedge clk_lane) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!delay_loadn[lane]) tap[lane] = 0;
      else if (delay_move[lane] && !delay_direction[lane] && tap[lane] < TAPS - 1) tap[lane]++;
    end
  end

  // Drive the stimulus and store the transmit words
  logic [TX_LANES-1:0][3:0] tx_history [MAX_LINES];
  longint rst_proc_until_ps = 0;
  int     stub_enabled = 1;
  int     write_in_reset = 0;
  int     write_after_reset = 0;
  int     measure_done_seen = 0;
  bit     measure_done_last = 1'b0;
  int     counter_requests = 0;
  int     counter_answers = 0;
  bit     counter_done_last = 1'b0;

  always @(posedge clk_lane) begin
    int line;
    logic [LANES-1:0][3:0] words;

    // transmit word of the cycle that ends now
    if (lane_cycle - 1 < MAX_LINES) tx_history[lane_cycle - 1] = tx_word;

    // receive word of the cycle that starts now
    line = lane_cycle - RX_IO;
    for (int lane = 0; lane < LANES; lane++) begin
      words[lane] = line >= 0 && line < line_count ? lines[line][127 - 4 * lane -: 4] : 4'h0;
      if (scan_mode && (tap[lane] < eye_low[lane] || tap[lane] > eye_high[lane]))
        words[lane] = ~words[lane];
    end
    rx_word <= words;

    // bench actions at their line
    for (int index = 0; index < actions; index++)
      if (action_line[index] + RX_IO == lane_cycle) run_action(action_text[index]);
  end

  task automatic run_action(string text);
    string tokens [$];
    split(text, tokens);
    $display("tb_lane_side: line %0d: %s", lane_cycle - RX_IO, text);
    case (tokens[0])
      "rst_lane": fork
        begin
          rst_lane <= 1'b1;
          repeat (tokens[1].atoi()) @(posedge clk_lane);
          rst_lane <= 1'b0;
        end
      join_none
      "rst_proc": rst_proc_until_ps = $time + longint'(tokens[1].atoi() * LANE_PS);
      "set": case (tokens[1])
        "output_stop":   output_stop <= tokens[2].atoi() != 0;
        "offsets_valid": offsets_valid <= tokens[2].atoi() != 0;
        "stub":          stub_enabled = tokens[2].atoi();
        default: $fatal(1, "unknown setting %s", tokens[1]);
      endcase
      "toggle": case (tokens[1])
        "measure_request": measure_request <= ~measure_request;
        "scan_request":    scan_request <= ~scan_request;
        "offset_clear":    offset_clear <= ~offset_clear;
        "counter_request": begin
          counter_request <= ~counter_request;
          counter_requests++;
        end
        default: $fatal(1, "unknown toggle %s", tokens[1]);
      endcase
      "copy_offsets": begin
        lane_offset   <= measured_offset;
        offsets_valid <= 1'b1;
      end
      "offset": lane_offset[tokens[1].atoi()] <= 6'(tokens[2].atoi());
      "check_default_taps":
        for (int lane = 0; lane < LANES; lane++)
          if (tap[lane] != int'(delay_tap))
            fail("lock", $sformatf("lane %0d delay tap %0d after reset, expected %0d", lane, tap[lane], delay_tap));
      "realign": begin
        realign              <= 1'b1;
        realign_live         <= tokens[1].atoi() != 0;
        realign_event_number <= 12'(tokens[2].atohex());
        realign_words++;
      end
      "realign_lanes": begin
        lane_request <= LANES'(tokens[1].atohex());
        realign_live <= tokens[2].atoi() != 0;
      end
      "write_in_reset":    write_in_reset = 1;
      "write_after_reset": write_after_reset = 1;
      default: $fatal(1, "unknown action %s", text);
    endcase
  endtask

  // Hold a source switch request for one word
  int realign_words = 0;

  always @(posedge clk_lane) if (realign) realign <= 1'b0;

  // Switch every lane in the word of the shared request, or, with the option
  // lane_switches, each lane in the word of its own request as the spy gives
  // them. realign_live then holds from the first lane request of a switch.
  logic [LANES-1:0] lane_request = '0;
  bit               lane_switches = 1'b0;

  always @(posedge clk_lane) if (lane_request != '0) lane_request <= '0;

  assign realign_lanes = lane_switches ? lane_request : {LANES{realign}};

  // Record lock and unlock words
  logic [LANES-1:0] locked_last = '0;
  int lock_seen   [LANES][$];
  int unlock_seen [LANES][$];

  always @(posedge clk_lane) begin
    // the model sees no frame past the end of lanes.hex
    for (int lane = 0; lane < LANES; lane++) begin
      int word = lane_cycle - 1 - RX_IO - RX_PIPE_WORDS - 3;
      if (lane_locked[lane] != locked_last[lane] && option("check_lock", 1) == 0)
        $display("tb_lane_side: lane %0d %s at line %0d", lane, lane_locked[lane] ? "locked" : "unlocked", word);
      if (word < line_count && lane_locked[lane] && !locked_last[lane]) lock_seen[lane].push_back(word);
      if (word < line_count && !lane_locked[lane] && locked_last[lane]) unlock_seen[lane].push_back(word);
    end
    locked_last = lane_locked;
  end

  // Record ring write times
  longint ring_write_ps [LANES][16];

  for (genvar lane = 0; lane < LANES; lane++) begin : ring_monitor
    always @(posedge clk_lane)
      if (dut.receive[lane].receiver.slot_write)
        ring_write_ps[lane][dut.receive[lane].receiver.write_address] = $time;
  end

  // Follow the spy's CRC flag, three lane words after a receiver flags an error
  localparam int CRC_FLAG_DELAY = 3;

  logic [CRC_FLAG_DELAY-1:0] crc_flag_history = '0;
  int                        crc_flag_quiet   = CRC_FLAG_DELAY + 2;
  int                        crc_flags_seen   = 0;

  always @(posedge clk_lane) begin
    if (rst_lane) crc_flag_quiet = CRC_FLAG_DELAY + 2;
    else if (crc_flag_quiet > 0) crc_flag_quiet--;
    else if (crc_error_any !== crc_flag_history[CRC_FLAG_DELAY-1])
      fail("counters", $sformatf("crc_error_any is %b, a receiver flagged %b %0d lane words before",
                                 crc_error_any, crc_flag_history[CRC_FLAG_DELAY-1], CRC_FLAG_DELAY));
    if (crc_error_any === 1'b1) crc_flags_seen++;
    crc_flag_history = {crc_flag_history[CRC_FLAG_DELAY-2:0], |dut.crc_error};
  end

  // Follow the release strobe for the spy, one word after the release point
  // of the receivers and so RX_PIPE_WORDS + 1 words after the capture word on rx_word
  localparam int SPY_RELEASE_DELAY = RX_PIPE_WORDS + 1;

  int capture_event [int];
  int releases_checked = 0;

  // Offsets as the spy takes them, two words after the strobe
  int offset_event = -1;
  int offset_wait = 0;
  int offset_events_checked = 0;

  always @(posedge clk_lane) begin
    int line = lane_cycle - 1 - SPY_RELEASE_DELAY - RX_IO;
    if (release_strobe === 1'b1 && events > 0 && line >= event_capture[0] && line <= event_capture[events - 1]) begin
      if (!capture_event.exists(line))
        fail("release", $sformatf("release_strobe %0d words after line %0d, where no event ends", SPY_RELEASE_DELAY, line));
      else if (event_rule[capture_event[line]] != 3 && release_event_number != 12'(event_report[capture_event[line]]))
        fail("release", $sformatf("event %0d release number %03x, expected %03x", capture_event[line],
                                  release_event_number, event_report[capture_event[line]]));
      else begin
        releases_checked++;
        offset_event = capture_event[line];
        offset_wait = 2;
      end
    end else if (offset_wait > 0) begin
      offset_wait--;
      if (offset_wait == 0 && option("check_offsets", 1) != 0 && event_offsets.exists(offset_event * LANES)) begin
        offset_events_checked++;
        for (int lane = 0; lane < LANES; lane++)
          if (lane_enable[lane] && measured_offset[lane] != 6'(event_offsets[offset_event * LANES + lane]))
            fail("offsets", $sformatf("event %0d lane %0d offset %0d two words after the release strobe, expected %0d",
                                      offset_event, lane, measured_offset[lane],
                                      event_offsets[offset_event * LANES + lane]));
      end
    end
  end

  longint mask_copy_ps = 0;

  always @(posedge clk_lane) if (dut.timer.mask_copy) mask_copy_ps = $time;

  // Check the processing side and stand in for the event builder
  int     last_phase = -1;
  int     mask_cycle = -1;
  int     slot_cycle [SLOTS];
  tower_t slot_seen  [SLOTS][LANES];
  longint slot_margin_min = 64'h7fffffffffffffff;
  longint mask_margin_min = 64'h7fffffffffffffff;
  longint mask_margin_max = 0;
  int     masks_checked = 0;
  int     live_events = 0;
  bit     rst_proc_last = 1'b1;

  typedef struct {
    int   event_index;
    int   cycle;
    logic [11:0] number;
    logic input_error;
  } pending_t;

  pending_t pending [$];
  int       write_sequence = 0;
  bit       result_valid [MAX_EVENTS];
  jet_t     result_record [MAX_EVENTS][SEEDS];
  frame_status_t status_record [MAX_EVENTS];

  function automatic jet_t stub_jet(int serial, int rank);
    jet_t jet = '0;
    jet.valid             = 1'b1;
    jet.eta               = 4'(rank + 4);
    jet.phi               = 5'(serial % 18);
    jet.score             = 16'(serial);
    jet.energy_calibrated = 16'(serial * 7 + rank);
    jet.energy_window     = 13'(rank * 100 + 1);
    jet.energy_seed       = 6'(rank + 3);
    jet.time_weighted     = 8'(serial * 13 + rank * 37);
    return jet;
  endfunction

  int event_hint = 0;

  // Map a lane cycle to the event whose mask is due, from three words after its release point
  localparam int MASK_AFTER_CAPTURE = RX_IO + RX_PIPE_WORDS + 3;

  function automatic int event_now(int cycle);
    while (event_hint + 1 < events && event_capture[event_hint + 1] + MASK_AFTER_CAPTURE <= cycle) event_hint++;
    if (event_capture[event_hint] + MASK_AFTER_CAPTURE > cycle
        || event_capture[event_hint] + MASK_AFTER_CAPTURE + FRAME_WORDS <= cycle)
      return -1;
    return event_hint;
  endfunction

  always @(posedge clk_proc) begin
    int       index;
    longint   margin;
    pending_t entry;
    proc_cycle++;
    last_proc_edge_ps = proc_edge_ps;
    proc_edge_ps = $time;

    // reset the processing domain from the action
    rst_proc <= $time < rst_proc_until_ps || lane_cycle < 40;

    // phase counter advances by one modulo 45 and never jumps while locked
    if (phase_locked && last_phase >= 0 && event_phase != (last_phase + 1) % PROC_CYCLES_PER_EVENT)
      fail("phase", $sformatf("event_phase %0d follows %0d", event_phase, last_phase));
    last_phase = phase_locked ? int'(event_phase) : -1;
    if (mask_valid != (phase_locked && event_phase == 0))
      fail("phase", "mask_valid is not the phase 0 cycle");

    // slots of the coming event
    if (slot_valid) begin
      slot_cycle[slot_index] = proc_cycle - 1;
      for (int lane = 0; lane < LANES; lane++) slot_seen[slot_index][lane] = slot_tower[lane];
      if (event_phase != 6'(PROC_CYCLES_PER_EVENT - SLOT_LEAD[slot_index]))
        fail("phase", $sformatf("slot %0d in phase %0d", slot_index, event_phase));
      index = event_now(lane_cycle) + 1;
      if (index > 0 && index < events && event_towers[index] && event_rule[index] != 3 && phase_locked)
        for (int lane = 0; lane < LANES; lane++)
          if (event_present[index] >> lane & 1 && lane_enable[lane]) begin
            margin = last_proc_edge_ps - ring_write_ps[lane][(9 * event_evn[index] + slot_index) % 16];
            if (margin < slot_margin_min) slot_margin_min = margin;
          end
    end

    // mask cycle
    if (mask_valid) begin
      margin = last_proc_edge_ps - mask_copy_ps;
      if (event_live && margin < mask_margin_min) mask_margin_min = margin;
      if (event_live && margin > mask_margin_max) mask_margin_max = margin;
      index = event_now(lane_cycle);
      if (mask_cycle >= 0 && proc_cycle - 1 - mask_cycle != PROC_CYCLES_PER_EVENT)
        fail("phase", $sformatf("mask cycles %0d apart", proc_cycle - 1 - mask_cycle));
      mask_cycle = proc_cycle - 1;
      check_mask(index);
      if (event_live && stub_enabled != 0 && index >= 0)
        pending.push_back('{index, proc_cycle + stub_latency, event_number, |lane_bad});
    end
    if (!phase_locked) mask_cycle = -1;

    // the stub is reset with the processing domain, except for the deliberate writes
    result_write <= 1'b0;
    if (rst_proc) pending.delete();
    if (write_in_reset != 0 && rst_proc && pending.size() == 0) begin
      stub_write(event_now(lane_cycle) - 1, 1'b0);
      write_in_reset = 0;
    end else if (write_after_reset != 0 && rst_proc_last && !rst_proc) begin
      stub_write(event_now(lane_cycle) - 1, 1'b1);
      write_after_reset = 0;
    end else if (pending.size() > 0 && pending[0].cycle == proc_cycle) begin
      entry = pending.pop_front();
      stub_write(entry.event_index, 1'b1);
    end
    rst_proc_last = rst_proc;
  end

  task automatic stub_write(int index, bit accepted);
    frame_status_t status;
    if (index < 0 || index >= events) return;
    write_sequence++;
    status = '{input_error: event_bad_any[index] != 0, no_result: 1'b0, bank: 1'b1, reserved: 1'b0};
    result_write        <= 1'b1;
    result_event_number <= 12'(event_evn[index]);
    result_status       <= status;
    for (int rank = 0; rank < SEEDS; rank++) begin
      result_jets[rank] <= stub_jet(write_sequence, rank);
      if (accepted) result_record[index][rank] = stub_jet(write_sequence, rank);
    end
    if (accepted) begin
      result_valid[index]  = 1'b1;
      status_record[index] = status;
    end
  endtask

  task automatic check_mask(int index);
    int rule;
    if (index < 0) return;
    rule = event_rule[index];
    if (event_live) live_events++;
    if (rule == 3) return;
    if (rule == 4) rule = 2;
    if (rule == 1 && !event_live) fail("live", $sformatf("event %0d is not live", index));
    if (rule == 0 && event_live) fail("live", $sformatf("event %0d is live", index));
    if (!event_live) return;
    masks_checked++;
    if (event_number != 12'(event_evn[index]))
      fail("mask", $sformatf("event %0d number %03x, expected %03x", index, event_number, event_evn[index]));
    if (lane_good != (LANES'(event_good[index]) & lane_enable))
      fail("mask", $sformatf("event %0d lane_good %08x, expected %08x", index, lane_good,
                             LANES'(event_good[index]) & lane_enable));
    if (lane_bad != (~LANES'(event_good[index]) & lane_enable))
      fail("mask", $sformatf("event %0d lane_bad %08x", index, lane_bad));
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_cycle[slot] != proc_cycle - 1 - SLOT_LEAD[slot])
        fail("slots", $sformatf("event %0d slot %0d presented %0d cycles before the mask", index, slot,
                                proc_cycle - 1 - slot_cycle[slot]));
    if (event_towers[index])
      for (int slot = 0; slot < SLOTS; slot++)
        for (int lane = 0; lane < LANES; lane++)
          if (slot_seen[slot][lane] != 20'(towers[(index * LANES + lane) * SLOTS + slot]))
            fail("towers", $sformatf("event %0d slot %0d lane %0d tower %05x, expected %05x", index, slot, lane,
                                     slot_seen[slot][lane], towers[(index * LANES + lane) * SLOTS + slot]));
  endtask

  // Check output frames at their fixed position
  int frames_checked = 0;
  int results_seen = 0;
  int no_results_checked = 0;

  function automatic logic [15:0] crc16(logic [191:0] body);
    logic [15:0] crc = 16'hFFFF;
    for (int position = 191; position >= 0; position--)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ body[position]) ? 16'h1021 : 16'h0000);
    return crc;
  endfunction

  int next_output = -1;
  int launch_shift = 0;
  int latency_words = 0;

  // Wait one step, so that the transmit word of this edge is stored first
  always @(posedge clk_lane) begin
    int start;
    #1;
    if (next_output < 0) next_output = option("first_checked", 0);
    while (next_output < events
           && event_capture[next_output] + LATENCY_LANE_WORDS - TX_IO + launch_shift + FRAME_WORDS - 1
              <= lane_cycle - 1) begin
      start = event_capture[next_output] + LATENCY_LANE_WORDS - TX_IO + launch_shift;
      if (start + FRAME_WORDS - 1 == lane_cycle - 1 && event_rule[next_output] < 3) check_frames(next_output, start);
      next_output++;
    end
  end

  task automatic check_frames(int index, int start);
    logic [FRAME_BITS-1:0] frame;
    bit result = result_valid[index];
    frames_checked++;
    for (int lane = 0; lane < TX_LANES; lane++) begin
      for (int word = 0; word < FRAME_WORDS; word++)
        frame[FRAME_BITS - 1 - 4 * word -: 4] = tx_history[start + word][lane];
      if (frame[215 -: 8] != SYNC_MARKER) begin
        fail("output", $sformatf("event %0d lane %0d: no sync marker at line %0d", index, lane, start + TX_IO));
        continue;
      end
      if (frame[207 -: 12] != 12'(event_report[index]))
        fail("output", $sformatf("event %0d lane %0d: event number %03x", index, lane, frame[207 -: 12]));
      if (frame[15:0] != crc16(frame[207:16]))
        fail("output", $sformatf("event %0d lane %0d: bad CRC in %054x", index, lane, frame));
      if (result) begin
        logic [179:0] payload = {status_record[index][3:1], 1'b0,
                                 result_record[index][2 * lane][87:18], 18'd0,
                                 result_record[index][2 * lane + 1][87:18], 18'd0};
        if (frame[195:16] != payload)
          fail("stale", $sformatf("event %0d lane %0d: jets differ from the result written for it", index, lane));
      end else begin
        if (frame[194] != 1'b1 || frame[191:16] != '0)
          fail("stale", $sformatf("event %0d lane %0d: jets sent without a result for this event", index, lane));
        if (event_rule[index] != 2 && frame[195] != (event_bad_any[index] != 0))
          fail("output", $sformatf("event %0d lane %0d: input error %0d in a no-result frame", index, lane, frame[195]));
      end
    end
    if (result) results_seen++;
    else no_results_checked++;
  endtask

  // Run the case
  initial begin
    int handle;
    string text;
    declare("phase");
    declare("slots");
    declare("towers");
    declare("mask");
    declare("live");
    declare("lock");
    declare("output");
    declare("stale");
    declare("margins");
    declare("counters");
    declare("offsets");
    declare("release");
    if (!$value$plusargs("case=%s", folder)) $fatal(1, "no +case=<folder>");
    read_expected();
    if (!$value$plusargs("lines=%d", line_count)) $fatal(1, "no +lines=<count>");
    if (line_count > MAX_LINES) $fatal(1, "lanes.hex has more than %0d lines", MAX_LINES);
    if ($test$plusargs("hex=")) begin
      string hex_path;
      void'($value$plusargs("hex=%s", hex_path));
      $readmemh(hex_path, lines, 0, line_count - 1);
    end else $readmemh({folder, "/lanes.hex"}, lines, 0, line_count - 1);
    for (int index = 0; index < events; index++) capture_event[event_capture[index]] = index;
    lane_enable = LANES'(option("lane_enable", -1));
    lane_switches = option("lane_switches", 0) != 0;
    io_latency = 4'(RX_IO + TX_IO);
    if ($value$plusargs("io_latency=%d", latency_words)) io_latency = 4'(latency_words);
    launch_shift = RX_IO + TX_IO - int'(io_latency);
    delay_tap = 7'(option("delay_tap", 9));
    scan_mode = option("scan", 0) != 0;
    for (int lane = 0; lane < LANES; lane++) begin
      eye_low[lane]  = option($sformatf("eye_low_%0d", lane), 0);
      eye_high[lane] = option($sformatf("eye_high_%0d", lane), TAPS - 1);
    end
    $display("tb_lane_side: %s, %0d events, %0d lines, processing clock phase %0d ps, io_latency %0d",
             folder, events, line_count, proc_phase_ps, io_latency);

    repeat (8) @(posedge clk_lane);
    rst_lane <= 1'b0;

    // progress while the stimulus plays
    while (lane_cycle < line_count + RX_IO + 8) begin
      @(posedge clk_lane);
      if (lane_cycle % 20000 == 0)
        $display("tb_lane_side: line %0d of %0d, %0d masks checked, %0d frames checked, %0d errors",
                 lane_cycle - RX_IO, line_count, masks_checked, frames_checked, errors_printed);
    end
    finish_checks();
  end

  always @(posedge clk_lane) begin
    if (measure_done != measure_done_last) begin
      measure_done_seen++;
      if (option("check_offsets", 1) != 0)
        for (int lane = 0; lane < LANES; lane++)
          if (lane_enable[lane] && measured_offset[lane] != 6'(offset_expect[lane]))
            fail("offsets", $sformatf("lane %0d measured offset %0d, expected %0d", lane,
                                      measured_offset[lane], offset_expect[lane]));
    end
    measure_done_last = measure_done;
    if (counter_done != counter_done_last) counter_answers++;
    counter_done_last = counter_done;
  end

  function automatic logic [15:0] gray_to_binary(logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int position = 14; position >= 0; position--) value[position] = value[position + 1] ^ gray[position];
    return value;
  endfunction

  task automatic finish_checks();
    int passed = 0;
    int failed = 0;
    logic done_before;

    // lock and unlock words against the model
    if (option("check_lock", 1) != 0)
      for (int lane = 0; lane < LANES; lane++) begin
        if (lock_seen[lane] != lock_expect[lane])
          fail("lock", $sformatf("lane %0d locked at %p, expected %p", lane, lock_seen[lane], lock_expect[lane]));
        if (unlock_seen[lane] != unlock_expect[lane])
          fail("lock", $sformatf("lane %0d unlocked at %p, expected %p", lane, unlock_seen[lane], unlock_expect[lane]));
      end

    // crossing margins, at least one processing cycle
    $display("tb_lane_side: slot write to read margin %0d ps, mask margin %0d to %0d ps",
             slot_margin_min, mask_margin_min, mask_margin_max);
    if (masks_checked > 0 && (slot_margin_min < PROC_PS - 2 || mask_margin_min < PROC_PS - 2
                              || mask_margin_max > 2 * PROC_PS + 2))
      fail("margins", "crossing margin outside one to two processing cycles");

    // counters through their status snapshot
    done_before = counter_done;
    counter_request <= ~counter_request;
    counter_requests++;
    repeat (200) @(posedge clk_lane);
    if (counter_done == done_before) fail("counters", "no counter snapshot");
    if (counter_answers != counter_requests)
      fail("counters", $sformatf("%0d counter snapshots for %0d requests", counter_answers, counter_requests));
    if (measure_done_seen != option("measure_done_count", measure_done_seen))
      fail("offsets", $sformatf("measure_done toggled %0d times", measure_done_seen));
    if (option("check_crc_counts", 1) != 0)
      for (int lane = 0; lane < LANES; lane++)
        if (crc_error_count[lane] != 8'(crc_expect[lane]))
          fail("counters", $sformatf("lane %0d CRC errors %0d, expected %0d", lane, crc_error_count[lane],
                                     crc_expect[lane]));
    if (gray_to_binary(sync_slip_count) > 16'(option("slips_allowed", 0)))
      fail("counters", $sformatf("%0d sync slips", gray_to_binary(sync_slip_count)));
    if (option("check_offsets", 1) != 0 && measure_done_seen == 0) fail("offsets", "measure_done never toggled");
    if (offset_changed != LANES'(option("offset_changed", 0)))
      fail("offsets", $sformatf("offset_changed %08x", offset_changed));
    for (int lane = 0; lane < LANES; lane++)
      if (option("scan", 0) != 0) begin
        int middle = option($sformatf("tap_%0d", lane), -1);
        if (tap[lane] != middle) fail("lock", $sformatf("lane %0d delay tap %0d, expected %0d", lane, tap[lane], middle));
      end
    if (masks_checked == 0 && option("scan", 0) == 0) fail("mask", "no event was checked");
    if (frames_checked == 0 && option("scan", 0) == 0) fail("output", "no output frame was checked");
    if (releases_checked == 0 && option("scan", 0) == 0) fail("release", "no release strobe was checked");

    $display("tb_lane_side: %0d live events, %0d masks checked, %0d frames checked (%0d with jets, %0d without)",
             live_events, masks_checked, frames_checked, results_seen, no_results_checked);
    $display("tb_lane_side: %0d lane words with crc_error_any, %0d release strobes checked", crc_flags_seen,
             releases_checked);
    $display("tb_lane_side: %0d source switches, offsets checked after %0d events", realign_words,
             offset_events_checked);
    foreach (check_names[index]) begin
      string name = check_names[index];
      if (check_fails[name] == 0) passed++;
      else failed++;
      $display("CHECK %s %s %0d", name, check_fails[name] == 0 ? "PASS" : "FAIL", check_fails[name]);
    end
    $display("TB_RESULT %0d passed, %0d failed", passed, failed);
    $finish;
  endtask

endmodule
