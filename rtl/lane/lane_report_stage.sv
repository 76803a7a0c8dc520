// Frame reports of one side

module lane_report_stage
  import trigger_pkg::*;
  import lane_pkg::*;
(
  input  logic                                   clk_lane,
  input  logic                                   rst_lane,
  input  logic [SIDE_LANES-1:0]                  lane_enable,
  input  logic [SIDE_LANES-1:0][OFFSET_BITS-1:0] lane_offset,

  // lane verdicts
  input  logic [SIDE_LANES-1:0]                  frame_end,
  input  logic [SIDE_LANES-1:0]                  frame_crc_ok,
  input  logic [SIDE_LANES-1:0]                  lock_pending,
  input  logic [SIDE_LANES-1:0]                  frame_lsb,
  input  logic [SIDE_LANES-1:0]                  last_lsb_next,
  input  logic [SIDE_LANES-1:0][WORD_BITS-1:0]   lane_word,

  input  side_control_t                          control,
  output side_report_t                           report
);

  // Register the verdicts and keep three words of history
  logic [SIDE_LANES-1:0] end_q, end_ok_q, lock_q, lsb_q;
  logic [SIDE_LANES-1:0] end_d1, end_d2, lsb_d1, lsb_d2;
  logic [SIDE_LANES-1:0] last_lsb_q, last_lsb_d1, last_lsb_d2, last_lsb_d3;

  always_ff @(posedge clk_lane) begin
    end_q       <= rst_lane ? '0 : frame_end;
    end_ok_q    <= rst_lane ? '0 : frame_end & frame_crc_ok;
    lock_q      <= lock_pending;
    lsb_q       <= frame_lsb;
    last_lsb_q  <= last_lsb_next;
    end_d1      <= end_q;
    end_d2      <= end_d1;
    lsb_d1      <= lsb_q;
    lsb_d2      <= lsb_d1;
    last_lsb_d1 <= last_lsb_q;
    last_lsb_d2 <= last_lsb_d1;
    last_lsb_d3 <= last_lsb_d2;
  end

  // Qualify every lane once, since the settings and the mode are quasi-static.
  // With stored offsets, a lane whose offset cannot place a release point is
  // never taken as the reference.
  logic [SIDE_LANES-1:0] offset_ok;
  logic [SIDE_LANES-1:0] candidate;

  always_ff @(posedge clk_lane) begin
    for (int lane = 0; lane < SIDE_LANES; lane++)
      offset_ok[lane] <= lane_offset[lane] <= OFFSET_LAST;
    candidate         <= lane_enable & (offset_ok | {SIDE_LANES{control.measure_mode}});
    report.offset_any <= |(lane_enable & offset_ok);
  end

  // Find the reference candidates. The lowest lane is encoded a word later
  // from registered triggers, and the timer reads it in the word of the take.
  logic [SIDE_LANES-1:0] trigger;
  logic [SIDE_LANES-1:0] trigger_q;

  // Take the good frame ends from one register, so that a trigger with its
  // parity is one LUT ahead of the reductions
  assign trigger = candidate & end_ok_q & lock_q;

  function automatic logic [SIDE_BITS-1:0] lowest_lane(input logic [SIDE_LANES-1:0] lanes);
    lowest_lane = '0;
    for (int lane = SIDE_LANES - 1; lane >= 0; lane--)
      if (lanes[lane]) lowest_lane = SIDE_BITS'(lane);
  endfunction

  always_ff @(posedge clk_lane) begin
    trigger_q           <= trigger;
    report.trigger_any  <= !rst_lane && |trigger;
    report.trigger_lsb  <= |(trigger & lsb_q);
    report.trigger_lane <= lowest_lane(trigger_q);
    report.all_locked   <= &(lock_q | ~lane_enable);
    report.report_even  <= |(lane_enable & end_q & ~lsb_q);
    report.report_odd   <= |(lane_enable & end_q & lsb_q);
  end

  // Collect the late lanes of the reference event. The history lines these
  // up with the timer, which sees every report one word after this side.
  // Both parities are kept apart, because the reference parity arrives too
  // late to steer the reduction.
  logic [1:0][SIDE_LANES-1:0] late;
  logic [1:0][SIDE_LANES-1:0] early;
  logic [1:0][SIDE_LANES-1:0] reported;
  logic [1:0][SIDE_LANES-1:0] pending;
  logic [1:0][SIDE_LANES-1:0] pending_next;
  logic                       pending_none;

  assign late[0]     = lane_enable & last_lsb_d3;
  assign late[1]     = lane_enable & ~last_lsb_d3;
  assign early[0]    = lane_enable & end_d2 & ~lsb_d2;
  assign early[1]    = lane_enable & end_d2 & lsb_d2;
  assign reported[0] = lane_enable & end_d1 & ~lsb_d1;
  assign reported[1] = lane_enable & end_d1 & lsb_d1;

  always_comb
    for (int parity = 0; parity < 2; parity++) begin
      pending_next[parity] = pending[parity];
      if (control.collect_load) pending_next[parity] = late[parity] & ~early[parity] & ~reported[parity];
      else if (control.collect_run) pending_next[parity] = pending[parity] & ~reported[parity];
    end

  // Reduce the registered pending lanes of the reference parity, a word
  // behind them. The parity is set in TAKE, two words before the timer
  // first reads the report, so the register can select it.
  always_ff @(posedge clk_lane) begin
    pending      <= pending_next;
    pending_none <= pending[control.reference_lsb] == '0;
  end

  assign report.pending_none = pending_none;

  // Select the reference lane of this side from a copy of the timer's
  // select, a word after the take, with the verdicts and words held one word
  // longer to match. The report therefore reaches the timer a word later
  // than the other reports.
  logic [SIDE_BITS-1:0]                 reference_select;
  logic [SIDE_LANES-1:0][WORD_BITS-1:0] word_q;
  logic [SIDE_LANES-1:0]                reference_ok_q;

  (* keep *) always_ff @(posedge clk_lane) reference_select <= control.reference_select;

  always_ff @(posedge clk_lane) begin
    word_q         <= lane_word;
    reference_ok_q <= end_ok_q;
  end

  always_ff @(posedge clk_lane) begin
    report.reference_word   <= word_q[reference_select];
    report.reference_ok     <= reference_ok_q[reference_select];
    report.reference_offset <= lane_offset[reference_select];
  end

endmodule
