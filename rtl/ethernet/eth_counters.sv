// Event counters

module eth_counters
  import eth_pkg::*;
(
  input  logic                clk_eth,
  input  logic                rst_eth,
  input  logic [COUNTERS-1:0] increment,
  input  logic [3:0]          select,
  output logic [31:0]         value
);

  logic [31:0]         count_memory [16];
  logic [COUNTERS-1:0] pending;
  logic [3:0]          clear_index;
  logic                clearing;
  logic [3:0]          pick;
  logic                pick_valid;
  logic [3:0]          service;
  logic                service_valid;

  // Pick the lowest pending counter, in groups of four to keep the logic shallow
  logic [15:0]         pending_all;
  logic [3:0]          group_any;
  logic [3:0][1:0]     group_pick;
  logic [1:0]          group;
  logic [COUNTERS-1:0] below_any;
  logic [COUNTERS-1:0] pending_next;

  assign pending_all = 16'(pending);

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_any[g]  = pending_all[4 * g +: 4] != '0;
      group_pick[g] = pending_all[4 * g] ? 2'd0 : pending_all[4 * g + 1] ? 2'd1
                    : pending_all[4 * g + 2] ? 2'd2 : 2'd3;
    end
    group[1]   = !group_any[0] && !group_any[1];
    group[0]   = !group_any[0] && (group_any[1] || !group_any[2]);
    pick       = {group, group_pick[group]};
    pick_valid = group_any != '0;
  end

  // Keep a pending bit only while a lower one is pending too. That clears
  // the picked bit without decoding pick again. Each bit's OR is kept apart,
  // because mapped together the ORs share a prefix chain seven levels deep.
  assign below_any[0] = 1'b0;
  assign below_any[1] = pending[0];

  for (genvar i = 2; i < COUNTERS; i++) begin : below
    eth_any_set #(.WIDTH(i)) lower (.bits(pending[i-1:0]), .any(below_any[i]));
  end

  assign pending_next = pending & below_any;

  // Clear the memory after reset, then count in three steps: pick, read, and
  // write back plus one. Events are far rarer than one every three cycles per
  // counter, so a pending bit never holds two and no counter is in two steps.
  logic [3:0]  write_index;
  logic        write_valid;
  logic [31:0] read_count;
  logic        memory_write;
  logic [3:0]  memory_address;
  logic [31:0] memory_data;

  assign memory_write   = clearing || write_valid;
  assign memory_address = clearing ? clear_index : write_index;
  assign memory_data    = clearing ? '0 : read_count + 1'b1;

  always_ff @(posedge clk_eth)
    if (memory_write)
      count_memory[memory_address] <= memory_data;

  always_ff @(posedge clk_eth) begin
    read_count  <= count_memory[service];
    write_index <= service;
  end

  always_ff @(posedge clk_eth)
    if (rst_eth) begin
      pending       <= '0;
      clearing      <= 1'b1;
      clear_index   <= '0;
      service_valid <= 1'b0;
      write_valid   <= 1'b0;
    end else if (clearing) begin
      pending     <= pending | increment;
      clear_index <= clear_index + 1'b1;
      if (clear_index == 4'd15)
        clearing <= 1'b0;
    end else begin
      service       <= pick;
      service_valid <= pick_valid;
      write_valid   <= service_valid;
      pending       <= pending_next | increment;
    end

  always_ff @(posedge clk_eth)
    value <= count_memory[select];

`ifndef SYNTHESIS
  // Check the clear against pick
  always_ff @(posedge clk_eth)
    if (pending_next != (pending & ~(COUNTERS'(pick_valid) << pick)))
      $error("eth_counters: pending bits after the pick differ from pick");
`endif

endmodule
