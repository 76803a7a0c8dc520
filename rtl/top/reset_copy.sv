// Reset copy

module reset_copy (
  input  logic clk,
  input  logic reset_in,
  input  logic reset_synced,
  output logic reset_out
);

  // Assert with the request at once and release one clock after the shared
  // synchronizer, so every copy leaves reset on the same edge. The keep
  // stands on the process, because on the variable alone synthesis still
  // merges the copies into one flop that drives every unit.
  logic copy = 1'b1;

  (* keep *) always_ff @(posedge clk or posedge reset_in)
    if (reset_in)
      copy <= 1'b1;
    else
      copy <= reset_synced;

  assign reset_out = copy;

endmodule
