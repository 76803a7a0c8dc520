// Input delay alignment

module lane_delay_control
  import trigger_pkg::*;
  import lane_pkg::*;
#(
  parameter int LANE_COUNT   = 16,
  parameter int TAPS         = 128,
  parameter int SETTLE_WORDS = 1024,
  parameter int DWELL_WORDS  = 16384,
  parameter int STEP_WORDS   = 8
)(
  input  logic                      clk_lane,
  input  logic                      rst_lane,
  input  logic [DELAY_TAP_BITS-1:0] default_tap,
  input  logic                      scan_start,
  input  logic [LANE_COUNT-1:0]     frame_good,
  input  logic [LANE_COUNT-1:0]     frame_bad,
  output logic [LANE_COUNT-1:0]     delay_loadn,
  output logic [LANE_COUNT-1:0]     delay_move,
  output logic [LANE_COUNT-1:0]     delay_direction,
  output logic                      scan_busy,
  output logic                      scan_done
);

  localparam int WAIT_BITS = $clog2(DWELL_WORDS > SETTLE_WORDS ? DWELL_WORDS + 1 : SETTLE_WORDS + 1);
  localparam int TAP_BITS  = DELAY_TAP_BITS;
  localparam int RUN_BITS  = TAP_BITS + 1;
  localparam int INDEX_BITS = $clog2(LANE_COUNT);
  localparam logic [INDEX_BITS-1:0] LAST_LANE = INDEX_BITS'(LANE_COUNT - 1);

  typedef enum logic [3:0] {
    LOAD, MOVE_ALL, IDLE, SCAN_LOAD, SETTLE, DWELL, UPDATE, STEP, PLACE_LOAD, PLACE_FETCH, PLACE_READ, PLACE_MOVE
  } delay_state_t;

  // Keep the state one-hot and the wait count's end in a flag of its own,
  // which keeps every transition to one level of logic after its registers.
  // Every wait is one word or more.
  (* fsm_encoding = "one-hot" *) delay_state_t state;
  logic [WAIT_BITS-1:0] wait_words;
  logic                 wait_busy;
  logic [RUN_BITS-1:0]  tap;
  logic [RUN_BITS-1:0]  moves_left;
  logic                 moves_zero;  // moves_left == 0, set with every load and step
  logic [INDEX_BITS-1:0] lane_index;
  logic                 index_last;  // lane_index == LAST_LANE, set with every load and step
  logic [LANE_COUNT-1:0]  lane_select;
  logic                 select_first;  // set lane_select to lane 0 in the next word
  logic                 select_step;   // step lane_select to the next lane in the next word
  logic                 move_all;
  logic                 move_request;
  logic [LANE_COUNT-1:0] lane_move;
  logic                 load_pulse;
  logic                 load_late;
  logic                 first_pass;
  logic                 final_pass;
  logic                 done = 1'b0;
  logic                 tap_last;
  logic [WAIT_BITS-1:0] wait_next;

  // Take the reset through a local flop, one word late, so that the reset tree
  // of the whole lane side does not reach into this state machine. The keep
  // attribute stops synthesis from sharing it with the other side.
  logic reset_local;

  (* keep *) always_ff @(posedge clk_lane) reset_local <= rst_lane;

  // Watch the frames during the dwell, and keep the verdicts in a shift
  // register that the update walks through one lane at a time. The flag
  // updating mirrors state UPDATE as a register of its own.
  logic [LANE_COUNT-1:0] seen_good;
  logic [LANE_COUNT-1:0] seen_bad;
  logic [LANE_COUNT-1:0] lane_verdicts;
  logic [1:0]            update_step;
  logic                  step_last;  // update_step == 2, set with every load and step
  logic                  updating;

  logic [LANE_COUNT-1:0] good_q;
  logic [LANE_COUNT-1:0] bad_q;

  // Mirror states SETTLE and DWELL in two flags per half of the lanes, kept
  // apart so that each half of the watch registers has its own copy
  localparam int HALF_LANES = LANE_COUNT / 2;

  logic [1:0] settling;
  logic [1:0] dwelling;
  logic       settle_next;
  logic       dwell_next;

  assign settle_next = !reset_local && (wait_busy ? state == SETTLE : state == SCAN_LOAD || state == STEP);
  assign dwell_next  = !reset_local && (wait_busy ? state == DWELL : state == SETTLE);

  for (genvar half = 0; half < 2; half++) begin : watch_flags
    (* keep *) always_ff @(posedge clk_lane) begin
      settling[half] <= settle_next;
      dwelling[half] <= dwell_next;
    end
  end

  always_ff @(posedge clk_lane) begin
    good_q <= frame_good;
    bad_q  <= frame_bad;
    for (int lane = 0; lane < LANE_COUNT; lane++)
      if (settling[lane / HALF_LANES]) begin
        seen_good[lane] <= 1'b0;
        seen_bad[lane]  <= 1'b0;
      end else if (dwelling[lane / HALF_LANES]) begin
        seen_good[lane] <= seen_good[lane] | good_q[lane];
        seen_bad[lane]  <= seen_bad[lane] | bad_q[lane];
      end
    if (!updating) lane_verdicts <= (seen_good | good_q) & ~(seen_bad | bad_q);
    else if (update_step == 2'd2) lane_verdicts <= lane_verdicts >> 1;
  end

  // Update one lane's good run every three words: read, compare, write
  typedef struct packed {
    logic [RUN_BITS-1:0] run_length;
    logic [RUN_BITS-1:0] best_length;
    logic [TAP_BITS-1:0] best_middle;
  } run_t;

  run_t                lane_runs [LANE_COUNT];
  run_t                run_read;
  run_t                run_old;
  run_t                run_new;
  logic                tap_good;
  logic                run_longer;
  logic [RUN_BITS-1:0] run_longer_length;
  logic [TAP_BITS-1:0] run_middle;

  assign run_read = first_pass ? '0 : lane_runs[lane_index];

  always_ff @(posedge clk_lane) begin
    run_old           <= run_read;
    tap_good          <= !final_pass && lane_verdicts[0];
    run_longer        <= run_old.run_length > run_old.best_length;
    run_longer_length <= run_old.run_length;
    run_middle        <= TAP_BITS'(tap - 1'b1 - (run_old.run_length >> 1));
  end

  always_comb begin
    run_new = run_old;
    if (tap_good) run_new.run_length = run_old.run_length + 1'b1;
    else begin
      run_new.run_length = '0;
      if (run_longer) begin
        run_new.best_length = run_longer_length;
        run_new.best_middle = run_middle;
      end
    end
  end

  always_ff @(posedge clk_lane) if (state == UPDATE && update_step == 2'd2) lane_runs[lane_index] <= run_new;

  // The wait count is loaded in every word that does not wait, with the
  // length of the wait that the state starts, so that its load takes no
  // part of the transition logic. Each transition that sets wait_busy starts
  // the wait that this table gives for the state it leaves. The last tap is
  // compared a word ahead, as the tap changes at least a pass of the update
  // before it is compared.
  always_comb
    if (state == SCAN_LOAD || state == STEP) wait_next = WAIT_BITS'(SETTLE_WORDS);
    else if (state == SETTLE) wait_next = WAIT_BITS'(DWELL_WORDS);
    else wait_next = WAIT_BITS'(STEP_WORDS);

  always_ff @(posedge clk_lane) begin
    tap_last <= tap == RUN_BITS'(TAPS - 1);
    if (reset_local) wait_words <= WAIT_BITS'(STEP_WORDS);
    else if (wait_busy) wait_words <= wait_words - 1'b1;
    else wait_words <= wait_next;
  end

  // Sequence loads, moves and the scan
  // The state machine sets one move request flag and one load flag, and the
  // lanes to step and the DELAYF controls follow from registers in the next
  // two words. The DELAYF cells sit at the pins, half the die from the state
  // machine on the right edge, so no logic of the state machine's own
  // transitions may drive anything there: in an earlier netlist the lane
  // select logic shared one LUT with the state's next value, and the placer
  // put that LUT by the pins, so that one cycle crossed half the die twice.
  // Moves and loads both reach the pins one word after this state machine
  // issues them, so the order and spacing of the controls is unchanged.
  always_ff @(posedge clk_lane) begin
    move_request <= 1'b0;
    load_pulse   <= 1'b0;
    select_first <= 1'b0;
    select_step  <= 1'b0;
    if (reset_local) begin
      state      <= LOAD;
      updating   <= 1'b0;
      wait_busy  <= 1'b1;
      load_pulse <= 1'b1;
      lane_index  <= '0;
      index_last  <= LAST_LANE == '0;
      move_all    <= 1'b1;
      select_first <= 1'b1;
    end else if (wait_busy) begin
      wait_busy  <= wait_words != WAIT_BITS'(1);
      if (state == LOAD || state == SCAN_LOAD || state == PLACE_LOAD) load_pulse <= 1'b1;
    end else case (state)
      LOAD: begin
        state      <= MOVE_ALL;
        moves_left <= RUN_BITS'(default_tap);
        moves_zero <= default_tap == '0;
        move_all   <= 1'b1;
      end
      MOVE_ALL, PLACE_MOVE:
        if (moves_zero) begin
          if (state == MOVE_ALL || index_last) begin
            state <= IDLE;
            if (state == PLACE_MOVE) done <= ~done;
          end else begin
            lane_index  <= lane_index + 1'b1;
            index_last  <= lane_index == LAST_LANE - 1'b1;
            select_step <= 1'b1;
            state       <= PLACE_FETCH;
          end
        end else begin
          moves_left <= moves_left - 1'b1;
          moves_zero <= moves_left == RUN_BITS'(1);
          move_request <= 1'b1;
          wait_busy  <= 1'b1;
        end
      IDLE:
        if (scan_start) begin
          state      <= SCAN_LOAD;
          wait_busy  <= 1'b1;
          load_pulse <= 1'b1;
          tap        <= '0;
          first_pass <= 1'b1;
          final_pass <= 1'b0;
        end
      SCAN_LOAD: begin
        state      <= SETTLE;
        wait_busy  <= 1'b1;
      end
      SETTLE: begin
        state      <= DWELL;
        wait_busy  <= 1'b1;
      end
      DWELL: begin
        state       <= UPDATE;
        updating    <= 1'b1;
        lane_index  <= '0;
        index_last  <= LAST_LANE == '0;
        update_step <= '0;
        step_last   <= 1'b0;
      end
      UPDATE:
        if (!step_last) begin
          update_step <= update_step + 1'b1;
          step_last   <= update_step == 2'd1;
        end else if (!index_last) begin
          lane_index  <= lane_index + 1'b1;
          index_last  <= lane_index == LAST_LANE - 1'b1;
          update_step <= '0;
          step_last   <= 1'b0;
        end else begin
          update_step <= '0;
          step_last   <= 1'b0;
          first_pass <= 1'b0;
          if (final_pass) begin
            state      <= PLACE_LOAD;
            updating   <= 1'b0;
            wait_busy  <= 1'b1;
            load_pulse <= 1'b1;
          end else if (tap_last) begin
            // close every run with one extra pass past the last tap
            tap        <= tap + 1'b1;
            final_pass <= 1'b1;
            lane_index <= '0;
            index_last <= LAST_LANE == '0;
          end else begin
            state      <= STEP;
            updating   <= 1'b0;
            tap        <= tap + 1'b1;
            move_all   <= 1'b1;
            move_request <= 1'b1;
            wait_busy  <= 1'b1;
          end
        end
      STEP: begin
        state      <= SETTLE;
        wait_busy  <= 1'b1;
      end
      PLACE_LOAD: begin
        state       <= PLACE_FETCH;
        lane_index  <= '0;
        index_last  <= LAST_LANE == '0;
        select_first <= 1'b1;
        move_all    <= 1'b0;
      end
      // read the run memory a word ahead of its use
      PLACE_FETCH: state <= PLACE_READ;
      PLACE_READ: begin
        state      <= PLACE_MOVE;
        moves_left <= run_old.best_length != '0 ? RUN_BITS'(run_old.best_middle) : RUN_BITS'(default_tap);
        moves_zero <= run_old.best_length != '0 ? run_old.best_middle == '0 : default_tap == '0;
      end
      default: state <= IDLE;
    endcase
  end

  // Select the lanes to step, from registers only
  // lane_select changes at least two words before the next move request
  // (PLACE_FETCH and PLACE_READ lie between), and move_all is set with the
  // request or before it, so each move takes the lanes of its own request.
  always_ff @(posedge clk_lane) begin
    if (select_first) lane_select <= LANE_COUNT'(1);
    else if (select_step) lane_select <= lane_select << 1;
    lane_move <= move_request ? (move_all ? '1 : lane_select) : '0;
    load_late <= load_pulse;
  end

  // Drive the DELAYF controls from registers
  always_ff @(posedge clk_lane) begin
    delay_loadn <= {LANE_COUNT{!load_late}};
    delay_move  <= lane_move;
  end

  assign delay_direction = '0;
  assign scan_busy       = state != IDLE && state != LOAD && state != MOVE_ALL;
  assign scan_done       = done;

endmodule
