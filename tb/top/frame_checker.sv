// Output frame checker

`timescale 1ps/1ps

module frame_checker (
  input  wire       start,
  input  wire [3:0] lane_tx,
  output logic      done = 1'b0,
  output logic      unknown_check = 1'b0
);

  import tb_top_pkg::*;

  localparam int MAX_EVENTS = 65536;
  localparam int MAX_STAGES = 3;
  localparam int MAX_RELAX = 16;
  localparam int HISTORY_BITS = 2048;
  localparam int SEARCH_BITS = FRAME_BITS;

  // expected frames
  int                    events_total = 0;
  int                    event_number[MAX_EVENTS];
  int                    capture_line[MAX_EVENTS];
  bit                    compared[MAX_EVENTS];
  logic [FRAME_BITS-1:0] expected[MAX_EVENTS][OUTPUT_LANES];

  // Later stages hold the frames after each bank swap. An event matches
  // the present stage or the next one, and stages only move forward.
  int                    stage_count = 1;
  logic [FRAME_BITS-1:0] staged[MAX_STAGES-1][MAX_EVENTS][OUTPUT_LANES];
  int                    stage = 0;
  int                    stage_first_event[MAX_STAGES];

  // relaxed windows from the control file
  int    relax_count = 0;
  int    relax_first_line[MAX_RELAX];
  int    relax_end_line[MAX_RELAX];
  int    relax_mode[MAX_RELAX];

  localparam int EXACT = 0;
  localparam int NO_RESULT = 1;
  localparam int RECOVERY = 2;
  localparam int PLAYBACK = 3;
  localparam int RELOCK = 4;
  localparam int MOVED = 5;

  // every good output frame, for the playback check of the runner
  int output_log = 0;

  // results
  int     errors = 0;
  int     events_compared = 0;
  int     events_relaxed = 0;
  int     events_mismatched = 0;
  int     bits_mismatched = 0;
  int     no_result_events = 0;
  int     absent_events = 0;
  int     latency_events = 0;
  longint latency_min_ps = 0;
  longint latency_max_ps = 0;
  int     frames_seen[OUTPUT_LANES];
  int     frame_breaks[OUTPUT_LANES];
  bit     load_failed = 1'b0;

  logic [HISTORY_BITS-1:0] history[OUTPUT_LANES];
  logic [FRAME_BITS-1:0]   recent[OUTPUT_LANES];
  bit                      locked[OUTPUT_LANES];
  longint                  next_frame_end[OUTPUT_LANES];
  longint                  previous_start[OUTPUT_LANES];
  int                      relaxed_results_after[MAX_RELAX];
  int                      relaxed_affected[MAX_RELAX];

  // whole-frame check, last bit of the frame that a lane is inside
  bit                      whole_frames = 1'b0;
  longint                  frame_last_bit[OUTPUT_LANES];
  int                      cut_frames[OUTPUT_LANES];

  task automatic report_error(string message);
    errors++;
    if (errors <= 40) $display("ERROR %0t ps: %s", $time, message);
    else if (errors == 41) $display("ERROR further checker errors are counted but not printed");
  endtask

  function automatic longint frame_start_bit(int index);
    return 4 * (longint'(capture_line[index]) + LATENCY_LINES);
  endfunction

  function automatic int relax_window(int index);
    int found = -1;
    for (int window = 0; window < relax_count; window++)
      if (found < 0 && capture_line[index] >= relax_first_line[window] && capture_line[index] < relax_end_line[window])
        found = window;
    return found;
  endfunction

  // read expected.txt, or the frames of a later stage
  task automatic load_expected(string path, int into_stage);
    int    handle;
    string text;
    int    index;
    int    number;
    int    line;
    string frame_text;
    string lane0_text;
    string lane1_text;
    string lane2_text;
    string lane3_text;
    int    digit;
    int    fields;
    int    file_line = 0;
    int    count = 0;
    bit    all_x;
    bit    any_x;
    logic [FRAME_BITS-1:0] frame;
    string name;
    name = "expected.txt";
    if (into_stage > 0) name = path;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      report_error($sformatf("cannot open %s", path));
      load_failed = 1'b1;
      return;
    end
    while ($fgets(text, handle) != 0) begin
      file_line++;
      if (text.len() < 2 || text[0] == "#") continue;
      fields = $sscanf(text, "%d %h %d %s %s %s %s", index, number, line,
                       lane0_text, lane1_text, lane2_text, lane3_text);
      if (into_stage > 0) begin
        if (fields != 7 || index != count || index >= events_total || number != event_number[index]
            || line != capture_line[index]) begin
          report_error($sformatf("%s line %0d does not match expected.txt: %s", path, file_line, text));
          load_failed = 1'b1;
          break;
        end
      end else if (fields != 7 || index != events_total || number < 0 || number > 4095 || line < 0
          || (events_total > 0 && line <= capture_line[events_total - 1])) begin
        report_error($sformatf("expected.txt line %0d not understood: %s", file_line, text));
        load_failed = 1'b1;
        break;
      end
      if (into_stage == 0 && events_total == MAX_EVENTS) begin
        report_error($sformatf("expected.txt holds more than %0d events", MAX_EVENTS));
        load_failed = 1'b1;
        break;
      end
      if (into_stage == 0) begin
        event_number[index] = number;
        capture_line[index] = line;
        compared[index] = 1'b1;
      end
      for (int lane = 0; lane < OUTPUT_LANES; lane++) begin
        case (lane)
          0: frame_text = lane0_text;
          1: frame_text = lane1_text;
          2: frame_text = lane2_text;
          default: frame_text = lane3_text;
        endcase
        if (frame_text == "x") begin
          if (into_stage == 0) compared[index] = 1'b0;
          frame = 'x;
        end else begin
          if (frame_text.len() != FRAME_BITS / 4) begin
            report_error($sformatf("%s line %0d lane %0d frame has %0d digits", name, file_line, lane,
                                   frame_text.len()));
            load_failed = 1'b1;
          end
          for (int position = 0; position < FRAME_BITS / 4; position++) begin
            digit = position < frame_text.len() ? hex_digit(frame_text[position]) : -1;
            if (digit < 0) begin
              load_failed = 1'b1;
              digit = 0;
            end
            frame[FRAME_BITS - 1 - 4 * position -: 4] = digit[3:0];
          end
        end
        if (into_stage == 0) expected[index][lane] = frame;
        else staged[into_stage - 1][index][lane] = frame;
      end
      all_x = lane0_text == "x" && lane1_text == "x" && lane2_text == "x" && lane3_text == "x";
      any_x = lane0_text == "x" || lane1_text == "x" || lane2_text == "x" || lane3_text == "x";
      if (any_x != all_x || (into_stage > 0 && all_x == compared[index])) begin
        report_error($sformatf("%s line %0d mixes x and frames", path, file_line));
        load_failed = 1'b1;
      end
      if (into_stage == 0) events_total++;
      count++;
    end
    $fclose(handle);
    if (into_stage == 0 && events_total == 0) begin
      report_error("expected.txt holds no events");
      load_failed = 1'b1;
    end
    if (into_stage > 0 && count != events_total) begin
      report_error($sformatf("%s holds %0d events, expected.txt %0d", path, count, events_total));
      load_failed = 1'b1;
    end
  endtask

  function automatic logic [FRAME_BITS-1:0] stage_frame(int at_stage, int index, int lane);
    return at_stage == 0 ? expected[index][lane] : staged[at_stage - 1][index][lane];
  endfunction

  // Move to the next stage when all four lanes carry its frames and not
  // those of the present one.
  task automatic follow_stage(int index);
    bit present_match = 1'b1;
    bit next_match = 1'b1;
    if (stage + 1 >= stage_count) return;
    for (int lane = 0; lane < OUTPUT_LANES; lane++) begin
      logic [FRAME_BITS-1:0] actual = frame_at(lane, frame_start_bit(index));
      if (actual !== stage_frame(stage, index, lane)) present_match = 1'b0;
      if (actual !== stage_frame(stage + 1, index, lane)) next_match = 1'b0;
    end
    if (next_match && !present_match) begin
      stage++;
      stage_first_event[stage] = index;
      $display("frame_checker: event %0d (number 0x%03x) is the first of stage %0d, capture line %0d at %0d ps",
               index, event_number[index][11:0], stage, capture_line[index], line_start_ps(capture_line[index]));
    end
  endtask

  task automatic read_relax(string path);
    int    handle;
    string text;
    string keyword;
    string mode;
    int    first_line;
    int    end_line;
    if (path == "") return;
    handle = $fopen(path, "r");
    if (handle == 0) return;
    while ($fgets(text, handle) != 0) begin
      if ($sscanf(text, "%s", keyword) != 1 || keyword != "relax") continue;
      if ($sscanf(text, "%s %d %d %s", keyword, first_line, end_line, mode) != 4
          || end_line <= first_line || relax_count == MAX_RELAX
          || (mode != "no_result" && mode != "recovery" && mode != "playback" && mode != "relock"
              && mode != "moved")) begin
        report_error($sformatf("bad relax line: %s", text));
        continue;
      end
      relax_first_line[relax_count] = first_line;
      relax_end_line[relax_count] = end_line;
      relax_mode[relax_count] = mode == "no_result" ? NO_RESULT : mode == "recovery" ? RECOVERY
                                : mode == "relock" ? RELOCK : mode == "moved" ? MOVED : PLAYBACK;
      relaxed_results_after[relax_count] = -1;
      relaxed_affected[relax_count] = 0;
      relax_count++;
      $display("frame_checker: events captured in lines %0d to %0d are checked as %s",
               first_line, end_line - 1, mode);
    end
    $fclose(handle);
  endtask

  function automatic logic [FRAME_BITS-1:0] frame_at(int lane, longint start);
    logic [FRAME_BITS-1:0] frame;
    for (int position = 0; position < FRAME_BITS; position++)
      frame[FRAME_BITS - 1 - position] = history[lane][(start + position) % HISTORY_BITS];
    return frame;
  endfunction

  function automatic logic [FRAME_BITS-1:0] no_result_frame(logic [FRAME_BITS-1:0] reference);
    logic [FRAME_BITS-1:0] frame = '0;
    frame[FRAME_BITS-1 -: 20] = reference[FRAME_BITS-1 -: 20];
    frame[FRAME_BITS-21] = reference[FRAME_BITS-21];
    frame[FRAME_BITS-22] = 1'b1;
    frame[15:0] = frame_crc(frame);
    return frame;
  endfunction

  // Search outward from the expected start, so an exact frame is always
  // found first and a late or early one is found at its real position.
  function automatic longint find_frame(int lane, longint start, logic [11:0] number);
    logic [FRAME_BITS-1:0] frame;
    longint position;
    longint found = -1;
    int     step = 0;
    int     pass = 0;
    while (found < 0 && pass < 2) begin
      position = step % 2 == 0 ? start + step / 2 : start - (step + 1) / 2;
      frame = frame_at(lane, position);
      if (frame[FRAME_BITS-1 -: 8] === SYNC_MARKER && frame_event_number(frame) === number
          && (pass == 1 || frame_valid(frame)))
        found = position;
      step++;
      if (step > 2 * SEARCH_BITS) begin
        step = 0;
        pass++;
      end
    end
    return found;
  endfunction

  function automatic string mismatch_text(int index, int lane, logic [FRAME_BITS-1:0] actual,
                                          logic [FRAME_BITS-1:0] reference);
    int position = 0;
    while (position < FRAME_BITS && actual[FRAME_BITS - 1 - position] === reference[FRAME_BITS - 1 - position])
      position++;
    if (position < FRAME_BITS)
      return $sformatf("event %0d (number 0x%03x) lane %0d bit %0d (%s): expected %b, got %b",
                         index, event_number[index][11:0], lane, position, frame_field(position, lane),
                         reference[FRAME_BITS - 1 - position], actual[FRAME_BITS - 1 - position]);
    return "";
  endfunction

  function automatic int count_differences(logic [FRAME_BITS-1:0] actual, logic [FRAME_BITS-1:0] reference);
    int count = 0;
    for (int position = 0; position < FRAME_BITS; position++)
      if (actual[position] !== reference[position]) count++;
    return count;
  endfunction

  // check one event on all four lanes
  task automatic check_event(int index);
    logic [FRAME_BITS-1:0] actual[OUTPUT_LANES];
    longint start = frame_start_bit(index);
    longint found[OUTPUT_LANES];
    longint latency_ps[OUTPUT_LANES];
    bit     exact[OUTPUT_LANES];
    bit     no_result[OUTPUT_LANES];
    bit     present[OUTPUT_LANES];
    bit     bare[OUTPUT_LANES];
    bit     silent[OUTPUT_LANES];
    int     window = relax_window(index);
    int     mode = EXACT;
    int     differences = 0;
    string  first_mismatch = "";
    string  latency_text = "";
    string  verdict;

    logic [FRAME_BITS-1:0] reference[OUTPUT_LANES];
    logic [FRAME_BITS-1:0] other_error;

    if (window >= 0) mode = relax_mode[window];
    follow_stage(index);

    for (int lane = 0; lane < OUTPUT_LANES; lane++) begin
      reference[lane] = stage_frame(stage, index, lane);
      actual[lane] = frame_at(lane, start);
      exact[lane] = actual[lane] === reference[lane];
      no_result[lane] = actual[lane] === no_result_frame(reference[lane]);

      // a no-result frame with either input-error bit
      other_error = reference[lane];
      other_error[FRAME_BITS-21] = !other_error[FRAME_BITS-21];
      bare[lane] = no_result[lane] || actual[lane] === no_result_frame(other_error);
      silent[lane] = reference[lane] === '0;
      present[lane] = frame_valid(actual[lane]);
      found[lane] = find_frame(lane, start, event_number[index][11:0]);
      if (found[lane] >= 0)
        latency_ps[lane] = half_bit_ps(found[lane] / 4, 2 * int'(found[lane] % 4))
                           - line_start_ps(capture_line[index]);
      if (!exact[lane]) begin
        differences += count_differences(actual[lane], reference[lane]);
        if (first_mismatch == "")
          first_mismatch = mismatch_text(index, lane, actual[lane], reference[lane]);
      end
    end

    // Played events carry other numbers at other times, and the runner
    // checks them from the output log.
    if (mode == PLAYBACK) begin
      events_relaxed++;
      if (!(exact[0] && exact[1] && exact[2] && exact[3])) relaxed_affected[window]++;
      $display("event %0d number 0x%03x capture line %0d, %s during playback", index, event_number[index][11:0],
               capture_line[index], exact[0] && exact[1] && exact[2] && exact[3] ? "match" : "differs");
      return;
    end

    // latency from the capture line to the first sync bit
    for (int lane = 0; lane < OUTPUT_LANES; lane++) begin
      if (found[lane] < 0) begin
        latency_text = {latency_text, " none"};
        if (!silent[lane] && ((mode != RECOVERY && mode != RELOCK && mode != MOVED) || present[lane]))
          report_error($sformatf("event %0d (number 0x%03x) lane %0d: no frame with this event number within %0d bits of line %0d",
                                 index, event_number[index][11:0], lane, SEARCH_BITS, capture_line[index] + LATENCY_LINES));
        continue;
      end
      latency_text = {latency_text, $sformatf(" %0d.%03d", latency_ps[lane] / 1000, latency_ps[lane] % 1000)};

      // During a recovery only a good frame of this event has to be on time,
      // and after a move of the release point no frame has to be
      if ((mode == RECOVERY || mode == RELOCK) && !frame_valid(frame_at(lane, found[lane]))) continue;
      if (mode == MOVED) continue;
      if (latency_events == 0 || latency_ps[lane] < latency_min_ps) latency_min_ps = latency_ps[lane];
      if (latency_events == 0 || latency_ps[lane] > latency_max_ps) latency_max_ps = latency_ps[lane];
      latency_events++;
      if (latency_ps[lane] != LATENCY_PS)
        report_error($sformatf("event %0d (number 0x%03x) lane %0d: latency %0d ps, not %0d ps",
                               index, event_number[index][11:0], lane, latency_ps[lane], LATENCY_PS));
    end
    if (exact[0] && exact[1] && exact[2] && exact[3]) verdict = "match";
    else if (no_result[0] && no_result[1] && no_result[2] && no_result[3]) verdict = "no result";
    else verdict = "differs";
    $display("event %0d number 0x%03x capture line %0d latency ns%s, %s", index, event_number[index][11:0],
             capture_line[index], latency_text, verdict);

    // compare the frames
    if (mode == EXACT) begin
      events_compared++;
      if (differences > 0) begin
        events_mismatched++;
        bits_mismatched += differences;
        report_error($sformatf("%s (%0d bits differ in this event)", first_mismatch, differences));
      end
      return;
    end

    // relaxed events
    events_relaxed++;
    if (!(exact[0] && exact[1] && exact[2] && exact[3]) && (mode == RELOCK || mode == MOVED))
      relaxed_affected[window]++;

    // relock: a frame with a result must be the expected one
    if (mode == RELOCK) begin
      for (int lane = 0; lane < OUTPUT_LANES; lane++)
        if (present[lane] && !exact[lane] && !bare[lane])
          report_error($sformatf("event %0d (number 0x%03x) lane %0d after the relock carries a result that is not the expected frame: %s",
                                 index, event_number[index][11:0], lane,
                                 mismatch_text(index, lane, actual[lane], reference[lane])));
      if (!(present[0] || present[1] || present[2] || present[3])) absent_events++;
      else if (bare[0] && bare[1] && bare[2] && bare[3]) no_result_events++;
      return;
    end

    // after a move of the release point the run judges the frames itself
    if (mode == MOVED) return;

    if (mode == NO_RESULT) begin
      for (int lane = 0; lane < OUTPUT_LANES; lane++)
        if (!exact[lane] && !no_result[lane]) begin
          report_error($sformatf("event %0d (number 0x%03x) lane %0d is neither the expected frame nor a no-result frame: %s",
                                 index, event_number[index][11:0], lane, first_mismatch));
          break;
        end
      if (no_result[0] || no_result[1] || no_result[2] || no_result[3]) begin
        no_result_events++;
        relaxed_affected[window]++;
        if (!(no_result[0] && no_result[1] && no_result[2] && no_result[3]))
          report_error($sformatf("event %0d (number 0x%03x): only some lanes carry a no-result frame",
                                 index, event_number[index][11:0]));
        if (relaxed_results_after[window] >= 0)
          report_error($sformatf("event %0d (number 0x%03x): no-result frame after results resumed at event %0d",
                                 index, event_number[index][11:0], relaxed_results_after[window]));
      end else if (relaxed_results_after[window] < 0 && relaxed_affected[window] > 0
                   && exact[0] && exact[1] && exact[2] && exact[3])
        relaxed_results_after[window] = index;
      return;
    end

    // recovery: absent, or a well-formed frame of this event at its time
    if (!(exact[0] && exact[1] && exact[2] && exact[3])) relaxed_affected[window]++;
    if (!(present[0] || present[1] || present[2] || present[3])) begin
      absent_events++;
      return;
    end
    for (int lane = 0; lane < OUTPUT_LANES; lane++)
      if (!present[lane] || frame_event_number(actual[lane]) !== event_number[index][11:0])
        report_error($sformatf("event %0d (number 0x%03x) lane %0d during recovery: frame at line %0d is not a good frame of this event",
                               index, event_number[index][11:0], lane, capture_line[index] + LATENCY_LINES));
  endtask

  // map a bit to the event whose frame covers it
  function automatic int covering_event(longint position);
    int low = 0;
    int high = events_total - 1;
    int middle;
    int found = -1;
    while (found < 0 && low <= high) begin
      middle = (low + high) / 2;
      if (position < frame_start_bit(middle)) high = middle - 1;
      else if (position >= frame_start_bit(middle) + FRAME_BITS) low = middle + 1;
      else found = middle;
    end
    return found;
  endfunction

  // back-to-back framing per lane
  task automatic log_frame(int lane, longint position);
    if (output_log != 0)
      $fdisplay(output_log, "frame %0d %0d %0d %h", lane, position - FRAME_BITS + 1,
                half_bit_ps((position - FRAME_BITS + 1) / 4, 2 * int'((position - FRAME_BITS + 1) % 4)), recent[lane]);
  endtask

  task automatic track_frames(int lane, longint position);
    int index;
    if (!locked[lane]) begin
      if (recent[lane][FRAME_BITS-1 -: 8] === SYNC_MARKER && frame_valid(recent[lane])) begin
        locked[lane] = 1'b1;
        frames_seen[lane]++;
        log_frame(lane, position);
        previous_start[lane] = position - FRAME_BITS + 1;
        next_frame_end[lane] = position + FRAME_BITS;
        $display("frame_checker: lane %0d frames start at line %0d bit %0d", lane,
                 previous_start[lane] / 4, previous_start[lane] % 4);
      end
      return;
    end
    if (position != next_frame_end[lane]) return;
    if (frame_valid(recent[lane])) begin
      frames_seen[lane]++;
      log_frame(lane, position);
      previous_start[lane] = position - FRAME_BITS + 1;
      next_frame_end[lane] = position + FRAME_BITS;
      return;
    end
    frame_breaks[lane]++;
    locked[lane] = 1'b0;
    index = covering_event(position - FRAME_BITS + 1);
    if (index >= 0 && compared[index] && relax_window(index) < 0)
      report_error($sformatf("lane %0d: frame sequence breaks at line %0d inside the frame of event %0d",
                             lane, (position - FRAME_BITS + 1) / 4, index));
    else
      $display("frame_checker: lane %0d frame sequence breaks at line %0d", lane,
               (position - FRAME_BITS + 1) / 4);
  endtask

  // Every one on a lane must lie in a whole frame with the marker and a
  // good CRC, so a frame cut short and stray bits between frames both fail.
  task automatic check_whole_frame(int lane, longint position);
    int last_one = FRAME_BITS - 1;
    if (position > frame_last_bit[lane] && lane_tx[lane] === 1'b1)
      frame_last_bit[lane] = position + FRAME_BITS - 1;
    if (position != frame_last_bit[lane] || frame_valid(recent[lane])) return;
    cut_frames[lane]++;
    while (last_one > 0 && recent[lane][FRAME_BITS - 1 - last_one] !== 1'b1) last_one--;
    report_error($sformatf("lane %0d: the frame from line %0d bit %0d is not whole, its last one is bit %0d and its CRC fails",
                           lane, (position - FRAME_BITS + 1) / 4, (position - FRAME_BITS + 1) % 4, last_one));
  endtask

  // sample every output bit at its centre
  initial begin
    wait (start === 1'b1);
    monitor_output();
    done = 1'b1;
  end

  task automatic monitor_output();
    string  folder;
    string  control;
    longint position;
    longint line;
    int     next_check = 0;
    longint unknown_from;
    longint end_bit;
    int     limit;
    string  output_path;
    void'($value$plusargs("case=%s", folder));
    if (!$value$plusargs("control=%s", control)) control = "";
    whole_frames = $test$plusargs("tb_whole_frames");
    if ($value$plusargs("tb_output_log=%s", output_path)) begin
      output_log = $fopen(output_path, "w");
      if (output_log == 0) report_error($sformatf("cannot open the output log %s", output_path));
    end
    for (int lane = 0; lane < OUTPUT_LANES; lane++) begin
      frames_seen[lane] = 0;
      frame_breaks[lane] = 0;
      locked[lane] = 1'b0;
      history[lane] = '0;
      recent[lane] = '0;
      frame_last_bit[lane] = -1;
      cut_frames[lane] = 0;
    end
    load_expected({folder, "/expected.txt"}, 0);
    for (int extra = 1; extra < MAX_STAGES; extra++) begin
      string path;
      if (!$value$plusargs($sformatf("stage%0d=%%s", extra), path)) break;
      load_expected(path, extra);
      stage_count++;
      $display("frame_checker: stage %0d frames from %s", extra, path);
    end
    read_relax(control);
    if (load_failed) return;
    if ($value$plusargs("max_events=%d", limit) && limit < events_total) begin
      $display("frame_checker: only the first %0d of %0d events are run", limit, events_total);
      events_total = limit;
    end
    while (next_check < events_total && !compared[next_check]) next_check++;
    if (next_check == events_total) begin
      report_error("expected.txt has no compared event");
      return;
    end
    unknown_from = frame_start_bit(next_check);
    end_bit = frame_start_bit(events_total - 1) + 2 * FRAME_BITS;
    $display("frame_checker: %0d events, first compared event %0d, output checked from line %0d",
             events_total, next_check, unknown_from / 4);

    for (position = 0; position < end_bit; position++) begin
      line = position / 4;
      #(output_sample_ps(line, int'(position % 4)) - $time);
      if (position == unknown_from) unknown_check = 1'b1;
      for (int lane = 0; lane < OUTPUT_LANES; lane++) begin
        history[lane][position % HISTORY_BITS] = lane_tx[lane];
        recent[lane] = {recent[lane][FRAME_BITS-2:0], lane_tx[lane]};
        track_frames(lane, position);
        if (whole_frames) check_whole_frame(lane, position);
      end

      // check each event one frame after its own, to find late frames
      while (next_check < events_total && position == frame_start_bit(next_check) + 2 * FRAME_BITS - 1) begin
        if (compared[next_check]) check_event(next_check);
        next_check++;
        if (next_check % 20 == 0)
          $display("frame_checker: %0d of %0d events done at %0d ns, %0d errors", next_check, events_total,
                   $time / 1000, errors);
      end
    end
    if (next_check != events_total)
      report_error($sformatf("only %0d of %0d events were checked", next_check, events_total));
    if (output_log != 0) begin
      $fdisplay(output_log, "end %0d", $time);
      $fclose(output_log);
    end
  endtask

  task automatic summary(string case_name, int testbench_errors);
    int  total;
    bit  passed;

    // a disturbance that changed no frame did not act
    for (int window = 0; window < relax_count; window++)
      if (relaxed_affected[window] == 0)
        report_error($sformatf("no event captured in lines %0d to %0d differs from its expected frames, so the disturbance did not act",
                               relax_first_line[window], relax_end_line[window] - 1));
    // every stage must have been reached
    for (int extra = stage + 1; extra < stage_count; extra++)
      report_error($sformatf("no event matched the frames of stage %0d", extra));
    total = errors + testbench_errors;
    passed = total == 0 && events_compared > 0;
    $display("frame_checker: %0d events compared exactly, %0d relaxed (%0d no-result, %0d absent)",
             events_compared, events_relaxed, no_result_events, absent_events);
    $display("frame_checker: frames seen %0d %0d %0d %0d, frame breaks %0d %0d %0d %0d",
             frames_seen[0], frames_seen[1], frames_seen[2], frames_seen[3],
             frame_breaks[0], frame_breaks[1], frame_breaks[2], frame_breaks[3]);
    if (whole_frames)
      $display("frame_checker: frames not whole %0d %0d %0d %0d", cut_frames[0], cut_frames[1], cut_frames[2],
               cut_frames[3]);
    $display("frame_checker: latency over %0d frames, min %0d ps, max %0d ps", latency_events,
             latency_min_ps, latency_max_ps);
    $display("TB_RESULT case=%s events=%0d compared=%0d relaxed=%0d mismatched_events=%0d mismatched_bits=%0d stages=%0d stage_events=%0d,%0d latency_min_ps=%0d latency_max_ps=%0d latency_frames=%0d frames=%0d,%0d,%0d,%0d breaks=%0d,%0d,%0d,%0d errors=%0d result=%s",
             case_name, events_total, events_compared, events_relaxed, events_mismatched, bits_mismatched,
             stage + 1, stage > 0 ? stage_first_event[1] : -1, stage > 1 ? stage_first_event[2] : -1,
             latency_min_ps, latency_max_ps, latency_events,
             frames_seen[0], frames_seen[1], frames_seen[2], frames_seen[3],
             frame_breaks[0], frame_breaks[1], frame_breaks[2], frame_breaks[3],
             total, passed ? "PASS" : "FAIL");
  endtask

endmodule
