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
  // The word is copied beside held first, so that the compare and the load
  // enable stay local when the word comes from across the device.
  logic [WIDTH-1:0] word_copy = '0;

  always_ff @(posedge clk_eth)
    word_copy <= word;

  always_ff @(posedge clk_eth)
    if (!rst_eth && request == acknowledge_eth && word_copy != held) begin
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
