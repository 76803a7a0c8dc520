// Trigger card top level

module trigger_top
  import trigger_pkg::*;
#(
  parameter string IMAGE_FOLDER = ""
)(
  input  logic        clk40,
  input  logic [31:0] lane_rx,
  output logic [3:0]  lane_tx,
  input  logic        osc125,
  input  logic        eth_rxc,
  input  logic [3:0]  eth_rxd,
  input  logic        eth_rx_ctl,
  output logic        eth_txc,
  output logic [3:0]  eth_txd,
  output logic        eth_tx_ctl,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_reset_n,
  output logic        hram_ck,
  output logic        hram_cs_n,
  inout  wire         hram_rwds,
  inout  wire  [7:0]  hram_dq,
  output logic        hram_reset_n,
  output logic        flash_cs_n,
  inout  wire         flash_mosi,
  inout  wire         flash_miso,
  inout  wire         flash_wp_n,
  inout  wire         flash_hold_n,
  input  logic [5:0]  geo_addr,
  output logic        programn_drive,
  output logic [3:0]  led
);

  // Clocks
  logic eclk_left, eclk_right, clk_lane, clk_lane_right, gearing_reset;
  logic clk_proc, clk_hram, clk_eth, clk_eth_shifted;
  logic lane_locked, proc_locked, eth_locked, divider_ready;
  logic attempt_toggle;
  logic pll_reset, divider_hold;

  card_clocks clocks (
    .clk40,
    .osc125,
    .pll_reset,
    .divider_hold,
    .eclk_left,
    .eclk_right,
    .clk_lane,
    .clk_lane_right,
    .gearing_reset,
    .divider_ready,
    .attempt_toggle,
    .clk_proc,
    .clk_hram,
    .clk_eth,
    .clk_eth_shifted,
    .lane_locked,
    .proc_locked,
    .eth_locked
  );

  // Ethernet domain reset, from its PLL
  logic rst_eth;

  reset_sync eth_reset (.clk(clk_eth), .reset_in(!eth_locked), .reset_out(rst_eth));

  // Copies of the Ethernet reset, one per unit, as for the processing reset
  // Copy 0 control, 1 flash, 2 Ethernet unit, 3 spy, 4 capture, 5 event
  // builder, 6 monitor, sequencer and heartbeats, 7 LEDs, 8 window select
  localparam int ETH_RESET_COPIES = 9;
  logic [ETH_RESET_COPIES-1:0] rst_eth_copy;

  for (genvar copy = 0; copy < ETH_RESET_COPIES; copy++) begin : eth_resets
    reset_copy eth_copy (.clk(clk_eth), .reset_in(!eth_locked), .reset_synced(rst_eth),
                         .reset_out(rst_eth_copy[copy]));
  end

  // Crossing clock monitor and reset order
  logic clk40_alive, clock_lost_event, lock_lost_event;
  logic lane_reset_request, proc_reset_request;
  logic reset_lane_command, reset_proc_command;
  logic [2:0] sequence_state;
  logic lane_locked_eth, proc_locked_eth, divider_ready_eth;
  logic [3:0] divider_attempts;

  clock_monitor monitor (
    .clk40,
    .clk_eth,
    .rst_eth    (rst_eth_copy[6]),
    .alive      (clk40_alive),
    .lost_event (clock_lost_event)
  );

  reset_sequencer sequencer (
    .clk_eth,
    .rst_eth           (rst_eth_copy[6]),
    .clk40_alive,
    .lane_locked,
    .proc_locked,
    .divider_ready,
    .attempt_toggle,
    .reset_lane_command,
    .reset_proc_command,
    .pll_reset,
    .divider_hold,
    .lane_reset_request,
    .proc_reset_request,
    .lock_lost_event,
    .state_code (sequence_state),
    .lane_locked_eth,
    .proc_locked_eth,
    .divider_ready_eth,
    .divider_attempts
  );

  // Lane and processing resets, released in their own clocks
  logic rst_lane, rst_proc;

  reset_sync lane_reset (.clk(clk_lane), .reset_in(lane_reset_request), .reset_out(rst_lane));
  reset_sync proc_reset (.clk(clk_proc), .reset_in(proc_reset_request), .reset_out(rst_proc));

  // Copies of the lane reset for the spy
  // rst_lane crosses the die to the spy, so the spy takes it from kept
  // registers of its own, released on the same edge as rst_lane's other
  // copies. The spy's recording control lies by the lane side and its host
  // access by the Ethernet side; with one copy for both, the placer put the
  // copy by its inputs and its net still crossed the die to the host access.
  // Each part now has a copy, which the placer can put beside its own loads.
  logic rst_lane_spy, rst_lane_spy_host;

  reset_copy lane_spy_copy (.clk(clk_lane), .reset_in(lane_reset_request), .reset_synced(rst_lane),
                            .reset_out(rst_lane_spy));
  reset_copy lane_spy_host_copy (.clk(clk_lane), .reset_in(lane_reset_request), .reset_synced(rst_lane),
                                 .reset_out(rst_lane_spy_host));

  // Copies of the processing reset, one per unit, so that no single net
  // reaches every corner of the device
  // Copy 0 lane side, 1 event builder, 2 capture, 3 heartbeat, 4 spy, then the engines
  // The builder and engine copies also follow phase_restart, which ends
  // their events in flight as a processing reset does.
  localparam int PROC_RESET_COPIES = ENGINES + 5;
  logic [PROC_RESET_COPIES-1:0] rst_proc_copy;
  logic phase_restart;

  for (genvar copy = 0; copy < PROC_RESET_COPIES; copy++) begin : proc_resets
    localparam bit ENDS_EVENTS = copy == 1 || copy >= 5;

    reset_copy proc_copy (.clk(clk_proc), .reset_in(proc_reset_request),
                          .reset_synced(rst_proc || (ENDS_EVENTS && phase_restart)),
                          .reset_out(rst_proc_copy[copy]));
  end

  // Whether each domain answers
  logic lane_ready, lane_in_reset, proc_ready, proc_in_reset;

  domain_heartbeat lane_heartbeat (
    .clk_domain (clk_lane),
    .rst_domain (rst_lane),
    .clk_eth,
    .rst_eth    (rst_eth_copy[6]),
    .held       (lane_reset_request),
    .ready      (lane_ready),
    .in_reset   (lane_in_reset),
    .no_answer  ()
  );

  domain_heartbeat proc_heartbeat (
    .clk_domain (clk_proc),
    .rst_domain (rst_proc_copy[3]),
    .clk_eth,
    .rst_eth    (rst_eth_copy[6]),
    .held       (proc_reset_request),
    .ready      (proc_ready),
    .in_reset   (proc_in_reset),
    .no_answer  ()
  );

  // Lane I/O cells
  logic [LANES-1:0][WORD_BITS-1:0] io_word, rx_word;
  logic [TX_LANES-1:0][WORD_BITS-1:0] tx_word;
  logic [LANES-1:0] delay_loadn, delay_move, delay_direction;

  lane_io lanes (
    .lane_rx,
    .lane_tx,
    .eclk_left,
    .eclk_right,
    .clk_lane,
    .clk_lane_right,
    .gearing_reset,
    .delay_loadn,
    .delay_move,
    .delay_direction,
    .rx_word         (io_word),
    .tx_word
  );

  // Settings and status between the control unit and the lane side
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0][5:0] lane_offset;
  logic offsets_valid, output_stop, measure_request, scan_request, offset_clear, counter_request;
  logic [6:0] delay_tap;
  logic [3:0] io_latency;
  logic window_request, window_write, window_done;
  logic [2:0] window_units;
  logic [15:0] window_address;
  logic [31:0] window_write_data, window_read_data;
  logic [2:0] window_status;
  logic [LANES-1:0] lane_locked_status, offset_changed;
  logic [LANES-1:0][5:0] measured_offset;
  logic [LANES-1:0][7:0] crc_error_count;
  logic measure_done, counter_done, event_synced, event_measuring, spread_refused, scan_busy, scan_done;
  logic [15:0] sync_slip_count, no_result_count;
  logic side_realign, side_realign_live, release_strobe, crc_error_any;
  logic [31:0] side_switch;
  logic [11:0] release_event_number, side_realign_number;
  logic [LANES-1:0][1:0] lane_bit_position;

  // Register windows and the capture record stream
  logic [2:0] unit_request, unit_done;
  logic unit_write;
  logic [11:0] unit_address;
  logic [31:0] unit_write_data;
  logic [2:0][31:0] unit_read_data;
  logic [2:0][2:0] unit_status;
  logic capture_enable, record_valid, record_first, record_ready;
  logic [31:0] record_data;

  // Lane side to event builder
  logic [5:0] event_phase;
  logic phase_locked, slot_valid, mask_valid, event_live;
  logic [3:0] slot_index;
  tower_t [LANES-1:0] slot_tower;
  logic [LANES-1:0] lane_good, lane_bad;
  logic [11:0] event_number;
  logic result_write;
  logic [11:0] result_event_number;
  frame_status_t result_status;
  jet_t [SEEDS-1:0] result_jets;

  lane_side #(
    .RX_IO_WORDS (2),
    .TX_IO_WORDS (3)
  ) receive_side (
    .clk_lane,
    .rst_lane,
    .rx_word,
    .tx_word,
    .delay_loadn,
    .delay_move,
    .delay_direction,
    .clk_proc,
    .rst_proc (rst_proc_copy[0]),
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
    .result_write,
    .result_event_number,
    .result_status,
    .result_jets,
    .lane_enable,
    .lane_offset,
    .offsets_valid,
    .output_stop,
    .measure_request,
    .delay_tap,
    .scan_request,
    .offset_clear,
    .counter_request,
    .lane_locked     (lane_locked_status),
    .measured_offset,
    .measure_done,
    .offset_changed,
    .crc_error_count,
    .counter_done,
    .sync_slip_count,
    .no_result_count,
    .event_synced,
    .event_measuring,
    .spread_refused,
    .scan_busy,
    .scan_done,
    .io_latency,
    .release_strobe,
    .release_event_number,
    .lane_bit_position,
    .crc_error_any,
    .realign              (side_realign),
    .realign_live         (side_realign_live),
    .realign_event_number (side_realign_number),
    .realign_lanes        (side_switch)
  );

  // Spy and playback between the I/O cells and the lane side
  spy_unit #(.RELEASE_DELAY(1 + lane_pkg::RX_PIPE_WORDS)) spy (
    .clk_lane,
    .rst_lane          (rst_lane_spy),
    .rst_lane_host     (rst_lane_spy_host),
    .io_word,
    .rx_word,
    .side_realign,
    .side_realign_live,
    .side_realign_number,
    .side_switch,
    .release_strobe,
    .release_event_number,
    .measured_offset,
    .lane_bit_position,
    .crc_error_any,
    .clk_proc,
    .rst_proc          (rst_proc_copy[4]),
    .capture_enable,
    .record_valid,
    .record_first,
    .record_data,
    .record_ready,
    .clk_eth,
    .rst_eth           (rst_eth_copy[3]),
    .lane_in_reset,
    .window_request    (unit_request[0]),
    .window_write      (unit_write),
    .window_address    (unit_address),
    .window_write_data (unit_write_data),
    .window_done       (unit_done[0]),
    .window_read_data  (unit_read_data[0]),
    .window_status     (unit_status[0])
  );

  // Event builder and the four engines
  logic [ETA_ROWS-1:0] edge_rows;
  logic [5:0] seed_threshold;
  logic [ENGINES:0] cfg_write, cfg_bank;
  logic [ENGINES:0][15:0] cfg_address;
  logic [ENGINES:0][31:0] cfg_data;
  logic swap_request, swap_ack, score_error;
  logic [1:0] bank_in_use;
  logic [ENGINES-1:0] column_valid, column_start_ahead, column_bank, score_valid;
  logic [ENGINES-1:0][3:0] column_index;
  act_t [ENGINES-1:0][1:0][WINDOW-1:0][CHANNELS-1:0] column_act;
  logic [ENGINES-1:0][1:0][SCORE_BITS-1:0] score;

  // Bank 0 comes up loaded from the image folder, written by flow/images.sh
  localparam string TABLE_INIT = IMAGE_FOLDER == "" ? "" : {IMAGE_FOLDER, "input_table"};
  localparam string GAIN_INIT  = IMAGE_FOLDER == "" ? "" : {IMAGE_FOLDER, "gain_table.hex"};

  event_builder #(
    .TABLE_INIT (TABLE_INIT),
    .GAIN_INIT  (GAIN_INIT)
  ) builder (
    .clk_proc,
    .rst_proc (rst_proc_copy[1]),
    .clk_eth,
    .rst_eth  (rst_eth_copy[5]),
    .event_phase,
    .phase_locked,
    .slot_valid,
    .slot_index,
    .slot_tower,
    .mask_valid,
    .lane_good,
    .lane_bad,
    .event_number,
    .event_live,
    .column_valid,
    .column_start_ahead,
    .column_index,
    .column_act,
    .column_bank,
    .score_valid,
    .score,
    .result_write,
    .result_event_number,
    .result_status,
    .result_jets,
    .edge_rows,
    .seed_threshold,
    .cfg_write    (cfg_write[ENGINES]),
    .cfg_address  (cfg_address[ENGINES]),
    .cfg_data     (cfg_data[ENGINES]),
    .cfg_bank     (cfg_bank[ENGINES]),
    .swap_request,
    .swap_ack,
    .bank_in_use,
    .score_error
  );

  for (genvar engine = 0; engine < ENGINES; engine++) begin : engines
    logic [ACT_BITS-1:0] act [2][WINDOW][CHANNELS];
    logic [SCORE_BITS-1:0] window_score [2];

    // The engine takes unpacked arrays
    for (genvar window = 0; window < 2; window++) begin : windows
      for (genvar row = 0; row < WINDOW; row++) begin : rows
        for (genvar channel = 0; channel < CHANNELS; channel++) begin : channels
          assign act[window][row][channel] = column_act[engine][window][row][channel];
        end
      end
      assign score[engine][window] = window_score[window];
    end

    cnn_engine #(
      .IMAGE (IMAGE_FOLDER)
    ) network (
      .clk_proc,
      .rst_proc (rst_proc_copy[5 + engine]),
      .column_valid (column_valid[engine]),
      .column_start_ahead (column_start_ahead[engine]),
      .column_index (column_index[engine]),
      .column_act   (act),
      .column_bank  (column_bank[engine]),
      .score_valid  (score_valid[engine]),
      .score        (window_score),
      .clk_eth,
      .cfg_write    (cfg_write[engine]),
      .cfg_address  (cfg_address[engine]),
      .cfg_data     (cfg_data[engine]),
      .cfg_bank     (cfg_bank[engine])
    );
  end

  // Score errors leave the processing domain as a toggle
  logic score_error_toggle = 1'b0;

  always_ff @(posedge clk_proc)
    if (score_error) score_error_toggle <= !score_error_toggle;

  // Control unit and its register bus
  logic reg_request, reg_write, reg_done;
  logic [15:0] reg_address;
  logic [31:0] reg_write_data, reg_read_data;
  logic [2:0] reg_status;
  logic [47:0] card_mac;
  logic [31:0] card_ip;

  // Engines take copies 0 to 3 of the configuration write, the event builder the last
  card_control #(
    .CFG_COPIES (ENGINES + 1)
  ) control (
    .clk_eth,
    .rst_eth            (rst_eth_copy[0]),
    .reg_request,
    .reg_write,
    .reg_address,
    .reg_write_data,
    .reg_done,
    .reg_read_data,
    .reg_status,
    .geo_address        (geo_addr),
    .clk40_alive,
    .clock_lost_event,
    .lock_lost_event,
    .lane_pll_locked    (lane_locked_eth),
    .proc_pll_locked    (proc_locked_eth),
    .dividers_ready     (divider_ready_eth),
    .divider_attempts,
    .sequence_state,
    .lane_ready,
    .lane_in_reset,
    .proc_ready,
    .proc_in_reset,
    .reset_lane_command,
    .reset_proc_command,
    .card_mac,
    .card_ip,
    .lane_enable,
    .lane_offset,
    .offsets_valid,
    .output_stop,
    .measure_request,
    .delay_tap,
    .scan_request,
    .offset_clear,
    .counter_request,
    .lane_locked        (lane_locked_status),
    .measured_offset,
    .measure_done,
    .offset_changed,
    .crc_error_count,
    .counter_done,
    .sync_slip_count,
    .no_result_count,
    .event_synced,
    .event_measuring,
    .spread_refused,
    .scan_busy,
    .scan_done,
    .edge_rows,
    .seed_threshold,
    .swap_request,
    .swap_ack,
    .bank_in_use,
    .score_error_toggle,
    .cfg_write,
    .cfg_address,
    .cfg_data,
    .cfg_bank,
    .window_request,
    .window_units,
    .window_write,
    .window_address,
    .window_write_data,
    .window_done,
    .window_read_data,
    .window_status,
    .io_latency
  );

  // Register windows of the spy, capture and flash units

  window_select windows (
    .clk_eth,
    .rst_eth           (rst_eth_copy[8]),
    .window_request,
    .window_units,
    .window_write,
    .window_address,
    .window_write_data,
    .window_done,
    .window_read_data,
    .window_status,
    .unit_request,
    .unit_write,
    .unit_address,
    .unit_write_data,
    .unit_done,
    .unit_read_data,
    .unit_status
  );


  // Ethernet control unit and its I/O cells
  logic [3:0] rx_data_rise, rx_data_fall, tx_data_rise, tx_data_fall;
  logic rx_ctl_rise, rx_ctl_fall, tx_ctl_rise, tx_ctl_fall;
  logic mdc, mdio_out, mdio_drive, mdio_in, phy_reset_n, session_active;

  ethernet_io ethernet_cells (
    .eth_rxc,
    .eth_rxd,
    .eth_rx_ctl,
    .eth_txc,
    .eth_txd,
    .eth_tx_ctl,
    .eth_mdc,
    .eth_mdio,
    .eth_reset_n,
    .clk_eth,
    .clk_eth_shifted,
    .rst_eth         (rst_eth_copy[2]),
    .rx_data_rise,
    .rx_data_fall,
    .rx_ctl_rise,
    .rx_ctl_fall,
    .tx_data_rise,
    .tx_data_fall,
    .tx_ctl_rise,
    .tx_ctl_fall,
    .mdc,
    .mdio_out,
    .mdio_drive,
    .mdio_in,
    .phy_reset_n
  );

  eth_control ethernet (
    .eth_rxc,
    .rx_data_rise,
    .rx_data_fall,
    .rx_ctl_rise,
    .rx_ctl_fall,
    .clk_eth,
    .rst_eth         (rst_eth_copy[2]),
    .tx_data_rise,
    .tx_data_fall,
    .tx_ctl_rise,
    .tx_ctl_fall,
    .mdc,
    .mdio_out,
    .mdio_drive,
    .mdio_in,
    .phy_reset_n,
    .card_mac,
    .card_ip,
    .reg_request,
    .reg_write,
    .reg_address,
    .reg_write_data,
    .reg_done,
    .reg_read_data,
    .reg_status,
    .session_active
  );

  // HyperRAM capture is not built yet: the bus rests with the memory idle
  // HyperRAM capture and readout
  logic hram_clock_enable, hram_select, hram_dq_drive, hram_rwds_drive, hram_memory_reset_n;
  logic hram_delay_load_n, hram_delay_move;
  logic [7:0] hram_dq_rise, hram_dq_fall, hram_dq_in_rise, hram_dq_in_fall;
  logic [1:0] hram_rwds_in;

  capture_unit capture (
    .clk_eth,
    .rst_eth           (rst_eth_copy[4]),
    .proc_in_reset,
    .window_request    (unit_request[1]),
    .window_write      (unit_write),
    .window_address    (unit_address),
    .window_write_data (unit_write_data),
    .window_done       (unit_done[1]),
    .window_read_data  (unit_read_data[1]),
    .window_status     (unit_status[1]),
    .clk_proc,
    .rst_proc (rst_proc_copy[2]),
    .capture_enable,
    .record_valid,
    .record_first,
    .record_data,
    .record_ready,
    .hram_clock_enable,
    .hram_select,
    .hram_dq_drive,
    .hram_rwds_drive,
    .hram_dq_rise,
    .hram_dq_fall,
    .hram_dq_in_rise,
    .hram_dq_in_fall,
    .hram_rwds_in_rise (hram_rwds_in[0]),
    .hram_rwds_in_fall (hram_rwds_in[1]),
    .hram_delay_load_n,
    .hram_delay_move,
    .hram_memory_reset_n
  );

  hyperram_io hyperram_cells (
    .hram_ck,
    .hram_cs_n,
    .hram_rwds,
    .hram_dq,
    .hram_reset_n,
    .clk_proc,
    .clk_hram,
    .pll_reset,
    .clock_enable   (hram_clock_enable),
    .select         (hram_select),
    .drive          (hram_dq_drive),
    .rwds_drive     (hram_rwds_drive),
    .dq_out         (hram_dq_rise),
    .dq_out_fall    (hram_dq_fall),
    .rwds_out       (1'b0),
    .dq_in_rise     (hram_dq_in_rise),
    .dq_in_fall     (hram_dq_in_fall),
    .rwds_in        (hram_rwds_in),
    .delay_load_n   (hram_delay_load_n),
    .delay_move     (hram_delay_move),
    .memory_reset_n (hram_memory_reset_n)
  );

  // Flash updater and reload
  logic flash_clock, flash_select;
  logic [3:0] flash_data_out, flash_data_drive, flash_data_in;

  flash_unit flash (
    .clk_eth,
    .rst_eth           (rst_eth_copy[1]),
    .window_request    (unit_request[2]),
    .window_write      (unit_write),
    .window_address    (unit_address),
    .window_write_data (unit_write_data),
    .window_done       (unit_done[2]),
    .window_read_data  (unit_read_data[2]),
    .window_status     (unit_status[2]),
    .flash_clock,
    .flash_select,
    .flash_data_out,
    .flash_data_drive,
    .flash_data_in,
    .programn_drive
  );

  flash_io flash_cells (
    .flash_cs_n,
    .flash_mosi,
    .flash_miso,
    .flash_wp_n,
    .flash_hold_n,
    .clock         (flash_clock),
    .clock_release (1'b0),
    .select        (flash_select),
    .data_out      (flash_data_out),
    .data_drive    (flash_data_drive),
    .data_in       (flash_data_in)
  );

  // Status LEDs: Ethernet clock alive, crossing clock, lanes synced, session
  logic [26:0] blink;
  logic [2:0] led_flags;

  signal_sync #(.WIDTH(3)) led_sync (
    .clk (clk_eth),
    .in  ({clk40_alive, event_synced, session_active}),
    .out (led_flags)
  );

  always_ff @(posedge clk_eth)
    if (rst_eth_copy[7])
      blink <= '0;
    else
      blink <= blink + 1'b1;

  always_ff @(posedge clk_eth)
    led <= {led_flags[0], led_flags[1], led_flags[2], blink[26] && !rst_eth_copy[7]};

endmodule
