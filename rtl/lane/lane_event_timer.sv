// Event sync and release point

module lane_event_timer
  import trigger_pkg::*;
  import lane_pkg::*;
#(
  parameter int MEASURE_TIMEOUT = 64
)(
  input  logic                              clk_lane,
  input  logic                              rst_lane,

  // settings in clk_lane
  input  logic [LANES-1:0]                  lane_enable,
  input  logic                              offsets_valid,
  input  logic                              output_stop,
  input  logic                              measure_start,
  input  logic [3:0]                        io_latency,

  // source switch of the spy, two words before the receivers see it
  input  logic                              realign,
  input  logic                              realign_live,
  input  logic [EVENT_BITS-1:0]             realign_number,

  // side reports
  input  side_report_t                      left_report,
  input  side_report_t                      right_report,
  output side_control_t                     side_control,
  input  logic [LANES-1:0]                  lane_mask_good,

  // broadcast to the lanes
  output logic                              bus_valid,
  output logic [EVENT_BITS-1:0]             bus_event_number,
  output logic                              bus_parity,
  output logic [3:0]                        bus_ring_base,
  output logic [OFFSET_BITS-1:0]            bus_offset,
  output logic                              mask_copy,
  output logic                              copy_parity,
  output logic                              offset_capture_start,
  output logic                              offset_capture,
  output logic                              offset_compare,
  output logic                              offset_follow,

  // event mask, read by clk_proc
  output logic [LANES-1:0]                  mask_good,
  output logic [EVENT_BITS-1:0]             mask_event_number,
  output logic                              mask_live,
  output logic                              event_toggle,
  output logic                              epoch_toggle,

  // frame launch
  output logic                              launch_ahead,
  output logic                              launch,
  output logic [EVENT_BITS-1:0]             launch_event_number,
  output logic [EVENT_BITS-1:0]             launch_frame_number,
  output logic [TX_LANES-1:0]               launch_parity,
  output logic                              launch_live,
  output logic                              launch_input_error,
  output logic                              sync_start,
  output logic                              release_strobe = 1'b0,
  output logic [EVENT_BITS-1:0]             release_event_number,

  // status
  output logic                              synced,
  output logic                              measuring,
  output logic                              measure_done,
  output logic                              spread_refused
);

  // Launch two events back, at a phase set by the I/O latency
  localparam int LOAD_EVENTS = 2;
  localparam int HISTORY     = 3;
  localparam int SIDE_DELAY  = 1;

  // Words from the reference frame end to the first phase loaded from an offset
  localparam int REFERENCE_AGE = 12;

  typedef enum logic [2:0] {WAIT, TAKE, COLLECT, OFFSET_LOAD, RUN} sync_state_t;

  sync_state_t           state;
  logic                  measure_pending;
  logic                  measured;
  logic [5:0]            phase;

  // Keep phase == LAST_WORD in a register of its own, set with every load of
  // the phase. It steers the counters, the broadcast and the launch number,
  // and the decode added two levels to each.
  logic                  phase_last;
  logic [EVENT_BITS-1:0] event_now;
  logic                  event_valid;

  // The lane side counts events in its own sequence (event_now), which sets
  // the ring addresses, the presence parity and the crossing buffer entry.
  // The frames' numbers follow it except after a source switch of the spy:
  // expected_now is the number the frames are compared with, report_now the
  // one of the latest release point given to the spy and the output frames.
  logic [EVENT_BITS-1:0] expected_now;
  logic [EVENT_BITS-1:0] report_now;
  logic [1:0]            renumber_left;
  logic [EVENT_BITS-1:0] event_step;

  // Combine the side reports. The timer runs SIDE_DELAY words behind the
  // lanes until sync, and the phase it loads makes up for it.
  logic             trigger_any;
  logic             trigger_lsb;
  logic             trigger_left;
  logic             all_locked;
  logic             any_enabled;
  logic             offset_any;
  logic             report_even_last;
  logic             report_odd_last;

  always_ff @(posedge clk_lane) begin
    trigger_any      <= left_report.trigger_any || right_report.trigger_any;
    trigger_lsb      <= left_report.trigger_lsb || right_report.trigger_lsb;
    trigger_left     <= left_report.trigger_any;
    all_locked       <= any_enabled && left_report.all_locked && right_report.all_locked;
    any_enabled      <= |lane_enable;
    offset_any       <= left_report.offset_any || right_report.offset_any;
    report_even_last <= left_report.report_even || right_report.report_even;
    report_odd_last  <= left_report.report_odd || right_report.report_odd;
  end

  // Measure when no enabled lane has an offset that can place the release point
  logic measure_mode;
  logic take_reference;

  assign measure_mode   = measure_pending || !offsets_valid || !offset_any;

  // A take reads the lane enables and the mode in several words: the sides
  // qualify their candidates three words before the take, TAKE chooses the
  // path and loads the pending lanes a word after it, and the collection
  // masks every frame-end report with the enables of its own word. Watch the
  // enables and the mode (which follows offsets_valid, the stored offsets
  // and a measure command), so that a change landing between those words
  // never mixes two settings in one take. A change that arrives in word k
  // sets setting_moved in word k + 1 and settling from then for SETTLE_WORDS
  // more words. No take is made in words k + 2 to k + 2 + SETTLE_WORDS, TAKE
  // drops a take that settling meets or whose mode has left measurement in
  // the word of TAKE, and COLLECT ends when settling meets it.
  //
  // Make takes at least six words apart, so that a take that TAKE or the
  // first word of COLLECT dropped has run its reference pipeline out before
  // the next one. Its event number would otherwise reach the next take.
  localparam int SETTLE_WORDS = 4;

  logic [5:0]       reference_stage;
  logic [LANES-1:0] enable_last;
  logic             mode_last;
  logic             setting_moved;
  logic [2:0]       settle_count;
  logic             settling;
  logic             take_quiet;

  always_ff @(posedge clk_lane) begin
    enable_last   <= lane_enable;
    mode_last     <= measure_mode;
    setting_moved <= lane_enable != enable_last || measure_mode != mode_last;
    if (rst_lane || setting_moved) settle_count <= 3'(SETTLE_WORDS);
    else if (settle_count != '0) settle_count <= settle_count - 1'b1;
    take_quiet    <= !rst_lane && !settling && reference_stage[3:0] == '0;
  end

  assign settling       = setting_moved || settle_count != '0;
  assign take_reference = state == WAIT && trigger_any && (all_locked || !measure_mode) && take_quiet;

  // TAKE goes on to the offset load only when the mode was the same in the
  // word before, which covers a change in the word of TAKE itself
  logic take_offset;

  assign take_offset = !measure_mode && !mode_last && !settling;

  logic                   reference_lsb;
  logic [4:0]             reference_lane;
  logic [EVENT_BITS-1:0]  reference_capture;
  logic [EVENT_BITS-1:0]  reference_event;
  logic [OFFSET_BITS-1:0] reference_offset;
  logic                   reference_ready;
  side_report_t           reference_side;

  always_ff @(posedge clk_lane)
    if (take_reference) begin
      reference_lsb  <= trigger_lsb;
      reference_lane <= trigger_left ? {1'b0, left_report.trigger_lane} : {1'b1, right_report.trigger_lane};
    end

  assign reference_side = reference_lane[4] ? right_report : left_report;

  assign side_control.measure_mode     = measure_mode;
  assign side_control.collect_load     = reference_stage[0];
  assign side_control.collect_run      = state == COLLECT;
  assign side_control.reference_lsb    = reference_lsb;
  assign side_control.reference_select = reference_lane[SIDE_BITS-1:0];

  // Take the event number from the next frame of the reference lane. Its words
  // 2 to 4 reach the reference reports three words late.
  always_ff @(posedge clk_lane) begin
    reference_stage <= rst_lane ? '0 : {reference_stage[4:0], take_reference};
    if (reference_stage[2]) reference_offset <= reference_side.reference_offset;
    if (|reference_stage[4:2]) reference_capture <= {reference_capture[7:0], reference_side.reference_word};
    if (reference_stage[5]) reference_event <= reference_capture - 1'b1;
    if (rst_lane || take_reference) reference_ready <= 1'b0;
    else if (reference_stage[5]) reference_ready <= 1'b1;
  end

  // Confirm the CRC of that frame, 54 words after the reference and read a
  // word late like the other reference reports
  logic [5:0] confirm_words;
  logic       confirm_active;
  logic       confirm_failed;

  always_ff @(posedge clk_lane) begin
    confirm_failed <= 1'b0;
    if (rst_lane) confirm_active <= 1'b0;
    else if (take_reference) begin
      confirm_active <= 1'b1;
      confirm_words  <= 6'(FRAME_WORDS - 1);
    end else if (confirm_active) begin
      confirm_words <= confirm_words - 1'b1;
      if (confirm_words == '0) begin
        confirm_active <= 1'b0;
        confirm_failed <= !reference_side.reference_ok;
      end
    end
  end

  // Keep the age of the latest frame end of the reference event, which is the
  // release point once no late lane is pending on either side
  logic [$clog2(MEASURE_TIMEOUT+1)-1:0] collect_words;
  logic [5:0]                           release_age;
  logic                                 reported;
  logic                                 reported_early;
  logic                                 start_measured;

  assign reported       = reference_lsb ? left_report.report_odd || right_report.report_odd
                                        : left_report.report_even || right_report.report_even;
  assign reported_early = reference_lsb ? report_odd_last : report_even_last;

  // Refuse the measurement when a lane ends its frame of the next event no
  // later than the last frame end of the reference event, because its frame
  // of the reference event then lies 54 words or more before the release
  // point. TAKE covers the first two words after the reference frame end.
  logic reported_other;
  logic reported_other_early;
  logic ahead_seen;
  logic spread_wide;

  assign reported_other       = reference_lsb ? left_report.report_even || right_report.report_even
                                              : left_report.report_odd || right_report.report_odd;
  assign reported_other_early = reference_lsb ? report_even_last : report_odd_last;

  always_ff @(posedge clk_lane)
    if (state == TAKE) begin
      ahead_seen  <= reported_other_early || reported_other;
      spread_wide <= (reported && (reported_other_early || reported_other)) || (reported_early && reported_other_early);
    end else if (state == COLLECT) begin
      ahead_seen <= ahead_seen || reported_other;
      if (reported && (ahead_seen || reported_other)) spread_wide <= 1'b1;
    end

  // Count the words of COLLECT, which TAKE clears before each use
  logic collect_end;

  always_ff @(posedge clk_lane)
    if (state == TAKE) collect_words <= '0;
    else if (state == COLLECT) collect_words <= collect_words + 1'b1;

  assign collect_end = collect_words == ($bits(collect_words))'(MEASURE_TIMEOUT - 1) || confirm_failed || spread_wide
                       || settling;

  // The sides report an empty pending set a word late, so the first word of
  // COLLECT is skipped and the age of the word before is used. Keep that
  // skip in a flag that is set only while COLLECT goes on, so that the
  // pending reports meet one LUT before the sync state.
  logic collect_open;

  always_ff @(posedge clk_lane)
    collect_open <= !rst_lane && state == COLLECT && !start_measured && !collect_end;

  assign start_measured = collect_open && left_report.pending_none && right_report.pending_none && !spread_wide;

  // In TAKE the age counts from the reference frame end four words back, or
  // from a report in the word of the take
  always_ff @(posedge clk_lane) begin
    if (state == WAIT || reported) release_age <= 6'd3;
    else if (state == TAKE) release_age <= reported_early ? 6'd4 : 6'd5;
    else if (release_age != '1) release_age <= release_age + 1'b1;
  end

  // Register the phase, last-phase flag and copy strobe that a measured
  // release point loads, from the age of the word before
  logic [5:0] start_phase;
  logic       start_last;
  logic       start_copy;

  always_ff @(posedge clk_lane) begin
    start_phase <= release_age + 6'(2 + SIDE_DELAY);
    start_last  <= release_age == LAST_WORD - 6'(2 + SIDE_DELAY);
    start_copy  <= release_age + 6'(2 + SIDE_DELAY) == 6'd1;
  end

  // Register the phase and event loaded from an offset
  // The reference offset is loaded three words before reference_ready and
  // the captured number in the same word, so both are settled at the load.
  logic [5:0]            offset_phase;
  logic                  offset_wraps;
  logic [EVENT_BITS-1:0] offset_event;

  always_ff @(posedge clk_lane) begin
    offset_wraps <= reference_offset > OFFSET_BITS'(REFERENCE_AGE);
    offset_phase <= reference_offset > OFFSET_BITS'(REFERENCE_AGE)
                    ? 6'(FRAME_WORDS + REFERENCE_AGE) - reference_offset
                    : 6'(REFERENCE_AGE) - reference_offset;
    if (reference_stage[5]) offset_event <= reference_capture - (offset_wraps ? 12'd2 : 12'd1);
  end

  // Keep the next count in a register for the jump back to the pins, which
  // takes it at the last phase, so the adder stays off that path. It lags
  // event_now by a cycle after each step or sync load. A step lies 54 words
  // before the next last phase, and only a jump in the word after a sync can
  // meet the lag.
  always_ff @(posedge clk_lane) event_step <= event_now + 1'b1;

  // Run the sync state
  always_ff @(posedge clk_lane) begin
    sync_start <= 1'b0;
    if (rst_lane) begin
      state           <= WAIT;
      measure_pending <= 1'b0;
      measured        <= 1'b0;
      event_valid     <= 1'b0;
      phase           <= '0;
      phase_last      <= 1'b0;
    end else begin
      if (measure_start && output_stop) measure_pending <= 1'b1;

      case (state)
        WAIT:
          if (take_reference) state <= TAKE;
        TAKE:
          if (settling) state <= WAIT;
          else if (measure_mode) state <= COLLECT;
          else if (take_offset) state <= OFFSET_LOAD;
          else state <= WAIT;

        // Start from the measured release point. event_valid is already
        // clear here, because every way into WAIT clears it.
        COLLECT:
          if (start_measured) begin
            state           <= RUN;
            phase           <= start_phase;
            phase_last      <= start_last;
            measure_pending <= 1'b0;
            measured        <= 1'b1;
            sync_start      <= 1'b1;
          end else if (collect_end) state <= WAIT;

        OFFSET_LOAD:
          if (reference_ready) begin
            // the release point of the reference event may already have passed
            state         <= RUN;
            phase         <= offset_phase;
            phase_last    <= offset_phase == LAST_WORD;
            event_valid   <= 1'b1;
            measured      <= 1'b0;
            sync_start    <= 1'b1;
          end
        default: begin
          phase      <= phase_last ? '0 : phase + 1'b1;
          phase_last <= phase == LAST_WORD - 1'b1;
          if (!event_valid && reference_ready) event_valid <= 1'b1;
          if ((measure_start && output_stop) || confirm_failed) begin
            state       <= WAIT;
            event_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // Flag the words in which OFFSET_LOAD or RUN waits for the reference event
  logic sync_wait;
  logic event_load;
  logic realign_take;

  always_ff @(posedge clk_lane)
    sync_wait <= !rst_lane && ((state == TAKE && take_offset) || start_measured
                 || (sync_wait && !reference_ready && !(state == RUN && ((measure_start && output_stop) || confirm_failed))));

  assign event_load   = !rst_lane && sync_wait && reference_ready;
  assign realign_take = realign && event_valid;

  // Load the event counts at sync and step them at the last phase. The
  // counts and the renumbering below have blocks of their own, because
  // their enables sat five LUTs behind reference_ready and event_valid in
  // the sync state.
  always_ff @(posedge clk_lane)
    if (event_load) begin
      event_now    <= state == OFFSET_LOAD ? offset_event : reference_event;
      expected_now <= state == OFFSET_LOAD ? offset_event : reference_event;
      report_now   <= state == OFFSET_LOAD ? offset_event : reference_event;
    end else if (!rst_lane && state == RUN) begin
      if (phase_last) begin
        event_now    <= event_now + 1'b1;
        expected_now <= expected_now + 1'b1;
        report_now   <= renumber_left == 2'd1 ? expected_now + 1'b1 : report_now + 1'b1;
      end

      // Compare the frames with the new source's numbers from two words
      // on, and report them from the first event whose window opens after
      // the receivers see the switch. realign_number is the new source's
      // number of the latest release point before that word, which at
      // the last phase is the one of the coming edge.
      if (realign_take)
        expected_now <= !realign_live ? realign_number : phase_last ? event_step : event_now;
    end

  // Count the last phases until the report follows the new source. A sync
  // load clears the count.
  logic renumber_clear;
  logic renumber_set;
  logic renumber_step;

  assign renumber_clear = sync_wait && reference_ready;
  assign renumber_set   = state == RUN && realign_take;
  assign renumber_step  = state == RUN && phase_last && renumber_left != '0;

  always_ff @(posedge clk_lane)
    if (rst_lane || renumber_clear) renumber_left <= '0;
    else if (renumber_set) renumber_left <= phase_last ? 2'd1 : 2'd2;
    else if (renumber_step) renumber_left <= renumber_left - 1'b1;

`ifndef SYNTHESIS
  // Check the last-phase flag against the phase
  always_ff @(posedge clk_lane)
    if (!rst_lane && phase_last !== (phase == LAST_WORD))
      $error("lane_event_timer: phase_last %b at phase %0d", phase_last, phase);

  // Check the COLLECT flag and the clear event_valid that the measured start relies on
  logic collect_seen;

  always_ff @(posedge clk_lane) begin
    collect_seen <= state == COLLECT;
    if (!rst_lane && collect_open !== (state == COLLECT && collect_seen))
      $error("lane_event_timer: collect_open %b in state %0d", collect_open, state);
    if (!rst_lane && state != RUN && event_valid !== 1'b0)
      $error("lane_event_timer: event_valid %b in state %0d", event_valid, state);
    if (!rst_lane && sync_wait !== ((state == OFFSET_LOAD || state == RUN) && !event_valid))
      $error("lane_event_timer: sync_wait %b in state %0d", sync_wait, state);
    if (!rst_lane && state != RUN && mask_copy !== 1'b0)
      $error("lane_event_timer: mask_copy %b in state %0d", mask_copy, state);
  end
`endif

  // Mark the release point of every event for the spy
  always_ff @(posedge clk_lane) begin
    release_strobe       <= !rst_lane && state == RUN && event_valid && phase == '0;
    release_event_number <= report_now;
  end

  // Broadcast the expected event number of a frame whose word 4 is two words
  // ahead, since each side registers the broadcast once more
  logic [EVENT_BITS-1:0] next_expected;

  assign next_expected = event_now + (phase >= 6'd4 ? 12'd2 : 12'd1);

  always_ff @(posedge clk_lane) begin
    bus_valid        <= !rst_lane && state == RUN && event_valid;
    bus_event_number <= expected_now + (phase >= 6'd4 ? 12'd2 : 12'd1);
    bus_parity       <= next_expected[0];
    bus_ring_base    <= ring_base(next_expected[3:0]);
    bus_offset       <= phase_last ? '0 : LAST_WORD - phase;
  end

  // Copy the event mask one word after the release point
  logic [HISTORY-1:0] history_valid;
  logic [HISTORY-1:0] history_live;
  logic [HISTORY-1:0] history_error;
  logic [HISTORY-1:0][EVENT_BITS-1:0] history_number;
  logic               window_live;
  logic [1:0]         copies;
  logic [1:0]         error_side;

  // Register the copy strobe from the state and phase that lead to phase 1,
  // because it reaches the presence flags of every lane
  always_ff @(posedge clk_lane)
    if (rst_lane) mask_copy <= 1'b0;
    else if (state == COLLECT) mask_copy <= start_measured && start_copy;
    else if (state == OFFSET_LOAD) mask_copy <= reference_ready && offset_phase == 6'd1;
    else mask_copy <= state == RUN && phase == '0 && !(measure_start && output_stop) && !confirm_failed;

  assign copy_parity = event_now[0];

  // Mark an event live only when every one of its frames was compared. A
  // frame at offset 53 takes its word 4 in phase 6 of the release point two
  // events back, from the broadcast of phase 4, so event_valid is sampled
  // there and not when the window opens.
  logic compared_live;

  always_ff @(posedge clk_lane)
    if (rst_lane || state != RUN) compared_live <= 1'b0;
    else if (phase == 6'd4) compared_live <= event_valid;

  always_ff @(posedge clk_lane) begin
    if (rst_lane || state != RUN) begin
      mask_live     <= 1'b0;
      window_live   <= 1'b0;
      history_valid <= '0;
      copies        <= '0;
    end else if (mask_copy) begin
      mask_live     <= window_live;
      window_live   <= compared_live;
      history_valid <= {history_valid[HISTORY-2:0], 1'b1};
      history_error <= {history_error[HISTORY-2:0], 1'b0};
      copies        <= copies == 2'd3 ? copies : copies + 1'b1;
    end else if (phase == 3)
      history_error[0] <= |error_side;
  end

  // Enable the copied mask and numbers from the strobe alone. The strobe is
  // set only for a cycle in RUN, and the state decode in this enable cost up
  // to four LUTs before the mask registers beside the lanes.
  always_ff @(posedge clk_lane)
    if (!rst_lane && mask_copy) begin
      mask_good         <= lane_mask_good;
      mask_event_number <= event_now;
      history_live      <= {history_live[HISTORY-2:0], window_live};
      history_number    <= {history_number[HISTORY-2:0], report_now};
    end

  // Reduce the input errors per side in the word after the copy
  always_ff @(posedge clk_lane) begin
    error_side[0] <= |(lane_enable[SIDE_LANES-1:0] & ~mask_good[SIDE_LANES-1:0]);
    error_side[1] <= |(lane_enable[LANES-1:SIDE_LANES] & ~mask_good[LANES-1:SIDE_LANES]);
  end

  // Capture offsets over the third window after sync, one word late like the
  // frame ends that the lanes register for them
  always_ff @(posedge clk_lane) begin
    offset_capture_start <= mask_copy && copies == 2'd1;
    offset_capture       <= state == RUN && copies == 2'd2;
    offset_compare       <= state == RUN && event_valid && offsets_valid && copies != 2'd0;
    offset_follow        <= state == RUN && copies == 2'd3;
  end

  // Never reset the toggles seen by other clocks, because a reset would make a false edge
  logic [5:0] word_clock   = '0;
  logic [5:0] release_word = '0;
  logic       epoch_check  = 1'b0;
  logic       toggle       = 1'b0;
  logic       epoch        = 1'b0;
  logic       done         = 1'b0;
  logic       done_step    = 1'b0;

  always_ff @(posedge clk_lane) begin
    word_clock <= word_clock == LAST_WORD ? '0 : word_clock + 1'b1;
    // Hold every toggle while in reset, so that the state left unknown before
    // the first reset edge in simulation never reaches them
    if (mask_copy && !rst_lane) toggle <= ~toggle;
    done_step <= mask_copy && copies == 2'd2 && measured && !rst_lane;
    if (done_step) done <= ~done;

    // flip the epoch when the release point moves against the free counter
    if (rst_lane) ;
    else if (sync_start) epoch_check <= 1'b1;
    else if (state == RUN && phase == 0 && epoch_check) begin
      epoch_check <= 1'b0;
      if (word_clock != release_word) begin
        epoch        <= ~epoch;
        release_word <= word_clock;
      end
    end
  end

  assign event_toggle = toggle;
  assign epoch_toggle = epoch;
  assign measure_done = done;

  // Sample the I/O latency at the release point. Every launch phase lies
  // after phase 0, so a new value never drops or repeats a launch.
  // The receive pipeline delays the release point by RX_PIPE_WORDS against
  // rx_word, so the launch phase is that much earlier to keep the latency.
  logic [5:0] soon_phase;

  always_ff @(posedge clk_lane)
    if (state != RUN || phase == '0)
      soon_phase <= 6'((LATENCY_LANE_WORDS - 1 - FRAME_WORDS * LOAD_EVENTS - RX_PIPE_WORDS) - 2) - 6'(io_latency);

  // Launch event n LATENCY_LANE_WORDS - RX_PIPE_WORDS - io_latency words
  // after its release point, with its number registered ahead
  logic launch_soon;
  logic launch_now;

  always_ff @(posedge clk_lane) begin
    launch_soon <= !rst_lane && state == RUN && bus_valid && phase == soon_phase;
    launch_now  <= !rst_lane && launch_ahead && !(measure_start && output_stop) && !confirm_failed;
  end

  // Keep the launch a bare register, because it steers every transmit shift register
  assign launch_ahead = state == RUN && launch_soon;
  assign launch       = launch_now;
  // Send the number the frames of the event carried, which the history holds
  // once three masks have been copied
  logic [EVENT_BITS-1:0] launch_number;

  assign launch_number = event_now + (phase_last ? 12'd1 : 12'd0) - EVENT_BITS'(LOAD_EVENTS);

  always_ff @(posedge clk_lane) begin
    launch_event_number <= launch_number;
    launch_frame_number <= history_valid[HISTORY-1] ? history_number[HISTORY-1] : launch_number;
  end

  // Copy the parity of the launch number once per transmit lane, because it
  // selects the crossing buffer entry for every shift register bit
  for (genvar lane = 0; lane < TX_LANES; lane++) begin : parity_copies
    (* keep *) always_ff @(posedge clk_lane) launch_parity[lane] <= event_now[0] ^ phase_last;
  end
  assign launch_live         = history_valid[HISTORY-1] && history_live[HISTORY-1];
  assign launch_input_error  = history_valid[HISTORY-1] && history_error[HISTORY-1];

  always_ff @(posedge clk_lane) begin
    synced    <= !rst_lane && state == RUN;
    measuring <= !rst_lane && state != RUN && measure_mode;
  end

  // Hold the refusal until a measurement is taken
  always_ff @(posedge clk_lane)
    if (rst_lane || start_measured) spread_refused <= 1'b0;
    else if (state == COLLECT && spread_wide) spread_refused <= 1'b1;

endmodule
