// Request toggles across an Ethernet reset
`timescale 1ns/1ps
module toggle_test;
  import trigger_pkg::*;
  import control_pkg::*;

  // Bus time-out of the master, short here; the fault does not depend on its length
  localparam int TIMEOUT = 100;
  // The unit answers the first request this many cycles after it was raised
  localparam int LATE = 150;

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
    .io_latency(), .scan_request(), .offset_clear(), .counter_request(counter_request),
    .lane_locked('0), .measured_offset('0), .measure_done(1'b0), .offset_changed('0),
    .crc_error_count('0), .counter_done(counter_done), .sync_slip_count(16'h0), .no_result_count(16'h0),
    .event_synced(1'b1), .event_measuring(1'b0), .spread_refused(1'b0), .scan_busy(1'b0), .scan_done(1'b0),
    .edge_rows(), .seed_threshold, .swap_request(), .swap_ack(1'b0), .bank_in_use(2'b01),
    .score_error_toggle(1'b0),
    .cfg_write(), .cfg_address(), .cfg_data(), .cfg_bank(),
    .window_request, .window_write, .window_address, .window_write_data,
    .window_done, .window_read_data, .window_status
  );

  // Lane side stand-in: every request edge toggles the done flag 20 cycles later, which no reset touches
  logic counter_request, counter_done = 0, request_seen = 0;
  // The lane domain is held in reset with rst_eth and drops the request edges meanwhile
  always @(posedge clk_eth) if (rst_eth) request_seen <= counter_request;
  else if (counter_request != request_seen) begin
    request_seen <= counter_request;
    repeat (20) @(posedge clk_eth);
    counter_done <= !counter_done;
  end
  always_ff @(posedge clk_eth) window_done <= window_request && !window_done;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [2:0] status, output logic [31:0] read_data);
    @(posedge clk_eth);
    reg_request <= 1; reg_write <= write; reg_address <= address; reg_write_data <= data;
    do @(posedge clk_eth); while (!(reg_request && reg_done));
    status = reg_status; read_data = reg_read_data;
    reg_request <= 0;
    @(posedge clk_eth);
  endtask

  logic [2:0] status;
  logic [31:0] data;
  int errors = 0;
  task automatic pending(input string when, input bit expected);
    access(0, 16'h0082, 0, status, data);
    $display("  %s: snapshot pending %0d (expected %0d)", when, data[5], expected);
    if (data[5] != expected) errors++;
  endtask

  initial begin
    repeat (5) @(posedge clk_eth);
    rst_eth <= 0;
    repeat (5) @(posedge clk_eth);
    $display("step 1: snapshot command, wait for it");
    access(1, 16'h0004, 32'h20, status, data);
    repeat (40) @(posedge clk_eth);
    pending("after the snapshot", 0);
    $display("step 2: Ethernet domain reset, lane side keeps its done toggle");
    rst_eth <= 1; repeat (8) @(posedge clk_eth); rst_eth <= 0; repeat (5) @(posedge clk_eth);
    pending("after the reset, nothing requested", 0);
    $display("step 3: snapshot command");
    access(1, 16'h0004, 32'h20, status, data);
    pending("at once, before the lane side took it", 1);
    repeat (40) @(posedge clk_eth);
    pending("after the snapshot was taken", 0);
    $display("RESULT toggles %0d errors", errors);
    $finish;
  end
endmodule
