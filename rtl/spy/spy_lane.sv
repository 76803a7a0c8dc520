// Spy memory of one lane

module spy_lane (
  input  logic        clk_lane,

  // words from the I/O cells and to the lane side
  input  logic [3:0]  io_word,
  output logic [3:0]  rx_word,

  // shared controls
  input  logic        play_select_next,
  input  logic        play_read,
  input  logic        host_shift,
  input  logic [3:0]  host_nibble,
  input  logic        write_all,
  input  logic        write_a,
  input  logic        write_b,
  input  logic [9:0]  address_a,
  input  logic [9:0]  address_b,

  // lane controls
  input  logic        selected,
  output logic [17:0] read_data
);

  // 1024 half-words of 18 bits, first bit in time at bit 17. Each port has
  // its own address and the full width, so no port order can swap halves.
  // The ports never meet on one address, and without no_rw_check Yosys builds
  // the two-port memory from flip-flops.
  (* no_rw_check *) logic [17:0] memory [1024];
  logic [17:0] data_a;
  logic [17:0] data_b;
  logic [35:0] shift = '0;

  always_ff @(posedge clk_lane) begin
    if (write_a && (write_all || selected)) memory[address_a] <= shift[35:18];
    data_a <= memory[address_a];
  end

  always_ff @(posedge clk_lane) begin
    if (write_b && (write_all || selected)) memory[address_b] <= shift[17:0];
    data_b <= memory[address_b];
  end

  // Register both outputs at once. The memory takes 5 ns from clock to
  // output, which leaves no time for logic in the same cycle.
  logic [17:0] hold_a;
  logic [17:0] hold_b;

  always_ff @(posedge clk_lane) begin
    hold_a <= data_a;
    hold_b <= data_b;
  end

  // Collect nine words, or unload a group for playback. Each lane keeps its
  // own load flag, because one flag would drive all 1152 shift bits.
  logic play_load = 1'b0;

  always_ff @(posedge clk_lane) play_load <= play_read;

  always_ff @(posedge clk_lane)
    if (play_load)
      shift <= {hold_a, hold_b};
    else
      shift <= {shift[31:0], host_shift && selected ? host_nibble : io_word};

  // Keep the select in the lane too, so that the path into the lane side
  // starts from a nearby register
  logic play_select = 1'b0;

  always_ff @(posedge clk_lane) play_select <= play_select_next;

  assign rx_word = play_select ? shift[35:32] : io_word;

  // Port B for the shared read, held a second cycle
  // The unit gates it with the lane select where it gathers the lanes. A
  // clear here would give each lane a set/reset net of its own, 32 small
  // control sets that the placement legaliser could not always place
  // (doc/floorplan.rst).
  always_ff @(posedge clk_lane)
    read_data <= hold_b;

endmodule
