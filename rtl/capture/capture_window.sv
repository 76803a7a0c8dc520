// Capture window port crossing

module capture_window
  import capture_pkg::*;
(
  input  logic        clk_eth,
  input  logic        rst_eth,
  input  logic        proc_in_reset,
  input  logic        window_request,
  input  logic        window_write,
  input  logic [11:0] window_address,
  input  logic [31:0] window_write_data,
  output logic        window_done,
  output logic [31:0] window_read_data,
  output logic [2:0]  window_status,

  input  logic        clk_proc,
  input  logic        rst_proc,
  output logic        access_start,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        answer,
  input  logic [31:0] answer_data,
  input  logic [2:0]  answer_status
);

  // Request bundle, held in clk_eth while request is high
  logic request = 1'b0;
  logic waiting = 1'b0;
  logic held_write = 1'b0;
  logic [11:0] held_address = '0;
  logic [31:0] held_write_data = '0;

  // Answer bundle, held in clk_proc while acknowledge is high
  logic acknowledge = 1'b0;
  logic [31:0] held_data = '0;
  logic [2:0] held_status = '0;

  logic request_proc, acknowledge_eth;
  logic request_seen = 1'b0;

  signal_sync request_sync (
    .clk (clk_proc),
    .in  (request),
    .out (request_proc)
  );

  signal_sync acknowledge_sync (
    .clk (clk_eth),
    .in  (acknowledge),
    .out (acknowledge_eth)
  );

  // Ethernet side: start, answer, or answer 3 while the processing domain is in reset
  always_ff @(posedge clk_eth) begin
    window_done <= 1'b0;
    if (!waiting) begin
      if (window_request && !window_done) begin
        if (proc_in_reset) begin
          window_done <= 1'b1;
          window_status <= STATUS_IN_RESET;
          window_read_data <= '0;
        end else if (!acknowledge_eth) begin
          held_write <= window_write;
          held_address <= window_address;
          held_write_data <= window_write_data;
          request <= 1'b1;
          waiting <= 1'b1;
        end
      end
    end else if (proc_in_reset) begin
      window_done <= 1'b1;
      window_status <= STATUS_IN_RESET;
      window_read_data <= '0;
      request <= 1'b0;
      waiting <= 1'b0;
    end else if (acknowledge_eth) begin
      window_done <= 1'b1;
      window_status <= held_status;
      window_read_data <= held_data;
      request <= 1'b0;
      waiting <= 1'b0;
    end
    if (rst_eth) begin
      window_done <= 1'b0;
      request <= 1'b0;
      waiting <= 1'b0;
    end
  end

  // Processing side: one access per request level
  always_ff @(posedge clk_proc) begin
    request_seen <= request_proc;
    if (answer) begin
      held_data <= answer_data;
      held_status <= answer_status;
      acknowledge <= 1'b1;
    end
    if (!request_proc)
      acknowledge <= 1'b0;
    if (rst_proc) begin
      request_seen <= 1'b0;
      acknowledge <= 1'b0;
    end
  end

  // Take the bundle into clk_proc without a synchronizer. It changes only with
  // request, at least one clk_proc cycle before request_proc rises, and stays
  // until acknowledge has been seen in clk_eth, so the copy is settled from
  // access_start on. The copy keeps the capture unit's decode out of the
  // crossing.
  always_ff @(posedge clk_proc) begin
    access_write      <= held_write;
    access_address    <= held_address;
    access_write_data <= held_write_data;
  end

  assign access_start = request_proc && !request_seen;

endmodule
