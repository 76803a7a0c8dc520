// Fallback image testbench

`timescale 1ps/1ps

module tb_fallback;

  import tb_top_pkg::*;

  // card pins
  logic        clk40 = 1'b0;
  logic [31:0] lane_rx = '0;
  wire  [3:0]  lane_tx;
  logic        osc125 = 1'b0;
  logic        eth_rxc = 1'b0;
  wire  [3:0]  eth_rxd;
  wire         eth_rx_ctl;
  wire         eth_txc;
  wire  [3:0]  eth_txd;
  wire         eth_tx_ctl;
  wire         eth_mdc;
  wire         eth_mdio;
  wire         eth_reset_n;
  wire         hram_ck;
  wire         hram_cs_n;
  wire         hram_rwds;
  wire  [7:0]  hram_dq;
  wire         hram_reset_n;
  wire         flash_cs_n;
  wire         flash_mosi;
  wire         flash_miso;
  wire         flash_wp_n;
  wire         flash_hold_n;
  logic [5:0]  geo_addr = 6'd0;
  wire         programn_drive;
  wire  [3:0]  led;

  // Board pulls. The HyperRAM bus is pulled up here, so a pin that the image
  // drives low shows.
  pullup (eth_mdio);
  pullup (flash_miso);
  pullup (flash_wp_n);
  pullup (flash_hold_n);
  pullup (hram_rwds);
  pullup dq_pulls[7:0] (hram_dq);

  fallback_top dut (
    .clk40, .lane_rx, .lane_tx, .osc125,
    .eth_rxc, .eth_rxd, .eth_rx_ctl, .eth_txc, .eth_txd, .eth_tx_ctl,
    .eth_mdc, .eth_mdio, .eth_reset_n,
    .hram_ck, .hram_cs_n, .hram_rwds, .hram_dq, .hram_reset_n,
    .flash_cs_n, .flash_mosi, .flash_miso, .flash_wp_n, .flash_hold_n,
    .geo_addr, .programn_drive, .led
  );

  // memories on the card
  hyperram_model hyperram (
    .ck      (hram_ck),
    .cs_n    (hram_cs_n),
    .rwds    (hram_rwds),
    .dq      (hram_dq),
    .reset_n (hram_reset_n)
  );

  wire flash_sck = dut.flash_cells.flash_clock.CCLK;

  spi_flash_model flash_memory (
    .sck    (flash_sck),
    .cs_n   (flash_cs_n),
    .mosi   (flash_mosi),
    .miso   (flash_miso),
    .wp_n   (flash_wp_n),
    .hold_n (flash_hold_n)
  );

  // Fill the last page of the fallback slot and the first sector of the
  // primary slot, as tb_top does
  initial if ($test$plusargs("tb_flash_fill")) begin
    for (int index = 0; index < 256; index++)
      flash_memory.poke(FLASH_FALLBACK_PAGE + index, flash_fill_byte(FLASH_FALLBACK_PAGE + index));
    for (int index = 0; index < 4096; index++)
      flash_memory.poke(FLASH_PRIMARY_FIRST + index, flash_fill_byte(FLASH_PRIMARY_FIRST + index));
    $display("tb_fallback: flash filled at 0x%06x and 0x%06x", FLASH_FALLBACK_PAGE, FLASH_PRIMARY_FIRST);
  end

  rgmii_host ethernet_host (
    .eth_rxc, .eth_rxd, .eth_rx_ctl, .eth_txc, .eth_txd, .eth_tx_ctl
  );

  // The host's at_line waits for this, and line 0 is at time zero
  logic started = 1'b1;
  int   errors = 0;
  string run_name = "fallback";

  task automatic report_error(string message);
    errors++;
    if (errors <= 40) $display("ERROR %0t ps: %s", $time, message);
  endtask

  // Local oscillator and PHY clock, 8 ns. The host can stop the oscillator.
  initial forever begin
    #4000 osc125 = !ethernet_host.osc_stopped;
    #4000 osc125 = 1'b0;
  end

  initial forever begin
    #4000 eth_rxc = 1'b1;
    #4000 eth_rxc = 1'b0;
  end

  // Crossing clock and lanes, which the image must ignore
  initial forever begin
    #12500 clk40 = 1'b1;
    #12500 clk40 = 1'b0;
  end

  always @(posedge clk40) lane_rx <= $urandom;

  // Pins of the absent units, at every change and once after time zero
  task automatic check_idle(string where);
    if (lane_tx !== 4'b0000) report_error($sformatf("lane_tx is %b, not 0000 (%s)", lane_tx, where));
    if (hram_ck !== 1'b0) report_error($sformatf("hram_ck is %b, not 0 (%s)", hram_ck, where));
    if (hram_cs_n !== 1'b1) report_error($sformatf("hram_cs_n is %b, not 1 (%s)", hram_cs_n, where));
    if (hram_reset_n !== 1'b1) report_error($sformatf("hram_reset_n is %b, not 1 (%s)", hram_reset_n, where));
    if (hram_dq !== 8'hFF || hram_rwds !== 1'b1)
      report_error($sformatf("hram_dq %02x and hram_rwds %b, not released to the pull-ups (%s)", hram_dq, hram_rwds,
                             where));
    if (led[3:2] !== 2'b00) report_error($sformatf("led[3:2] is %b, not 00 (%s)", led[3:2], where));
  endtask

  int idle_checks = 0;

  initial begin
    #1000;
    check_idle("after time zero");
    idle_checks++;
  end

  always @(lane_tx or hram_ck or hram_cs_n or hram_reset_n or hram_dq or hram_rwds or led)
    if ($time > 0) begin
      check_idle("on change");
      idle_checks++;
    end

  // Log the slow outputs for the runner's checks
  initial begin
    #1000;
    $display("tb_fallback: at %0d ns led %b eth_reset_n %b programn_drive %b", $time / 1000, led, eth_reset_n,
             programn_drive);
  end

  always @(led)
    if ($time > 0) $display("tb_fallback: led %b at %0d ns", led, $time / 1000);

  always @(eth_reset_n)
    if ($time > 0) $display("tb_fallback: eth_reset_n %b at %0d ns", eth_reset_n, $time / 1000);

  always @(programn_drive)
    if ($time > 0) $display("tb_fallback: programn_drive %b at %0d ns", programn_drive, $time / 1000);

  // Optionally set the blink counter shortly before each toggle of led[0],
  // so that a short run sees a whole period without 268 ms of simulation.
  task automatic set_blink(logic [24:0] value);
    @(negedge dut.clk_eth);
    force dut.blink = value;
    @(negedge dut.clk_eth);
    release dut.blink;
    $display("tb_fallback: blink counter set to %0d at %0d ns", value, $time / 1000);
  endtask

  initial begin
    int lead = 0;
    if ($value$plusargs("tb_blink_lead=%d", lead)) begin
      wait (dut.rst_eth === 1'b0);
      set_blink(25'((1 << 24) - lead));
      wait (led[0] === 1'b1);
      set_blink(25'((1 << 25) - lead));
    end
  end

  // finish and summary
  initial begin
    longint end_us = 0;
    int     position;
    if ($value$plusargs("case=%s", run_name)) begin
      position = run_name.len() - 1;
      while (position >= 0 && run_name[position] != "/") position--;
      run_name = run_name.substr(position + 1, run_name.len() - 1);
    end
    void'($value$plusargs("tb_end_us=%d", end_us));
    wait (ethernet_host.script_done);
    if ($time < end_us * 1000000) #(end_us * 1000000 - $time);
    $display("tb_fallback: idle pins checked %0d times", idle_checks);
    $display("tb_fallback: hyperram_model reported %0d errors, spi_flash_model %0d", hyperram.error_count,
             flash_memory.error_count);
    if (hyperram.error_count != 0) report_error("hyperram_model reported errors");
    if (flash_memory.error_count != 0) report_error("spi_flash_model reported errors");
    $display("TB_RESULT case=%s end_ns=%0d errors=%0d result=%s", run_name, $time / 1000,
             errors + ethernet_host.errors, errors + ethernet_host.errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
