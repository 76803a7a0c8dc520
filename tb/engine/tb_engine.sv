// Engine unit testbench

`timescale 1ns / 1ps

module tb_engine;

  import engine_schedule_pkg::*;

  localparam int MAX_EVENTS = 1024;
  localparam int MAX_WRITES = 2048;

  logic clk_proc = 1'b0;
  logic clk_eth = 1'b0;
  logic rst_proc = 1'b1;

  always #5 clk_proc = ~clk_proc;
  always #4 clk_eth = ~clk_eth;

  logic        column_valid = 1'b0;
  logic        column_start_ahead = 1'b0;
  logic [3:0]  column_index = '0;
  logic [4:0]  column_act [2][9][5];
  logic        column_bank = 1'b0;
  logic        score_valid;
  logic [15:0] score [2];
  logic        cfg_write = 1'b0;
  logic [15:0] cfg_address = '0;
  logic [31:0] cfg_data = '0;
  logic        cfg_bank = 1'b0;

  cnn_engine #(
    .IMAGE (`ENGINE_IMAGE)
  ) dut (
    .clk_proc           (clk_proc),
    .rst_proc           (rst_proc),
    .column_valid       (column_valid),
    .column_start_ahead (column_start_ahead),
    .column_index       (column_index),
    .column_act         (column_act),
    .column_bank        (column_bank),
    .score_valid        (score_valid),
    .score              (score),
    .clk_eth            (clk_eth),
    .cfg_write          (cfg_write),
    .cfg_address        (cfg_address),
    .cfg_data           (cfg_data),
    .cfg_bank           (cfg_bank)
  );

  // Stimulus and expected results
  logic [449:0] columns [MAX_EVENTS * 9];
  logic [35:0]  events [MAX_EVENTS];
  logic [47:0]  writes [MAX_WRITES];
  int event_count;
  int write_count;
  int reset_event;
  int gap_event;

  // Events sent, and expected scores in issue order with the cycle of column 8
  int sent_event [$];
  bit sent_checked [$];
  int expect_event [$];
  longint expect_cycle [$];
  longint cycle = 0;
  int passed = 0;
  int failed = 0;
  int scored = 0;

  always @(posedge clk_proc)
    cycle <= cycle + 1;

  // Note the cycle of column 8 as the engine sees it
  always @(posedge clk_proc) begin
    if (column_valid && column_index == 4'd8 && sent_event.size() != 0) begin
      automatic int e = sent_event.pop_front();
      if (sent_checked.pop_front()) begin
        expect_event.push_back(e);
        expect_cycle.push_back(cycle);
      end
    end
  end

  // Check every score against the oldest expected event
  always @(posedge clk_proc) begin
    if (score_valid) begin
      if (expect_event.size() == 0) begin
        $display("FAIL cycle %0d: score without an expected event", cycle);
        failed++;
      end else begin
        automatic int e = expect_event.pop_front();
        automatic longint due = expect_cycle.pop_front() + ENGINE_LATENCY;
        automatic logic [15:0] want0 = events[e][15:0];
        automatic logic [15:0] want1 = events[e][31:16];
        if (cycle != due || score[0] !== want0 || score[1] !== want1) begin
          $display("FAIL event %0d: cycle %0d (due %0d), scores %04x %04x, expected %04x %04x",
                   e, cycle, due, score[0], score[1], want0, want1);
          failed++;
        end else begin
          passed++;
        end
        scored++;
        if (scored % 50 == 0)
          $display("engine tb: %0d events scored, %0d passed, %0d failed", scored, passed, failed);
      end
    end
  end

  // A score that never comes is a failure too
  always @(posedge clk_proc) begin
    if (expect_cycle.size() != 0 && cycle > expect_cycle[0] + ENGINE_LATENCY) begin
      $display("FAIL event %0d: no score by cycle %0d", expect_event[0], cycle);
      void'(expect_event.pop_front());
      void'(expect_cycle.pop_front());
      failed++;
    end
  end

  task automatic configure();
    for (int k = 0; k < write_count; k++) begin
      @(posedge clk_eth);
      cfg_write   <= 1'b1;
      cfg_address <= writes[k][47:32];
      cfg_data    <= writes[k][31:0];
      cfg_bank    <= 1'b1;
    end
    @(posedge clk_eth);
    cfg_write <= 1'b0;
    // writes outside the engine range must not land
    cfg_write   <= 1'b1;
    cfg_address <= 16'h3000;
    cfg_data    <= 32'hffff_ffff;
    cfg_bank    <= 1'b0;
    @(posedge clk_eth);
    cfg_write <= 1'b0;
  endtask

  // Send one event in exactly one period
  // The column 0 flag goes out one cycle before column 0, as the builder
  // drives it, and that cycle is taken from the idle tail of the period.
  task automatic send_event(input int e, input bit checked, input int reset_at);
    @(posedge clk_proc);
    column_start_ahead <= 1'b1;

    for (int column = 0; column < 9; column++) begin
      @(posedge clk_proc);
      column_start_ahead <= 1'b0;
      column_valid <= 1'b1;
      column_index <= 4'(column);
      column_bank  <= events[e][32];
      for (int w = 0; w < 2; w++)
        for (int row = 0; row < 9; row++)
          for (int channel = 0; channel < 5; channel++)
            column_act[w][row][channel] <= columns[e * 9 + column][5 * ((w * 9 + row) * 5 + channel) +: 5];
      rst_proc <= column == reset_at;
      if (column == 0) begin
        sent_event.push_back(e);
        sent_checked.push_back(checked);
      end
    end
    @(posedge clk_proc);
    column_valid <= 1'b0;
    rst_proc <= 1'b0;
    repeat (SCHEDULE_PERIOD - 11) @(posedge clk_proc);
  endtask

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("FAIL: no +vectors=folder given");
      $finish;
    end
    if (!$value$plusargs("events=%d", event_count) || !$value$plusargs("writes=%d", write_count)) begin
      $display("FAIL: +events and +writes are required");
      $finish;
    end
    if (event_count > MAX_EVENTS || write_count > MAX_WRITES) begin
      $display("FAIL: too many events or writes");
      $finish;
    end
    $readmemh({folder, "/columns.hex"}, columns, 0, event_count * 9 - 1);
    $readmemh({folder, "/events.hex"}, events, 0, event_count - 1);
    $readmemh({folder, "/config.hex"}, writes, 0, write_count - 1);
    for (int w = 0; w < 2; w++)
      for (int row = 0; row < 9; row++)
        for (int channel = 0; channel < 5; channel++)
          column_act[w][row][channel] = '0;
    reset_event = event_count * 2 / 3;
    gap_event = event_count / 3;
    $display("engine tb: %0d events, latency %0d, reset in event %0d, gap at event %0d",
             event_count, ENGINE_LATENCY, reset_event, gap_event);

    repeat (4) @(posedge clk_proc);
    rst_proc <= 1'b0;
    $display("engine tb: loading bank 1 through the configuration port (%0d writes)", write_count);
    configure();
    repeat (20) @(posedge clk_proc);

    for (int e = 0; e < event_count; e++) begin
      if (e == gap_event) begin
        // one period without columns
        repeat (SCHEDULE_PERIOD) @(posedge clk_proc);
      end
      if (e == reset_event) begin
        // Reset in column 4, so this event and every event whose score
        // falls after the reset give no score
        while (expect_event.size() != 0 &&
               expect_cycle[expect_event.size() - 1] + ENGINE_LATENCY > cycle + 5) begin
          $display("engine tb: event %0d is in flight at the reset and is not scored",
                   expect_event[expect_event.size() - 1]);
          void'(expect_event.pop_back());
          void'(expect_cycle.pop_back());
        end
        send_event(e, 1'b0, 4);
      end else begin
        send_event(e, 1'b1, -1);
      end
    end
    repeat (3 * SCHEDULE_PERIOD) @(posedge clk_proc);

    if (expect_event.size() != 0) begin
      $display("FAIL: %0d expected scores never came", expect_event.size());
      failed += expect_event.size();
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
