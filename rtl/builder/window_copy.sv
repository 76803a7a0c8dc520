// Tower buffer copy and window cutter of one window

module window_copy
  import trigger_pkg::*;
  import builder_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  input  block_write_t [BLOCKS-1:0]          block_write,

  input  logic                               prepare_soon,
  input  seed_t                              seed,
  input  logic                               parity,
  input  logic [ETA_ROWS-1:0]                edge_rows,
  input  logic [LANES-1:0]                   lane_good,

  output act_t [WINDOW-1:0][CHANNELS-1:0]    column_act,
  output logic [WINDOW_ENERGY_BITS-1:0]      energy_window,
  output logic [TIME_SUM_BITS-1:0]           time_sum
);

  // Copy the shared inputs into local registers
  // The long nets from the shared logic end in a register. The seed list is
  // final from M-8 and the settings from slot 0, so plain registers hold
  // them when the reads are prepared. These and the control registers below
  // are marked keep, because synthesis merges the identical registers of the
  // eight copies into one that drives the whole die.
  logic prepare;
  seed_t seed_copy;
  logic parity_copy;
  logic [ETA_ROWS-1:0] edge_copy;

  (* keep *) always_ff @(posedge clk) begin
    prepare     <= prepare_soon;
    seed_copy   <= seed;
    parity_copy <= parity;
    edge_copy   <= edge_rows;
  end

  // Read state, loaded in the cycle before the mask cycle
  // Block b holds rows b and b+9. With the window starting at row rotation,
  // block b serves row b+9 exactly when b < rotation.
  logic [2:0] rotation;
  logic [BLOCKS-1:0] high_row, blocked;
  logic [4:0] read_phi;
  logic read_parity;
  logic reading;
  logic [3:0] read_column;

  always_ff @(posedge clk)
    if (prepare) begin
      rotation    <= 3'(seed_copy.eta - 4'(CORE_ETA_FIRST));
      read_phi    <= seed_copy.phi - 5'(WINDOW / 2);
      read_parity <= parity_copy;
      for (int block = 0; block < BLOCKS; block++) begin
        high_row[block] <= 4'(block) < seed_copy.eta - 4'(CORE_ETA_FIRST);
        blocked[block]  <= !seed_copy.valid
                        || edge_copy[4'(block) < seed_copy.eta - 4'(CORE_ETA_FIRST) ? block + 9 : block];
      end
    end else if (reading)
      read_phi <= read_phi + 1'b1;

  (* keep *) always_ff @(posedge clk)
    if (rst) begin
      reading     <= 1'b0;
      read_column <= '0;
    end else if (prepare) begin
      reading     <= 1'b1;
      read_column <= '0;
    end else if (reading) begin
      read_column <= read_column + 1'b1;
      if (read_column == 4'(WINDOW - 1))
        reading <= 1'b0;
    end

  // Take the lane mask in the mask cycle, the first read
  logic [LANES-1:0] good;

  (* keep *) always_ff @(posedge clk)
    if (reading && read_column == '0)
      good <= lane_good;

  // Decide in the read cycle which towers are usable
  // A tower of a bad lane, of an edge row or of a copy without a seed reads
  // as zero. The lane mask is taken in the first read, so that read uses the
  // mask input itself. The block settings and the lane mask hold through the
  // nine reads, because the next prepare comes an event period later.
  logic [BLOCKS-1:0] usable;
  logic [LANES-1:0]  read_good;
  logic              read_right;

  always_comb begin
    read_good  = read_column == '0 ? lane_good : good;
    read_right = read_phi > 5'd8;
    for (int block = 0; block < BLOCKS; block++)
      usable[block] = reading && !blocked[block]
                   && read_good[2 * (high_row[block] ? block + 9 : block) + (read_right ? 1 : 0)];
  end

  // Nine blocks, one read per column
  // A read never meets a write on one address, because the parity bit keeps
  // the events apart and every column is written before its first read, so
  // the blocks are marked to leave out the collision logic.
  //
  // An unusable tower is read from a column that is never written: the
  // writer stores columns 0 to 17 only, and the block RAMs start at zero,
  // so column 31 zeroes the energy and all five activations together. A
  // clear in the fabric register below would give each block a set/reset
  // net of its own, and those 72 small control sets beside the block RAM
  // rows are where the placement legaliser stalled (doc/floorplan.rst).
  // The read port's own synchronous reset is not used for it, because its
  // effect on the read data without the output register, and on both halves
  // of a 36-bit word, is not settled from the tools' sources and could only
  // be checked on a card.
  localparam logic [4:0] ZERO_COLUMN = 5'd31;

  if (int'(ZERO_COLUMN) < PHI_COLUMNS) begin : zero_column_check
    $error("window_copy: the zero column %0d is a written column", ZERO_COLUMN);
  end

  stored_tower_t [BLOCKS-1:0] read_data;

  for (genvar block = 0; block < BLOCKS; block++) begin : blocks
    (* no_rw_check *) stored_tower_t entries [1 << BLOCK_ADDRESS_BITS];

    // Start at zero, as the configuration loads the block, so that the
    // zero column reads as zero in four-state simulation too
    initial
      for (int entry = 0; entry < 1 << BLOCK_ADDRESS_BITS; entry++)
        entries[entry] = '0;

    always_ff @(posedge clk)
      if (block_write[block].enable)
        entries[block_write[block].address] <= block_write[block].data;

    always_ff @(posedge clk)
      read_data[block] <= entries[{read_parity, high_row[block], usable[block] ? read_phi : ZERO_COLUMN}];
  end

  // Track the column through the pipeline
  logic data_valid, data_first, held_valid, held_first;

  (* keep *) always_ff @(posedge clk)
    if (rst) begin
      data_valid <= 1'b0;
      data_first <= 1'b0;
      held_valid <= 1'b0;
      held_first <= 1'b0;
    end else begin
      data_valid <= reading;
      data_first <= reading && read_column == '0;
      held_valid <= data_valid;
      held_first <= data_first;
    end

  // Hold the block outputs
  // The block RAM output without its own register is slow (5 ns), so it goes
  // straight into a fabric register, a plain one with no set/reset.
  stored_tower_t [BLOCKS-1:0] held;

  always_ff @(posedge clk)
    held <= read_data;

  // Rotate the blocks into row order and register the column
  act_t [BLOCKS-1:0][CHANNELS-1:0] by_block, turned_one, turned_two, by_row;

  always_comb begin
    for (int block = 0; block < BLOCKS; block++)
      by_block[block] = held[block].act;
    for (int row = 0; row < WINDOW; row++)
      turned_one[row] = rotation[0] ? by_block[(row + 1) % BLOCKS] : by_block[row];
    for (int row = 0; row < WINDOW; row++)
      turned_two[row] = rotation[1] ? turned_one[(row + 2) % BLOCKS] : turned_one[row];
    for (int row = 0; row < WINDOW; row++)
      by_row[row] = rotation[2] ? turned_two[(row + 4) % BLOCKS] : turned_two[row];
  end

  always_ff @(posedge clk)
    column_act <= by_row;

  // Sum the column energies over the window
  // Add three rows at a time, then the three sums. A wider sum becomes a
  // chain of full adders in LUTs, too slow for one cycle.
  logic [2:0][7:0] three_rows;
  logic [9:0] column_energy;
  logic rows_first, rows_valid, column_first, column_valid;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 3; group++)
      three_rows[group] <= 8'(held[3 * group].energy) + 8'(held[3 * group + 1].energy)
                         + 8'(held[3 * group + 2].energy);
    column_energy <= 10'(three_rows[0]) + 10'(three_rows[1]) + 10'(three_rows[2]);
  end

  (* keep *) always_ff @(posedge clk) begin
    rows_first   <= held_first;
    rows_valid   <= held_valid && !rst;
    column_first <= rows_first;
    column_valid <= rows_valid && !rst;
  end

  always_ff @(posedge clk)
    if (column_valid)
      energy_window <= (column_first ? '0 : energy_window) + WINDOW_ENERGY_BITS'(column_energy);

  // Weight each time code by its tower energy
  // The product is built from shifted copies of the energy, because a
  // product operator maps onto a MULT18X18D and the device has too few. Code
  // bits 0 to 2 are added here and bit 3 is carried apart as a gated energy.
  // An unusable tower reads zero in both energy and code.
  logic [BLOCKS-1:0][8:0] low_product;
  energy_t [BLOCKS-1:0] high_energy;

  always_ff @(posedge clk)
    for (int block = 0; block < BLOCKS; block++) begin
      low_product[block] <= (held[block].arrival[0] ? 9'(held[block].energy) : 9'd0)
                          + (held[block].arrival[1] ? 9'(held[block].energy) << 1 : 9'd0)
                          + (held[block].arrival[2] ? 9'(held[block].energy) << 2 : 9'd0);
      high_energy[block] <= held[block].arrival[3] ? held[block].energy : '0;
    end

  // Sum the column in groups of three, then the three group sums
  logic [2:0][10:0] low_group;
  logic [2:0][7:0] high_group;
  logic [11:0] column_low;
  logic [9:0] column_high;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 3; group++) begin
      low_group[group]  <= 11'(low_product[3 * group]) + 11'(low_product[3 * group + 1])
                         + 11'(low_product[3 * group + 2]);
      high_group[group] <= 8'(high_energy[3 * group]) + 8'(high_energy[3 * group + 1])
                         + 8'(high_energy[3 * group + 2]);
    end
    column_low  <= 12'(low_group[0]) + 12'(low_group[1]) + 12'(low_group[2]);
    column_high <= 10'(high_group[0]) + 10'(high_group[1]) + 10'(high_group[2]);
  end

  // Accumulate the time sum, one cycle behind the window energy
  logic sum_first, sum_valid;

  (* keep *) always_ff @(posedge clk) begin
    sum_first <= column_first;
    sum_valid <= column_valid && !rst;
  end

  always_ff @(posedge clk)
    if (sum_valid)
      time_sum <= (sum_first ? '0 : time_sum) + TIME_SUM_BITS'(column_low)
                + TIME_SUM_BITS'({column_high, 3'b000});

endmodule
