// Lane I/O cells

module lane_io
  import trigger_pkg::*;
(
  input  logic [LANES-1:0]                   lane_rx,
  output logic [TX_LANES-1:0]                lane_tx,

  input  logic                               eclk_left,
  input  logic                               eclk_right,
  input  logic                               clk_lane,
  input  logic                               clk_lane_right,
  input  logic                               gearing_reset,

  input  logic [LANES-1:0]                   delay_loadn,
  input  logic [LANES-1:0]                   delay_move,
  input  logic [LANES-1:0]                   delay_direction,
  output logic [LANES-1:0][WORD_BITS-1:0]    rx_word,
  input  logic [TX_LANES-1:0][WORD_BITS-1:0] tx_word
);

  localparam int LEFT_LANES = LANES / 2;
  localparam int LEFT_TX_LANES = TX_LANES / 2;

  // Receive lanes: delay, 4:1 gearing, one register on clk_lane
  // Lanes 16 to 31 are geared on the right divider, and their register on
  // clk_lane is the fixed retiming stage into the lane clock.
  for (genvar lane = 0; lane < LANES; lane++) begin : receive
    localparam bit RIGHT = lane >= LEFT_LANES;
    logic delayed;
    logic [WORD_BITS-1:0] geared;

    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) delay (
      .A         (lane_rx[lane]),
      .LOADN     (delay_loadn[lane]),
      .MOVE      (delay_move[lane]),
      .DIRECTION (delay_direction[lane]),
      .Z         (delayed),
      .CFLAG     ()
    );

    IDDRX2F gearing (
      .D       (delayed),
      .SCLK    (RIGHT ? clk_lane_right : clk_lane),
      .ECLK    (RIGHT ? eclk_right : eclk_left),
      .RST     (gearing_reset),
      .ALIGNWD (1'b0),
      .Q0      (geared[3]),
      .Q1      (geared[2]),
      .Q2      (geared[1]),
      .Q3      (geared[0])
    );

    always_ff @(posedge clk_lane)
      rx_word[lane] <= geared;
  end

  // Transmit lanes: 4:1 gearing, bit 3 of the word first
  for (genvar lane = 0; lane < TX_LANES; lane++) begin : transmit
    localparam bit RIGHT = lane >= LEFT_TX_LANES;
    logic [WORD_BITS-1:0] word;

    // Register every transmit word once on its gearing clock, so the right
    // lanes cross from clk_lane with a whole cycle and both sides keep the
    // same latency. The register is part of the transmit I/O words.
    if (RIGHT) begin : retime
      always_ff @(posedge clk_lane_right)
        word <= tx_word[lane];
    end else begin : direct
      always_ff @(posedge clk_lane)
        word <= tx_word[lane];
    end

    ODDRX2F gearing (
      .SCLK (RIGHT ? clk_lane_right : clk_lane),
      .ECLK (RIGHT ? eclk_right : eclk_left),
      .RST  (gearing_reset),
      .D0   (word[3]),
      .D1   (word[2]),
      .D2   (word[1]),
      .D3   (word[0]),
      .Q    (lane_tx[lane])
    );
  end

endmodule
