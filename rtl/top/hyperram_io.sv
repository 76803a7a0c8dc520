// HyperRAM I/O cells

module hyperram_io (
  output logic       hram_ck,
  output logic       hram_cs_n,
  inout  wire        hram_rwds,
  inout  wire  [7:0] hram_dq,
  output logic       hram_reset_n,

  input  logic       clk_proc,
  input  logic       clk_hram,
  input  logic       pll_reset = 1'b0,

  // Fabric side, one clk_proc cycle before the pins
  input  logic       clock_enable,
  input  logic       select,
  input  logic       drive,
  input  logic       rwds_drive = 1'b0,
  input  logic [7:0] dq_out,
  input  logic [7:0] dq_out_fall = 8'd0,
  input  logic       rwds_out,
  output logic [7:0] dq_in_rise,
  output logic [7:0] dq_in_fall,
  output logic [1:0] rwds_in,
  input  logic       delay_load_n,
  input  logic       delay_move,
  input  logic       memory_reset_n
);

  logic [7:0] dq_pin_out;
  logic [7:0] dq_delayed;
  logic rwds_pin_out;
  logic rwds_delayed;
  logic clock_gate = 1'b0;
  logic select_out = 1'b0;
  logic drive_out = 1'b0;
  logic rwds_drive_out = 1'b0;

  // Retime the clock enable on the falling edge of clk_hram. The path from
  // clk_proc gets 7.5 ns, and the ODDRX1F on clk_hram another 5 ns.
  always_ff @(negedge clk_hram)
    clock_gate <= clock_enable;

  // Clock to the memory, 90 degrees after the data
  ODDRX1F clock_out (
    .SCLK (clk_hram),
    .RST  (1'b0),
    .D0   (clock_gate),
    .D1   (1'b0),
    .Q    (hram_ck)
  );

  // Register chip select and output enables with the data
  // These take no processing reset, because the controller ends a burst at a
  // word boundary. The PLL reset stops clk_proc, so it clears them at once
  // and keeps them clear for the first edge after the clock returns, while
  // the controller may still hold the burst that the stop cut.
  logic clock_return = 1'b1;

  always_ff @(posedge clk_proc or posedge pll_reset)
    if (pll_reset) begin
      clock_return <= 1'b1;
      select_out <= 1'b0;
      drive_out <= 1'b0;
      rwds_drive_out <= 1'b0;
    end else begin
      clock_return <= 1'b0;
      select_out <= select && !clock_return;
      drive_out <= drive && !clock_return;
      rwds_drive_out <= rwds_drive && !clock_return;
    end

  // Data bus, both edges of clk_proc
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : data
    ODDRX1F launch (
      .SCLK (clk_proc),
      .RST  (1'b0),
      .D0   (dq_out[bit_index]),
      .D1   (dq_out_fall[bit_index]),
      .Q    (dq_pin_out[bit_index])
    );

    // Delay the read data by the tap that the controller trains. A second
    // clock for the input register is not possible, because it shares the
    // IOLOGIC clock with the ODDRX1F of the same pin.
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) read_delay (
      .A         (hram_dq[bit_index]),
      .LOADN     (delay_load_n),
      .MOVE      (delay_move),
      .DIRECTION (1'b0),
      .Z         (dq_delayed[bit_index]),
      .CFLAG     ()
    );

    // The input register takes no reset, because the IOLOGIC of a pin has
    // one reset for its input and output registers.
    (* keep *)
    IDDRX1F capture (
      .D    (dq_delayed[bit_index]),
      .SCLK (clk_proc),
      .RST  (1'b0),
      .Q0   (dq_in_rise[bit_index]),
      .Q1   (dq_in_fall[bit_index])
    );

    assign hram_dq[bit_index] = drive_out ? dq_pin_out[bit_index] : 1'bz;
  end

  // Write mask out, read strobe in
  ODDRX1F mask_out (
    .SCLK (clk_proc),
    .RST  (1'b0),
    .D0   (rwds_out),
    .D1   (rwds_out),
    .Q    (rwds_pin_out)
  );

  DELAYF #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (0)
  ) strobe_delay (
    .A         (hram_rwds),
    .LOADN     (delay_load_n),
    .MOVE      (delay_move),
    .DIRECTION (1'b0),
    .Z         (rwds_delayed),
    .CFLAG     ()
  );

  (* keep *)
  IDDRX1F strobe_in (
    .D    (rwds_delayed),
    .SCLK (clk_proc),
    .RST  (1'b0),
    .Q0   (rwds_in[0]),
    .Q1   (rwds_in[1])
  );

  assign hram_rwds = rwds_drive_out ? rwds_pin_out : 1'bz;
  assign hram_cs_n = !select_out;
  assign hram_reset_n = memory_reset_n;

endmodule
