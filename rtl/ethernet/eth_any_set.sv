// Any bit set

// Kept as a module of its own, so that synthesis maps each OR flat.
(* keep_hierarchy *)
module eth_any_set #(
  parameter int WIDTH = 1
)(
  input  logic [WIDTH-1:0] bits,
  output logic             any
);

  assign any = |bits;

endmodule
