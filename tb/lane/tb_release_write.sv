// LANE_ENABLE writes around a release point

`timescale 1ps/1ps

module tb_release_write;

  import trigger_pkg::*;
  import lane_pkg::RX_PIPE_WORDS;

  localparam int  RX_IO      = 2;
  localparam int  TX_IO      = 2;
  localparam int  MAX_EVENTS = 400;
  localparam int  MAX_LINES  = 40000;
  localparam int  PROC_PS    = 10000;
  localparam int  ETH_PS     = 8000;
  localparam real LANE_PS    = 25000.0 / 3.0;
  localparam longint ORIGIN_PS = 100000;

  // DUT ports
  logic                               clk_lane = 1'b0;
  logic                               clk_proc = 1'b0;
  logic                               clk_eth  = 1'b0;
  logic                               rst_lane = 1'b1;
  logic                               rst_proc = 1'b1;
  logic [LANES-1:0][WORD_BITS-1:0]    rx_word = '0;
  logic [TX_LANES-1:0][WORD_BITS-1:0] tx_word;
  logic [LANES-1:0]                   delay_loadn, delay_move, delay_direction;
  logic [5:0]                         event_phase;
  logic                               phase_locked;
  logic                               phase_restart;
  logic                               slot_valid;
  logic [3:0]                         slot_index;
  tower_t [LANES-1:0]                 slot_tower;
  logic                               mask_valid;
  logic [LANES-1:0]                   lane_good, lane_bad;
  logic [11:0]                        event_number;
  logic                               event_live;
  logic                               result_write = 1'b0;
  logic [11:0]                        result_event_number = '0;
  frame_status_t                      result_status = '0;
  jet_t [SEEDS-1:0]                   result_jets = '0;
  logic [LANES-1:0]                   lane_enable = '1;
  logic [LANES-1:0][5:0]              lane_offset = '0;
  logic                               offsets_valid = 1'b0;
  logic                               output_stop = 1'b0;
  logic                               measure_request = 1'b0;
  logic [6:0]                         delay_tap = 7'd9;
  logic                               scan_request = 1'b0;
  logic                               offset_clear = 1'b0;
  logic                               counter_request = 1'b0;
  logic [3:0]                         io_latency = 4'(RX_IO + TX_IO);
  logic [LANES-1:0]                   lane_locked;
  logic [LANES-1:0][5:0]              measured_offset;
  logic                               measure_done;
  logic [LANES-1:0]                   offset_changed;
  logic [LANES-1:0][7:0]              crc_error_count;
  logic                               counter_done;
  logic [15:0]                        sync_slip_count;
  logic [15:0]                        no_result_count;
  logic                               event_synced, event_measuring, spread_refused;
  logic                               scan_busy, scan_done;
  logic                               release_strobe, crc_error_any;
  logic [11:0]                        release_event_number;
  logic [LANES-1:0][1:0]              lane_bit_position;

  // No playback in this bench
  logic                               realign = 1'b0;
  logic                               realign_live = 1'b1;
  logic [11:0]                        realign_event_number = '0;
  logic [LANES-1:0]                   realign_lanes = '0;

  lane_side #(.RX_IO_WORDS(RX_IO), .TX_IO_WORDS(TX_IO)) dut (.*);

  // Failures per check
  int errors = 0;
  int mix_fails = 0;
  int order_fails = 0;
  int slot_fails = 0;

  task automatic fail(string check, string message);
    if (check == "mix") mix_fails++;
    else if (check == "order") order_fails++;
    else slot_fails++;
    errors++;
    if (errors <= 30) $display("ERROR %0t ps [%s] %s", $time, check, message);
  endtask

  // Stimulus and the model's verdicts with every lane enabled
  string        folder;
  int           line_count;
  logic [127:0] lines [MAX_LINES];
  int           events = 0;
  int           event_evn     [MAX_EVENTS];
  int           event_release [MAX_EVENTS];
  logic [31:0]  event_good    [MAX_EVENTS];
  tower_t       event_tower   [MAX_EVENTS][LANES][SLOTS];
  int           index_of [int];
  int           first_checked = 0;

  task automatic read_expected();
    int    handle;
    string text;
    string keyword;
    string name;
    int    value;
    int    index, evn, release_line, live, bad_any, with_towers;
    int    present, good;
    int    position;
    handle = $fopen({folder, "/expect.txt"}, "r");
    if (handle == 0) $fatal(1, "cannot open %s/expect.txt", folder);
    while ($fgets(text, handle) != 0) begin
      if ($sscanf(text, "%s", keyword) != 1 || keyword[0] == "#") continue;
      if (keyword == "option" && $sscanf(text, "%s %s %d", keyword, name, value) == 3 && name == "first_checked")
        first_checked = value;
      if (keyword != "event") continue;
      if ($sscanf(text, "event %d %h %d %h %h %d %d %d", index, evn, release_line, present, good, live, bad_any,
                  with_towers) != 8 || index >= MAX_EVENTS || with_towers != 1)
        $fatal(1, "event line not understood: %s", text);
      event_evn[index] = evn;
      event_release[index] = release_line;
      event_good[index] = good;
      index_of[evn] = index;

      // towers follow the nine fields, lane by lane and slot by slot
      position = 0;
      for (int field = 0; field < 9; field++) begin
        while (text[position] == " ") position++;
        while (text[position] != " ") position++;
      end
      for (int lane = 0; lane < LANES; lane++)
        for (int slot = 0; slot < SLOTS; slot++) begin
          position++;
          event_tower[index][lane][slot] = tower_t'(text.substr(position, position + 4).atohex());
          position += 5;
        end
      events = index + 1;
    end
    $fclose(handle);
  endtask

  // Clocks: the lane clock on the line grid, the others at their phases
  longint proc_phase_ps = 3100;
  longint eth_phase_ps = 1300;
  int     lane_cycle = 0;

  function automatic longint lane_edge_ps(longint cycle);
    return longint'((cycle - 1) * LANE_PS + 0.5) + ORIGIN_PS;
  endfunction

  initial begin
    longint edge_time;
    for (longint edge_index = 0; ; edge_index++) begin
      edge_time = longint'(edge_index * LANE_PS + 0.5) + ORIGIN_PS;
      #(edge_time - $time);
      lane_cycle = int'(edge_index) + 1;
      clk_lane = 1'b1;
      edge_time = longint'((edge_index + 0.5) * LANE_PS + 0.5) + ORIGIN_PS;
      #(edge_time - $time) clk_lane = 1'b0;
    end
  end

  initial begin
    #(ORIGIN_PS + proc_phase_ps);
    forever begin
      clk_proc = 1'b1;
      #(PROC_PS / 2) clk_proc = 1'b0;
      #(PROC_PS / 2);
    end
  end

  // clk_eth drifts by a random fraction of a cycle before each write
  longint eth_stretch_ps = 0;

  initial begin
    #(ORIGIN_PS + eth_phase_ps);
    forever begin
      clk_eth = 1'b1;
      #(ETH_PS / 2) clk_eth = 1'b0;
      #(ETH_PS / 2 + eth_stretch_ps);
      eth_stretch_ps = 0;
    end
  end

  // play the stimulus onto rx_word
  always @(posedge clk_lane) begin
    int line;
    logic [LANES-1:0][3:0] words;
    line = lane_cycle - RX_IO;
    for (int lane = 0; lane < LANES; lane++)
      words[lane] = line >= 0 && line < line_count ? lines[line][127 - 4 * lane -: 4] : 4'h0;
    rx_word <= words;
  end

  // Values written so far. An event must use the value in force at the
  // event before or one written since, never an older one and never a mix.
  logic [LANES-1:0] written [$];
  int               in_use = 0;
  bit               taken [int];
  int               checked_events = 0;

  // slots of the coming event, then its mask
  tower_t [LANES-1:0] slot_seen [SLOTS];
  bit                 slot_taken [SLOTS];

  always @(posedge clk_proc) begin
    logic [LANES-1:0] used;
    int               index;
    int               choice;
    string            lanes_text;
    if (slot_valid && slot_index < SLOTS) begin
      slot_seen[slot_index] = slot_tower;
      slot_taken[slot_index] = 1'b1;
    end
    if (mask_valid && event_live) begin
      index = index_of.exists(int'(event_number)) ? index_of[int'(event_number)] : -1;
      used = lane_good | lane_bad;
      choice = -1;
      for (int candidate = in_use; candidate < written.size(); candidate++)
        if (choice < 0 && used == written[candidate]) choice = candidate;
      if (index < 0)
        fail("mix", $sformatf("mask of event number 0x%03x, which the stimulus does not hold", event_number));
      else if (choice < 0) begin
        lanes_text = "";
        for (int lane = 0; lane < LANES; lane++)
          if (written[in_use][lane] != written[written.size() - 1][lane])
            lanes_text = {lanes_text, $sformatf(" %0d:%0d", lane, used[lane] == written[written.size() - 1][lane])};
        fail(used == written[in_use] ? "order" : "mix",
             $sformatf("event %0d (number 0x%03x) masks lanes 0x%08x, neither the value in use 0x%08x nor a later one (last 0x%08x)%s",
                       index, event_number, used, written[in_use], written[written.size() - 1],
                       lanes_text == "" ? "" : {", changed lanes (1 for the last):", lanes_text}));
        in_use = written.size() - 1;
      end else begin
        checked_events++;
        in_use = choice;
        taken[choice] = 1'b1;

        // the mask and every slot must be the model's with that value
        if (lane_good != (used & event_good[index]) || lane_bad != (used & ~event_good[index]))
          fail("mix", $sformatf("event %0d (number 0x%03x): lane_good 0x%08x lane_bad 0x%08x with enables 0x%08x",
                                index, event_number, lane_good, lane_bad, used));
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (!slot_taken[slot]) begin
            fail("slots", $sformatf("event %0d (number 0x%03x): slot %0d was not presented", index, event_number,
                                    slot));
            continue;
          end
          for (int lane = 0; lane < LANES; lane++)
            if (slot_seen[slot][lane] != (used[lane] ? event_tower[index][lane][slot] : tower_t'(0)))
              fail("slots", $sformatf("event %0d (number 0x%03x) slot %0d lane %0d: tower %05x, the model gives %05x with enable %0d",
                                      index, event_number, slot, lane, slot_seen[slot][lane],
                                      used[lane] ? event_tower[index][lane][slot] : tower_t'(0), used[lane]));
        end
      end
    end
    if (mask_valid)
      for (int slot = 0; slot < SLOTS; slot++) slot_taken[slot] = 1'b0;
  end

  // write one value at an offset in clk_eth cycles from the release point
  task automatic write_at(int index, int offset, logic [LANES-1:0] value);
    longint release_ps;
    longint target_ps;
    release_ps = lane_edge_ps(event_release[index] + RX_IO + RX_PIPE_WORDS);
    target_ps = release_ps + offset * ETH_PS;
    if (target_ps < $time + 2 * ETH_PS) $fatal(1, "write for event %0d planned too late", index);
    #(target_ps - 2 * ETH_PS - $time);
    eth_stretch_ps = longint'($urandom_range(ETH_PS - 1));
    do @(posedge clk_eth); while ($time < target_ps);
    lane_enable <= value;
    written.push_back(value);
  endtask

  int cycles_before = 8;
  int cycles_after = 12;
  int repeats = 3;
  int seed = 1;

  initial begin
    int               index;
    int               trials = 0;
    logic [LANES-1:0] other;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("proc_phase_ps=%d", proc_phase_ps));
    void'($value$plusargs("eth_phase_ps=%d", eth_phase_ps));
    void'($value$plusargs("cycles_before=%d", cycles_before));
    void'($value$plusargs("cycles_after=%d", cycles_after));
    void'($value$plusargs("repeats=%d", repeats));
    void'($urandom(seed));
    if (!$value$plusargs("case=%s", folder)) $fatal(1, "no +case=<folder>");
    if (!$value$plusargs("lines=%d", line_count) || line_count > MAX_LINES) $fatal(1, "no +lines=<count> or too many");
    read_expected();
    $readmemh({folder, "/lanes.hex"}, lines, 0, line_count - 1);
    written.push_back('1);
    $display("tb_release_write: %s, %0d events, offsets %0d to %0d clk_eth cycles, %0d repeats, seed %0d",
             folder, events, -cycles_before, cycles_after, repeats, seed);

    repeat (8) @(posedge clk_lane);
    rst_lane <= 1'b0;
    repeat (4) @(posedge clk_proc);
    rst_proc <= 1'b0;

    // Each trial writes a new value around one release point and the old
    // value back two events later. Every value then lasts longer than one
    // event period, so some mask must take it.
    index = first_checked + 3;
    for (int offset = -cycles_before; offset <= cycles_after; offset++)
      for (int repeat_index = 0; repeat_index < repeats; repeat_index++) begin
        if (index + 4 >= events) $fatal(1, "the stimulus is too short for the sweep");
        other = LANES'($urandom());
        write_at(index, offset, other);
        write_at(index + 2, offset, '1);
        if (trials % 10 == 0)
          $display("tb_release_write: offset %0d, event %0d, %0d events checked, %0d errors", offset, index,
                   checked_events, errors);
        trials++;
        index += 4;
      end

    // stop after the mask of the last event, before the lanes fall silent
    while (lane_cycle < event_release[events - 1] + RX_IO + RX_PIPE_WORDS + 20) @(posedge clk_lane);
    $display("tb_release_write: %0d trials, %0d events checked, %0d of %0d written values taken by a mask", trials,
             checked_events, taken.size(), written.size());
    for (int value = 1; value < written.size(); value++)
      if (!taken.exists(value)) fail("order", $sformatf("written value %0d (0x%08x) was taken by no mask", value, written[value]));
    $display("CHECK mix %s %0d", mix_fails == 0 ? "PASS" : "FAIL", mix_fails);
    $display("CHECK order %s %0d", order_fails == 0 ? "PASS" : "FAIL", order_fails);
    $display("CHECK slots %s %0d", slot_fails == 0 ? "PASS" : "FAIL", slot_fails);
    $display("TB_RESULT %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
