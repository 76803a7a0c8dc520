// Lane side

module lane_side
  import trigger_pkg::*;
  import lane_pkg::*;
#(
  parameter int RX_IO_WORDS        = 2,
  parameter int TX_IO_WORDS        = 2,
  parameter int DELAY_TAPS         = 128,
  parameter int DELAY_SETTLE_WORDS = 1024,
  parameter int DELAY_DWELL_WORDS  = 16384,
  parameter int DELAY_STEP_WORDS   = 8
)(
  // lane clock
  input  logic                                  clk_lane,
  input  logic                                  rst_lane,
  input  logic [LANES-1:0][WORD_BITS-1:0]       rx_word,
  output logic [TX_LANES-1:0][WORD_BITS-1:0]    tx_word,
  output logic [LANES-1:0]                      delay_loadn,
  output logic [LANES-1:0]                      delay_move,
  output logic [LANES-1:0]                      delay_direction,

  // processing clock
  input  logic                                  clk_proc,
  input  logic                                  rst_proc,
  output logic [5:0]                            event_phase,
  output logic                                  phase_locked,
  output logic                                  phase_restart,
  output logic                                  slot_valid,
  output logic [3:0]                            slot_index,
  output tower_t [LANES-1:0]                    slot_tower,
  output logic                                  mask_valid,
  output logic [LANES-1:0]                      lane_good,
  output logic [LANES-1:0]                      lane_bad,
  output logic [EVENT_BITS-1:0]                 event_number,
  output logic                                  event_live,
  input  logic                                  result_write,
  input  logic [EVENT_BITS-1:0]                 result_event_number,
  input  frame_status_t                         result_status,
  input  jet_t [SEEDS-1:0]                      result_jets,

  // settings from clk_eth, quasi-static or toggles
  input  logic [LANES-1:0]                      lane_enable,
  input  logic [LANES-1:0][OFFSET_BITS-1:0]     lane_offset,
  input  logic                                  offsets_valid,
  input  logic                                  output_stop,
  input  logic                                  measure_request,
  input  logic [DELAY_TAP_BITS-1:0]             delay_tap,
  input  logic                                  scan_request,
  input  logic                                  offset_clear,
  input  logic                                  counter_request,
  input  logic [3:0]                            io_latency = 4'(RX_IO_WORDS + TX_IO_WORDS),

  // status to clk_eth
  output logic [LANES-1:0]                      lane_locked,
  output logic [LANES-1:0][OFFSET_BITS-1:0]     measured_offset,
  output logic                                  measure_done,
  output logic [LANES-1:0]                      offset_changed,
  output logic [LANES-1:0][7:0]                 crc_error_count,
  output logic                                  counter_done,
  output logic [15:0]                           sync_slip_count,
  output logic [15:0]                           no_result_count,
  output logic                                  event_synced,
  output logic                                  event_measuring,
  output logic                                  spread_refused,
  output logic                                  scan_busy,
  output logic                                  scan_done,

  // release point and lane positions for the spy, clk_lane
  output logic                                  release_strobe,
  output logic [EVENT_BITS-1:0]                 release_event_number,
  output logic [LANES-1:0][1:0]                 lane_bit_position,
  output logic                                  crc_error_any,

  // source switch of the spy, clk_lane
  input  logic                                  realign,
  input  logic                                  realign_live,
  input  logic [EVENT_BITS-1:0]                 realign_event_number,
  input  logic [LANES-1:0]                      realign_lanes
);

  // Reset copies
  // Each group of eight receivers, each side and the shared blocks take the
  // reset through their own register, one lane word after rst_lane. Every
  // block sees the same delay, so the lane side behaves as if rst_lane came a
  // word later. The copies start in reset, as rst_lane does, so that no
  // block leaves an undefined reset before the first lane clock edge.
  localparam int GROUP_LANES = 8;
  localparam int GROUPS      = LANES / GROUP_LANES;

  logic [GROUPS-1:0] rst_group  = '1;
  logic [1:0]        rst_side   = '1;
  logic              rst_middle = 1'b1;

  for (genvar group = 0; group < GROUPS; group++) begin : group_resets
    (* keep *) always_ff @(posedge clk_lane) rst_group[group] <= rst_lane;
  end

  for (genvar side = 0; side < 2; side++) begin : side_resets
    (* keep *) always_ff @(posedge clk_lane) rst_side[side] <= rst_lane;
  end

  (* keep *) always_ff @(posedge clk_lane) rst_middle <= rst_lane;

  // Settings into clk_lane
  logic [LANES-1:0]                  enable_lane;
  logic [LANES-1:0][OFFSET_BITS-1:0] offset_lane;
  logic                              offsets_valid_lane;
  logic                              output_stop_lane;
  logic [DELAY_TAP_BITS-1:0]         delay_tap_lane;
  logic [3:0]                        io_latency_lane;
  logic [3:0]                        request_sync;
  logic [3:0]                        request_last = '0;
  logic [3:0]                        request_edge;

  lane_setting #(.WIDTH(LANES)) enable_setting (.clk(clk_lane), .d(lane_enable), .q(enable_lane));
  lane_setting #(.WIDTH(1)) valid_setting (.clk(clk_lane), .d(offsets_valid), .q(offsets_valid_lane));
  lane_setting #(.WIDTH(1)) stop_setting (.clk(clk_lane), .d(output_stop), .q(output_stop_lane));
  lane_setting #(.WIDTH(DELAY_TAP_BITS)) tap_setting (.clk(clk_lane), .d(delay_tap), .q(delay_tap_lane));
  lane_setting #(.WIDTH(4)) latency_setting (.clk(clk_lane), .d(io_latency), .q(io_latency_lane));

  for (genvar lane = 0; lane < LANES; lane++) begin : offset_settings
    lane_setting #(.WIDTH(OFFSET_BITS)) offset_setting (.clk(clk_lane), .d(lane_offset[lane]),
                                                        .q(offset_lane[lane]));
  end
  lane_sync_bits #(.WIDTH(4)) request_sync_bits (
    .clk(clk_lane),
    .d({measure_request, scan_request, offset_clear, counter_request}),
    .q(request_sync)
  );

  always_ff @(posedge clk_lane) request_last <= request_sync;

  assign request_edge = request_sync ^ request_last;

  // Register the request pulses, which keeps the reset out of their paths.
  // They are gated with rst_lane itself, a word ahead of the reset copies, so
  // a request in the first word after rst_lane reaches blocks already out of
  // reset.
  logic measure_start, scan_start, clear_changed, counter_snapshot;

  always_ff @(posedge clk_lane)
    {measure_start, scan_start, clear_changed, counter_snapshot} <= request_edge & {4{!rst_lane}};

  // Copy the offset clear per group. The clear reaches the lanes one word
  // after the other request pulses, which is harmless for a toggle from clk_eth.
  logic [GROUPS-1:0] group_clear_changed;

  for (genvar group = 0; group < GROUPS; group++) begin : group_clears
    (* keep *) always_ff @(posedge clk_lane) group_clear_changed[group] <= clear_changed;
  end

  // Take the source switch beside the spy
  // The word before the first new word on rx_word carries the request, and
  // the receivers see it two more registers later, with that first word at
  // the end of their pipeline. The timer takes the shared request from the
  // first register. Each receiver takes its own lane's request, which the spy
  // places at the lane's own frame end, and realign_live holds for the whole
  // slot of a switch.
  logic                  realign_in = 1'b0;
  logic                  realign_live_in;
  logic [EVENT_BITS-1:0] realign_number_in;
  logic [LANES-1:0]      lane_realign_in = '0;
  logic [LANES-1:0]      lane_realign    = '0;
  logic [LANES-1:0]      lane_replay     = '0;

  if (RX_PIPE_WORDS != 2) begin : realign_timing
    $error("lane_side: the realign path is timed for RX_PIPE_WORDS = 2");
  end

  always_ff @(posedge clk_lane) begin
    realign_in        <= realign && !rst_lane;
    realign_live_in   <= realign_live;
    realign_number_in <= realign_event_number;
    lane_realign_in   <= rst_lane ? '0 : realign_lanes;
    lane_realign      <= lane_realign_in;
    for (int lane = 0; lane < LANES; lane++)
      if (rst_lane) lane_replay[lane] <= 1'b0;
      else if (lane_realign_in[lane]) lane_replay[lane] <= !realign_live_in;
  end

  // Event timing broadcast
  logic                   bus_valid;
  logic [EVENT_BITS-1:0]  bus_event_number;
  logic                   bus_parity;
  logic                   offset_follow;
  logic [3:0]             bus_ring_base;
  logic [OFFSET_BITS-1:0] bus_offset;
  logic                   mask_copy;
  logic                   copy_parity;
  logic                   offset_capture_start;
  logic                   offset_capture;
  logic                   offset_compare;

  // Lane verdicts
  logic [LANES-1:0]                 locked;
  logic [LANES-1:0]                 lock_pending;
  logic [LANES-1:0]                 frame_end;
  logic [LANES-1:0]                 frame_crc_ok;
  logic [LANES-1:0]                 frame_lsb;
  logic [LANES-1:0]                 last_lsb_next;
  logic [LANES-1:0][WORD_BITS-1:0]  lane_word;
  logic [LANES-1:0]                 lane_mask_good;
  logic [LANES-1:0]                 crc_error;
  logic [LANES-1:0]                 scan_good;
  logic [LANES-1:0]                 scan_bad;

  // Deskew read port from clk_proc
  logic [3:0]            address_ahead;
  tower_t [LANES-1:0]    read_tower;
  logic [LANES-1:0][1:0] present;

  // Register the broadcast and the read address once per group of eight
  // lanes, beside the lanes that use them. The read address is computed a
  // processing cycle ahead, so the copies present it in the same cycle as a
  // single register would.
  logic [GROUPS-1:0]                  group_bus_valid;
  logic [GROUPS-1:0][EVENT_BITS-1:0]  group_bus_event_number;
  logic [GROUPS-1:0][3:0]             group_bus_ring_base;
  logic [GROUPS-1:0][OFFSET_BITS-1:0] group_bus_offset;
  logic [GROUPS-1:0]                  group_match_valid;
  logic [GROUPS-1:0][EVENT_BITS-1:0]  group_match_event_number;
  logic [GROUPS-1:0][3:0]             group_read_address;
  logic [GROUPS-1:0]                  group_bus_parity;
  logic [GROUPS-1:0]                  group_offset_follow;

  for (genvar group = 0; group < GROUPS; group++) begin : group_copies
    (* keep *) always_ff @(posedge clk_lane) begin
      group_bus_valid[group]          <= bus_valid && !rst_group[group];
      group_bus_event_number[group]   <= bus_event_number;
      group_bus_ring_base[group]      <= bus_ring_base;
      group_bus_parity[group]         <= bus_parity;
      group_offset_follow[group]      <= offset_follow;
      group_bus_offset[group]         <= bus_offset;
      group_match_valid[group]        <= group_bus_valid[group];
      group_match_event_number[group] <= group_bus_event_number[group];
    end

    (* keep *) always_ff @(posedge clk_proc) group_read_address[group] <= address_ahead;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : receive
    lane_receiver receiver (
      .clk_lane,
      .rst_lane             (rst_group[lane / GROUP_LANES]),
      .rx_word              (rx_word[lane]),
      .bus_valid            (group_bus_valid[lane / GROUP_LANES]),
      .bus_event_number     (group_bus_event_number[lane / GROUP_LANES]),
      .bus_parity           (group_bus_parity[lane / GROUP_LANES]),
      .bus_ring_base        (group_bus_ring_base[lane / GROUP_LANES]),
      .bus_offset           (group_bus_offset[lane / GROUP_LANES]),
      .match_valid          (group_match_valid[lane / GROUP_LANES]),
      .match_event_number   (group_match_event_number[lane / GROUP_LANES]),
      .mask_copy,
      .copy_parity,
      .offset_capture_start,
      .offset_capture,
      .offset_compare       (offset_compare && enable_lane[lane]),
      .stored_offset        (offset_lane[lane]),
      .offset_clear         (group_clear_changed[lane / GROUP_LANES]),
      .offset_follow        (group_offset_follow[lane / GROUP_LANES]),
      .realign              (lane_realign[lane]),
      .replay               (lane_replay[lane]),
      .read_address         (group_read_address[lane / GROUP_LANES]),
      .read_tower           (read_tower[lane]),
      .present              (present[lane]),
      .locked               (locked[lane]),
      .lock_pending         (lock_pending[lane]),
      .frame_end            (frame_end[lane]),
      .frame_crc_ok         (frame_crc_ok[lane]),
      .frame_lsb            (frame_lsb[lane]),
      .last_lsb_next        (last_lsb_next[lane]),
      .word_delayed         (lane_word[lane]),
      .mask_good            (lane_mask_good[lane]),
      .scan_good            (scan_good[lane]),
      .scan_bad             (scan_bad[lane]),
      .crc_error            (crc_error[lane]),
      .frame_bit            (lane_bit_position[lane]),
      .measured_offset      (measured_offset[lane]),
      .offset_changed       (offset_changed[lane])
    );
  end

  // Side reports, each registered beside its own lanes
  side_report_t  left_report, right_report;
  side_control_t side_control;

  lane_report_stage left_stage (
    .clk_lane,
    .rst_lane      (rst_side[0]),
    .lane_enable   (enable_lane[SIDE_LANES-1:0]),
    .lane_offset   (offset_lane[SIDE_LANES-1:0]),
    .frame_end     (frame_end[SIDE_LANES-1:0]),
    .frame_crc_ok  (frame_crc_ok[SIDE_LANES-1:0]),
    .lock_pending  (lock_pending[SIDE_LANES-1:0]),
    .frame_lsb     (frame_lsb[SIDE_LANES-1:0]),
    .last_lsb_next (last_lsb_next[SIDE_LANES-1:0]),
    .lane_word     (lane_word[SIDE_LANES-1:0]),
    .control       (side_control),
    .report        (left_report)
  );

  lane_report_stage right_stage (
    .clk_lane,
    .rst_lane      (rst_side[1]),
    .lane_enable   (enable_lane[LANES-1:SIDE_LANES]),
    .lane_offset   (offset_lane[LANES-1:SIDE_LANES]),
    .frame_end     (frame_end[LANES-1:SIDE_LANES]),
    .frame_crc_ok  (frame_crc_ok[LANES-1:SIDE_LANES]),
    .lock_pending  (lock_pending[LANES-1:SIDE_LANES]),
    .frame_lsb     (frame_lsb[LANES-1:SIDE_LANES]),
    .last_lsb_next (last_lsb_next[LANES-1:SIDE_LANES]),
    .lane_word     (lane_word[LANES-1:SIDE_LANES]),
    .control       (side_control),
    .report        (right_report)
  );

  // Release point and event sync
  logic [LANES-1:0]      mask_good;
  logic [EVENT_BITS-1:0] mask_event_number;
  logic                  mask_live;
  logic                  event_toggle;
  logic                  epoch_toggle;
  logic                  launch_ahead;
  logic                  launch;
  logic [EVENT_BITS-1:0] launch_event_number;
  logic [EVENT_BITS-1:0] launch_frame_number;
  logic [TX_LANES-1:0]   launch_parity;
  logic                  launch_live;
  logic                  launch_input_error;
  logic                  sync_start;

  // Report any bad frame CRC to the spy: registered beside each receiver,
  // then reduced per side, then over both sides. The receiver's flag is
  // combinational from its verdict, and the register keeps the side's OR off
  // the verdict logic. A receiver's flag is already low in its reset.
  logic [LANES-1:0] crc_error_word;
  logic [1:0]       side_crc_error;

  always_ff @(posedge clk_lane)
    crc_error_word <= crc_error;

  (* keep *) always_ff @(posedge clk_lane) begin
    side_crc_error[0] <= !rst_side[0] && |crc_error_word[SIDE_LANES-1:0];
    side_crc_error[1] <= !rst_side[1] && |crc_error_word[LANES-1:SIDE_LANES];
  end

  always_ff @(posedge clk_lane)
    crc_error_any <= !rst_middle && |side_crc_error;

  lane_event_timer timer (
    .clk_lane,
    .rst_lane      (rst_middle),
    .lane_enable   (enable_lane),
    .offsets_valid (offsets_valid_lane),
    .output_stop   (output_stop_lane),
    .measure_start,
    .io_latency    (io_latency_lane),
    .left_report,
    .right_report,
    .side_control,
    .lane_mask_good,
    .bus_valid,
    .bus_event_number,
    .bus_parity,
    .bus_ring_base,
    .bus_offset,
    .mask_copy,
    .copy_parity,
    .offset_capture_start,
    .offset_capture,
    .offset_compare,
    .offset_follow,
    .realign       (realign_in),
    .realign_live  (realign_live_in),
    .realign_number (realign_number_in),
    .mask_good,
    .mask_event_number,
    .mask_live,
    .event_toggle,
    .epoch_toggle,
    .launch_ahead,
    .launch,
    .launch_event_number,
    .launch_frame_number,
    .launch_parity,
    .launch_live,
    .launch_input_error,
    .sync_start,
    .release_strobe,
    .release_event_number,
    .synced        (event_synced),
    .measuring     (event_measuring),
    .measure_done,
    .spread_refused
  );

  // Processing-side timing
  lane_proc_timing proc_timing (
    .clk_proc,
    .rst_proc,
    .event_toggle,
    .epoch_toggle,
    .mask_good,
    .mask_event_number,
    .mask_live,
    .read_tower,
    .present,
    .address_ahead,
    .lane_enable,
    .event_phase,
    .phase_locked,
    .phase_restart,
    .slot_valid,
    .slot_index,
    .slot_tower,
    .mask_valid,
    .lane_good,
    .lane_bad,
    .event_number,
    .event_live,
    .sync_slip_count
  );

  // Output crossing buffer and framing
  lane_output output_side (
    .clk_proc,
    .rst_proc,
    .result_write,
    .result_event_number,
    .result_status,
    .result_jets,
    .clk_lane,
    .rst_lane      (rst_middle),
    .launch_ahead,
    .launch,
    .launch_event_number,
    .launch_frame_number,
    .launch_parity,
    .launch_live,
    .launch_input_error,
    .sync_start,
    .output_stop   (output_stop_lane),
    .tx_word,
    .no_result_count
  );

  // Delay alignment, one controller per side so that its selects stay on that side
  logic [1:0] side_scan_busy;
  logic [1:0] side_scan_done;

  lane_delay_control #(
    .LANE_COUNT   (SIDE_LANES),
    .TAPS         (DELAY_TAPS),
    .SETTLE_WORDS (DELAY_SETTLE_WORDS),
    .DWELL_WORDS  (DELAY_DWELL_WORDS),
    .STEP_WORDS   (DELAY_STEP_WORDS)
  ) left_delay (
    .clk_lane,
    .rst_lane,
    .default_tap     (delay_tap_lane),
    .scan_start,
    .frame_good      (scan_good[SIDE_LANES-1:0]),
    .frame_bad       (scan_bad[SIDE_LANES-1:0]),
    .delay_loadn     (delay_loadn[SIDE_LANES-1:0]),
    .delay_move      (delay_move[SIDE_LANES-1:0]),
    .delay_direction (delay_direction[SIDE_LANES-1:0]),
    .scan_busy       (side_scan_busy[0]),
    .scan_done       (side_scan_done[0])
  );

  lane_delay_control #(
    .LANE_COUNT   (SIDE_LANES),
    .TAPS         (DELAY_TAPS),
    .SETTLE_WORDS (DELAY_SETTLE_WORDS),
    .DWELL_WORDS  (DELAY_DWELL_WORDS),
    .STEP_WORDS   (DELAY_STEP_WORDS)
  ) right_delay (
    .clk_lane,
    .rst_lane,
    .default_tap     (delay_tap_lane),
    .scan_start,
    .frame_good      (scan_good[LANES-1:SIDE_LANES]),
    .frame_bad       (scan_bad[LANES-1:SIDE_LANES]),
    .delay_loadn     (delay_loadn[LANES-1:SIDE_LANES]),
    .delay_move      (delay_move[LANES-1:SIDE_LANES]),
    .delay_direction (delay_direction[LANES-1:SIDE_LANES]),
    .scan_busy       (side_scan_busy[1]),
    .scan_done       (side_scan_done[1])
  );

  lane_scan_join scan_join (
    .clk_lane,
    .rst_lane      (rst_middle),
    .scan_start,
    .side_scan_done,
    .scan_done
  );

  // CRC error counters
  lane_crc_counters crc_counters (
    .clk_lane,
    .rst_lane         (rst_middle),
    .crc_error,
    .snapshot_request (counter_snapshot),
    .crc_error_count,
    .snapshot_done    (counter_done)
  );

  // Status registers for clk_eth
  always_ff @(posedge clk_lane) begin
    lane_locked <= locked;
    scan_busy   <= |side_scan_busy;
  end

endmodule
