// Fallback image top level

module fallback_top
  import trigger_pkg::*;
(
  input  logic        clk40,
  input  logic [31:0] lane_rx,
  output logic [3:0]  lane_tx,
  input  logic        osc125,
  input  logic        eth_rxc,
  input  logic [3:0]  eth_rxd,
  input  logic        eth_rx_ctl,
  output logic        eth_txc,
  output logic [3:0]  eth_txd,
  output logic        eth_tx_ctl,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_reset_n,
  output logic        hram_ck,
  output logic        hram_cs_n,
  inout  wire         hram_rwds,
  inout  wire  [7:0]  hram_dq,
  output logic        hram_reset_n,
  output logic        flash_cs_n,
  inout  wire         flash_mosi,
  inout  wire         flash_miso,
  inout  wire         flash_wp_n,
  inout  wire         flash_hold_n,
  input  logic [5:0]  geo_addr,
  output logic        programn_drive,
  output logic [3:0]  led
);

  // PLL_ETH, as in the trigger image
  logic clk_eth, clk_eth_shifted, eth_locked;

  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (1),
    .CLKOP_DIV    (5),
    .CLKOP_CPHASE (4),
    .CLKOP_FPHASE (0),
    .CLKOS_DIV    (5),
    .CLKOS_CPHASE (5),
    .CLKOS_FPHASE (1),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOS_ENABLE ("ENABLED"),
    .FEEDBK_PATH  ("CLKOP")
  ) pll_eth (
    .CLKI         (osc125),
    .CLKFB        (clk_eth),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_eth),
    .CLKOS        (clk_eth_shifted),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (eth_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  logic rst_eth;

  reset_sync eth_reset (.clk(clk_eth), .reset_in(!eth_locked), .reset_out(rst_eth));

  // Control unit with the lane and processing domains absent
  logic reg_request, reg_write, reg_done;
  logic [15:0] reg_address;
  logic [31:0] reg_write_data, reg_read_data;
  logic [2:0] reg_status;
  logic [47:0] card_mac;
  logic [31:0] card_ip;
  logic window_request, window_write, window_done;
  logic [2:0] window_units;
  logic [15:0] window_address;
  logic [31:0] window_write_data, window_read_data;
  logic [2:0] window_status;

  card_control control (
    .clk_eth,
    .rst_eth,
    .reg_request,
    .reg_write,
    .reg_address,
    .reg_write_data,
    .reg_done,
    .reg_read_data,
    .reg_status,
    .geo_address        (geo_addr),
    .clk40_alive        (1'b0),
    .clock_lost_event   (1'b0),
    .lock_lost_event    (1'b0),
    .lane_pll_locked    (1'b0),
    .proc_pll_locked    (1'b0),
    .dividers_ready     (1'b0),
    .divider_attempts   (4'd0),
    .sequence_state     (3'd0),
    .lane_ready         (1'b0),
    .lane_in_reset      (1'b1),
    .proc_ready         (1'b0),
    .proc_in_reset      (1'b1),
    .reset_lane_command (),
    .reset_proc_command (),
    .card_mac,
    .card_ip,
    .lane_enable        (),
    .lane_offset        (),
    .offsets_valid      (),
    .output_stop        (),
    .measure_request    (),
    .delay_tap          (),
    .io_latency         (),
    .scan_request       (),
    .offset_clear       (),
    .counter_request    (),
    .lane_locked        ('0),
    .measured_offset    ('0),
    .measure_done       (1'b0),
    .offset_changed     ('0),
    .crc_error_count    ('0),
    .counter_done       (1'b0),
    .sync_slip_count    (16'd0),
    .no_result_count    (16'd0),
    .event_synced       (1'b0),
    .event_measuring    (1'b0),
    .spread_refused     (1'b0),
    .scan_busy          (1'b0),
    .scan_done          (1'b0),
    .edge_rows          (),
    .seed_threshold     (),
    .swap_request       (),
    .swap_ack           (1'b0),
    .bank_in_use        (2'b00),
    .score_error_toggle (1'b0),
    .cfg_write          (),
    .cfg_address        (),
    .cfg_data           (),
    .cfg_bank           (),
    .window_request,
    .window_units,
    .window_write,
    .window_address,
    .window_write_data,
    .window_done,
    .window_read_data,
    .window_status
  );

  // Register windows, only the flash unit is present
  logic [2:0] unit_request, unit_done;
  logic unit_write;
  logic [11:0] unit_address;
  logic [31:0] unit_write_data;
  logic [2:0][31:0] unit_read_data;
  logic [2:0][2:0] unit_status;

  window_select windows (
    .clk_eth,
    .rst_eth,
    .window_request,
    .window_units,
    .window_write,
    .window_address,
    .window_write_data,
    .window_done,
    .window_read_data,
    .window_status,
    .unit_request,
    .unit_write,
    .unit_address,
    .unit_write_data,
    .unit_done,
    .unit_read_data,
    .unit_status
  );

  // Answer the spy and capture windows with status 5
  always_ff @(posedge clk_eth)
    if (rst_eth)
      unit_done[1:0] <= '0;
    else
      unit_done[1:0] <= unit_request[1:0] & ~unit_done[1:0];

  assign unit_read_data[1:0] = '0;
  assign unit_status[1:0] = {2{3'd5}};

  // Flash updater and its I/O cells
  logic flash_clock, flash_select;
  logic [3:0] flash_data_out, flash_data_drive, flash_data_in;

  flash_unit #(
    .FALLBACK_IMAGE (1'b1)
  ) flash (
    .clk_eth,
    .rst_eth,
    .window_request    (unit_request[2]),
    .window_write      (unit_write),
    .window_address    (unit_address),
    .window_write_data (unit_write_data),
    .window_done       (unit_done[2]),
    .window_read_data  (unit_read_data[2]),
    .window_status     (unit_status[2]),
    .flash_clock,
    .flash_select,
    .flash_data_out,
    .flash_data_drive,
    .flash_data_in,
    .programn_drive
  );

  flash_io flash_cells (
    .flash_cs_n,
    .flash_mosi,
    .flash_miso,
    .flash_wp_n,
    .flash_hold_n,
    .clock         (flash_clock),
    .clock_release (1'b0),
    .select        (flash_select),
    .data_out      (flash_data_out),
    .data_drive    (flash_data_drive),
    .data_in       (flash_data_in)
  );

  // Ethernet control unit and its I/O cells
  logic [3:0] rx_data_rise, rx_data_fall, tx_data_rise, tx_data_fall;
  logic rx_ctl_rise, rx_ctl_fall, tx_ctl_rise, tx_ctl_fall;
  logic mdc, mdio_out, mdio_drive, mdio_in, phy_reset_n, session_active;

  ethernet_io ethernet_cells (
    .eth_rxc,
    .eth_rxd,
    .eth_rx_ctl,
    .eth_txc,
    .eth_txd,
    .eth_tx_ctl,
    .eth_mdc,
    .eth_mdio,
    .eth_reset_n,
    .clk_eth,
    .clk_eth_shifted,
    .rst_eth,
    .rx_data_rise,
    .rx_data_fall,
    .rx_ctl_rise,
    .rx_ctl_fall,
    .tx_data_rise,
    .tx_data_fall,
    .tx_ctl_rise,
    .tx_ctl_fall,
    .mdc,
    .mdio_out,
    .mdio_drive,
    .mdio_in,
    .phy_reset_n
  );

  eth_control ethernet (
    .eth_rxc,
    .rx_data_rise,
    .rx_data_fall,
    .rx_ctl_rise,
    .rx_ctl_fall,
    .clk_eth,
    .rst_eth,
    .tx_data_rise,
    .tx_data_fall,
    .tx_ctl_rise,
    .tx_ctl_fall,
    .mdc,
    .mdio_out,
    .mdio_drive,
    .mdio_in,
    .phy_reset_n,
    .card_mac,
    .card_ip,
    .reg_request,
    .reg_write,
    .reg_address,
    .reg_write_data,
    .reg_done,
    .reg_read_data,
    .reg_status,
    .session_active
  );

  // Pins of the units that this image leaves out
  // The output lanes stay at a constant level so the receiving cards see no
  // frames, and the HyperRAM rests deselected with its bus released.
  assign lane_tx = '0;
  assign hram_ck = 1'b0;
  assign hram_cs_n = 1'b1;
  assign hram_reset_n = 1'b1;

  // Yosys turns a port that is only ever released into an output, which the
  // frozen plan rejects, so synthesis gets explicit bidirectional cells.
`ifdef SYNTHESIS
  BB rwds_cell (.I(1'b0), .T(1'b1), .O(), .B(hram_rwds));

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : dq_cells
    BB dq_cell (.I(1'b0), .T(1'b1), .O(), .B(hram_dq[bit_index]));
  end
`else
  assign hram_rwds = 1'bz;
  assign hram_dq = 'z;
`endif

  // Status LEDs: session open, and a blink four times faster than the trigger image's
  logic [24:0] blink;
  logic session_led;

  signal_sync session_sync (.clk(clk_eth), .in(session_active), .out(session_led));

  always_ff @(posedge clk_eth)
    if (rst_eth)
      blink <= '0;
    else
      blink <= blink + 1'b1;

  always_ff @(posedge clk_eth)
    led <= {2'b00, session_led, blink[24] && !rst_eth};

endmodule
