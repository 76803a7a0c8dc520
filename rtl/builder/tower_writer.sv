// Tower buffer write side

module tower_writer
  import trigger_pkg::*;
  import builder_pkg::*;
#(
  parameter string TABLE_INIT = ""
)(
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       clk_eth,
  input  logic                       table_write,
  input  logic                       table_bank,
  input  logic [2:0]                 table_channel,
  input  logic [3:0]                 table_code,
  input  act_t                       table_value,

  input  logic                       slot_write,
  input  logic [3:0]                 slot_index,
  input  tower_t [LANES-1:0]         slot_tower,
  input  logic                       slot_bank,
  input  logic                       slot_parity,

  output block_write_t [BLOCKS-1:0]  block_write
);

  // Hold the slot for its four write phases
  tower_t [LANES-1:0] slot;
  logic [3:0] slot_number;
  logic bank, parity;
  logic writing;
  logic [1:0] phase;

  always_ff @(posedge clk)
    if (slot_write) begin
      slot        <= slot_tower;
      slot_number <= slot_index;
      bank        <= slot_bank;
      parity      <= slot_parity;
    end

  always_ff @(posedge clk)
    if (rst) begin
      writing <= 1'b0;
      phase   <= '0;
    end else if (slot_write) begin
      writing <= 1'b1;
      phase   <= '0;
    end else if (writing) begin
      phase <= phase + 1'b1;
      if (phase == 2'd3)
        writing <= 1'b0;
    end

  // Phase order: left column low rows, left high, right low, right high
  // Converters 0 to 6 feed blocks 0 to 6 (rows b and b+9). Converter 7 feeds
  // block 7 (row 7) in the low phases and block 8 (row 8) in the high phases.
  function automatic tower_t [CONVERTERS-1:0] pick(tower_t [LANES-1:0] towers, logic [1:0] pick_phase);
    for (int converter = 0; converter < CONVERTERS - 1; converter++)
      pick[converter] = towers[2 * (converter + (pick_phase[0] ? 9 : 0)) + (pick_phase[1] ? 1 : 0)];
    pick[CONVERTERS-1] = towers[2 * (pick_phase[0] ? 8 : 7) + (pick_phase[1] ? 1 : 0)];
  endfunction

  // Select each phase's towers one cycle ahead
  // Phase 0 comes straight from the slot input, the others from the held
  // slot, so the conversion starts from a register in every phase.
  logic side, high;
  logic [4:0] phi;
  tower_t [CONVERTERS-1:0] selected;

  always_ff @(posedge clk)
    if (slot_write)
      selected <= pick(slot_tower, 2'd0);
    else if (writing)
      selected <= pick(slot, phase + 2'd1);

  assign side = phase[1];
  assign high = phase[0];
  assign phi  = side ? 5'd9 + 5'(slot_number) : 5'd8 - 5'(slot_number);

  // Convert through the tables of the event's bank
  stored_tower_t [CONVERTERS-1:0] converted;

  for (genvar converter = 0; converter < CONVERTERS; converter++) begin : converters
    input_tables #(.INIT_PREFIX(TABLE_INIT)) tables (
      .clk_eth       (clk_eth),
      .table_write   (table_write),
      .table_bank    (table_bank),
      .table_channel (table_channel),
      .table_code    (table_code),
      .table_value   (table_value),
      .bank          (bank),
      .tower         (selected[converter]),
      .act           (converted[converter].act)
    );
    assign converted[converter].energy  = tower_energy(selected[converter]);
    assign converted[converter].arrival = selected[converter][TIME_CODE_BITS-1:0];
  end

  // Register the block writes
  always_ff @(posedge clk) begin
    for (int block = 0; block < BLOCKS - 2; block++) begin
      block_write[block].enable  <= writing && !rst;
      block_write[block].address <= {parity, high, phi};
      block_write[block].data    <= converted[block];
    end
    block_write[BLOCKS-2].enable  <= writing && !rst && !high;
    block_write[BLOCKS-2].address <= {parity, 1'b0, phi};
    block_write[BLOCKS-2].data    <= converted[CONVERTERS-1];
    block_write[BLOCKS-1].enable  <= writing && !rst && high;
    block_write[BLOCKS-1].address <= {parity, 1'b0, phi};
    block_write[BLOCKS-1].data    <= converted[CONVERTERS-1];
  end

endmodule
