// Control unit against a reference copy

`timescale 1ns/1ps

module lockstep_test;

  import trigger_pkg::*;
  import control_pkg::*;

  localparam int CYCLES = 400000;

  logic clk_eth = 1'b0;
  logic rst_eth = 1'b1;
  always #4 clk_eth = !clk_eth;

  // Inputs shared by both copies
  logic reg_request = 1'b0, reg_write = 1'b0;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_write_data = '0;
  logic clock_lost_event = 1'b0, lock_lost_event = 1'b0;
  logic lane_ready = 1'b0, lane_in_reset = 1'b1, proc_ready = 1'b0, proc_in_reset = 1'b1;
  logic [LANES-1:0] lane_locked = '0, offset_changed = '0;
  logic [LANES-1:0][5:0] measured_offset = '0;
  logic [LANES-1:0][7:0] crc_error_count = '0;
  logic measure_done = 1'b0, counter_done = 1'b0, scan_done = 1'b0;
  logic [15:0] sync_slip_count = '0, no_result_count = '0;
  logic event_synced = 1'b0, event_measuring = 1'b0, spread_refused = 1'b0, scan_busy = 1'b0;
  logic swap_ack = 1'b0, score_error_toggle = 1'b0;
  logic [1:0] bank_in_use = 2'b01;
  logic window_done = 1'b0;
  logic [31:0] window_read_data = '0;
  logic [2:0] window_status = '0;

  // Outputs of each copy, gathered into one vector
  localparam int OUT_BITS = 1 + 32 + 3 + 1 + 1 + 48 + 32 + LANES + 6 * LANES + 1 + 1 + 1 + 7 + 4 + 1 + 1 + 1
                          + ETA_ROWS + 6 + 1 + 1 + 16 + 32 + 1 + 1 + 3 + 1 + 16 + 32;

  logic [OUT_BITS-1:0] current_out, reference_out;

  // Instantiate one copy with its outputs folded into a vector
  `define CONTROL_COPY(MODULE, NAME, VECTOR) \
    logic NAME``_done, NAME``_reset_lane, NAME``_reset_proc, NAME``_offsets_valid, NAME``_output_stop; \
    logic NAME``_measure, NAME``_scan, NAME``_clear, NAME``_counter, NAME``_swap, NAME``_cfg_write; \
    logic NAME``_cfg_bank, NAME``_window_request, NAME``_window_write; \
    logic [31:0] NAME``_read_data, NAME``_card_ip, NAME``_cfg_data, NAME``_window_data; \
    logic [2:0] NAME``_status, NAME``_window_units; \
    logic [47:0] NAME``_card_mac; \
    logic [LANES-1:0] NAME``_lane_enable; \
    logic [LANES-1:0][5:0] NAME``_lane_offset; \
    logic [6:0] NAME``_delay_tap; \
    logic [3:0] NAME``_io_latency; \
    logic [ETA_ROWS-1:0] NAME``_edge_rows; \
    logic [5:0] NAME``_seed_threshold; \
    logic [15:0] NAME``_cfg_address, NAME``_window_address; \
    MODULE NAME ( \
      .clk_eth, .rst_eth, .reg_request, .reg_write, .reg_address, .reg_write_data, \
      .reg_done(NAME``_done), .reg_read_data(NAME``_read_data), .reg_status(NAME``_status), \
      .geo_address(6'd5), .clk40_alive(1'b1), .clock_lost_event, .lock_lost_event, \
      .lane_pll_locked(1'b1), .proc_pll_locked(1'b1), .dividers_ready(1'b1), .divider_attempts(4'd1), \
      .sequence_state(3'd4), .lane_ready, .lane_in_reset, .proc_ready, .proc_in_reset, \
      .reset_lane_command(NAME``_reset_lane), .reset_proc_command(NAME``_reset_proc), \
      .card_mac(NAME``_card_mac), .card_ip(NAME``_card_ip), .lane_enable(NAME``_lane_enable), \
      .lane_offset(NAME``_lane_offset), .offsets_valid(NAME``_offsets_valid), \
      .output_stop(NAME``_output_stop), .measure_request(NAME``_measure), .delay_tap(NAME``_delay_tap), \
      .io_latency(NAME``_io_latency), .scan_request(NAME``_scan), .offset_clear(NAME``_clear), \
      .counter_request(NAME``_counter), .lane_locked, .measured_offset, .measure_done, .offset_changed, \
      .crc_error_count, .counter_done, .sync_slip_count, .no_result_count, .event_synced, \
      .event_measuring, .spread_refused, .scan_busy, .scan_done, .edge_rows(NAME``_edge_rows), \
      .seed_threshold(NAME``_seed_threshold), .swap_request(NAME``_swap), .swap_ack, .bank_in_use, \
      .score_error_toggle, .cfg_write(NAME``_cfg_write), .cfg_address(NAME``_cfg_address), \
      .cfg_data(NAME``_cfg_data), .cfg_bank(NAME``_cfg_bank), .window_request(NAME``_window_request), \
      .window_units(NAME``_window_units), .window_write(NAME``_window_write), \
      .window_address(NAME``_window_address), .window_write_data(NAME``_window_data), .window_done, \
      .window_read_data, .window_status); \
    assign VECTOR = {NAME``_done, NAME``_read_data, NAME``_status, NAME``_reset_lane, NAME``_reset_proc, \
                     NAME``_card_mac, NAME``_card_ip, NAME``_lane_enable, NAME``_lane_offset, \
                     NAME``_offsets_valid, NAME``_output_stop, NAME``_measure, NAME``_delay_tap, \
                     NAME``_io_latency, NAME``_scan, NAME``_clear, NAME``_counter, NAME``_edge_rows, \
                     NAME``_seed_threshold, NAME``_swap, NAME``_cfg_write, NAME``_cfg_address, \
                     NAME``_cfg_data, NAME``_cfg_bank, NAME``_window_request, NAME``_window_units, \
                     NAME``_window_write, NAME``_window_address, NAME``_window_data};

  `CONTROL_COPY(card_control, current, current_out)
  `CONTROL_COPY(card_control_reference, reference, reference_out)

  // Addresses the master picks from
  localparam int ADDRESSES = 36;
  localparam logic [ADDRESSES-1:0][15:0] ADDRESS_LIST = {
    REG_FIRMWARE_VERSION, REG_GEO_ADDRESS, REG_CARD_STATUS, REG_CARD_FLAGS, REG_CARD_COMMAND,
    REG_CARD_MAC_HIGH, REG_CARD_MAC_LOW, REG_CARD_IP, REG_LANE_ENABLE, REG_EDGE_ROWS, REG_SEED_THRESHOLD,
    REG_OFFSETS_VALID, REG_OUTPUT_STOP, REG_DELAY_TAP, REG_IO_LATENCY, REG_LANE_OFFSET + 16'd3,
    REG_BANK_STATUS, REG_BANK_VERIFY, REG_BANK_SWAP, REG_BANK_CRC, REG_BANK_REFUSAL, REG_BANK_RESTART,
    REG_LANE_LOCKED, REG_OFFSET_CHANGED, REG_LANE_STATUS, REG_NO_RESULT_COUNT, REG_MEASURED_OFFSET + 16'd7,
    REG_CRC_ERROR_COUNT + 16'd30, REG_SYNC_SLIP_COUNT, REG_SCORE_ERRORS, CFG_BUILDER_FIRST + 16'd5,
    CFG_ENGINE_FIRST + 16'd9, 16'h8004, 16'h9010, 16'hA000, 16'h0333};

  int unsigned seed = 1;
  int mismatches = 0, requests = 0, refusals = 0, waits = 0, windows = 0;
  logic [31:0] last_crc = '0;

  function automatic int unsigned draw(input int unsigned range);
    seed = seed * 32'd1664525 + 32'd1013904223;
    return (seed >> 8) % range;
  endfunction

  // Drive the live state, slowly and at random
  always @(negedge clk_eth) begin
    if (draw(200) == 0) lane_ready <= !lane_ready;
    if (draw(200) == 0) lane_in_reset <= !lane_in_reset;
    if (draw(300) == 0) proc_ready <= !proc_ready;
    if (draw(300) == 0) proc_in_reset <= !proc_in_reset;
    if (draw(500) == 0) clock_lost_event <= !clock_lost_event;
    if (draw(50) == 0) lane_locked <= {draw(65536), draw(65536)};
    if (draw(50) == 0) measured_offset[draw(LANES)] <= 6'(draw(64));
    if (draw(50) == 0) crc_error_count[draw(LANES)] <= 8'(draw(256));
    if (draw(100) == 0) measure_done <= !measure_done;
    if (draw(100) == 0) counter_done <= !counter_done;
    if (draw(100) == 0) scan_done <= !scan_done;
    if (draw(40) == 0) sync_slip_count <= sync_slip_count + 1'b1;
    if (draw(40) == 0) no_result_count <= no_result_count + 1'b1;
    if (draw(100) == 0) {event_synced, event_measuring, spread_refused, scan_busy} <= 4'(draw(16));
    if (draw(60) == 0) score_error_toggle <= !score_error_toggle;
    swap_ack <= draw(4) == 0 ? current_swap : swap_ack;

    // Take the selected bank into use at an event boundary, then drain the other
    if (draw(20) == 0) begin
      if (!bank_in_use[current_swap]) bank_in_use <= bank_in_use | (2'b01 << current_swap);
      else bank_in_use <= 2'b01 << current_swap;
    end
  end

  // Answer window requests after a random wait, now and then never
  int window_wait = 0;

  always @(negedge clk_eth) begin
    window_done <= 1'b0;
    if (current_window_request && !window_done) begin
      if (window_wait == 0) window_wait = draw(40) == 0 ? 70000 : 1 + draw(12);
      window_wait--;
      if (window_wait == 0) begin
        window_done <= 1'b1;
        window_read_data <= {draw(65536), draw(65536)};
        window_status <= 3'(draw(8));
      end
    end else if (!current_window_request && draw(3000) == 0) begin
      window_done <= 1'b1;
    end
  end

  // Master: one request at a time, held until done
  task automatic request(input logic write, input logic [15:0] address, input logic [31:0] data);
    reg_request <= 1'b1;
    reg_write <= write;
    reg_address <= address;
    reg_write_data <= data;
    do @(negedge clk_eth); while (!current_done);
    if (address == REG_BANK_CRC) last_crc = current_read_data;
    requests++;
    if (current_status == STATUS_REFUSED) refusals++;
    if (current_status == STATUS_IN_RESET || current_status == STATUS_NO_ANSWER) waits++;
    if (address[15]) windows++;
    reg_request <= 1'b0;
    repeat (draw(4)) @(negedge clk_eth);
  endtask

  task automatic access();
    logic [31:0] data;
    case (draw(6))
      0: data = {draw(65536), draw(65536)};
      1: data = last_crc;
      2: data = 32'(draw(64));
      3: data = 32'(1 << draw(6));
      default: data = 32'(draw(16));
    endcase
    request(draw(2) == 0, ADDRESS_LIST[draw(ADDRESSES)], data);
  endtask

  // Load, verify and swap a bank, then poke at it while it changes over
  task automatic bank_cycle();
    repeat (1 + draw(3)) request(1'b1, CFG_ENGINE_FIRST + 16'(draw(64)), {draw(65536), draw(65536)});
    request(1'b0, REG_BANK_CRC, '0);
    request(1'b1, REG_BANK_VERIFY, draw(8) == 0 ? 32'd5 : last_crc);
    request(1'b1, REG_BANK_SWAP, '0);
    repeat (draw(12)) begin
      case (draw(5))
        0: request(1'b1, REG_BANK_SWAP, '0);
        1: request(1'b1, REG_BANK_RESTART, '0);
        2: request(1'b1, REG_BANK_VERIFY, last_crc);
        3: request(1'b1, CFG_BUILDER_FIRST, 32'd7);
        default: request(1'b0, REG_BANK_STATUS, '0);
      endcase
    end
  endtask

  // Compare the outputs at every edge
  int cycle = 0;

  always @(posedge clk_eth) begin
    cycle++;
    if (current_out !== reference_out) begin
      mismatches++;
      if (mismatches <= 5)
        $display("cycle %0d: outputs differ, done %b/%b status %0d/%0d data %h/%h", cycle, current_done,
                 reference_done, current_status, reference_status, current_read_data, reference_read_data);
    end
  end

  initial begin
    if ($value$plusargs("seed=%d", seed)) $display("seed %0d", seed);
    repeat (20) @(negedge clk_eth);
    rst_eth <= 1'b0;
    fork
      forever if (draw(6) == 0) bank_cycle(); else access();
      begin
        repeat (CYCLES) @(negedge clk_eth);
        if (draw(2) == 0) rst_eth <= 1'b1;
      end
    join_any
    disable fork;
    $display("%0d cycles, %0d requests, %0d refused, %0d waited, %0d window, %0d cycles differ",
             cycle, requests, refusals, waits, windows, mismatches);
    $display("RESULT lockstep %0d errors", mismatches);
    $finish;
  end

endmodule
