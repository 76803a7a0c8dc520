// Ethernet control unit

module eth_control
  import eth_pkg::*;
#(
  parameter int         PHY_RESET_CYCLES   = 1_250_000,
  parameter int         PHY_SETUP_CYCLES   = 12_500_000,
  parameter logic [4:0] PHY_ADDRESS        = 5'd0,
  parameter int         MDC_HALF_PERIOD    = 32,
  parameter int         BUS_TIMEOUT_CYCLES = 65536
)(
  // RGMII receive, eth_rxc
  input  logic        eth_rxc,
  input  logic [3:0]  rx_data_rise,
  input  logic [3:0]  rx_data_fall,
  input  logic        rx_ctl_rise,
  input  logic        rx_ctl_fall,

  // RGMII transmit, clk_eth
  input  logic        clk_eth,
  input  logic        rst_eth,
  output logic [3:0]  tx_data_rise,
  output logic [3:0]  tx_data_fall,
  output logic        tx_ctl_rise,
  output logic        tx_ctl_fall,

  // PHY management
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_drive,
  input  logic        mdio_in,
  output logic        phy_reset_n,

  // Card addresses
  input  logic [47:0] card_mac,
  input  logic [31:0] card_ip,

  // Register bus
  output logic        reg_request,
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_done,
  input  logic [31:0] reg_read_data,
  input  logic [2:0]  reg_status,

  output logic        session_active
);

  // Receive domain reset
  wire rst_rx;

  eth_reset_sync rx_reset (
    .clk       (eth_rxc),
    .reset_in  (rst_eth),
    .reset_out (rst_rx)
  );

  // Receive side
  logic                       rx_write;
  logic [SLOT_BITS+1:0]       rx_write_address;
  logic [7:0]                 rx_write_data;
  logic [2:0]                 commit_gray, release_gray;
  logic [RX_SLOTS-1:0][SLOT_BITS-1:0] frame_length;
  logic [3:0]                 rx_toggle, rx_toggle_sync;
  logic [3:0]                 rx_toggle_seen = '0;
  logic [2:0]                 commit_arrived;
  logic [2:0]                 commit_counted = '0;

  // Receive clock stop monitor
  // Flag eth_rxc as stopped after 64 clk_eth cycles without a change of its
  // toggle. Even a 2.5 MHz RXC changes it every 50 cycles, so no RGMII rate is
  // taken for a stop, and a stop is flagged within 67 cycles (0.54 us).
  localparam int STOP_CYCLES = 64;

  logic       rxc_toggle, rxc_toggle_sync;
  logic       rxc_toggle_seen = 1'b0;
  logic [5:0] quiet_cycles = '0;
  logic       rx_clock_stopped = 1'b0;

  eth_sync rxc_toggle_bit (
    .clk (clk_eth),
    .in  (rxc_toggle),
    .out (rxc_toggle_sync)
  );

  always_ff @(posedge clk_eth) begin
    rxc_toggle_seen <= rxc_toggle_sync;
    if (rxc_toggle_sync != rxc_toggle_seen) begin
      quiet_cycles     <= '0;
      rx_clock_stopped <= 1'b0;
    end else if (quiet_cycles == 6'(STOP_CYCLES - 1)) begin
      rx_clock_stopped <= 1'b1;
    end else begin
      quiet_cycles <= quiet_cycles + 1'b1;
    end
  end

  // Receive clock speed monitor
  // At 125 MHz the toggle changes at most 3 cycles apart, at 25 MHz and
  // 2.5 MHz at least 4 apart. Four slow changes in a row flag eth_rxc as
  // slow and sixteen fast ones clear the flag, so a single gap from a short
  // stop changes nothing. A stop clears both runs.
  localparam int SLOW_CHANGES = 4;
  localparam int FAST_CHANGES = 16;

  logic [1:0] slow_changes = '0;
  logic [3:0] fast_changes = '0;
  logic       rx_clock_slow = 1'b0;

  always_ff @(posedge clk_eth)
    if (rxc_toggle_sync != rxc_toggle_seen) begin
      if (rx_clock_stopped) begin
        slow_changes <= '0;
        fast_changes <= '0;
      end else if (quiet_cycles >= 6'd3) begin
        fast_changes <= '0;
        if (slow_changes == 2'(SLOW_CHANGES - 1))
          rx_clock_slow <= 1'b1;
        else
          slow_changes <= slow_changes + 1'b1;
      end else begin
        slow_changes <= '0;
        if (fast_changes == 4'(FAST_CHANGES - 1))
          rx_clock_slow <= 1'b0;
        else
          fast_changes <= fast_changes + 1'b1;
      end
    end

  eth_rx receiver (
    .eth_rxc         (eth_rxc),
    .rst_rx          (rst_rx),
    .rx_data_rise    (rx_data_rise),
    .rx_data_fall    (rx_data_fall),
    .rx_ctl_rise     (rx_ctl_rise),
    .rx_ctl_fall     (rx_ctl_fall),
    .clock_toggle    (rxc_toggle),
    .clock_stopped   (rx_clock_stopped),
    .clock_slow      (rx_clock_slow),
    .buffer_write    (rx_write),
    .buffer_address  (rx_write_address),
    .buffer_data     (rx_write_data),
    .commit_gray     (commit_gray),
    .release_gray    (release_gray),
    .frame_length    (frame_length),
    .toggle_fcs      (rx_toggle[0]),
    .toggle_length   (rx_toggle[1]),
    .toggle_code     (rx_toggle[2]),
    .toggle_overflow (rx_toggle[3])
  );

  // Receive buffer, four slots, written in eth_rxc and read in clk_eth
  logic [SLOT_BITS+1:0] rx_read_address;
  logic [7:0]           rx_read_data;

  eth_buffer #(.ADDRESS_BITS(SLOT_BITS + 2)) rx_buffer (
    .write_clk     (eth_rxc),
    .write_enable  (rx_write),
    .write_address (rx_write_address),
    .write_data    (rx_write_data),
    .read_clk      (clk_eth),
    .read_address  (rx_read_address),
    .read_data     (rx_read_data)
  );

  // Transmit buffer, stored reply in slot 0 and other replies in slot 1
  logic                 tx_write;
  logic [SLOT_BITS:0]   tx_write_address;
  logic [7:0]           tx_write_data;
  logic [SLOT_BITS:0]   tx_read_address;
  logic [7:0]           tx_read_data;

  eth_buffer #(.ADDRESS_BITS(SLOT_BITS + 1)) tx_buffer (
    .write_clk     (clk_eth),
    .write_enable  (tx_write),
    .write_address (tx_write_address),
    .write_data    (tx_write_data),
    .read_clk      (clk_eth),
    .read_address  (tx_read_address),
    .read_data     (tx_read_data)
  );

  // Transmitter
  logic                 tx_start, tx_start_slot, tx_busy, tx_frame_sent;
  logic [SLOT_BITS-1:0] tx_start_length;

  eth_tx transmitter (
    .clk_eth      (clk_eth),
    .rst_eth      (rst_eth),
    .start        (tx_start),
    .start_slot   (tx_start_slot),
    .start_length (tx_start_length),
    .busy         (tx_busy),
    .frame_sent   (tx_frame_sent),
    .read_address (tx_read_address),
    .read_data    (tx_read_data),
    .tx_data_rise (tx_data_rise),
    .tx_data_fall (tx_data_fall),
    .tx_ctl_rise  (tx_ctl_rise),
    .tx_ctl_fall  (tx_ctl_fall)
  );

  // PHY management
  logic        mdio_start, mdio_write, mdio_done;
  logic [4:0]  mdio_phy, mdio_register;
  logic [15:0] mdio_write_data, mdio_read_data;
  logic        phy_setup_done;

  eth_mdio #(
    .HALF_PERIOD      (MDC_HALF_PERIOD),
    .PHY_RESET_CYCLES (PHY_RESET_CYCLES),
    .PHY_SETUP_CYCLES (PHY_SETUP_CYCLES),
    .PHY_ADDRESS      (PHY_ADDRESS)
  ) management (
    .clk_eth          (clk_eth),
    .rst_eth          (rst_eth),
    .start            (mdio_start),
    .write            (mdio_write),
    .phy_address      (mdio_phy),
    .register_address (mdio_register),
    .write_data       (mdio_write_data),
    .done             (mdio_done),
    .read_data        (mdio_read_data),
    .setup_done       (phy_setup_done),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_drive       (mdio_drive),
    .mdio_in          (mdio_in),
    .phy_reset_n      (phy_reset_n)
  );

  // Counters, receive events arrive as toggles and frames as commit steps
  logic [COUNTERS-1:0] handler_event, count_increment;
  logic [3:0]          counter_select;
  logic [31:0]         counter_value;

  eth_sync #(.WIDTH(4)) rx_event_sync (
    .clk (clk_eth),
    .in  (rx_toggle),
    .out (rx_toggle_sync)
  );

  // Follow the toggles and the commit pointer through every reset, because
  // the receive side keeps them and a change seen late must not count twice
  always_ff @(posedge clk_eth) begin
    rx_toggle_seen <= rx_toggle_sync;
    commit_counted <= commit_arrived;
  end

  always_comb begin
    count_increment = handler_event;
    count_increment[COUNT_RX_FRAMES]   = commit_arrived != commit_counted;
    count_increment[COUNT_RX_FCS]      = rx_toggle_sync[0] != rx_toggle_seen[0];
    count_increment[COUNT_RX_LENGTH]   = rx_toggle_sync[1] != rx_toggle_seen[1];
    count_increment[COUNT_RX_CODE]     = rx_toggle_sync[2] != rx_toggle_seen[2];
    count_increment[COUNT_RX_OVERFLOW] = rx_toggle_sync[3] != rx_toggle_seen[3];
    count_increment[COUNT_TX_FRAMES]   = tx_frame_sent;
  end

  eth_counters counters (
    .clk_eth   (clk_eth),
    .rst_eth   (rst_eth),
    .increment (count_increment),
    .select    (counter_select),
    .value     (counter_value)
  );

  // Frame and request handler
  // Give the handler its own copy of the reset, one cycle late at both ends,
  // because the reset reaches most of its flops and limited the clock. What
  // it starts in the first reset cycle meets units that are already in reset.
  // The copy starts in reset, because the release pointer has none.
  logic rst_handler = 1'b1;

  always_ff @(posedge clk_eth)
    rst_handler <= rst_eth;

  eth_handler #(.BUS_TIMEOUT_CYCLES(BUS_TIMEOUT_CYCLES)) handler (
    .clk_eth          (clk_eth),
    .rst_eth          (rst_handler),
    .commit_gray      (commit_gray),
    .commit_arrived   (commit_arrived),
    .release_gray     (release_gray),
    .frame_length     (frame_length),
    .rx_read_address  (rx_read_address),
    .rx_read_data     (rx_read_data),
    .tx_write         (tx_write),
    .tx_write_address (tx_write_address),
    .tx_write_data    (tx_write_data),
    .tx_start         (tx_start),
    .tx_start_slot    (tx_start_slot),
    .tx_start_length  (tx_start_length),
    .tx_busy          (tx_busy),
    .card_mac         (card_mac),
    .card_ip          (card_ip),
    .reg_request      (reg_request),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_done         (reg_done),
    .reg_read_data    (reg_read_data),
    .reg_status       (reg_status),
    .mdio_start       (mdio_start),
    .mdio_write       (mdio_write),
    .mdio_phy         (mdio_phy),
    .mdio_register    (mdio_register),
    .mdio_write_data  (mdio_write_data),
    .mdio_done        (mdio_done),
    .mdio_read_data   (mdio_read_data),
    .phy_reset_n      (phy_reset_n),
    .phy_setup_done   (phy_setup_done),
    .rx_clock_stopped (rx_clock_stopped),
    .rx_clock_slow    (rx_clock_slow),
    .count_event      (handler_event),
    .counter_select   (counter_select),
    .counter_value    (counter_value),
    .session_active   (session_active)
  );

endmodule
