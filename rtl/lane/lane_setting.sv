// Settled register setting

module lane_setting #(
  parameter int WIDTH = 1
)(
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] synced;
  logic [WIDTH-1:0] last    = '0;
  logic             same    = 1'b0;
  logic [WIDTH-1:0] settled = '0;

  lane_sync_bits #(.WIDTH(WIDTH)) sync (.clk, .d, .q(synced));

  // Take a new value only once it reads the same in two cycles running. The
  // bits of one register write pass their own synchronizers and can arrive a
  // cycle apart, and writes come at least four clk_eth cycles apart, so a
  // mix of the old and the new value never gets through. The compare is
  // registered before it enables the wide setting, a word later.
  always_ff @(posedge clk) begin
    last <= synced;
    same <= synced == last;
    if (same) settled <= last;
  end

  assign q = settled;

endmodule
