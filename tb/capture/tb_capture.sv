// Capture unit testbench

`timescale 1ps/1ps

module tb_capture;

  import capture_pkg::*;

  parameter int DEPTH = RECORD_DEPTH;
  parameter int POWER_UP_CYCLES = 15000;

  localparam time PROC_HALF = 5000;
  localparam time ETH_HALF = 4000;

  // Clocks and resets
  logic clk_proc = 1'b0, clk_hram = 1'b0, clk_eth = 1'b0;
  logic rst_proc = 1'b1, rst_eth = 1'b1, proc_in_reset = 1'b1;

  always #PROC_HALF clk_proc = !clk_proc;
  always @(clk_proc) clk_hram <= #2500 clk_proc;
  always #ETH_HALF clk_eth = !clk_eth;

  // Window port
  logic window_request = 1'b0, window_write = 1'b0;
  logic [11:0] window_address = '0;
  logic [31:0] window_write_data = '0;
  logic window_done;
  logic [31:0] window_read_data;
  logic [2:0] window_status;

  // Record stream
  logic capture_enable, record_valid = 1'b0, record_first = 1'b0, record_ready;
  logic [31:0] record_data = '0;

  // Memory bus
  wire hram_ck, hram_cs_n, hram_reset_n, hram_rwds;
  wire [7:0] hram_dq;
  logic clock_enable, select, dq_drive, rwds_drive, memory_reset_n, delay_load_n, delay_move;
  logic [7:0] dq_rise, dq_fall, dq_in_rise, dq_in_fall;
  logic rwds_in_rise, rwds_in_fall;

  // Weak pull-down of the RWDS pad. The data pads are left floating, because
  // the model checks that the bus floats during the latency of a write.
  pulldown rwds_pull (hram_rwds);

  capture_unit #(
    .DEPTH           (DEPTH),
    .POWER_UP_CYCLES (POWER_UP_CYCLES)
  ) dut (
    .clk_eth,
    .rst_eth,
    .proc_in_reset,
    .window_request,
    .window_write,
    .window_address,
    .window_write_data,
    .window_done,
    .window_read_data,
    .window_status,
    .clk_proc,
    .rst_proc,
    .capture_enable,
    .record_valid,
    .record_first,
    .record_data,
    .record_ready,
    .hram_clock_enable   (clock_enable),
    .hram_select         (select),
    .hram_dq_drive       (dq_drive),
    .hram_rwds_drive     (rwds_drive),
    .hram_dq_rise        (dq_rise),
    .hram_dq_fall        (dq_fall),
    .hram_dq_in_rise     (dq_in_rise),
    .hram_dq_in_fall     (dq_in_fall),
    .hram_rwds_in_rise   (rwds_in_rise),
    .hram_rwds_in_fall   (rwds_in_fall),
    .hram_delay_load_n   (delay_load_n),
    .hram_delay_move     (delay_move),
    .hram_memory_reset_n (memory_reset_n)
  );

  hyperram_io cells (
    .hram_ck,
    .hram_cs_n,
    .hram_rwds,
    .hram_dq,
    .hram_reset_n,
    .clk_proc,
    .clk_hram,
    .clock_enable,
    .select,
    .drive          (dq_drive),
    .rwds_drive,
    .dq_out         (dq_rise),
    .dq_out_fall    (dq_fall),
    .rwds_out       (1'b0),
    .dq_in_rise,
    .dq_in_fall,
    .rwds_in        ({rwds_in_fall, rwds_in_rise}),
    .delay_load_n,
    .delay_move,
    .memory_reset_n
  );

  hyperram_model memory (
    .ck      (hram_ck),
    .cs_n    (hram_cs_n),
    .rwds    (hram_rwds),
    .dq      (hram_dq),
    .reset_n (hram_reset_n)
  );

  int failures = 0;
  int checks = 0;

  // A processing reset cuts the write burst in progress, which the model reports

  // Count the accesses that the model gave twice the latency
  int doubled_accesses = 0;
  int accesses = 0;

  always @(negedge hram_cs_n) begin
    #1;
    accesses++;
    if (memory.doubled)
      doubled_accesses++;
  end

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0t ns: %s", $time / 1000, message);
  endtask

  // Chip select low time, checked here as well as in the model
  longint tcsm_limit_ps = 4_000_000;
  time select_fall = 0;
  longint longest_select = 0;

  always @(negedge hram_cs_n)
    select_fall = $time;

  longint longest_write_select = 0;
  longint longest_read_select = 0;

  always @(posedge hram_cs_n)
    if (select_fall != 0) begin
      if ($time - select_fall > longest_select)
        longest_select = $time - select_fall;
      if (memory.is_read && $time - select_fall > longest_read_select)
        longest_read_select = $time - select_fall;
      if (!memory.is_read && $time - select_fall > longest_write_select)
        longest_write_select = $time - select_fall;
      if ($time - select_fall > tcsm_limit_ps)
        fail($sformatf("chip select low for %0d ns, limit %0d ns", ($time - select_fall) / 1000,
                       tcsm_limit_ps / 1000));
    end

  // Record contents, a function of record and word number
  function automatic logic [31:0] record_word(input int record, input int word);
    logic [31:0] value;
    value = 32'(record) * 32'h9E37_79B9 ^ 32'(word) * 32'h85EB_CA6B;
    return value ^ {value[15:0], value[31:16]} ^ 32'(word << 24);
  endfunction

  // Window accesses, answered within a bounded number of clk_eth cycles
  localparam int ANSWER_LIMIT = 20;
  int longest_answer = 0;

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic [2:0] status);
    int cycles;
    window_request <= 1'b1;
    window_write <= write;
    window_address <= address;
    window_write_data <= data;
    cycles = 0;
    do begin
      @(posedge clk_eth);
      cycles++;
    end while (!window_done && cycles < 16 * ANSWER_LIMIT);
    if (!window_done)
      fail($sformatf("no answer to 0x%03x", address));
    if (cycles > longest_answer)
      longest_answer = cycles;
    read_data = window_read_data;
    status = window_status;
    window_request <= 1'b0;
    @(posedge clk_eth);
  endtask

  task automatic expect_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                               input logic [2:0] expected_status, output logic [31:0] read_data);
    logic [2:0] status;
    access(write, address, data, read_data, status);
    checks++;
    if (status != expected_status)
      fail($sformatf("%s 0x%03x: status %0d, expected %0d", write ? "write" : "read", address, status,
                     expected_status));
  endtask

  task automatic read_status(output logic [31:0] value);
    expect_access(1'b0, REG_STATUS, 0, STATUS_DONE, value);
  endtask

  // Record stream, one record every spacing cycles while capture_enable is set
  int records_sent = 0;
  bit streaming = 0;
  int spacing = 1440;

  // Drive the stream on the falling edge. Verilator can order a testbench
  // assignment made right after a rising edge ahead of the flip-flops of
  // that edge.
  task automatic send_record(input int record);
    @(negedge clk_proc);
    for (int word = 0; word < RECORD_WORDS; word++) begin
      record_valid <= 1'b1;
      record_first <= word == 0;
      record_data <= record_word(record, word);
      @(negedge clk_proc);
      while (!record_ready)
        @(negedge clk_proc);
    end
    record_valid <= 1'b0;
    record_first <= 1'b0;
  endtask

  initial begin
    forever begin
      @(posedge clk_proc);
      if (streaming && capture_enable) begin
        send_record(records_sent);
        records_sent++;
        repeat (spacing - RECORD_WORDS - 2) @(posedge clk_proc);
      end
    end
  end

  // Readout of one record through the window
  task automatic read_record(input int record, output logic [31:0] words [RECORD_WORDS]);
    logic [31:0] value;
    int polls;
    expect_access(1'b1, REG_READOUT_RECORD, 32'(record), STATUS_DONE, value);
    polls = 0;
    do begin
      read_status(value);
      polls++;
    end while (!value[4] && polls < 1000);
    if (!value[4])
      fail($sformatf("readout of record %0d never completed", record));
    if (value[5])
      fail($sformatf("readout of record %0d reports a read error", record));
    for (int word = 0; word < RECORD_WORDS; word++)
      expect_access(1'b0, REG_DATA + 12'(word), 0, STATUS_DONE, words[word]);
  endtask

  task automatic compare_record(input int record, input int source);
    logic [31:0] words [RECORD_WORDS];
    int wrong;
    read_record(record, words);
    wrong = 0;
    for (int word = 0; word < RECORD_WORDS; word++)
      if (words[word] !== record_word(source, word)) begin
        if (wrong < 4)
          fail($sformatf("record %0d word %0d: read 0x%08x, expected 0x%08x", record, word, words[word],
                         record_word(source, word)));
        wrong++;
      end
    checks++;
    $display("record %0d read back, %0d of %0d words wrong", record, wrong, RECORD_WORDS);
  endtask

  // Reset sequences as the card's sequencer runs them
  task automatic release_proc();
    @(posedge clk_proc);
    rst_proc <= 1'b0;
    repeat (4) @(posedge clk_eth);
    proc_in_reset <= 1'b0;
  endtask

  task automatic reset_proc();
    @(posedge clk_eth);
    proc_in_reset <= 1'b1;
    repeat (2) @(posedge clk_eth);
    rst_proc <= 1'b1;
    repeat (64) @(posedge clk_eth);
    release_proc();
  endtask

  task automatic wait_ready();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      repeat (200) @(posedge clk_eth);
      read_status(value);
      polls++;
    end while (!value[2] && !value[7] && polls < 200);
    if (!value[2])
      fail($sformatf("memory not ready 320 us after the reset, status 0x%08x", value));
    $display("memory ready at %0t ns, read tap %0d", $time / 1000, value[14:8]);
  endtask

  task automatic wait_count(input int count, input int limit_us);
    logic [31:0] value;
    int waited;
    waited = 0;
    do begin
      repeat (125) @(posedge clk_eth);
      waited++;
      read_status(value);
    end while (value[29:16] < 14'(count) && waited < limit_us);
    if (value[29:16] < 14'(count))
      fail($sformatf("record count %0d after %0d us, expected %0d", value[29:16], waited, count));
  endtask

  // Scenarios
  task automatic test_capture(input int count);
    logic [31:0] value;
    logic [31:0] words [RECORD_WORDS];
    $display("capture: %0d records at one every %0d cycles", count, spacing);
    expect_access(1'b1, REG_COMMAND, COMMAND_ARM, STATUS_DONE, value);
    streaming = 1;
    wait_count(count, 30 * count + 100);
    streaming = 0;
    expect_access(1'b1, REG_COMMAND, COMMAND_DISARM, STATUS_DONE, value);
    repeat (2000) @(posedge clk_proc);
    read_status(value);
    $display("capture: status 0x%08x, %0d records counted, %0d sent", value, value[29:16], records_sent);
    if (value[29:16] != 14'(records_sent))
      fail($sformatf("%0d records counted, %0d sent", value[29:16], records_sent));
    for (int record = 0; record < records_sent; record++)
      compare_record(record, record);
    $display("capture: readout of the last record in the memory, %0d", DEPTH - 1);
    read_record(DEPTH - 1, words);
  endtask

  task automatic test_full();
    logic [31:0] value;
    $display("full: depth %0d, sending past it", DEPTH);
    expect_access(1'b1, REG_COMMAND, COMMAND_ARM, STATUS_DONE, value);
    streaming = 1;
    wait_count(DEPTH, 30 * DEPTH + 100);
    repeat (4000) @(posedge clk_proc);
    streaming = 0;
    read_status(value);
    $display("full: status 0x%08x, %0d records sent", value, records_sent);
    checks++;
    if (value[29:16] != 14'(DEPTH) || !value[1] || value[0] || capture_enable)
      fail($sformatf("full: count %0d, full %0d, armed %0d, capture_enable %0d", value[29:16], value[1],
                     value[0], capture_enable));
    if (records_sent != DEPTH)
      fail($sformatf("full: spy was let send %0d records into a depth of %0d", records_sent, DEPTH));
    for (int offset = 0; offset < RECORD_HALFWORDS; offset++)
      if (memory.written[DEPTH * RECORD_HALFWORDS + offset]) begin
        fail($sformatf("halfword %0d past the full depth was written", offset));
        break;
      end
    expect_access(1'b1, REG_COMMAND, COMMAND_ARM, STATUS_REFUSED, value);
    if (value != REASON_FULL)
      fail($sformatf("arm while full refused with reason %0d", value));
    compare_record(DEPTH - 1, DEPTH - 1);
    expect_access(1'b1, REG_READOUT_RECORD, 32'(DEPTH), STATUS_REFUSED, value);
    if (value != REASON_RANGE)
      fail($sformatf("readout past the depth refused with reason %0d", value));
    expect_access(1'b1, REG_COMMAND, COMMAND_CLEAR, STATUS_DONE, value);
    read_status(value);
    if (value[29:16] != 0 || value[1])
      fail($sformatf("clear left status 0x%08x", value));
  endtask

  // Bus occupancy while measuring
  bit measuring = 0;
  longint measured_cycles = 0;
  longint selected_cycles = 0;

  longint proc_cycle = 0;

  always @(posedge clk_proc) begin
    proc_cycle++;
    if (measuring) begin
      measured_cycles++;
      if (hram_cs_n === 1'b0)
        selected_cycles++;
    end
  end

  // Capture fills the whole memory at the event rate, then every record is
  // read back through the window. The rate and occupancy limits are in MB/s
  // of 10^6 bytes.
  localparam real NEEDED_MBPS = 60.0;
  localparam real USABLE_MBPS = 140.0;

  task automatic test_depth();
    logic [31:0] value;
    logic [31:0] words [RECORD_WORDS];
    int count_after;
    int accesses_at_stop;
    int wrong_records;
    int wrong_words;
    int training_wrong;
    int corrupted;
    longint first_written_at;
    longint stopped_at;
    real seconds;
    real written_mbps;
    real selected_mbps;
    real occupancy;
    $display("depth: %0d records at one every %0d cycles", DEPTH, spacing);

    // Offer records on a fixed grid of clk_proc cycles until the unit stops itself
    expect_access(1'b1, REG_COMMAND, COMMAND_ARM, STATUS_DONE, value);
    fork
      begin
        longint next_cycle;
        next_cycle = proc_cycle + 1;
        forever begin
          while (proc_cycle < next_cycle)
            @(posedge clk_proc);
          if (capture_enable) begin
            send_record(records_sent);
            records_sent++;
          end
          next_cycle += spacing;
        end
      end
      forever begin
        repeat (spacing * 1000) @(posedge clk_proc);
        $display("depth: %0d records sent, %0d written at %0d us", records_sent, dut.written, $time / 1000000);
      end
    join_none

    // Measure from the end of the first record to the end of the last one.
    // Each record leaves the bus a fixed time after it arrives, give or take
    // a doubled latency, so the span holds DEPTH - 1 record periods while the
    // unit keeps up.
    wait (dut.written != 0);
    @(posedge clk_proc);
    first_written_at = $time;
    measuring = 1;
    wait (dut.full);
    @(posedge clk_proc);
    stopped_at = $time;
    measuring = 0;
    accesses_at_stop = accesses;
    $display("depth: unit stopped at %0d us with %0d records sent", stopped_at / 1000000, records_sent);

    // Check the stop
    repeat (4 * spacing) @(posedge clk_proc);
    disable fork;
    read_status(value);
    checks++;
    $display("depth: status 0x%08x, capture_enable %0d", value, capture_enable);
    if (value[29:16] != 14'(DEPTH) || !value[1] || value[0] || capture_enable)
      fail($sformatf("depth: count %0d, full %0d, armed %0d, capture_enable %0d", value[29:16], value[1],
                     value[0], capture_enable));
    if (records_sent != DEPTH)
      fail($sformatf("depth: spy was let send %0d records into a depth of %0d", records_sent, DEPTH));

    // Offer records after the stop, as a spy that selected them too late would
    $display("depth: three records offered after the stop");
    for (int extra = 0; extra < 3; extra++) begin
      send_record(DEPTH + extra);
      repeat (spacing - RECORD_WORDS - 2) @(posedge clk_proc);
    end
    repeat (spacing) @(posedge clk_proc);
    read_status(value);
    count_after = value[29:16];
    expect_access(1'b0, REG_OVERRUNS, 0, STATUS_DONE, value);
    checks++;
    $display("depth: %0d records counted, %0d overruns, %0d memory accesses after the stop", count_after, value,
             accesses - accesses_at_stop);
    if (count_after != DEPTH)
      fail($sformatf("depth: count moved to %0d after the stop", count_after));
    if (value != 0)
      fail($sformatf("depth: %0d overruns", value));
    if (accesses != accesses_at_stop)
      fail($sformatf("depth: %0d memory accesses after the stop", accesses - accesses_at_stop));

    // Check the memory above the last record
    training_wrong = 0;
    for (int address = DEPTH * RECORD_HALFWORDS; address < 1 << 22; address++)
      if (address < TRAINING_ADDRESS ? memory.written[address] : memory.memory[address] != TRAINING_PATTERN)
        training_wrong++;
    checks++;
    $display("depth: %0d halfwords above the last record changed", training_wrong);
    if (training_wrong != 0)
      fail($sformatf("depth: %0d halfwords above record %0d were written", training_wrong, DEPTH - 1));

    // Optionally corrupt one stored word, to show that the readout compare catches it
    if ($value$plusargs("corrupt_record=%d", corrupted)) begin
      memory.memory[corrupted * RECORD_HALFWORDS + 100] ^= 16'h0010;
      $display("depth: halfword 100 of record %0d corrupted in the model", corrupted);
    end

    // Report occupancy and rates over the capture phase
    seconds = real'(stopped_at - first_written_at) * 1.0e-12;
    written_mbps = real'(DEPTH - 1) * 864.0 / seconds * 1.0e-6;
    selected_mbps = real'(DEPTH - 1) * 864.0 / (real'(selected_cycles) * 10.0e-9) * 1.0e-6;
    occupancy = real'(selected_cycles) / real'(measured_cycles);
    $display("depth: capture phase %0d cycles, chip select low %0d cycles, occupancy %0.2f %%",
             measured_cycles, selected_cycles, 100.0 * occupancy);
    $display("depth: %0.1f MB/s written (%0.1f needed), %0.1f MB/s while selected, %0.1f usable",
             written_mbps, NEEDED_MBPS, selected_mbps, USABLE_MBPS);
    $display("depth: longest chip select low %0d ns on a write, %0d ns on a read so far, limit %0d ns",
             longest_write_select / 1000, longest_read_select / 1000, tcsm_limit_ps / 1000);
    checks++;
    if (written_mbps < NEEDED_MBPS * 0.999)
      fail($sformatf("depth: %0.2f MB/s written, %0.1f MB/s needed", written_mbps, NEEDED_MBPS));
    if (occupancy > NEEDED_MBPS / USABLE_MBPS)
      fail($sformatf("depth: occupancy %0.2f %% exceeds %0.1f / %0.1f MB/s", 100.0 * occupancy, NEEDED_MBPS,
                     USABLE_MBPS));

    // Read every record back and compare every word
    wrong_records = 0;
    for (int record = 0; record < DEPTH; record++) begin
      read_record(record, words);
      wrong_words = 0;
      for (int word = 0; word < RECORD_WORDS; word++)
        if (words[word] !== record_word(record, word))
          wrong_words++;
      if (wrong_words != 0) begin
        if (wrong_records < 4)
          fail($sformatf("depth: record %0d read back with %0d of %0d words wrong", record, wrong_words,
                         RECORD_WORDS));
        wrong_records++;
      end
      if (record % 1000 == 999 || record == DEPTH - 1)
        $display("depth: %0d records read back at %0d us, %0d wrong", record + 1, $time / 1000000, wrong_records);
    end
    checks++;
    if (wrong_records != 0)
      fail($sformatf("depth: %0d of %0d records read back wrong", wrong_records, DEPTH));
    $display("depth: longest chip select low %0d ns on a write, %0d ns on a read", longest_write_select / 1000,
             longest_read_select / 1000);
  endtask

  // Without a good tap the memory never counts as configured, and no
  // record is taken while armed
  task automatic test_untrained();
    logic [31:0] value;
    int polls;
    $display("untrained: read training on a bus with a dead DQ bit");
    polls = 0;
    do begin
      repeat (200) @(posedge clk_eth);
      read_status(value);
      polls++;
    end while (!value[7] && polls < 200);
    $display("untrained: status 0x%08x after %0d us", value, polls * 8 / 5);
    checks++;
    if (!value[7] || value[2])
      fail($sformatf("untrained: training failed %0d, configured %0d", value[7], value[2]));
    expect_access(1'b1, REG_COMMAND, COMMAND_ARM, STATUS_DONE, value);
    streaming = 1;
    repeat (3 * spacing) @(posedge clk_proc);
    streaming = 0;
    expect_access(1'b1, REG_COMMAND, COMMAND_DISARM, STATUS_DONE, value);
    read_status(value);
    $display("untrained: status 0x%08x, %0d records sent", value, records_sent);
    checks++;
    if (records_sent != 0 || value[29:16] != 0 || !value[7] || value[2])
      fail($sformatf("untrained: %0d records sent, status 0x%08x", records_sent, value));
  endtask

  task automatic test_refused();
    logic [31:0] value;
    $display("refused: readout while armed");
    expect_access(1'b1, REG_COMMAND, COMMAND_ARM, STATUS_DONE, value);
    expect_access(1'b1, REG_READOUT_RECORD, 0, STATUS_REFUSED, value);
    if (value != REASON_ARMED)
      fail($sformatf("readout while armed refused with reason %0d", value));
    expect_access(1'b0, REG_DATA, 0, STATUS_REFUSED, value);
    if (value != REASON_ARMED)
      fail($sformatf("data read while armed refused with reason %0d", value));
    expect_access(1'b0, REG_REFUSAL, 0, STATUS_DONE, value);
    if (value != REASON_ARMED)
      fail($sformatf("refusal register holds %0d", value));
    expect_access(1'b1, REG_COMMAND, COMMAND_CLEAR, STATUS_REFUSED, value);
    expect_access(1'b1, REG_COMMAND, COMMAND_DISARM, STATUS_DONE, value);
    expect_access(1'b1, REG_STATUS, 0, STATUS_UNKNOWN, value);
    expect_access(1'b0, REG_COMMAND, 0, STATUS_UNKNOWN, value);
    expect_access(1'b0, 12'h1D8, 0, STATUS_UNKNOWN, value);
    expect_access(1'b1, REG_COMMAND, 32'd3, STATUS_REFUSED, value);
  endtask

  task automatic test_overrun();
    logic [31:0] value;
    int first_record;
    $display("overrun: records back to back");
    read_status(value);
    first_record = value[29:16];
    expect_access(1'b1, REG_COMMAND, COMMAND_ARM, STATUS_DONE, value);
    for (int record = 0; record < 4; record++)
      send_record(1000 + record);
    repeat (3000) @(posedge clk_proc);
    expect_access(1'b1, REG_COMMAND, COMMAND_DISARM, STATUS_DONE, value);
    read_status(value);
    expect_access(1'b0, REG_OVERRUNS, 0, STATUS_DONE, value);
    $display("overrun: %0d overruns counted", value);
    checks++;
    if (value != 2)
      fail($sformatf("%0d overruns counted for 4 records into two slots, expected 2", value));
    compare_record(first_record, 1000);
    compare_record(first_record + 1, 1001);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [2:0] status;
    int count;
    $display("resets: processing reset in mid-capture");
    expect_access(1'b1, REG_COMMAND, COMMAND_ARM, STATUS_DONE, value);
    streaming = 1;
    wait_count(1, 100);
    wait (dut.job != 3'd0);
    repeat (50) @(posedge clk_proc);
    @(posedge clk_eth);
    proc_in_reset <= 1'b1;
    repeat (2) @(posedge clk_eth);
    count = memory.error_count;
    rst_proc <= 1'b1;
    streaming = 0;
    repeat (8) @(posedge clk_eth);
    if (memory.error_count != count)
      fail("the processing reset cut a HyperRAM transaction inside a word or its command");

    // Request during reset
    expect_access(1'b0, REG_STATUS, 0, STATUS_IN_RESET, value);
    expect_access(1'b1, REG_COMMAND, COMMAND_ARM, STATUS_IN_RESET, value);
    repeat (50) @(posedge clk_eth);

    // Access in the first cycle after the reset ends
    @(posedge clk_proc);
    rst_proc <= 1'b0;
    repeat (4) @(posedge clk_eth);
    proc_in_reset <= 1'b0;
    window_request <= 1'b1;
    window_write <= 1'b0;
    window_address <= REG_STATUS;
    count = 0;
    do begin
      @(posedge clk_eth);
      count++;
    end while (!window_done && count < 4 * ANSWER_LIMIT);
    checks++;
    if (count > ANSWER_LIMIT)
      fail($sformatf("first access after the processing reset took %0d clk_eth cycles", count));
    if (window_status != STATUS_DONE || window_read_data[0] || window_read_data[29:16] != 0)
      fail($sformatf("first access after the processing reset: status %0d, data 0x%08x", window_status,
                     window_read_data));
    window_request <= 1'b0;
    @(posedge clk_eth);
    $display("resets: first access after the processing reset read 0x%08x", window_read_data);

    // Ethernet reset alone, in the middle of an access
    wait_ready();
    records_sent = 0;
    expect_access(1'b1, REG_COMMAND, COMMAND_CLEAR, STATUS_DONE, value);
    expect_access(1'b1, REG_COMMAND, COMMAND_ARM, STATUS_DONE, value);
    streaming = 1;
    wait_count(2, 100);
    $display("resets: Ethernet reset during a status read");
    window_request <= 1'b1;
    window_write <= 1'b0;
    window_address <= REG_STATUS;
    repeat (2) @(posedge clk_eth);
    rst_eth <= 1'b1;
    window_request <= 1'b0;
    repeat (16) @(posedge clk_eth);
    rst_eth <= 1'b0;
    @(posedge clk_eth);
    read_status(value);
    count = value[29:16];
    checks++;
    if (!value[0])
      fail("an Ethernet reset disarmed capture");
    wait_count(count + 1, 100);
    streaming = 0;
    expect_access(1'b1, REG_COMMAND, COMMAND_DISARM, STATUS_DONE, value);
    repeat (3000) @(posedge clk_proc);
    read_status(value);
    $display("resets: capture went on to %0d records through the Ethernet reset", value[29:16]);
    for (int record = 0; record < records_sent; record++)
      compare_record(record, record);
  endtask

  initial begin
    string test;
    longint limit;
    logic [31:0] value;
    if (!$value$plusargs("test=%s", test))
      test = "all";
    if ($value$plusargs("tcsm_ns=%d", limit))
      tcsm_limit_ps = limit * 1000;
    $display("tb_capture: test %s, depth %0d", test, DEPTH);

    repeat (20) @(posedge clk_eth);
    rst_eth <= 1'b0;
    repeat (10) @(posedge clk_proc);
    release_proc();

    // Request during the power-up wait is served from the registers
    expect_access(1'b0, REG_DEPTH, 0, STATUS_DONE, value);
    if (value != DEPTH)
      fail($sformatf("depth register reads %0d", value));
    if (test == "untrained")
      test_untrained();
    else
      wait_ready();

    if (test == "all" || test == "capture")
      test_capture(6);
    if (test == "all" || test == "refused")
      test_refused();
    if (test == "all" || test == "overrun")
      test_overrun();
    if (test == "full")
      test_full();
    if (test == "depth")
      test_depth();
    if (test == "all" || test == "resets")
      test_resets();

    $display("tb_capture: longest chip select low %0d ns, slowest window answer %0d clk_eth cycles",
             longest_select / 1000, longest_answer);
    $display("tb_capture: %0d memory accesses, %0d with twice the latency", accesses, doubled_accesses);
    if (doubled_accesses == 0)
      fail("no access had twice the latency");
    if (longest_answer > ANSWER_LIMIT)
      fail($sformatf("a window answer took %0d clk_eth cycles, bound %0d", longest_answer, ANSWER_LIMIT));
    if (memory.error_count != 0)
      fail($sformatf("memory model reported %0d protocol errors", memory.error_count));
    $display("tb_capture: %0d checks, %0d failures", checks, failures);
    if (failures == 0)
      $display("PASS");
    $finish;
  end

  // Stop a hung run. The full-depth run needs about 500 ms.
  initial begin
    longint limit_ms = 10;
    void'($value$plusargs("timeout_ms=%d", limit_ms));
    #(limit_ms * 1ms);
    $display("FAIL: time-out");
    $finish;
  end

endmodule
