// Domain heartbeat

module domain_heartbeat #(
  parameter int GRACE_CYCLES = 32,
  parameter int QUIET_CYCLES = 16
)(
  input  logic clk_domain,
  input  logic rst_domain,
  input  logic clk_eth,
  input  logic rst_eth,
  input  logic held,
  output logic ready,
  output logic in_reset,
  output logic no_answer
);

  // Count in the domain while it runs out of reset
  logic [1:0] beat = '0;

  always_ff @(posedge clk_domain)
    if (rst_domain)
      beat <= '0;
    else
      beat <= beat + 1'b1;

  logic beat_eth, beat_last;

  signal_sync beat_sync (.clk(clk_eth), .in(beat[1]), .out(beat_eth));

  // The domain counts as in reset from the hold until its first beat after
  // the release, and as not answering when the beat stops
  logic [5:0] quiet;
  logic seen;

  always_ff @(posedge clk_eth)
    if (rst_eth || held) begin
      beat_last <= beat_eth;
      quiet <= '0;
      seen <= 1'b0;
    end else begin
      beat_last <= beat_eth;
      if (beat_eth != beat_last) begin
        quiet <= '0;
        seen <= 1'b1;
      end else if (quiet != '1)
        quiet <= quiet + 1'b1;
    end

  // The flags are registered, so that the reset request and the counters
  // reach the register windows from a flip-flop. They follow the hold and
  // the beat one clk_eth cycle late; the domain's own reset comes later
  // still, through its synchronizer.
  always_ff @(posedge clk_eth)
    if (rst_eth) begin
      ready    <= 1'b0;
      in_reset <= 1'b1;
    end else begin
      ready    <= !held && seen && quiet < 6'(QUIET_CYCLES);
      in_reset <= held || (!seen && quiet < 6'(GRACE_CYCLES));
    end

  assign no_answer = !ready && !in_reset;

endmodule
