// Settings crossing testbench

module tb_builder_settings;

  import trigger_pkg::*;
  import builder_pkg::*;

  localparam int      LATENCY       = engine_schedule_pkg::ENGINE_LATENCY;
  localparam int      PERIOD        = PROC_CYCLES_PER_EVENT;
  localparam int      SETTING_BITS  = ETA_ROWS + ENERGY_BITS;
  localparam int      LEAD          = 3;
  localparam int      SWEEPS        = 3;
  localparam int      SPACING       = 3;
  localparam int      LATE_START    = SPACING * PERIOD * SWEEPS;
  localparam int      LATE_WRITES   = 40;
  localparam int      PERIODS       = LEAD + LATE_START + SPACING * LATE_WRITES + 6;
  localparam int      MAX_WRITES    = 512;
  localparam realtime FIRST_MARGIN  = 56ns;
  localparam realtime EVENT_TIME    = 450ns;
  localparam realtime QUIET_TIME    = 1000ns;
  localparam int      RESET_PERIOD  = LEAD + SPACING * PERIOD + 8;

  // Clocks, 100 MHz and 125 MHz
  logic clk_proc = 1'b0;
  logic clk_eth  = 1'b0;

  always #5 clk_proc = !clk_proc;
  always #4 clk_eth  = !clk_eth;

  // Device under test
  logic rst_proc = 1'b1, rst_eth = 1'b1;
  logic [5:0] event_phase = '0;
  logic phase_locked = 1'b0;
  logic slot_valid = 1'b0;
  logic [3:0] slot_index = '0;
  tower_t [LANES-1:0] slot_tower = '0;
  logic mask_valid = 1'b0;
  logic [LANES-1:0] lane_good = '1, lane_bad = '0;
  logic [11:0] event_number = '0;
  logic event_live = 1'b0;
  logic [ENGINES-1:0] column_valid;
  logic [ENGINES-1:0] column_start_ahead;
  logic [ENGINES-1:0][3:0] column_index;
  act_t [ENGINES-1:0][1:0][WINDOW-1:0][CHANNELS-1:0] column_act;
  logic [ENGINES-1:0] column_bank;
  logic [ENGINES-1:0] score_valid = '0;
  logic [ENGINES-1:0][1:0][SCORE_BITS-1:0] score = '0;
  logic result_write;
  logic [11:0] result_event_number;
  frame_status_t result_status;
  jet_t [SEEDS-1:0] result_jets;
  logic [ETA_ROWS-1:0] edge_rows;
  logic [5:0] seed_threshold;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_address = '0;
  logic [31:0] cfg_data = '0;
  logic cfg_bank = 1'b0;
  logic swap_request = 1'b0;
  logic swap_ack;
  logic [1:0] bank_in_use;
  logic score_error;

  event_builder #(.ENGINE_LATENCY(LATENCY)) dut (.*);

  // Results
  int passed = 0, failed = 0, reported = 0;

  function automatic void fail(string message);
    failed++;
    if (reported < 40) begin
      $display("FAIL %s", message);
      reported++;
    end
  endfunction

  // Settings registers as the control unit holds them
  // Every bit arrives with its own routing delay after the clk_eth edge, up
  // to 6.5 ns, so a clk_proc edge can fall between the bits of one write.
  logic [SETTING_BITS-1:0] settings = {16'h0000, 6'd8};
  realtime skew [SETTING_BITS];

  assign {edge_rows, seed_threshold} = settings;

  logic [SETTING_BITS-1:0] history [MAX_WRITES];
  realtime written_at [MAX_WRITES];
  int writes = 0;

  initial begin
    for (int bit_index = 0; bit_index < SETTING_BITS; bit_index++)
      skew[bit_index] = 0.5ns + 0.5ns * ((bit_index * 7) % 13);
    history[0] = settings;
    written_at[0] = 0;
    writes = 1;
  end

  function automatic logic [SETTING_BITS-1:0] fresh_value(logic [SETTING_BITS-1:0] base, bit edge_part,
                                                          bit threshold_part);
    logic [SETTING_BITS-1:0] value;
    bit unique_value;
    do begin
      value = base;
      if (edge_part) value[SETTING_BITS-1:ENERGY_BITS] = ETA_ROWS'($urandom);
      if (threshold_part) value[ENERGY_BITS-1:0] = ENERGY_BITS'($urandom);
      unique_value = 1'b1;
      for (int index = 0; index < writes; index++)
        if (history[index] == value) unique_value = 1'b0;
    end while (!unique_value);
    return value;
  endfunction

  // Write at the next clk_eth edge, each bit after its own delay
  task automatic register_write(logic [SETTING_BITS-1:0] value);
    @(posedge clk_eth);
    if (writes == MAX_WRITES) $fatal(1, "too many writes");
    history[writes] = value;
    written_at[writes] = rst_eth ? -1.0 : $realtime;
    writes++;
    for (int bit_index = 0; bit_index < SETTING_BITS; bit_index++) begin
      automatic int b = bit_index;
      automatic logic level = value[b];
      fork
        begin
          #(skew[b]);
          settings[b] = level;
        end
      join_none
    end
  endtask

  // Write one register, or both in one request a few clk_eth cycles apart
  task automatic host_write(bit both, int edges);
    repeat (edges) @(posedge clk_eth);
    if (both) begin
      register_write(fresh_value(settings, 1'b1, 1'b0));
      repeat (2) @(posedge clk_eth);
      register_write(fresh_value(history[writes - 1], 1'b0, 1'b1));
    end else
      register_write(fresh_value(settings, 1'b1, 1'b1));
  endtask

  // Ethernet reset: the control unit returns the settings to their reset values
  task automatic ethernet_reset();
    @(negedge clk_eth);
    rst_eth = 1'b1;
    register_write({16'h0000, 6'd8});
    repeat (20) @(negedge clk_eth);
    rst_eth = 1'b0;
    written_at[writes - 1] = $realtime + 4ns;
    $display("%0t: Ethernet reset released, settings back to their reset values", $time);
  endtask

  // Check that the held word stays put from request to acknowledge
`ifndef NO_HELD_WORD
  logic [SETTING_BITS-1:0] held_before;
  logic request_before, acknowledge_before, rst_eth_before;
  int held_checks = 0;

  always @(negedge clk_eth) begin
    if (held_checks > 0 && dut.settings_crossing.held !== held_before) begin
      if (request_before !== acknowledge_before)
        fail($sformatf("%0t: held word changed from %h to %h with a request outstanding", $time, held_before,
                       dut.settings_crossing.held));
      if (dut.settings_crossing.request === request_before)
        fail($sformatf("%0t: held word changed without a request", $time));
      if (rst_eth_before)
        fail($sformatf("%0t: held word changed in an Ethernet reset", $time));
    end
    held_before        = dut.settings_crossing.held;
    request_before     = dut.settings_crossing.request;
    acknowledge_before = dut.settings_crossing.acknowledge;
    rst_eth_before     = rst_eth;
    held_checks++;
  end
`endif

  // Stand-in engines: every event gets its scores exactly when they are due
  int score_due [$];

  task automatic engines(int cycle);
    score_valid = '0;
    if (score_due.size() != 0 && score_due[0] == cycle) begin
      score_valid = '1;
      void'(score_due.pop_front());
    end
    if (column_valid[0] === 1'b1 && column_index[0] == 4'(WINDOW - 1))
      score_due.push_back(cycle + LATENCY);
  endtask

  // Find the write that an event used
  function automatic int written_index(logic [SETTING_BITS-1:0] value);
    for (int index = writes - 1; index >= 0; index--)
      if (history[index] == value) return index;
    return -1;
  endfunction

  // Check one event: one word throughout, a word that was written, never an
  // older one than the event before, and late by no more than the rules allow
  int last_used = 0;
  int events_checked = 0, events_new = 0, events_torn = 0;

  task automatic check_event(int period, logic [SETTING_BITS-1:0] words [6], logic [ETA_ROWS-1:0] window_rows,
                             realtime mask_start);
    int used, needed = 0;
    bit good = 1'b1;

    for (int slot = 1; slot < 6; slot++)
      if (words[slot] !== words[0]) begin
        good = 1'b0;
        fail($sformatf("period %0d: settings %h at slot 0 but %h at slot %0d", period, words[0], words[slot],
                       slot));
      end
    if (window_rows !== words[0][SETTING_BITS-1:ENERGY_BITS]) begin
      good = 1'b0;
      fail($sformatf("period %0d: window edge rows %h, seed view %h", period, window_rows,
                     words[0][SETTING_BITS-1:ENERGY_BITS]));
    end

    used = written_index(words[0]);
    if (used < 0) begin
      good = 1'b0;
      events_torn++;
      fail($sformatf("period %0d: settings %h were never written (torn between %h and %h)", period, words[0],
                     history[last_used], settings));
    end else begin
      if (used < last_used) begin
        good = 1'b0;
        fail($sformatf("period %0d: settings went back from write %0d to write %0d", period, last_used, used));
      end

      // A write after a quiet microsecond is due at the first mask cycle
      // 56 ns later, any other write one event after that
      for (int index = 1; index < writes; index++) begin
        if (written_at[index] < 0) continue;
        if (written_at[index] + FIRST_MARGIN <= mask_start
            && written_at[index] - written_at[index - 1] >= QUIET_TIME && written_at[index - 1] >= 0)
          needed = index;
        if (written_at[index] + FIRST_MARGIN + EVENT_TIME <= mask_start)
          needed = index;
      end
      if (used < needed) begin
        good = 1'b0;
        fail($sformatf("period %0d: uses write %0d, but write %0d at %0t was due", period, used, needed,
                       written_at[needed]));
      end
      if (used > last_used) events_new++;
      last_used = used;
    end
    events_checked++;
    if (good) passed++;
  endtask

  // Cycle loop: drive the event timing at the falling edge of clk_proc
  int cycle = 0;
  logic [SETTING_BITS-1:0] words [6];
  logic [ETA_ROWS-1:0] window_rows;
  realtime mask_start;
  bit mask_seen = 1'b0;

  initial begin : driver
    $display("settings crossing test: %0d event periods, writes at every phase of the period", PERIODS);
    repeat (3) @(negedge clk_eth);
    rst_eth = 1'b0;

    for (cycle = 0; cycle < PERIODS * PERIOD; cycle++) begin
      automatic int period = cycle / PERIOD;
      automatic int phase = cycle % PERIOD;
      automatic int step = period - LEAD;

      @(negedge clk_proc);

      // Sample what the seed finder and the window stage take
      for (int slot = 0; slot < 6; slot++)
        if (period >= LEAD && phase == PERIOD - SLOT_LEAD[slot])
          words[slot] = {dut.finder.edge_rows, dut.finder.seed_threshold};
      if (period >= LEAD && phase == PERIOD - SLOT_LEAD[0] + 1)
        window_rows = dut.fill.edge_rows;
      if (period >= LEAD && mask_seen && phase == PERIOD - SLOT_LEAD[5] + 1)
        check_event(period, words, window_rows, mask_start);

      // Write in every third period, at its phase and a sweep of clk_eth alignments
      if (step >= 0 && step % SPACING == 0 && step / SPACING < PERIOD * SWEEPS
          && phase == (step / SPACING) % PERIOD)
        fork
          host_write((step / SPACING) % 5 == 3, 0);
        join_none

      // Write again at each clk_eth edge of the last cycles before the mask cycle
      if (step >= LATE_START && (step - LATE_START) % SPACING == 0 && (step - LATE_START) / SPACING < LATE_WRITES
          && phase == PERIOD - 3)
        fork
          host_write(1'b0, ((step - LATE_START) / SPACING) % 5);
        join_none
      if (period == RESET_PERIOD && phase == 17)
        fork
          ethernet_reset();
        join_none
      if (period > 0 && period % 100 == 0 && phase == 0)
        $display("%0t: period %0d, %0d writes, %0d events checked, %0d passed, %0d failed", $time, period, writes,
                 events_checked, passed, failed);

      // Drive the event timing
      rst_proc = cycle < 20;
      if (cycle == 2 * PERIOD) phase_locked = 1'b1;
      event_phase = 6'(phase);
      mask_valid = phase_locked && phase == 0;
      if (mask_valid) begin
        mask_start = $realtime - 5ns;
        mask_seen = period >= LEAD - 1;
      end
      event_live = mask_valid;
      event_number = 12'(period);
      slot_valid = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++)
        if (phase == PERIOD - SLOT_LEAD[slot] && period >= LEAD - 1) begin
          slot_valid = 1'b1;
          slot_index = 4'(slot);
        end
      engines(cycle);
      if (score_error === 1'b1)
        fail($sformatf("score error in cycle %0d", cycle));
    end

    // Every event checked, and the settings moved often enough to mean something
    if (events_checked < PERIODS - LEAD - 2)
      fail($sformatf("only %0d events checked", events_checked));
    else
      passed++;
    if (events_new < PERIOD * SWEEPS / 2)
      fail($sformatf("only %0d events took a new value", events_new));
    else
      passed++;
`ifdef NO_HELD_WORD
    fail("no held word in this builder, so its stability was not checked");
`else
    if (held_checks == 0)
      fail("held word never checked");
`endif
    $display("%0d writes, %0d events checked, %0d took a new value, %0d torn", writes, events_checked, events_new,
             events_torn);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
