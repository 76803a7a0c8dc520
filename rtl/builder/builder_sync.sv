// Builder clock crossings

module builder_sync #(
  parameter int WIDTH = 1
)(
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  (* async_reg = "true" *) logic [WIDTH-1:0] first  = '0;
  (* async_reg = "true" *) logic [WIDTH-1:0] second = '0;

  always_ff @(posedge clk) begin
    first  <= in;
    second <= first;
  end

  assign out = second;

endmodule


module builder_word_sync #(
  parameter int WIDTH = 1
)(
  input  logic             clk_eth,
  input  logic             rst_eth,
  input  logic [WIDTH-1:0] word,
  input  logic             clk_proc,
  input  logic             apply,
  output logic [WIDTH-1:0] word_proc
);

  logic [WIDTH-1:0] held = '0, applied = '0;
  logic request = 1'b0, acknowledge = 1'b0;
  logic request_proc, acknowledge_eth;

  builder_sync request_sync (
    .clk (clk_proc),
    .in  (request),
    .out (request_proc)
  );

  builder_sync acknowledge_sync (
    .clk (clk_eth),
    .in  (acknowledge),
    .out (acknowledge_eth)
  );

  // Capture a changed word once the last one is acknowledged
  // held is read in clk_proc without a synchronizer. It changes only while
  // request and acknowledge agree, which is never while clk_proc may read it.
  // The word is copied beside held first, and the compare is registered,
  // so that the load enable is one LUT level from its registers when the
  // word comes from across the device. The compare lags held by a cycle
  // after a capture, while the request is outstanding, so it never starts a
  // second request for the same word; a word equal to held taken this way
  // only repeats the handshake.
  logic [WIDTH-1:0] word_copy = '0;
  logic             differs = 1'b0;

  always_ff @(posedge clk_eth) begin
    word_copy <= word;
    differs   <= word_copy != held;
  end

  always_ff @(posedge clk_eth)
    if (!rst_eth && request == acknowledge_eth && differs) begin
      held    <= word_copy;
      request <= !request;
    end

  // Apply the held word when the event side allows it
  always_ff @(posedge clk_proc)
    if (apply && request_proc != acknowledge) begin
      applied     <= held;
      acknowledge <= request_proc;
    end

  assign word_proc = applied;

endmodule
