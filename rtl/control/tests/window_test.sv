// Window time-out followed by the next request
`timescale 1ns/1ps
module window_test;
  import trigger_pkg::*;
  import control_pkg::*;

  // Bus time-out of the Ethernet unit
  localparam int TIMEOUT = 65536;
  // The unit answers its first request this many cycles after it was raised, the others at once
  localparam int LATE = 61000;

  logic clk_eth = 0, rst_eth = 1;
  always #4 clk_eth = !clk_eth;

  logic reg_request = 0, reg_write = 0, reg_done;
  logic [15:0] reg_address = 0;
  logic [31:0] reg_write_data = 0, reg_read_data;
  logic [2:0] reg_status;
  logic window_request, window_write, window_done = 0;
  logic [15:0] window_address;
  logic [31:0] window_write_data, window_read_data = 0;
  logic [2:0] window_status = 0;
  logic [5:0] seed_threshold;

  card_control control (
    .clk_eth, .rst_eth,
    .reg_request, .reg_write, .reg_address, .reg_write_data, .reg_done, .reg_read_data, .reg_status,
    .geo_address(6'd3), .clk40_alive(1'b1), .clock_lost_event(1'b0), .lock_lost_event(1'b0),
    .lane_pll_locked(1'b1), .proc_pll_locked(1'b1), .dividers_ready(1'b1), .divider_attempts(4'd0),
    .sequence_state(3'd4), .lane_ready(1'b1), .lane_in_reset(1'b0), .proc_ready(1'b1), .proc_in_reset(1'b0),
    .reset_lane_command(), .reset_proc_command(), .card_mac(), .card_ip(),
    .lane_enable(), .lane_offset(), .offsets_valid(), .output_stop(), .measure_request(), .delay_tap(),
    .io_latency(), .scan_request(), .offset_clear(), .counter_request(),
    .lane_locked('0), .measured_offset('0), .measure_done(1'b0), .offset_changed('0),
    .crc_error_count('0), .counter_done(1'b0), .sync_slip_count(16'h0), .no_result_count(16'h0),
    .event_synced(1'b1), .event_measuring(1'b0), .spread_refused(1'b0), .scan_busy(1'b0), .scan_done(1'b0),
    .edge_rows(), .seed_threshold, .swap_request(), .swap_ack(1'b0), .bank_in_use(2'b01),
    .score_error_toggle(1'b0),
    .cfg_write(), .cfg_address(), .cfg_data(), .cfg_bank(),
    .window_request, .window_write, .window_address, .window_write_data,
    .window_done, .window_read_data, .window_status
  );

  // Slow unit: answers its first request LATE cycles after it rose, even when it was dropped
  int request_age = 0;
  int answers = 0;
  logic busy = 0;
  always_ff @(posedge clk_eth) begin
    window_done <= 0;
    if (answers == 0 && (busy || window_request)) begin
      busy <= 1;
      request_age <= request_age + 1;
      if (request_age == LATE) begin
        window_done <= 1;
        window_read_data <= 32'hDEAD_BEEF;
        window_status <= 3'd0;
        answers <= 1;
        busy <= 0;
      end
    end else if (answers > 0 && window_request && !window_done) begin
      window_done <= 1;
      window_read_data <= 32'h0000_8403;
      window_status <= 3'd0;
      answers <= answers + 1;
    end
  end

  // One access as eth_handler's ACCESS_BUS state makes it
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [2:0] status, output logic [31:0] read_data);
    int watchdog = 0;
    @(posedge clk_eth);
    reg_request <= 1; reg_write <= write; reg_address <= address; reg_write_data <= data;
    forever begin
      @(posedge clk_eth);
      if (reg_request && reg_done) begin
        status = reg_status; read_data = reg_read_data; break;
      end
      if (watchdog == TIMEOUT) begin
        status = 3'd4; read_data = 0; break;
      end
      watchdog++;
    end
    reg_request <= 0;
    @(posedge clk_eth);
  endtask

  logic [2:0] status;
  logic [31:0] data;
  int errors = 0;
  initial begin
    repeat (5) @(posedge clk_eth);
    rst_eth <= 0;
    repeat (5) @(posedge clk_eth);

    $display("step 1: read 0x8403 (spy status), unit slow");
    access(0, 16'h8403, 0, status, data);
    $display("  status %0d data 0x%08x after %0d cycles", status, data, request_age);
    if (status != 4 || request_age >= TIMEOUT - 2) begin $display("  expected status 4 from the control unit"); errors++; end

    $display("step 2: write SEED_THRESHOLD = 20 while the unit still works on the first request");
    access(1, 16'h0012, 32'd20, status, data);
    $display("  status %0d data 0x%08x, seed_threshold now %0d", status, data, seed_threshold);
    if (status != 0 || data == 32'hDEAD_BEEF || seed_threshold != 20) begin
      $display("  FAULT: the write did not get its own reply or did not take effect");
      errors++;
    end

    $display("step 3: window read before the late answer");
    access(0, 16'h8403, 0, status, data);
    $display("  status %0d", status);
    if (status != 4) begin $display("  expected status 4 at once"); errors++; end

    $display("step 4: window read after the late answer");
    wait (answers == 1);
    repeat (3) @(posedge clk_eth);
    access(0, 16'h8403, 0, status, data);
    $display("  status %0d data 0x%08x", status, data);
    if (status != 0 || data != 32'h0000_8403) begin $display("  expected the unit's own answer"); errors++; end

    $display("RESULT timeout %0d errors", errors);
    $finish;
  end
endmodule
