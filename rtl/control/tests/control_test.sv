// Control unit bank and register checks

`timescale 1ns/1ps

module control_test;

  import trigger_pkg::*;
  import control_pkg::*;

  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("  pass  %s", what);
    end else begin
      failed++;
      $display("  FAIL  %s", what);
    end
  endtask

  logic clk_eth = 1'b0;
  logic rst_eth = 1'b1;
  always #4 clk_eth = !clk_eth;

  logic reg_request = 1'b0, reg_write = 1'b0, reg_done;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_write_data = '0, reg_read_data;
  logic [2:0] reg_status;
  logic lane_ready = 1'b1, lane_in_reset = 1'b0, proc_ready = 1'b1, proc_in_reset = 1'b0;
  logic [1:0] bank_in_use = 2'b01;
  logic clock_lost_event = 1'b0;
  logic score_error_toggle = 1'b0;
  logic measure_done = 1'b0;
  logic [LANES-1:0][5:0] measured_offset = '0;
  logic cfg_write, cfg_bank, swap_request, measure_request, reset_lane_command;
  logic [15:0] cfg_address;
  logic [31:0] cfg_data;
  logic [LANES-1:0][5:0] lane_offset;

  logic [3:0] io_latency;

  card_control control (
    .clk_eth, .rst_eth,
    .reg_request, .reg_write, .reg_address, .reg_write_data, .reg_done, .reg_read_data, .reg_status,
    .geo_address(6'd3), .clk40_alive(1'b1), .clock_lost_event, .lock_lost_event(1'b0),
    .lane_pll_locked(1'b1), .proc_pll_locked(1'b1), .dividers_ready(1'b1), .divider_attempts(4'd2),
    .sequence_state(3'd4), .lane_ready, .lane_in_reset, .proc_ready, .proc_in_reset,
    .reset_lane_command, .reset_proc_command(), .card_mac(), .card_ip(),
    .lane_enable(), .lane_offset, .offsets_valid(), .output_stop(), .measure_request, .delay_tap(), .io_latency,
    .scan_request(), .offset_clear(), .counter_request(),
    .lane_locked(32'h0000_00FF), .measured_offset, .measure_done, .offset_changed('0),
    .crc_error_count('0), .counter_done(1'b0), .sync_slip_count(16'h0003), .no_result_count(16'h000A),
    .event_synced(1'b1), .event_measuring(1'b0), .spread_refused(1'b0), .scan_busy(1'b0), .scan_done(1'b0),
    .edge_rows(), .seed_threshold(), .swap_request, .swap_ack(swap_request), .bank_in_use,
    .score_error_toggle,
    .cfg_write, .cfg_address, .cfg_data, .cfg_bank
  );

  // Configuration writes seen on the port
  int cfg_writes = 0;
  logic last_cfg_bank;
  always @(posedge clk_eth)
    if (cfg_write) begin
      cfg_writes++;
      last_cfg_bank = cfg_bank;
    end

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic [2:0] status);
    @(negedge clk_eth);
    reg_request = 1'b1;
    reg_write = write;
    reg_address = address;
    reg_write_data = data;
    do @(negedge clk_eth); while (!reg_done);
    read_data = reg_read_data;
    status = reg_status;
    reg_request = 1'b0;
  endtask

  function automatic logic [31:0] crc_of(input logic [31:0] words [], input int count);
    logic [31:0] state = '1;
    for (int index = 0; index < count; index++)
      state = crc32_word(state, words[index]);
    return ~state;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_eth);
  endtask

  logic [31:0] image [] = '{32'h0000_0001, 32'hDEAD_BEEF, 32'h1234_5678, 32'hFFFF_0000};

  // Compare the flat CRC step with the serial one
  // A word as wide as the state must enter the serial step where the state
  // does, or one mask per output bit would not cover both.
  task automatic check_crc_step();
    logic [31:0] state, word;
    int flat_errors = 0, entry_errors = 0;
    state = 32'h1357_9BDF;
    word = 32'h0246_8ACE;
    for (int trial = 0; trial < 2000; trial++) begin
      if (crc32_word(state, word) != crc32_serial(state, word)) flat_errors++;
      if (crc32_serial(state, word) != crc32_serial(state ^ word, '0)) entry_errors++;
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]} ^ word;
      word = word * 32'd1664525 + 32'd1013904223;
    end
    for (int input_bit = 0; input_bit < 32; input_bit++)
      if (crc32_word(32'd1 << input_bit, '0) != crc32_serial(32'd1 << input_bit, '0)) flat_errors++;
    check(flat_errors == 0, "flat CRC step equals the serial step");
    check(entry_errors == 0, "the word enters the serial step where the state does");
  endtask

  // Check that the step's base follows the CRC state
  // The base differs only in the cycle after the first word of a load is
  // accepted, when it already holds the fresh start.
  logic fresh_last = 1'b0;
  int base_errors = 0;

  always @(posedge clk_eth) fresh_last <= control.crc_fresh;

  always @(negedge clk_eth)
    if (!fresh_last && control.crc_base != control.crc_state) base_errors++;

  // Check the bank tests of each accept against the state in that cycle
  bank_state_t state_before;
  int bank_test_errors = 0, drain_meetings = 0;

  always @(posedge clk_eth) begin
    if (control.accept) begin
      if (control.cfg_load != (control.cfg_selected && (control.idle_state == BANK_EMPTY
          || control.idle_state == BANK_LOADING || control.idle_state == BANK_VERIFIED)))
        bank_test_errors++;
      if (control.crc_fresh != (control.cfg_selected && !rst_eth
          && (control.idle_state == BANK_EMPTY || control.idle_state == BANK_VERIFIED)))
        bank_test_errors++;
      if (control.act_cfg && state_before == BANK_DRAINING && control.idle_state != BANK_DRAINING)
        drain_meetings++;
    end
    state_before <= control.idle_state;
  end

  initial begin : run
    logic [31:0] data;
    logic [2:0] status;
    int writes_before;

    $display("card_control checks");
    check_crc_step();
    wait_cycles(4);
    rst_eth = 1'b0;
    wait_cycles(4);

    access(0, REG_BANK_STATUS, 0, data, status);
    check(status == STATUS_DONE && data[0] == 0 && data[6:4] == BANK_EMPTY, "power-up: bank 0 active, bank 1 empty");

    // Swap and verify on an empty bank
    access(1, REG_BANK_SWAP, 0, data, status);
    check(status == STATUS_REFUSED && data == 6, "swap from empty: not verified");
    access(1, REG_BANK_VERIFY, 0, data, status);
    check(status == STATUS_REFUSED && control.refusal == REFUSAL_CRC_MISMATCH, "verify from empty: CRC mismatch");

    // Load four words into bank 1
    writes_before = cfg_writes;
    for (int index = 0; index < 4; index++) begin
      access(1, 16'h4000 + 16'(index), image[index], data, status);
      check(status == STATUS_DONE, $sformatf("write %0d accepted", index));
    end
    wait_cycles(2);
    check(cfg_writes == writes_before + 4 && last_cfg_bank == 1'b1, "writes go out to bank 1");
    access(0, REG_BANK_CRC, 0, data, status);
    check(data == 32'hF111_CD1C && data == crc_of(image, 4), "card CRC equals zlib.crc32 of the words");
    access(1, REG_BANK_VERIFY, crc_of(image, 3), data, status);
    check(status == STATUS_REFUSED && data == crc_of(image, 4) && control.idle_state == BANK_LOADING,
          "verify with a CRC of three words refused, bank stays loading");
    access(1, REG_BANK_VERIFY, crc_of(image, 4), data, status);
    check(status == STATUS_DONE && control.idle_state == BANK_VERIFIED, "verify with the right CRC");

    // A write after the verify starts a new load
    access(1, 16'h1000, 32'h0000_0007, data, status);
    check(control.idle_state == BANK_LOADING, "write to a verified bank makes it loading");
    access(1, REG_BANK_VERIFY, crc_of(image, 4), data, status);
    check(status == STATUS_REFUSED, "old CRC no longer matches");
    for (int index = 0; index < 4; index++)
      access(1, 16'h4000 + 16'(index), image[index], data, status);
    access(1, REG_BANK_VERIFY, ~crc32_word(crc32_word(crc32_word(crc32_word(crc32_word('1, 32'h7),
           image[0]), image[1]), image[2]), image[3]), data, status);
    check(status == STATUS_DONE, "a load continues over every write while loading");

    // Swap: pending until the builder uses bank 1
    access(1, REG_BANK_SWAP, 0, data, status);
    check(status == STATUS_DONE && swap_request == 1'b1 && control.idle_state == BANK_PENDING, "swap accepted");
    access(1, 16'h4000, 32'h0, data, status);
    check(status == STATUS_REFUSED && data == 5, "write while pending: bank busy");
    access(1, REG_BANK_SWAP, 0, data, status);
    check(status == STATUS_REFUSED && data == 5, "second swap while pending: bank busy");
    access(1, REG_BANK_RESTART, 0, data, status);
    check(status == STATUS_REFUSED && data == 5 && control.idle_state == BANK_PENDING,
          "restart while pending: bank busy");
    wait_cycles(20);
    check(control.idle_state == BANK_PENDING, "stays pending while bank 1 is not in use");

    // The builder starts an event on bank 1 while bank 0 still drains
    bank_in_use = 2'b11;
    wait_cycles(6);
    access(0, REG_BANK_STATUS, 0, data, status);
    check(data[0] == 1'b1 && data[6:4] == BANK_DRAINING, "bank 1 active, bank 0 draining");
    access(1, 16'h4000, 32'h0, data, status);
    check(status == STATUS_REFUSED && data == 5, "write while draining: bank busy");
    access(1, REG_BANK_VERIFY, 0, data, status);
    check(status == STATUS_REFUSED && control.refusal == REFUSAL_BANK_BUSY, "verify while draining: bank busy");
    access(1, REG_BANK_RESTART, 0, data, status);
    check(status == STATUS_REFUSED && data == 5 && control.idle_state == BANK_DRAINING,
          "restart while draining: bank busy");

    // Bank 0 drains; its boot image was never verified, so it becomes empty
    bank_in_use = 2'b10;
    wait_cycles(6);
    access(0, REG_BANK_STATUS, 0, data, status);
    check(data[0] == 1'b1 && data[6:4] == BANK_EMPTY, "bank 0 drained to empty");

    // Lock loss of PLL_ETH in the middle of a load keeps the bank state
    for (int index = 0; index < 2; index++)
      access(1, 16'h4000 + 16'(index), image[index], data, status);
    wait_cycles(2);
    rst_eth = 1'b1;
    wait_cycles(5);
    rst_eth = 1'b0;
    wait_cycles(2);
    access(0, REG_BANK_STATUS, 0, data, status);
    check(data[0] == 1'b1 && data[8] == 1'b1 && data[6:4] == BANK_LOADING,
          "Ethernet reset: bank 1 active and selected, bank 0 still loading");
    access(0, REG_BANK_CRC, 0, data, status);
    check(data == crc_of(image, 2), "Ethernet reset: CRC of the two words kept");
    access(1, REG_BANK_SWAP, 0, data, status);
    check(status == STATUS_REFUSED && data == 6, "Ethernet reset: swap to the half-written bank refused");

    // A corrected word does not repair the write-stream CRC
    access(1, 16'h4002, 32'h0BAD_0BAD, data, status);
    access(1, 16'h4003, image[3], data, status);
    access(1, REG_BANK_VERIFY, crc_of(image, 4), data, status);
    check(status == STATUS_REFUSED && control.refusal == REFUSAL_CRC_MISMATCH, "wrong word: verify refused");
    access(1, 16'h4002, image[2], data, status);
    access(1, REG_BANK_VERIFY, crc_of(image, 4), data, status);
    check(status == STATUS_REFUSED && control.idle_state == BANK_LOADING, "rewritten word: still refused");

    // Restart the load and write the whole image again
    access(1, REG_BANK_RESTART, 0, data, status);
    check(status == STATUS_DONE && control.idle_state == BANK_LOADING, "restart accepted, bank loading");
    access(0, REG_BANK_CRC, 0, data, status);
    check(data == 32'h0, "restart clears the CRC");
    access(1, REG_BANK_VERIFY, 32'h0, data, status);
    check(status == STATUS_REFUSED && control.refusal == REFUSAL_CRC_MISMATCH,
          "verify after a restart with nothing written refused");
    for (int index = 0; index < 4; index++)
      access(1, 16'h4000 + 16'(index), image[index], data, status);
    access(1, REG_BANK_VERIFY, crc_of(image, 4), data, status);
    check(status == STATUS_DONE && control.idle_state == BANK_VERIFIED, "full reload after the restart verifies");
    access(1, REG_BANK_RESTART, 0, data, status);
    check(status == STATUS_DONE && control.idle_state == BANK_LOADING && !control.verified_image[0],
          "restart from verified returns to loading");

    // Load bank 0, swap back, and bank 1 drains to verified
    for (int index = 0; index < 4; index++)
      access(1, 16'h4000 + 16'(index), image[index], data, status);
    check(last_cfg_bank == 1'b0, "writes now go to bank 0");
    access(1, REG_BANK_VERIFY, crc_of(image, 4), data, status);
    access(1, REG_BANK_SWAP, 0, data, status);
    check(status == STATUS_DONE && swap_request == 1'b0, "swap back to bank 0");
    bank_in_use = 2'b11;
    wait_cycles(6);
    bank_in_use = 2'b01;
    wait_cycles(6);
    access(0, REG_BANK_STATUS, 0, data, status);
    check(data[0] == 1'b0 && data[6:4] == BANK_VERIFIED, "bank 1 drained to verified, it holds a verified image");
    access(1, REG_BANK_SWAP, 0, data, status);
    check(status == STATUS_DONE, "swap to the drained verified bank at once");

    // Let a write's select and accept meet the end of the drain
    for (int delay = 0; delay < 12; delay++) begin
      bank_in_use = 2'b11;
      wait_cycles(6);
      fork
        access(1, 16'h4000, image[0], data, status);
        begin
          wait_cycles(delay);
          bank_in_use = control.active_bank ? 2'b10 : 2'b01;
        end
      join
      wait_cycles(6);
      access(1, REG_BANK_RESTART, 0, data, status);
      for (int index = 0; index < 4; index++)
        access(1, 16'h4000 + 16'(index), image[index], data, status);
      access(1, REG_BANK_VERIFY, crc_of(image, 4), data, status);
      access(1, REG_BANK_SWAP, 0, data, status);
    end
    $display("  %0d of 12 writes met the end of the drain between select and accept", drain_meetings);
    check(drain_meetings > 0 && control.idle_state == BANK_PENDING, "writes around the end of a drain");
    check(bank_test_errors == 0, "bank tests of every accept equal those of the state at accept");

    // A processing reset empties the pipeline, so pending waits and draining ends
    bank_in_use = 2'b00;
    wait_cycles(20);
    check(control.idle_state == BANK_PENDING, "swap stays pending while the processing domain is in reset");

    // Domain states on the bus
    access(0, REG_LANE_LOCKED, 0, data, status);
    check(status == STATUS_DONE && data == 32'h0000_00FF, "lane status read while the lane domain runs");
    lane_ready = 1'b0;
    lane_in_reset = 1'b1;
    access(0, REG_LANE_LOCKED, 0, data, status);
    check(status == STATUS_IN_RESET && data == 0, "lane status while in reset: 3, no data");
    access(1, REG_CARD_COMMAND, 32'h4, data, status);
    check(status == STATUS_IN_RESET && measure_request == 1'b0, "measure into a lane domain in reset does nothing");
    lane_in_reset = 1'b0;
    access(0, REG_NO_RESULT_COUNT, 0, data, status);
    check(status == STATUS_NO_ANSWER, "lane status while not answering: 4");
    lane_ready = 1'b1;
    access(0, REG_NO_RESULT_COUNT, 0, data, status);
    check(status == STATUS_DONE && data == 12, "gray-coded count converted (0x000A is 12)");

    // Score errors count in clk_eth and answer in every processing state
    access(0, REG_SCORE_ERRORS, 0, data, status);
    check(status == STATUS_DONE && data == 0, "SCORE_ERRORS 0 before the first error");
    for (int error = 0; error < 2; error++) begin
      score_error_toggle = !score_error_toggle;
      wait_cycles(4);
    end
    access(0, REG_SCORE_ERRORS, 0, data, status);
    check(status == STATUS_DONE && data == 2, "SCORE_ERRORS counts two toggles");
    proc_ready = 1'b0;
    proc_in_reset = 1'b1;
    access(0, REG_SYNC_SLIP_COUNT, 0, data, status);
    check(status == STATUS_IN_RESET, "processing status while in reset: 3");
    access(0, REG_SCORE_ERRORS, 0, data, status);
    check(status == STATUS_DONE && data == 2, "SCORE_ERRORS keeps its count in a processing reset");
    score_error_toggle = !score_error_toggle;
    wait_cycles(4);
    proc_in_reset = 1'b0;
    access(0, REG_SCORE_ERRORS, 0, data, status);
    check(status == STATUS_DONE && data == 3, "SCORE_ERRORS answers while the processing domain does not");
    access(0, REG_SYNC_SLIP_COUNT, 0, data, status);
    check(status == STATUS_NO_ANSWER, "processing status while not answering: 4");
    proc_in_reset = 1'b1;
    access(0, REG_SEED_THRESHOLD, 0, data, status);
    check(status == STATUS_DONE && data == 8, "settings answer while other domains are in reset");

    // Back-to-back requests: a new one in the cycle after reg_done
    @(negedge clk_eth);
    reg_request = 1'b1;
    reg_write = 1'b0;
    reg_address = REG_FIRMWARE_VERSION;
    do @(negedge clk_eth); while (!reg_done);
    reg_address = REG_GEO_ADDRESS;
    @(negedge clk_eth);
    check(!reg_done, "no reply in the cycle after reg_done");
    @(negedge clk_eth);
    check(!reg_done, "no reply one cycle later either");
    @(negedge clk_eth);
    check(!reg_done, "no reply while the request is decoded");
    @(negedge clk_eth);
    check(!reg_done, "no reply while the read groups are selected");
    @(negedge clk_eth);
    check(reg_done && reg_read_data == 3, "next request answered four cycles after it was raised");
    reg_request = 1'b0;

    // Lane offsets: 54 and above refused, 63 read back without its valid bit
    access(1, REG_LANE_OFFSET + 5, 53, data, status);
    check(status == STATUS_DONE && lane_offset[5] == 53, "LANE_OFFSET 53 accepted");
    access(1, REG_LANE_OFFSET + 5, 54, data, status);
    check(status == STATUS_REFUSED && data == 2 && control.refusal == REFUSAL_OUT_OF_RANGE && lane_offset[5] == 53,
          "LANE_OFFSET 54 refused, out of range");
    check(lane_offset[6] == 63, "LANE_OFFSET starts at 63, no offset");
    access(1, REG_LANE_OFFSET + 6, 20, data, status);
    access(1, REG_LANE_OFFSET + 6, 62, data, status);
    check(status == STATUS_REFUSED && lane_offset[6] == 20, "LANE_OFFSET 62 refused");
    access(1, REG_LANE_OFFSET + 6, 63, data, status);
    check(status == STATUS_DONE && lane_offset[6] == 63, "LANE_OFFSET 63 accepted, no offset");
    measured_offset[3] = 6'd63;
    measured_offset[4] = 6'd20;
    wait_cycles(3);
    access(0, REG_MEASURED_OFFSET + 3, 0, data, status);
    check(status == STATUS_DONE && data == 32'h03F, "MEASURED_OFFSET 63 reads without the valid bit");
    access(0, REG_MEASURED_OFFSET + 4, 0, data, status);
    check(data == 32'h114, "MEASURED_OFFSET 20 reads with the valid bit");

    // Measure pending follows the host's command, not the lane side's own measurements
    measure_done = !measure_done;
    wait_cycles(4);
    access(0, REG_LANE_STATUS, 0, data, status);
    check(status == STATUS_DONE && data[3] == 1'b0, "self-measurement: no measure pending");
    check(io_latency == 5, "IO_LATENCY starts at 5");
    access(1, REG_IO_LATENCY, 5, data, status);
    check(status == STATUS_REFUSED && data == 1 && io_latency == 5, "IO_LATENCY refused while the output runs");
    access(1, REG_OUTPUT_STOP, 1, data, status);
    access(1, REG_IO_LATENCY, 13, data, status);
    check(status == STATUS_REFUSED && data == 2 && io_latency == 5, "IO_LATENCY 13 refused, out of range");
    access(1, REG_IO_LATENCY, 12, data, status);
    check(status == STATUS_DONE && io_latency == 12, "IO_LATENCY 12 accepted with the output stopped");
    access(1, REG_IO_LATENCY, 5, data, status);
    access(1, REG_CARD_COMMAND, 32'(1 << COMMAND_MEASURE), data, status);
    access(0, REG_LANE_STATUS, 0, data, status);
    check(status == STATUS_DONE && data[3] == 1'b1, "measure command: pending");
    access(0, REG_MEASURED_OFFSET + 4, 0, data, status);
    check(data == 32'h014, "MEASURED_OFFSET not valid while a measure is pending");
    measure_done = !measure_done;
    wait_cycles(4);
    access(0, REG_LANE_STATUS, 0, data, status);
    check(data[3] == 1'b0, "measure done: no longer pending");
    access(0, REG_MEASURED_OFFSET + 4, 0, data, status);
    check(data == 32'h114, "MEASURED_OFFSET valid again");

    // Sticky flag
    @(negedge clk_eth);
    clock_lost_event = 1'b1;
    @(negedge clk_eth);
    clock_lost_event = 1'b0;
    access(0, REG_CARD_FLAGS, 0, data, status);
    check(data[0] == 1'b1, "CLOCK_LOST set by the monitor");
    access(1, REG_CARD_FLAGS, 1, data, status);
    access(0, REG_CARD_FLAGS, 0, data, status);
    check(data[0] == 1'b0, "CLOCK_LOST cleared");

    check(base_errors == 0, "CRC base equal to the CRC state outside a fresh start");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200000;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
