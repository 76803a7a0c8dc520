// HyperRAM model self-test

`timescale 1ps/1ps

module hyperram_test;

  localparam int HALF_PERIOD = 5000;
  localparam int QUARTER_PERIOD = 2500;
  localparam int WORDS = 1 << 22;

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

  // Bus and host drivers
  logic       ck = 1'b0;
  logic       cs_n = 1'b1;
  logic       reset_n = 1'b1;
  logic [7:0] host_dq = 8'h00;
  logic       host_dq_drive = 1'b0;
  logic       host_rwds = 1'b0;
  logic       host_rwds_drive = 1'b0;
  wire  [7:0] dq;
  wire        rwds;

  assign dq = host_dq_drive ? host_dq : 8'bz;
  assign rwds = host_rwds_drive ? host_rwds : 1'bz;

  hyperram_model memory (
    .ck      (ck),
    .cs_n    (cs_n),
    .rwds    (rwds),
    .dq      (dq),
    .reset_n (reset_n)
  );

  // Host buffers
  logic [15:0] write_data [0:1023];
  logic [1:0]  write_mask [0:1023];
  logic [7:0]  read_bytes [0:2047];
  int          read_count = 0;
  bit          capturing = 1'b0;
  int          host_latency = 6;
  bit          last_doubled = 1'b0;

  // Take read data a quarter clock after each RWDS edge
  always @(rwds)
    if (capturing) begin
      #(QUARTER_PERIOD);
      read_bytes[read_count] = dq;
      read_count++;
    end

  // Probe the read bytes against the model's tCKD and tCKDI: stable from
  // tCKD after their edge to tCKDI after the next one, unsettled in between
  bit          probe_enable = 1'b0;
  bit          probing = 1'b0;
  int          probe_edge = 0;
  logic [7:0]  probe_bytes [0:2047];
  int          probe_stable_wrong = 0;
  int          probe_window_wrong = 0;

  task automatic probe_stable(input int index);
    #(memory.t_ckd_ps + 20);
    if (dq !== probe_bytes[index])
      probe_stable_wrong++;
    #(HALF_PERIOD + memory.t_ckdi_ps - memory.t_ckd_ps - 40);
    if (dq !== probe_bytes[index])
      probe_stable_wrong++;
  endtask

  task automatic probe_window(input int index);
    #((memory.t_ckdi_ps + memory.t_ckd_ps) / 2);
    if (index > 0 && dq !== probe_bytes[index] && dq !== probe_bytes[index - 1])
      probe_window_wrong++;
  endtask

  // The index is taken when the probes start, after the count has moved on
  always @(ck)
    if (probing) begin
      probe_edge++;
      fork
        probe_stable(probe_edge - 1);
        probe_window(probe_edge - 1);
      join_none
    end

  function automatic logic [15:0] read_word(input int index);
    return {read_bytes[2 * index], read_bytes[2 * index + 1]};
  endfunction

  // One bus transaction, data changing a quarter clock before each CK edge
  task automatic transfer(input bit read, input bit register_space, input bit linear,
                          input logic [31:0] address, input int words, input bit force_single = 1'b0,
                          input bit cut_last_word = 1'b0);
    logic [47:0] command;
    int latency_clocks;
    int data_edge;
    int edges;
    command = {read, register_space, linear, address[31:3], 13'd0, address[2:0]};
    read_count = 0;
    data_edge = 6;
    edges = 6 + 2 * words;

    cs_n = 1'b0;
    #(QUARTER_PERIOD);
    for (int edge_number = 0; edge_number < edges; edge_number++) begin

      // Drive the command, release the bus, or drive write data
      if (edge_number < 6) begin
        host_dq_drive = 1'b1;
        host_dq = command[47 - 8 * edge_number -: 8];
      end else if (edge_number < data_edge || read) begin
        host_dq_drive = 1'b0;
        host_rwds_drive = 1'b0;
      end else begin
        host_dq_drive = 1'b1;
        host_rwds_drive = !register_space;
        host_dq = (edge_number - data_edge) % 2 == 0 ? write_data[(edge_number - data_edge) / 2][15:8]
                                                      : write_data[(edge_number - data_edge) / 2][7:0];
        host_rwds = (edge_number - data_edge) % 2 == 0 ? write_mask[(edge_number - data_edge) / 2][1]
                                                        : write_mask[(edge_number - data_edge) / 2][0];
      end
      if (read && edge_number == data_edge) begin
        capturing = 1'b1;
        probing = probe_enable;
        probe_edge = 0;
      end

      #(QUARTER_PERIOD) ck = !ck;

      // Read the latency flag from RWDS during command-address
      if (edge_number == 2) begin
        last_doubled = rwds === 1'b1;
        latency_clocks = (register_space && !read) ? 0 : host_latency * (last_doubled && !force_single ? 2 : 1);
        data_edge = latency_clocks == 0 ? 6 : 4 + 2 * latency_clocks;
        edges = data_edge + 2 * words - int'(cut_last_word);
      end
      #(QUARTER_PERIOD);
    end

    #(QUARTER_PERIOD);
    host_dq_drive = 1'b0;
    host_rwds_drive = 1'b0;
    #(HALF_PERIOD);
    capturing = 1'b0;
    probing = 1'b0;
    cs_n = 1'b1;
    #(3 * HALF_PERIOD);
  endtask

  task automatic write_register(input logic [31:0] address, input logic [15:0] value);
    write_data[0] = value;
    transfer(1'b0, 1'b1, 1'b1, address, 1);
  endtask

  task automatic read_register(input logic [31:0] address, output logic [15:0] value);
    transfer(1'b1, 1'b1, 1'b1, address, 1);
    value = read_word(0);
  endtask

  // Fill the write buffer with a pattern, no bytes masked
  task automatic fill(input int words, input logic [15:0] seed);
    for (int index = 0; index < words; index++) begin
      write_data[index] = seed ^ (index * 16'h0101) ^ 16'h5A00;
      write_mask[index] = 2'b00;
    end
  endtask

  // Compare a read burst with the backdoor image of the array
  task automatic compare_burst(input logic [31:0] address, input int words, input string what);
    int mismatches = 0;
    if (read_count != 2 * words)
      mismatches++;
    for (int index = 0; index < words; index++)
      if (read_word(index) !== memory.peek(address + index))
        mismatches++;
    check(mismatches == 0, $sformatf("%s (%0d bytes taken)", what, read_count));
  endtask

  string scenario;
  logic [15:0] value;
  logic [15:0] expected;
  int doubled_count;
  int single_count;
  int mismatches;

  initial begin
    if (!$value$plusargs("case=%s", scenario))
      scenario = "good";
    $display("hyperram_test: case %s", scenario);

    // Reset pulse
    #(100000);
    reset_n = 1'b0;
    #(300000);
    reset_n = 1'b1;
    #(300000);

    if (scenario == "good") begin
      $display("identification and configuration registers");
      read_register(32'h0000_0000, value);
      check(value === 16'h0C81, $sformatf("ID0 reads 0x%04h", value));
      read_register(32'h0000_0001, value);
      check(value === 16'h0001, $sformatf("ID1 reads 0x%04h", value));
      read_register(32'h0000_0800, value);
      check(value === 16'h8F1F, $sformatf("CR0 reads 0x%04h after reset", value));
      check(last_doubled, "fixed latency signalled on RWDS");

      $display("linear write and read, fixed latency of 2 x 6 clocks");
      fill(16, 16'h1234);
      transfer(1'b0, 1'b0, 1'b1, 32'h100, 16);
      mismatches = 0;
      for (int index = 0; index < 16; index++)
        if (memory.peek(32'h100 + index) !== write_data[index])
          mismatches++;
      check(mismatches == 0, "16 written words reach the array");
      transfer(1'b1, 1'b0, 1'b1, 32'h100, 16);
      compare_burst(32'h100, 16, "16 words read back");

      $display("byte masks");
      fill(4, 16'hA5C3);
      write_mask[0] = 2'b10;
      write_mask[1] = 2'b01;
      write_mask[2] = 2'b11;
      transfer(1'b0, 1'b0, 1'b1, 32'h100, 4);
      transfer(1'b1, 1'b0, 1'b1, 32'h100, 4);
      expected = 16'h1234 ^ 16'h5A00;
      check(read_word(0) === {expected[15:8], write_data[0][7:0]}, "upper byte masked");
      expected = 16'h1234 ^ 16'h0101 ^ 16'h5A00;
      check(read_word(1) === {write_data[1][15:8], expected[7:0]}, "lower byte masked");
      expected = 16'h1234 ^ 16'h0202 ^ 16'h5A00;
      check(read_word(2) === expected, "both bytes masked");
      check(read_word(3) === write_data[3], "no byte masked");

      $display("capture record half, 216 words in one burst");
      fill(216, 16'h0F0F);
      transfer(1'b0, 1'b0, 1'b1, 32'h20000, 216);
      transfer(1'b1, 1'b0, 1'b1, 32'h20000, 216);
      compare_burst(32'h20000, 216, "216 words read back");
      check(read_word(215) === write_data[215], "last word of the burst");

      $display("read timing, tCKD %0d ps and tCKDI %0d ps", memory.t_ckd_ps, memory.t_ckdi_ps);
      fill(216, 16'h55AA);
      for (int index = 0; index < 216; index++) begin
        write_data[index] = index % 2 ? 16'hA55A : 16'h5AA5;
        probe_bytes[2 * index] = write_data[index][15:8];
        probe_bytes[2 * index + 1] = write_data[index][7:0];
      end
      transfer(1'b0, 1'b0, 1'b1, 32'h30000, 216);
      probe_enable = 1'b1;
      transfer(1'b1, 1'b0, 1'b1, 32'h30000, 216);
      probe_enable = 1'b0;
      compare_burst(32'h30000, 216, "216 toggling words read back");
      check(probe_stable_wrong == 0, $sformatf("every byte stable from tCKD to the next tCKDI, %0d samples wrong",
                                               probe_stable_wrong));
      check(probe_window_wrong > 0, $sformatf("%0d of 431 samples between tCKDI and tCKD read neither byte",
                                              probe_window_wrong));

      $display("last words of the device");
      fill(8, 16'h7E7E);
      transfer(1'b0, 1'b0, 1'b1, WORDS - 8, 8);
      transfer(1'b1, 1'b0, 1'b1, WORDS - 8, 8);
      compare_burst(WORDS - 8, 8, "8 words ending at the device end");

      $display("variable latency of 4 clocks");
      write_register(32'h0000_0800, 16'h8FF7);
      host_latency = 4;
      read_register(32'h0000_0800, value);
      check(value === 16'h8FF7, $sformatf("CR0 reads 0x%04h", value));
      doubled_count = 0;
      single_count = 0;
      for (int round = 0; round < 8; round++) begin
        fill(6, 16'h3300 + round);
        transfer(1'b0, 1'b0, 1'b1, 32'h4000 + 8 * round, 6);
        if (last_doubled) doubled_count++; else single_count++;
        transfer(1'b1, 1'b0, 1'b1, 32'h4000 + 8 * round, 6);
        if (last_doubled) doubled_count++; else single_count++;
        compare_burst(32'h4000 + 8 * round, 6, $sformatf("round %0d read back", round));
      end
      check(doubled_count > 0 && single_count > 0,
            $sformatf("%0d doubled and %0d single latencies", doubled_count, single_count));
      memory.collide_next = 1'b1;
      transfer(1'b1, 1'b0, 1'b1, 32'h4000, 6);
      check(last_doubled, "forced refresh collision doubles the latency");
      compare_burst(32'h4000, 6, "read back after the forced collision");

      $display("wrapped bursts of 16 words");
      fill(16, 16'h6060);
      transfer(1'b0, 1'b0, 1'b1, 32'h300, 16);
      transfer(1'b1, 1'b0, 1'b0, 32'h305, 16);
      mismatches = 0;
      for (int index = 0; index < 16; index++)
        if (read_word(index) !== write_data[(5 + index) % 16])
          mismatches++;
      check(mismatches == 0, "legacy wrap returns to the group start");
      write_register(32'h0000_0800, 16'h8FF3);
      fill(20, 16'h7070);
      transfer(1'b0, 1'b0, 1'b1, 32'h300, 20);
      transfer(1'b1, 1'b0, 1'b0, 32'h305, 20);
      mismatches = 0;
      for (int index = 0; index < 20; index++)
        if (read_word(index) !== write_data[index < 16 ? (5 + index) % 16 : index])
          mismatches++;
      check(mismatches == 0, "hybrid wrap continues after the group");

      $display("reset restores CR0");
      reset_n = 1'b0;
      #(250000);
      reset_n = 1'b1;
      #(250000);
      host_latency = 6;
      read_register(32'h0000_0800, value);
      check(value === 16'h8F1F, $sformatf("CR0 reads 0x%04h after reset", value));
    end else if (scenario == "tcsm") begin
      $display("read of 450 words, longer than tCSM");
      transfer(1'b1, 1'b0, 1'b1, 32'h0, 450);
    end else if (scenario == "write_latency") begin
      $display("write with a single latency while the device asks for two");
      fill(4, 16'h1111);
      transfer(1'b0, 1'b0, 1'b1, 32'h0, 4, 1'b1);
    end else if (scenario == "short_latency") begin
      $display("initial latency of 3 clocks at 100 MHz");
      write_register(32'h0000_0800, 16'h8FEF);
      host_latency = 3;
      transfer(1'b1, 1'b0, 1'b1, 32'h0, 4);
    end else if (scenario == "device_end") begin
      $display("write burst across the device end");
      fill(4, 16'h2222);
      transfer(1'b0, 1'b0, 1'b1, WORDS - 2, 4);
    end else if (scenario == "cut_word") begin
      $display("write burst ended after the upper byte of its last word");
      fill(4, 16'h4444);
      transfer(1'b0, 1'b0, 1'b1, 32'h0, 4, 1'b0, 1'b1);
    end else if (scenario == "in_reset") begin
      $display("read while RESET# is low");
      reset_n = 1'b0;
      #(300000);
      transfer(1'b1, 1'b0, 1'b1, 32'h0, 4);
    end else
      check(1'b0, $sformatf("unknown case %s", scenario));

    $display("model errors: %0d", memory.error_count);
    if (scenario == "good")
      check(memory.error_count == 0, "model reported no error");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
