// Flash updater testbench

`timescale 1ps/1ps

module tb_flash;
  import flash_pkg::*;

  localparam int RELOAD_DELAY = 200;
  localparam int RELOAD_PULSE = 40;
  localparam int RELOAD_RESET = 30;
  localparam logic [23:0] PAGE_ADDRESS = PRIMARY_FIRST + 24'h1000;
  localparam logic [23:0] BLOCK_ADDRESS = PRIMARY_FIRST + 24'h1_0000;

  // Resets in the PROGRAMN pulse: the low cycle in which each begins, the low
  // time that results and FLASH_STATUS bit 1 in the first read after it. A
  // reset in the last low cycle comes after the count has ended.
  localparam int PULSE_RESETS = 4;
  localparam int PULSE_RESET_CYCLE [PULSE_RESETS] = '{1, RELOAD_PULSE / 2, RELOAD_PULSE - 1, RELOAD_PULSE};
  localparam int PULSE_RESET_LOW [PULSE_RESETS] = '{RELOAD_PULSE + RELOAD_RESET, RELOAD_PULSE + RELOAD_RESET,
                                                   RELOAD_PULSE + RELOAD_RESET, RELOAD_PULSE};
  localparam bit PULSE_RESET_PENDING [PULSE_RESETS] = '{1'b1, 1'b1, 1'b0, 1'b0};

  logic clk_eth = 1'b0;
  logic rst_eth = 1'b1;

  always #4ns clk_eth = !clk_eth;

  // Unit, its I/O cells and the flash
  // Inputs change 1 ns after the clock edge and outputs are read there too
  logic window_request = 1'b0, window_write = 1'b0;
  logic [11:0] window_address = '0;
  logic [31:0] window_write_data = '0;
  logic window_done;
  logic [31:0] window_read_data;
  logic [2:0] window_status;
  logic flash_clock, flash_select, programn_drive;
  logic [3:0] data_out, data_drive, data_in;
  logic flash_cs_n;
  tri1 flash_mosi, flash_miso, flash_wp_n, flash_hold_n;

  flash_unit #(
    .RELOAD_DELAY (RELOAD_DELAY),
    .RELOAD_PULSE (RELOAD_PULSE)
  ) dut (
    .clk_eth,
    .rst_eth,
    .window_request,
    .window_write,
    .window_address,
    .window_write_data,
    .window_done,
    .window_read_data,
    .window_status,
    .flash_clock,
    .flash_select,
    .flash_data_out   (data_out),
    .flash_data_drive (data_drive),
    .flash_data_in    (data_in),
    .programn_drive
  );

  flash_io cells (
    .flash_cs_n,
    .flash_mosi,
    .flash_miso,
    .flash_wp_n,
    .flash_hold_n,
    .clock         (flash_clock),
    .clock_release (1'b0),
    .select        (flash_select),
    .data_out,
    .data_drive,
    .data_in
  );

  wire flash_sck = cells.flash_clock.CCLK;

  // Erase times long enough that a reset lands inside one
  spi_flash_model #(
    .SECTOR_ERASE_NS (50_000),
    .BLOCK_ERASE_NS  (200_000)
  ) flash (
    .sck    (flash_sck),
    .cs_n   (flash_cs_n),
    .mosi   (flash_mosi),
    .miso   (flash_miso),
    .wp_n   (flash_wp_n),
    .hold_n (flash_hold_n)
  );

  // Count the opcodes that reach the flash
  int opcode_count [256];
  logic [7:0] opcode_shift;
  int opcode_bits;
  logic [7:0] last_opcode;

  initial foreach (opcode_count[i]) opcode_count[i] = 0;

  always @(negedge flash_cs_n) opcode_bits = 0;

  always @(posedge flash_sck)
    if (!flash_cs_n) begin
      opcode_shift = {opcode_shift[6:0], flash_mosi};
      opcode_bits++;
      if (opcode_bits == 8) begin
        opcode_count[opcode_shift]++;
        last_opcode = opcode_shift;
      end
    end

  // Measure the SPI clock period
  realtime last_rise = 0;
  realtime shortest_period = 1.0e9;

  always @(posedge flash_sck) begin
    if (last_rise > 0 && $realtime - last_rise < shortest_period) shortest_period = $realtime - last_rise;
    last_rise = $realtime;
  end

  // Watch PROGRAMN away from the clock edges, and every change of it
  int programn_low_cycles = 0, programn_falls = 0, programn_changes = 0;
  logic programn_last = 1'b1;

  always @(negedge clk_eth) begin
    if (!programn_drive) programn_low_cycles++;
    if (programn_last && !programn_drive) programn_falls++;
    programn_last = programn_drive;
  end

  always @(programn_drive) programn_changes++;

  // Port record, one line for every cycle in which an output of the unit changes
  int record_file = 0;
  longint record_cycle = 0;
  string record_name;
  logic [46:0] ports, ports_last;

  assign ports = {window_done, window_read_data, window_status, flash_clock, flash_select, data_out, data_drive,
                  programn_drive};

  initial
    if ($value$plusargs("record=%s", record_name)) begin
      record_file = $fopen(record_name, "w");
      if (record_file == 0) $display("FAIL setup: cannot write the port record %s", record_name);
    end

  always @(negedge clk_eth) begin
    record_cycle++;
    if (record_file != 0 && (record_cycle == 1 || ports !== ports_last))
      $fdisplay(record_file, "%0d %b %h %h %b %b %b %b %b", record_cycle, window_done, window_read_data, window_status,
                flash_clock, flash_select, data_out, data_drive, programn_drive);
    ports_last = ports;
  end

  final if (record_file != 0) $fclose(record_file);

  // Checks, and the one that a self-test run breaks on purpose
  string broken;
  int checks = 0, failures = 0;

  initial if (!$value$plusargs("break=%s", broken)) broken = "";

  function automatic bit breaking(string name);
    return broken == name;
  endfunction

  logic [2:0] wait_status;

  task automatic check(string name, bit ok, string detail);
    checks++;
    if (ok)
      $display("PASS %s", name);
    else begin
      failures++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  // Register window master, holding the request until the cycle after done
  int answer_cycles;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic [2:0] status);
    int cycles = 0;
    window_request = 1'b1;
    window_write = write;
    window_address = address;
    window_write_data = data;
    do begin
      @(posedge clk_eth);
      #1ns;
      cycles++;
      if (cycles > 65536) begin
        $display("FAIL window: no answer to 0x%03h after 65536 cycles", address);
        $finish;
      end
    end while (!window_done);
    read_data = window_read_data;
    status = window_status;
    answer_cycles = cycles;
    @(posedge clk_eth);
    #1ns;
    window_request = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, output logic [2:0] status);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored, status);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [2:0] status;
    access(1'b0, address, '0, data, status);
    if (status != 3'd0) $display("note: read of 0x%03h answered status %0d", address, status);
  endtask

  // Run one command and wait for the unit to finish it
  task automatic run_command(input logic [3:0] code, input logic [23:0] address, input int length,
                             output logic [2:0] status);
    logic [31:0] value;
    logic [2:0] ignored;
    write_register(FLASH_ADDRESS, 32'(address), ignored);
    write_register(FLASH_LENGTH, 32'(length), ignored);
    write_register(FLASH_COMMAND, 32'(code), status);
    if (status != 3'd0) return;
    do read_register(FLASH_STATUS, value); while (value[0]);
  endtask

  logic [31:0] pattern [BUFFER_WORDS];
  logic [31:0] crc_expected;

  initial begin
    logic [31:0] value;
    logic [2:0] status;
    int count_before, mismatches, low_cycles, wait_cycles;
    bit low_seen;

    if (!$value$plusargs("crc=%h", crc_expected)) begin
      $display("FAIL setup: the expected CRC was not given (+crc=)");
      $finish;
    end
    for (int i = 0; i < BUFFER_WORDS; i++) pattern[i] = 32'h9E37_79B9 * (i + 1) ^ 32'(i << 8);

    repeat (10) @(posedge clk_eth);
    #1ns;
    rst_eth = 1'b0;
    do read_register(FLASH_STATUS, value); while (value[0]);
    $display("- unit idle after %0t", $realtime);

    // Read ID
    if (!breaking("read_id")) run_command(COMMAND_READ_ID, '0, 0, status);
    read_register(FLASH_ID, value);
    check("read_id", value[23:0] == 24'hEF4018, $sformatf("ID 0x%06h, expected 0xEF4018", value[23:0]));

    // Erase, program and read back one page
    run_command(COMMAND_ERASE_SECTOR, PAGE_ADDRESS, 0, status);
    run_command(COMMAND_READ, PAGE_ADDRESS, 256, status);
    mismatches = 0;
    for (int i = 0; i < BUFFER_WORDS; i++) begin
      read_register(FLASH_BUFFER + 12'(i), value);
      if (value != '1) mismatches++;
    end
    check("erase", mismatches == 0, $sformatf("%0d words not erased", mismatches));

    for (int i = 0; i < BUFFER_WORDS; i++) write_register(FLASH_BUFFER + 12'(i), pattern[i], status);
    run_command(COMMAND_PROGRAM, PAGE_ADDRESS, breaking("page") ? 255 : 256, status);
    for (int i = 0; i < BUFFER_WORDS; i++) write_register(FLASH_BUFFER + 12'(i), '0, status);
    run_command(COMMAND_READ, PAGE_ADDRESS, 256, status);
    mismatches = 0;
    for (int i = 0; i < BUFFER_WORDS; i++) begin
      read_register(FLASH_BUFFER + 12'(i), value);
      if (value != pattern[i]) begin
        mismatches++;
        $display("- word %0d read 0x%08h, wrote 0x%08h", i, value, pattern[i]);
      end
    end
    check("page", mismatches == 0, $sformatf("%0d of 64 words differ", mismatches));

    // CRC over the page and the erased bytes after it
    run_command(COMMAND_CRC, PAGE_ADDRESS, breaking("crc") ? 273 : 272, status);
    read_register(FLASH_CRC, value);
    check("crc", status == 3'd0 && value == crc_expected,
          $sformatf("card CRC 0x%08h, expected 0x%08h", value, crc_expected));

    // Writes outside the primary slot are refused and never reach the flash
    count_before = opcode_count[SPI_ERASE_SECTOR] + opcode_count[SPI_ERASE_BLOCK] + opcode_count[SPI_PROGRAM]
           + opcode_count[SPI_WRITE_ENABLE];
    run_command(COMMAND_ERASE_SECTOR, breaking("refusal") ? PRIMARY_FIRST : 24'h00_0000, 0, status);
    read_register(FLASH_REFUSAL, value);
    check("refusal_erase", status == 3'd6 && value == 32'(REFUSAL_PROTECTED),
          $sformatf("status %0d, reason %0d", status, value));
    run_command(COMMAND_PROGRAM, PRIMARY_FIRST - 24'd256, 256, status);
    check("refusal_program", status == 3'd6, $sformatf("status %0d", status));
    run_command(COMMAND_ERASE_BLOCK, PRIMARY_LAST + 24'd1, 0, status);
    check("refusal_above", status == 3'd6, $sformatf("status %0d", status));
    check("refusal_quiet",
          opcode_count[SPI_ERASE_SECTOR] + opcode_count[SPI_ERASE_BLOCK] + opcode_count[SPI_PROGRAM]
          + opcode_count[SPI_WRITE_ENABLE] == count_before, "a refused command reached the flash");

    // Reload only with the key
    write_register(FLASH_RELOAD, breaking("reload") ? RELOAD_KEY : 32'h1234_5678, status);
    low_seen = 1'b0;
    repeat (RELOAD_DELAY + RELOAD_PULSE + 20) begin
      @(posedge clk_eth);
      if (!programn_drive) low_seen = 1'b1;
    end
    check("reload_wrong_key", status == 3'd6 && !low_seen, $sformatf("status %0d, PROGRAMN low %0b", status, low_seen));

    write_register(FLASH_RELOAD, RELOAD_KEY, status);
    count_before = opcode_count[SPI_ERASE_SECTOR];
    write_register(FLASH_ADDRESS, 32'(PAGE_ADDRESS), wait_status);
    write_register(FLASH_COMMAND, 32'(COMMAND_ERASE_SECTOR), wait_status);
    check("reload_refuses_commands", wait_status == 3'd6 && opcode_count[SPI_ERASE_SECTOR] == count_before,
          $sformatf("erase during a pending reload answered %0d", wait_status));
    wait_cycles = 0;
    while (programn_drive && wait_cycles < 2 * RELOAD_DELAY) begin
      @(posedge clk_eth);
      wait_cycles++;
    end
    low_cycles = 0;
    while (!programn_drive && low_cycles < 4 * RELOAD_PULSE) begin
      @(posedge clk_eth);
      low_cycles++;
    end
    check("reload", status == 3'd0 && low_cycles == RELOAD_PULSE,
          $sformatf("status %0d, low for %0d cycles after %0d, expected %0d", status, low_cycles, wait_cycles,
                    RELOAD_PULSE));

    // Ethernet reset in the reload wait, which must only delay the pulse
    write_register(FLASH_RELOAD, breaking("reset_reload") ? 32'h1234_5678 : RELOAD_KEY, status);
    wait_cycles = 0;
    repeat (RELOAD_DELAY / 2) begin
      @(posedge clk_eth);
      wait_cycles++;
    end
    #1ns;
    rst_eth = 1'b1;
    low_seen = 1'b0;
    repeat (RELOAD_RESET) begin
      @(posedge clk_eth);
      wait_cycles++;
      if (!programn_drive) low_seen = 1'b1;
    end
    #1ns;
    rst_eth = 1'b0;
    access(1'b0, FLASH_STATUS, '0, value, wait_status);
    wait_cycles += answer_cycles;
    check("reset_reload_pending", status == 3'd0 && wait_status == 3'd0 && value[1],
          $sformatf("key answered %0d, status read answered %0d with 0x%08h", status, wait_status, value));

    // Count from the answer to the fall, then the low cycles
    while (programn_drive && wait_cycles < 2 * RELOAD_DELAY + RELOAD_RESET) begin
      @(posedge clk_eth);
      wait_cycles++;
    end
    low_cycles = 0;
    while (!programn_drive && low_cycles < 4 * RELOAD_PULSE) begin
      @(posedge clk_eth);
      low_cycles++;
    end
    check("reset_reload", !low_seen && low_cycles == RELOAD_PULSE && wait_cycles >= RELOAD_DELAY + RELOAD_RESET - 2
                          && wait_cycles <= RELOAD_DELAY + RELOAD_RESET + 4,
          $sformatf("PROGRAMN low for %0d cycles, %0d cycles after the answer, expected %0d after %0d",
                    low_cycles, wait_cycles, RELOAD_PULSE, RELOAD_DELAY + RELOAD_RESET));

    // Ethernet reset inside the PROGRAMN pulse, at four points of it
    for (int index = 0; index < PULSE_RESETS; index++)
      pulse_reset(PULSE_RESET_CYCLE[index], PULSE_RESET_LOW[index], PULSE_RESET_PENDING[index]);

    // Ethernet reset during a block erase, then an access in the first cycle after it
    run_command(COMMAND_PROGRAM, BLOCK_ADDRESS, 16, status);
    write_register(FLASH_ADDRESS, 32'(BLOCK_ADDRESS), status);
    write_register(FLASH_COMMAND, 32'(COMMAND_ERASE_BLOCK), status);
    repeat (2000) @(posedge clk_eth);
    #1ns;
    rst_eth = 1'b1;
    repeat (10) @(posedge clk_eth);
    #1ns;
    if (breaking("reset_forget")) force dut.flash_status = 8'h00;
    count_before = 0;
    foreach (opcode_count[i]) if (i != SPI_READ_STATUS) count_before += opcode_count[i];
    if (breaking("reset_early")) begin
      window_request = 1'b1;
      window_write = 1'b0;
      window_address = FLASH_STATUS;
      repeat (3) @(posedge clk_eth);
      #1ns;
    end
    rst_eth = 1'b0;
    if (breaking("reset_forget")) begin
      @(posedge clk_eth);
      #1ns;
      release dut.flash_status;
    end
    access(1'b0, FLASH_STATUS, '0, value, status);
    if (breaking("reset_early")) answer_cycles += 3;
    check("reset_status", status == 3'd0 && value[0] && answer_cycles == 4,
          $sformatf("status %0d, busy %0b, answered after %0d cycles", status, value[0], answer_cycles));
    repeat (100) @(posedge clk_eth);
    write_register(FLASH_COMMAND, 32'(COMMAND_READ_ID), status);
    read_register(FLASH_REFUSAL, value);
    check("reset_refused", status == 3'd6 && value == 32'(REFUSAL_BUSY),
          $sformatf("status %0d, reason %0d", status, value));
    do read_register(FLASH_STATUS, value); while (value[0]);
    after_reset_opcodes(count_before);
    run_command(COMMAND_READ, BLOCK_ADDRESS, 16, status);
    mismatches = 0;
    for (int i = 0; i < 4; i++) begin
      read_register(FLASH_BUFFER + 12'(i), value);
      if (value != '1) mismatches++;
    end
    check("reset_erase_done", mismatches == 0, $sformatf("%0d words not erased", mismatches));

    check("spi_clock", shortest_period >= 31.9ns, $sformatf("shortest SCK period %0t", shortest_period));

    $display("%0d checks, %0d failed", checks, failures);
    $finish;
  end

  // Reset for RELOAD_RESET cycles from 1 ns into the given low cycle
  task automatic pulse_reset(input int cycle, input int expected_low, input bit expected_pending);
    logic [31:0] value;
    logic [2:0] status, read_status;
    int falls_before, low_before, changes_before, cycles;
    bit rise_in_reset;
    string name, level;

    name = $sformatf("pulse_reset_%0d", cycle);
    write_register(FLASH_RELOAD, RELOAD_KEY, status);
    falls_before = programn_falls;
    low_before = programn_low_cycles;
    changes_before = programn_changes;

    // Find the first low cycle, then go on to the chosen one
    cycles = 0;
    while (programn_drive && cycles < 2 * RELOAD_DELAY) begin
      @(posedge clk_eth);
      #1ns;
      cycles++;
    end
    repeat (breaking("pulse_reset") ? cycle - 1 + RELOAD_PULSE : cycle - 1) @(posedge clk_eth);
    #1ns;
    rst_eth = 1'b1;
    rise_in_reset = 1'b0;
    repeat (RELOAD_RESET) begin
      @(negedge clk_eth);
      if (programn_drive) rise_in_reset = 1'b1;
      @(posedge clk_eth);
      #1ns;
    end
    rst_eth = 1'b0;

    // Read the status in the first cycle after the reset
    access(1'b0, FLASH_STATUS, '0, value, read_status);
    check({name, "_status"}, read_status == 3'd0 && value[1] == expected_pending && answer_cycles == 4,
          $sformatf("status %0d, FLASH_STATUS 0x%08h after %0d cycles, expected bit 1 %0b after 4",
                    read_status, value, answer_cycles, expected_pending));

    // Wait out the pulse and one more reload time, in which nothing may follow
    cycles = 0;
    while (!programn_drive && cycles < 4 * (RELOAD_PULSE + RELOAD_RESET)) begin
      @(posedge clk_eth);
      cycles++;
    end
    repeat (RELOAD_DELAY + RELOAD_PULSE + 20) @(posedge clk_eth);
    #1ns;
    level = rise_in_reset ? "high in" : "low through";
    check(name, status == 3'd0 && programn_falls == falls_before + 1 && programn_changes == changes_before + 2
                && programn_low_cycles - low_before == expected_low
                && rise_in_reset == (expected_low == RELOAD_PULSE),
          $sformatf("key answered %0d, %0d falls, %0d changes, low for %0d cycles, %s the reset, expected %0d",
                    status, programn_falls - falls_before, programn_changes - changes_before,
                    programn_low_cycles - low_before, level, expected_low));

    // The reload is over, and the unit takes commands again
    do read_register(FLASH_STATUS, value); while (value[0]);
    write_register(FLASH_COMMAND, 32'(COMMAND_READ_ID), status);
    do read_register(FLASH_STATUS, value); while (value[0]);
    check({name, "_done"}, !value[1] && status == 3'd0,
          $sformatf("FLASH_STATUS 0x%08h, READ_ID answered %0d", value, status));
  endtask

  // Only status polls may reach the flash until it reports done
  task automatic after_reset_opcodes(input int count_before);
    int now = 0;
    foreach (opcode_count[i]) if (i != SPI_READ_STATUS) now += opcode_count[i];
    check("reset_polls_only", now == count_before, $sformatf("%0d other commands sent while busy", now - count_before));
  endtask

  initial begin
    #50ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
