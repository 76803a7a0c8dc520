// Lane side out of context

module lane_ooc_top
  import trigger_pkg::*;
(
  input  logic clk_lane,
  input  logic clk_proc,
  input  logic clk_eth,
  input  logic rst_lane,
  input  logic rst_proc,
  input  logic lane_data,
  input  logic proc_data,
  input  logic eth_data,
  output logic lane_out,
  output logic proc_out
);

  localparam int RX_BITS       = LANES * WORD_BITS;
  localparam int RESULT_BITS   = 1 + 12 + 4 + SEEDS * JET_BITS;
  localparam int SETTINGS_BITS = LANES + LANES * 6 + 2 + 1 + 7 + 3 + 4;

  // Register the resets, as a reset synchronizer would
  logic [1:0] rst_lane_sync, rst_proc_sync;

  always_ff @(posedge clk_lane) rst_lane_sync <= {rst_lane_sync[0], rst_lane};
  always_ff @(posedge clk_proc) rst_proc_sync <= {rst_proc_sync[0], rst_proc};

  // Feed every input from a shift register in its own clock
  logic [RX_BITS-1:0]       rx_shift;
  logic [RESULT_BITS-1:0]   result_shift;
  logic [SETTINGS_BITS-1:0] settings_shift;

  always_ff @(posedge clk_lane) rx_shift <= {rx_shift[RX_BITS-2:0], lane_data};
  always_ff @(posedge clk_proc) result_shift <= {result_shift[RESULT_BITS-2:0], proc_data};
  always_ff @(posedge clk_eth) settings_shift <= {settings_shift[SETTINGS_BITS-2:0], eth_data};

  logic [TX_LANES-1:0][WORD_BITS-1:0] tx_word;
  logic [LANES-1:0]                   delay_loadn, delay_move, delay_direction;
  logic [5:0]                         event_phase;
  logic                               phase_locked, phase_restart, slot_valid, mask_valid, event_live;
  logic [3:0]                         slot_index;
  tower_t [LANES-1:0]                 slot_tower;
  logic [LANES-1:0]                   lane_good, lane_bad, lane_locked, offset_changed;
  logic [11:0]                        event_number;
  logic [LANES-1:0][5:0]              measured_offset;
  logic [LANES-1:0][7:0]              crc_error_count;
  logic [15:0]                        sync_slip_count, no_result_count;
  logic measure_done, counter_done, event_synced, event_measuring, spread_refused, scan_busy, scan_done;

  lane_side lanes (
    .clk_lane,
    .rst_lane            (rst_lane_sync[1]),
    .rx_word             (rx_shift),
    .tx_word, .delay_loadn, .delay_move, .delay_direction,
    .clk_proc,
    .rst_proc            (rst_proc_sync[1]),
    .event_phase, .phase_locked, .phase_restart, .slot_valid, .slot_index, .slot_tower, .mask_valid,
    .lane_good, .lane_bad, .event_number, .event_live,
    .result_write        (result_shift[0]),
    .result_event_number (result_shift[12:1]),
    .result_status       (result_shift[16:13]),
    .result_jets         (result_shift[RESULT_BITS-1:17]),
    .lane_enable         (settings_shift[LANES-1:0]),
    .lane_offset         (settings_shift[LANES * 7 - 1:LANES]),
    .offsets_valid       (settings_shift[LANES * 7]),
    .output_stop         (settings_shift[LANES * 7 + 1]),
    .measure_request     (settings_shift[LANES * 7 + 2]),
    .delay_tap           (settings_shift[LANES * 7 + 9:LANES * 7 + 3]),
    .scan_request        (settings_shift[LANES * 7 + 10]),
    .offset_clear        (settings_shift[LANES * 7 + 11]),
    .counter_request     (settings_shift[LANES * 7 + 12]),
    .io_latency          (settings_shift[LANES * 7 + 16:LANES * 7 + 13]),
    .lane_locked, .measured_offset, .measure_done, .offset_changed, .crc_error_count, .counter_done,
    .sync_slip_count, .no_result_count, .event_synced, .event_measuring, .spread_refused, .scan_busy, .scan_done,
    .realign              (rx_shift[0]),
    .realign_live         (rx_shift[1]),
    .realign_event_number (rx_shift[13:2]),
    .realign_lanes        (rx_shift[LANES + 13:14])
  );

  // Fold the outputs of each clock into one pin, sixteen bits per register
  // and sixteen of those per register again, so that the fold stays off the
  // timed paths of the lane side
  localparam int LANE_OUT_BITS = TX_LANES * WORD_BITS + 5 * LANES + LANES * 14 + 16 + 7;
  localparam int PROC_OUT_BITS = 6 + 1 + 1 + 1 + 4 + LANES * TOWER_BITS + 1 + 2 * LANES + 12 + 1 + 16;

  logic [LANE_OUT_BITS-1:0]        lane_bits;
  logic [PROC_OUT_BITS-1:0]        proc_bits;
  logic [LANE_OUT_BITS/16:0]       lane_fold;
  logic [PROC_OUT_BITS/16:0]       proc_fold;
  logic [LANE_OUT_BITS/256:0]      lane_fold_again;
  logic [PROC_OUT_BITS/256:0]      proc_fold_again;

  assign lane_bits = {tx_word, delay_loadn, delay_move, delay_direction, lane_locked, offset_changed,
                      measured_offset, crc_error_count, no_result_count, measure_done, counter_done,
                      event_synced, event_measuring, spread_refused, scan_busy, scan_done};
  assign proc_bits = {event_phase, phase_locked, phase_restart, slot_valid, slot_index, slot_tower, mask_valid,
                      lane_good, lane_bad, event_number, event_live, sync_slip_count};

  always_ff @(posedge clk_lane) begin
    for (int group = 0; group <= LANE_OUT_BITS / 16; group++)
      lane_fold[group] <= ^(lane_bits >> (16 * group) & 16'hFFFF);
    for (int group = 0; group <= LANE_OUT_BITS / 256; group++)
      lane_fold_again[group] <= ^(lane_fold >> (16 * group) & 16'hFFFF);
    lane_out <= ^lane_fold_again;
  end

  always_ff @(posedge clk_proc) begin
    for (int group = 0; group <= PROC_OUT_BITS / 16; group++)
      proc_fold[group] <= ^(proc_bits >> (16 * group) & 16'hFFFF);
    for (int group = 0; group <= PROC_OUT_BITS / 256; group++)
      proc_fold_again[group] <= ^(proc_fold >> (16 * group) & 16'hFFFF);
    proc_out <= ^proc_fold_again;
  end

endmodule
