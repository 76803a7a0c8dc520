// Settings filter testbench

`timescale 1ps/1ps

module setting_crossing #(
  parameter int WIDTH = 1,
  parameter int INDEX = 0
)(
  output logic done = 1'b0,
  output int   faults = 0
);

  localparam int ETH_PERIOD = 8000;
  localparam int LANE_HIGH = 4167;
  localparam int LANE_LOW = 4166;
  localparam int LANE_PERIOD = LANE_HIGH + LANE_LOW;
  localparam int LATENCY_EDGES = 6;
  localparam int SHOWN = 5;

  typedef logic [WIDTH-1:0] word_t;

  logic  clk_eth = 1'b0;
  logic  clk_lane = 1'b0;
  word_t d = '0;
  word_t q;

  lane_setting #(.WIDTH(WIDTH)) dut (.clk(clk_lane), .d, .q);

  // Random source
  longint unsigned state;

  function automatic longint unsigned draw();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int pick_gap();
    longint unsigned choice = draw() % 8;
    if (choice < 4) return 4;
    if (choice < 6) return 5 + int'(draw() % 3);
    return 8 + int'(draw() % 33);
  endfunction

  function automatic word_t pick_skew();
    longint unsigned choice = draw() % 8;
    if (choice == 0) return '0;
    if (choice == 1) return '1;
    return word_t'(draw());
  endfunction

  // Written values, consecutive repeats merged
  word_t  history_value[$];
  longint history_time[$];
  int     history_edges[$];
  int     current = 0;
  int     late_reported = 0;

  int writes = 20000;
  int shortest_gaps = 0;
  int changes = 0;
  int mixed_inputs = 0;
  int latency_low = 1000;
  int latency_high = 0;
  int mix_faults = 0;
  int skip_faults = 0;
  int late_faults = 0;
  int value_faults = 0;

  task automatic report(string kind, string text);
    faults++;
    if (faults <= SHOWN)
      $display("- width %0d: %s at %0t ps: %s", WIDTH, kind, $time, text);
  endtask

  // Write process in clk_eth
  word_t write_value = '0;
  word_t write_previous = '0;
  word_t write_skew = '0;
  int    write_count = 0;

  // Present the skewed bits one lane cycle after the others
  always @(write_count) begin
    d <= (write_value & ~write_skew) | (write_previous & write_skew);
    #(LANE_PERIOD);
    d <= write_value;
  end

  task automatic drive();
    word_t value;
    int    gap;

    repeat (20) @(posedge clk_eth);
    for (int count = 1; count <= writes; count++) begin
      gap = pick_gap();
      if (gap == 4) shortest_gaps++;
      repeat (gap) @(posedge clk_eth);

      value = word_t'(draw());
      if (value != write_value) begin
        history_value.push_back(value);
        history_time.push_back($time);
        history_edges.push_back(0);
      end
      write_previous = write_value;
      write_value = value;
      write_skew = pick_skew();
      write_count++;

      if (count % 5000 == 0)
        $display("width %0d: %0d writes, %0d changes of q, latency %0d to %0d lane edges, %0d faults",
                 WIDTH, count, changes, latency_low, latency_high, faults);
    end
  endtask

  // Count lane edges and mixed words at the input
  always @(posedge clk_lane) begin
    int newest;
    newest = current;
    for (int j = current + 1; j < history_value.size(); j++) begin
      if (history_time[j] < $time) begin
        history_edges[j]++;
        newest = j;
      end
    end
    if (newest > 0 && d != history_value[newest] && d != history_value[newest - 1])
      mixed_inputs++;
  end

  // Check q after every lane edge
  always @(negedge clk_lane) begin
    word_t older;
    word_t newer;
    bit    has_next;
    int    found;

    older = history_value[current];
    has_next = current + 1 < history_value.size();
    newer = has_next ? history_value[current + 1] : older;

    if (q == older) begin
    end else if (has_next && q == newer) begin
      current++;
      changes++;
      if (history_edges[current] < latency_low) latency_low = history_edges[current];
      if (history_edges[current] > latency_high) latency_high = history_edges[current];
    end else begin
      found = -1;
      for (int j = current + 2; j < history_value.size() && found < 0; j++)
        if (history_value[j] == q) found = j;
      if (has_next && ((q ^ older) & (q ^ newer)) == '0) begin
        mix_faults++;
        report("mix", $sformatf("q %h mixes %h and %h", q, older, newer));
      end else if (found >= 0) begin
        skip_faults++;
        report("skip", $sformatf("q %h passes over %0d written values", q, found - current - 1));
        current = found;
      end else begin
        value_faults++;
        report("value", $sformatf("q %h was never written, expected %h or %h", q, older, newer));
      end
    end

    if (current + 1 < history_value.size() && history_edges[current + 1] >= LATENCY_EDGES
        && late_reported < current + 1) begin
      late_faults++;
      late_reported = current + 1;
      report("late", $sformatf("q still %h %0d lane edges after the write of %h",
                               q, history_edges[current + 1], history_value[current + 1]));
    end
  end

  // Run
  int unsigned seed = 1;
  int eth_phase;
  int lane_phase;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("writes=%d", writes));
    state = 64'h9E37_79B9_7F4A_7C15 * longint'(seed * 16 + INDEX + 1);
    eth_phase = int'(draw() % ETH_PERIOD);
    lane_phase = int'(draw() % LANE_PERIOD);
    history_value.push_back('0);
    history_time.push_back(0);
    history_edges.push_back(0);
    $display("width %0d: seed %0d, clk_eth phase %0d ps, clk_lane phase %0d ps", WIDTH, seed, eth_phase, lane_phase);

    fork
      begin
        #(eth_phase);
        forever begin
          clk_eth = 1'b1;
          #(ETH_PERIOD / 2);
          clk_eth = 1'b0;
          #(ETH_PERIOD / 2);
        end
      end
      begin
        #(lane_phase);
        forever begin
          clk_lane = 1'b1;
          #(LANE_HIGH);
          clk_lane = 1'b0;
          #(LANE_LOW);
        end
      end
    join_none

    drive();

    // Let the last value settle
    repeat (2 * LATENCY_EDGES) @(posedge clk_lane);
    @(negedge clk_lane);
    if (current != history_value.size() - 1) begin
      late_faults++;
      report("late", $sformatf("q %h never reached the last written value %h", q, history_value[$]));
    end
    if (WIDTH > 1 && mixed_inputs == 0) report("stimulus", "no mixed word reached the synchronizer");
    if (changes == 0) report("stimulus", "q never changed");

    $display("RESULT width %0d writes %0d shortest_gaps %0d changes %0d mixed_inputs %0d latency %0d %0d mix %0d skip %0d late %0d value %0d faults %0d",
             WIDTH, writes, shortest_gaps, changes, mixed_inputs, latency_low, latency_high,
             mix_faults, skip_faults, late_faults, value_faults, faults);
    done = 1'b1;
  end

endmodule


module tb_lane_setting;

  localparam int COUNT = 5;

  logic [COUNT-1:0] done;
  int               faults [COUNT];
  int               total = 0;
  int               writes = 20000;

  // Widths of lane_enable, the one-bit flags, delay_tap, io_latency and lane_offset
  setting_crossing #(.WIDTH(32), .INDEX(0)) enable_width  (.done(done[0]), .faults(faults[0]));
  setting_crossing #(.WIDTH(1),  .INDEX(1)) flag_width    (.done(done[1]), .faults(faults[1]));
  setting_crossing #(.WIDTH(7),  .INDEX(2)) tap_width     (.done(done[2]), .faults(faults[2]));
  setting_crossing #(.WIDTH(4),  .INDEX(3)) latency_width (.done(done[3]), .faults(faults[3]));
  setting_crossing #(.WIDTH(6),  .INDEX(4)) offset_width  (.done(done[4]), .faults(faults[4]));

  initial begin
    void'($value$plusargs("writes=%d", writes));
    fork
      begin
        wait (&done);
        foreach (faults[index]) total += faults[index];
        $display("tb_lane_setting: %0d faults", total);
        if (total != 0) $fatal(1, "tb_lane_setting: failed");
        $finish;
      end
      begin
        // Stop a hung run. Writes are at most 40 clk_eth cycles apart, so a live run ends well before this.
        #(longint'(writes) * 41 * 8000 + 1_000_000);
        $fatal(1, "tb_lane_setting: timed out");
      end
    join_any
  end

endmodule
