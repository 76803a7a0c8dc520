// Card control and registers

module card_control
  import trigger_pkg::*;
  import control_pkg::*;
#(
  parameter int CFG_COPIES = 1
)(
  input  logic                               clk_eth,
  input  logic                               rst_eth,

  // Register bus
  input  logic                               reg_request,
  input  logic                               reg_write,
  input  logic [15:0]                        reg_address,
  input  logic [31:0]                        reg_write_data,
  output logic                               reg_done,
  output logic [31:0]                        reg_read_data,
  output logic [2:0]                         reg_status,

  // Card state
  input  logic [5:0]                         geo_address,
  input  logic                               clk40_alive,
  input  logic                               clock_lost_event,
  input  logic                               lock_lost_event,
  // Clock status, already synchronized to clk_eth by the sequencer
  input  logic                               lane_pll_locked,
  input  logic                               proc_pll_locked,
  input  logic                               dividers_ready,
  input  logic [3:0]                         divider_attempts,
  input  logic [2:0]                         sequence_state,
  input  logic                               lane_ready,
  input  logic                               lane_in_reset,
  input  logic                               proc_ready,
  input  logic                               proc_in_reset,
  output logic                               reset_lane_command,
  output logic                               reset_proc_command,
  output logic [47:0]                        card_mac,
  output logic [31:0]                        card_ip,

  // Settings to the lane side
  output logic [LANES-1:0]                   lane_enable,
  output logic [LANES-1:0][5:0]              lane_offset,
  output logic                               offsets_valid,
  output logic                               output_stop,
  output logic                               measure_request = 1'b0,
  output logic [6:0]                         delay_tap,
  output logic [3:0]                         io_latency,
  output logic                               scan_request = 1'b0,
  output logic                               offset_clear = 1'b0,
  output logic                               counter_request = 1'b0,

  // Status from the lane side, in its own clocks
  input  logic [LANES-1:0]                   lane_locked,
  input  logic [LANES-1:0][5:0]              measured_offset,
  input  logic                               measure_done,
  input  logic [LANES-1:0]                   offset_changed,
  input  logic [LANES-1:0][7:0]              crc_error_count,
  input  logic                               counter_done,
  input  logic [15:0]                        sync_slip_count,
  input  logic [15:0]                        no_result_count,
  input  logic                               event_synced,
  input  logic                               event_measuring,
  input  logic                               spread_refused,
  input  logic                               scan_busy,
  input  logic                               scan_done,

  // Settings and bank select to the event builder
  output logic [ETA_ROWS-1:0]                edge_rows,
  output logic [5:0]                         seed_threshold,
  output logic                               swap_request,
  input  logic                               swap_ack,
  input  logic [1:0]                         bank_in_use,
  input  logic                               score_error_toggle,

  // Configuration writes into the idle bank, one copy per destination
  output logic [CFG_COPIES-1:0]              cfg_write,
  output logic [CFG_COPIES-1:0][15:0]        cfg_address,
  output logic [CFG_COPIES-1:0][31:0]        cfg_data,
  output logic [CFG_COPIES-1:0]              cfg_bank,

  // Register windows of the spy, capture and flash units
  output logic                               window_request,
  output logic [2:0]                         window_units,
  output logic                               window_write = 1'b0,
  output logic [15:0]                        window_address = '0,
  output logic [31:0]                        window_write_data = '0,
  input  logic                               window_done,
  input  logic [31:0]                        window_read_data,
  input  logic [2:0]                         window_status
);

  // Bring the other domains into clk_eth
  logic [LANES-1:0] locked_eth, changed_eth;
  logic [LANES-1:0][5:0] measured_eth;
  logic [LANES-1:0][7:0] crc_errors_eth;
  logic [15:0] slip_gray, no_result_gray;
  logic [5:0] geo_eth;
  logic measure_done_eth, counter_done_eth, scan_done_eth;
  logic synced_eth, measuring_eth, refused_eth, scan_busy_eth, swap_ack_eth, score_toggle_eth;
  logic [1:0] in_use_eth;

  signal_sync #(.WIDTH(2 * LANES)) lane_bits_sync (
    .clk(clk_eth), .in({lane_locked, offset_changed}), .out({locked_eth, changed_eth}));
  signal_sync #(.WIDTH(6 * LANES)) measured_sync (
    .clk(clk_eth), .in(measured_offset), .out(measured_eth));
  signal_sync #(.WIDTH(8 * LANES)) crc_sync (
    .clk(clk_eth), .in(crc_error_count), .out(crc_errors_eth));
  signal_sync #(.WIDTH(32)) count_sync (
    .clk(clk_eth), .in({sync_slip_count, no_result_count}), .out({slip_gray, no_result_gray}));
  signal_sync #(.WIDTH(9)) flag_sync (
    .clk(clk_eth),
    .in({measure_done, counter_done, scan_done, event_synced, event_measuring, spread_refused, scan_busy,
         swap_ack, score_error_toggle}),
    .out({measure_done_eth, counter_done_eth, scan_done_eth, synced_eth, measuring_eth, refused_eth,
          scan_busy_eth, swap_ack_eth, score_toggle_eth}));

  // The geographic address comes from pins, so it has a synchronizer of its
  // own that can be placed by them
  signal_sync #(.WIDTH(6)) geo_sync (.clk(clk_eth), .in(geo_address), .out(geo_eth));

  // The in-use flags cross on their own synchronizers, one per bank
  signal_sync in_use_sync_0 (.clk(clk_eth), .in(bank_in_use[0]), .out(in_use_eth[0]));
  signal_sync in_use_sync_1 (.clk(clk_eth), .in(bank_in_use[1]), .out(in_use_eth[1]));

  // Request pipeline
  // Register the request at the first edge, decode it and gather the read
  // data per register group at the second, select the group at the third
  // and answer at the fourth. The read takes two stages because its inputs
  // come from every part of the device.
  logic decode, select, accept, take;
  logic request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;

  assign take = reg_request && !decode && !select && !accept && !reg_done && !window_request;

  always_ff @(posedge clk_eth)
    if (rst_eth) begin
      decode <= 1'b0;
      select <= 1'b0;
      accept <= 1'b0;
    end else begin
      decode <= take;
      select <= decode;
      accept <= select;
    end

  always_ff @(posedge clk_eth)
    if (take) begin
      request_write <= reg_write;
      request_address <= reg_address;
      request_data <= reg_write_data;
    end

  // Decode the request once, into flags that stay until the answer
  logic is_cfg, is_lane_status, is_proc_status, is_window;
  logic [2:0] window_pages;
  logic is_lane_offset, is_command, is_bank_verify, is_bank_swap, is_bank_restart, is_io_latency;
  logic write_known_held;
  logic [4:0] lane_index;

  // Simple register writes, decoded with the request, one flag each
  typedef enum int {
    WRITE_FLAGS, WRITE_MAC_HIGH, WRITE_MAC_LOW, WRITE_IP, WRITE_LANE_ENABLE, WRITE_EDGE_ROWS,
    WRITE_SEED_THRESHOLD, WRITE_OFFSETS_VALID, WRITE_OUTPUT_STOP, WRITE_DELAY_TAP, SIMPLE_WRITES
  } simple_write_t;
  localparam logic [SIMPLE_WRITES-1:0][15:0] SIMPLE_ADDRESSES = {
    REG_DELAY_TAP, REG_OUTPUT_STOP, REG_OFFSETS_VALID, REG_SEED_THRESHOLD, REG_EDGE_ROWS,
    REG_LANE_ENABLE, REG_CARD_IP, REG_CARD_MAC_LOW, REG_CARD_MAC_HIGH, REG_CARD_FLAGS};
  logic [SIMPLE_WRITES-1:0] simple_write;

  // Compare the held address with each register and range it names
  localparam int NAMED = 10;
  localparam logic [NAMED-1:0][15:0] NAMED_ADDRESSES = {
    REG_IO_LATENCY, REG_BANK_RESTART, REG_BANK_SWAP, REG_BANK_VERIFY, REG_CARD_COMMAND, REG_SYNC_SLIP_COUNT,
    REG_NO_RESULT_COUNT, REG_LANE_STATUS, REG_OFFSET_CHANGED, REG_LANE_LOCKED};
  localparam logic [2:0][15:0] RANGE_ADDRESSES = {REG_CRC_ERROR_COUNT, REG_MEASURED_OFFSET, REG_LANE_OFFSET};

  logic [NAMED-1:0] named_match;
  logic [2:0] range_match;
  logic [SIMPLE_WRITES-1:0] simple_match;

  for (genvar index = 0; index < NAMED; index++) begin : named_compare
    address_match #(.ADDRESS(NAMED_ADDRESSES[index])) compare (
      .address(request_address), .match(named_match[index]));
  end

  for (genvar index = 0; index < 3; index++) begin : range_compare
    address_match #(.ADDRESS(RANGE_ADDRESSES[index]), .MASK(16'hFFE0)) compare (
      .address(request_address), .match(range_match[index]));
  end

  for (genvar index = 0; index < SIMPLE_WRITES; index++) begin : simple_compare
    address_match #(.ADDRESS(SIMPLE_ADDRESSES[index])) compare (
      .address(request_address), .match(simple_match[index]));
  end

  always_ff @(posedge clk_eth)
    if (decode) begin
      is_cfg <= (request_address >= CFG_BUILDER_FIRST && request_address <= CFG_BUILDER_LAST)
             || (request_address >= CFG_ENGINE_FIRST && request_address <= CFG_ENGINE_LAST);
      is_lane_status <= |named_match[3:0] || |range_match[2:1];
      is_proc_status <= named_match[4];
      is_window <= request_address[15];
      for (int unit = 0; unit < 3; unit++)
        window_pages[unit] <= request_address[15:12] == 4'(8 + unit);
      is_lane_offset <= range_match[0];
      is_command <= named_match[5];
      is_bank_verify <= named_match[6];
      is_bank_swap <= named_match[7];
      is_bank_restart <= named_match[8];
      is_io_latency <= named_match[9];
      write_known_held <= range_match[0] || |simple_match || |named_match[9:5];
      simple_write <= simple_match;
      lane_index <= request_address[4:0];
    end

  // Weight bank state
  // These keep their configuration-time values through rst_eth, because a
  // lock loss of PLL_ETH must not make a half-written bank active again.
  logic active_bank = 1'b0;
  logic bank_select = 1'b0;
  bank_state_t idle_state = BANK_EMPTY;
  logic [1:0] verified_image = 2'b00;
  logic [31:0] crc_state = '1;
  logic load_words = 1'b0;
  logic [31:0] crc_word, crc_word_part;
  logic crc_pending, crc_clear;
  logic [2:0] refusal;
  logic idle_bank;
  logic bank_writable, bank_fresh, bank_verified, bank_loaded;

  // Count the cycles of a window request
  // The time-out compare is registered a cycle ahead. The count is zero in
  // the cycle after one without a request, so it reaches WINDOW_TIMEOUT
  // exactly one cycle after a request cycle in which it held one less.
  logic [15:0] window_wait;
  logic window_expired;
  logic window_stale;

  always_ff @(posedge clk_eth) begin
    if (!window_request)
      window_wait <= '0;
    else
      window_wait <= window_wait + 1'b1;
    window_expired <= window_request && window_wait == WINDOW_TIMEOUT - 1'b1;
  end

  // Compare a verify's CRC at the capture already. The load's CRC has taken
  // its last word one cycle after that word's write was accepted, which is
  // before the next request can be captured.
  logic verify_match, offset_in_range, latency_in_range;

  always_ff @(posedge clk_eth)
    if (take) begin
      verify_match <= ~crc_state == reg_write_data;
      offset_in_range <= reg_write_data <= 32'(OFFSET_LAST) || reg_write_data == 32'(NO_OFFSET);
      latency_in_range <= reg_write_data <= 32'(IO_LATENCY_LAST);
    end

  assign idle_bank = !active_bank;
  assign swap_request = bank_select;

  // Register the bank tests a cycle ahead of the accept edge
  // A request spends the cycle before its accept in select, and in that
  // cycle only the processing domain's drain can move idle_state. The tests
  // are therefore taken from the state the drain leaves, and they hold only
  // in a cycle with accept set.
  logic drain_ends;

  assign drain_ends = !rst_eth && idle_state == BANK_DRAINING && !in_use_eth[idle_bank];

  always_ff @(posedge clk_eth) begin
    bank_writable <= drain_ends || idle_state == BANK_EMPTY || idle_state == BANK_LOADING
                  || idle_state == BANK_VERIFIED;
    bank_fresh    <= drain_ends || idle_state == BANK_EMPTY || idle_state == BANK_VERIFIED;
    bank_verified <= drain_ends ? verified_image[idle_bank] : idle_state == BANK_VERIFIED;
    bank_loaded   <= drain_ends ? verified_image[idle_bank] : idle_state != BANK_EMPTY;
  end

`ifndef SYNTHESIS
  // Check the registered tests against idle_state
  always_ff @(posedge clk_eth)
    if (accept && (bank_writable != (idle_state == BANK_EMPTY || idle_state == BANK_LOADING
                                     || idle_state == BANK_VERIFIED)
                   || bank_fresh != (idle_state == BANK_EMPTY || idle_state == BANK_VERIFIED)
                   || bank_verified != (idle_state == BANK_VERIFIED)
                   || bank_loaded != (idle_state != BANK_EMPTY)))
      $error("card_control: bank test registered at select differs from idle_state at accept");
`endif

  // Lane-side requests wait on their done toggles
  logic measure_pending, scan_pending, snapshot_pending;
  logic measure_done_last;

  assign scan_pending     = scan_request != scan_done_eth;
  assign snapshot_pending = counter_request != counter_done_eth;

  // Sticky flags, the score error count and the address defaults
  logic clock_lost, lock_lost;
  logic mac_written, ip_written;
  logic [15:0] score_errors;
  logic score_toggle_last;

  // Read groups
  // Each group samples the bus address into its own copy in every cycle and
  // registers its part of the answer in the decode cycle, when the copy
  // holds the address of the request just taken. The bus holds the address
  // until reg_done. Every group but the addressed one gives zero, so the
  // final selection is an OR. The copies are kept because synthesis would
  // merge them into one register that drives every group.
  localparam int LANE_GROUPS = 4;
  localparam int READ_GROUPS = LANE_GROUPS + 3;

  logic [READ_GROUPS-1:0][31:0] group_value;
  logic [READ_GROUPS-1:0] group_known;

  // Convert the gray counts ahead of the read
  logic [15:0] slip_count, no_result_binary;

  // In two steps: the bits of each byte from each bit upwards, then the
  // high byte's parity into the low byte's bits
  logic [15:0] slip_part, no_result_part;
  logic slip_high, no_result_high;

  logic [15:0] slip_fold, no_result_fold;

  assign slip_fold[7] = slip_gray[7];
  assign slip_fold[15] = slip_gray[15];
  assign no_result_fold[7] = no_result_gray[7];
  assign no_result_fold[15] = no_result_gray[15];

  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : gray_fold
    parity_of #(.WIDTH(8 - bit_index)) slip_low (.bits(slip_gray[7:bit_index]), .parity(slip_fold[bit_index]));
    parity_of #(.WIDTH(8 - bit_index)) slip_high (
      .bits(slip_gray[15:8 + bit_index]), .parity(slip_fold[bit_index + 8]));
    parity_of #(.WIDTH(8 - bit_index)) no_result_low (
      .bits(no_result_gray[7:bit_index]), .parity(no_result_fold[bit_index]));
    parity_of #(.WIDTH(8 - bit_index)) no_result_high (
      .bits(no_result_gray[15:8 + bit_index]), .parity(no_result_fold[bit_index + 8]));
  end

  always_ff @(posedge clk_eth) begin
    slip_part <= slip_fold;
    no_result_part <= no_result_fold;
    slip_high <= slip_fold[8];
    no_result_high <= no_result_fold[8];
    slip_count <= slip_part ^ {8'd0, {8{slip_high}}};
    no_result_binary <= no_result_part ^ {8'd0, {8{no_result_high}}};
  end

  // Lane arrays, eight lanes a group
  // The decode edge registers the addressed lane's three fields and which
  // of them the address names; the select edge combines them with the other
  // groups. The measured offsets are compared with their limit per lane,
  // ahead of the lane selection, and held beside their flags.
  logic [LANES-1:0][5:0] measured_held;
  logic [LANES-1:0] measured_usable;

  always_ff @(posedge clk_eth)
    for (int lane = 0; lane < LANES; lane++) begin
      measured_held[lane] <= measured_eth[lane];
      measured_usable[lane] <= measured_eth[lane] <= 6'(OFFSET_LAST);
    end

  for (genvar group = 0; group < LANE_GROUPS; group++) begin : lane_groups
    logic [15:0] address;
    logic [2:0] lane;
    logic in_group;
    logic [5:0] offset_word, measured_word;
    logic [7:0] crc_word;
    logic usable_word;
    logic offset_named, measured_named, crc_named;

    (* keep *) always_ff @(posedge clk_eth)
      address <= reg_address;

    assign lane = address[2:0];
    assign in_group = address[4:3] == 2'(group);

    always_ff @(posedge clk_eth)
      if (decode) begin
        offset_word <= lane_offset[{2'(group), lane}];
        measured_word <= measured_held[{2'(group), lane}];
        usable_word <= measured_usable[{2'(group), lane}];
        crc_word <= crc_errors_eth[{2'(group), lane}];
        offset_named <= in_group && address[15:5] == REG_LANE_OFFSET[15:5];
        measured_named <= in_group && address[15:5] == REG_MEASURED_OFFSET[15:5];
        crc_named <= in_group && address[15:5] == REG_CRC_ERROR_COUNT[15:5];
      end

    // Valid from the select cycle on; the address names at most one field
    assign group_value[group] = ({32{offset_named}} & 32'(offset_word))
                              | ({32{measured_named}} & {23'd0, usable_word && !measure_pending, 2'd0,
                                                         measured_word})
                              | ({32{crc_named}} & 32'(crc_word));
    assign group_known[group] = offset_named || measured_named || crc_named;
  end

  // The other groups
  // Each register of a group has a flag that says the bus address names it.
  // The flags compare the bus address in every cycle, so they hold the
  // request's address from the decode cycle on, and the decode edge only
  // selects with them. They are kept per group, as the address copies are.
  localparam int FLAGS_REGS = 4;
  localparam int CARD_REGS = 14;
  localparam int BANK_REGS = 5;
  localparam logic [FLAGS_REGS-1:0][15:0] FLAGS_ADDRESSES = {
    REG_NO_RESULT_COUNT, REG_LANE_STATUS, REG_OFFSET_CHANGED, REG_LANE_LOCKED};
  localparam logic [CARD_REGS-1:0][15:0] CARD_ADDRESSES = {
    REG_IO_LATENCY, REG_DELAY_TAP, REG_OUTPUT_STOP, REG_OFFSETS_VALID, REG_SEED_THRESHOLD,
    REG_EDGE_ROWS, REG_LANE_ENABLE, REG_CARD_IP, REG_CARD_MAC_LOW, REG_CARD_MAC_HIGH,
    REG_CARD_FLAGS, REG_CARD_STATUS, REG_GEO_ADDRESS, REG_FIRMWARE_VERSION};
  localparam logic [BANK_REGS-1:0][15:0] BANK_ADDRESSES = {
    REG_SCORE_ERRORS, REG_SYNC_SLIP_COUNT, REG_BANK_REFUSAL, REG_BANK_CRC, REG_BANK_STATUS};

  logic [FLAGS_REGS-1:0] flags_named;
  logic [CARD_REGS-1:0] card_named;
  logic [BANK_REGS-1:0] bank_named;
  logic [FLAGS_REGS-1:0][31:0] flags_regs;
  logic [CARD_REGS-1:0][31:0] card_regs;
  logic [BANK_REGS-1:0][31:0] bank_regs;
  logic [31:0] flags_value, card_value, bank_value;
  logic flags_known, card_known, bank_known;

  logic [FLAGS_REGS-1:0] flags_match;
  logic [CARD_REGS-1:0] card_match;
  logic [BANK_REGS-1:0] bank_match;

  for (genvar index = 0; index < FLAGS_REGS; index++) begin : flags_compare
    address_match #(.ADDRESS(FLAGS_ADDRESSES[index])) compare (.address(reg_address), .match(flags_match[index]));
  end

  for (genvar index = 0; index < CARD_REGS; index++) begin : card_compare
    address_match #(.ADDRESS(CARD_ADDRESSES[index])) compare (.address(reg_address), .match(card_match[index]));
  end

  for (genvar index = 0; index < BANK_REGS; index++) begin : bank_compare
    address_match #(.ADDRESS(BANK_ADDRESSES[index])) compare (.address(reg_address), .match(bank_match[index]));
  end

  (* keep *) always_ff @(posedge clk_eth) begin
    flags_named <= flags_match;
    card_named <= card_match;
    bank_named <= bank_match;
  end

  // Lane flags and counts
  assign flags_regs = {32'(no_result_binary),
                       {25'd0, refused_eth, snapshot_pending, scan_pending, measure_pending,
                        scan_busy_eth, measuring_eth, synced_eth},
                       changed_eth, locked_eth};

  // Card registers and settings
  assign card_regs = {32'(io_latency), 32'(delay_tap), 32'(output_stop), 32'(offsets_valid),
                      32'(seed_threshold), 32'(edge_rows), lane_enable, card_ip, card_mac[31:0],
                      {16'd0, card_mac[47:32]},
                      {30'd0, lock_lost || lock_lost_event, clock_lost || clock_lost_event},
                      {18'd0, proc_ready, lane_ready, divider_attempts, 1'b0,
                       sequence_state, dividers_ready, proc_pll_locked, lane_pll_locked, clk40_alive},
                      32'(geo_eth), FIRMWARE_VERSION};

  // Bank and processing registers
  assign bank_regs = {32'(score_errors), 32'(slip_count), 32'(refusal), ~crc_state,
                      {20'd0, in_use_eth, swap_ack_eth, swap_request, 1'b0,
                       idle_state, 3'd0, active_bank}};

  logic [31:0] flags_selected;

  always_comb begin
    flags_selected = '0;
    for (int index = 0; index < FLAGS_REGS; index++)
      flags_selected |= {32{flags_named[index]}} & flags_regs[index];
  end

  always_ff @(posedge clk_eth)
    if (decode) begin
      flags_value <= flags_selected;
      flags_known <= |flags_named;
    end

  logic [31:0] card_selected;

  always_comb begin
    card_selected = '0;
    for (int index = 0; index < CARD_REGS; index++)
      card_selected |= {32{card_named[index]}} & card_regs[index];
  end

  always_ff @(posedge clk_eth)
    if (decode) begin
      card_value <= card_selected;
      card_known <= |card_named;
    end

  logic [31:0] bank_selected;

  always_comb begin
    bank_selected = '0;
    for (int index = 0; index < BANK_REGS; index++)
      bank_selected |= {32{bank_named[index]}} & bank_regs[index];
  end

  always_ff @(posedge clk_eth)
    if (decode) begin
      bank_value <= bank_selected;
      bank_known <= |bank_named;
    end

  assign group_value[READ_GROUPS-3 +: 3] = {bank_value, card_value, flags_value};
  assign group_known[READ_GROUPS-3 +: 3] = {bank_known, card_known, flags_known};

  // Select the addressed group
  logic [31:0] read_value, read_value_held;

  always_comb begin
    read_value = '0;
    for (int group = 0; group < READ_GROUPS; group++)
      read_value |= group_value[group];
  end

  always_ff @(posedge clk_eth)
    if (select)
      read_value_held <= read_value;

  // Lane offset and configuration writes, selected one cycle ahead
  logic [LANES-1:0] offset_write;
  logic [5:0] offset_value;
  logic cfg_selected, cfg_load;

  always_ff @(posedge clk_eth)
    if (select) begin
      for (int lane = 0; lane < LANES; lane++)
        offset_write[lane] <= request_write && is_lane_offset && offset_in_range && lane_index == 5'(lane);
      offset_value <= request_data[5:0];
      cfg_selected <= request_write && is_cfg;
    end

  assign cfg_load = accept && cfg_selected && bank_writable;

  // The answer's branch, resolved at the select edge
  // The accept edge then takes one of these flags, each with only the live
  // state that its branch checks, instead of the whole chain of decode flags.
  logic branch_read, branch_cfg, branch_unknown, branch_command, branch_verify, branch_swap;
  logic branch_restart, branch_latency, branch_offset, branch_simple;
  logic act_read, act_cfg, act_unknown, act_command, act_verify, act_swap, act_restart;
  logic act_latency, act_offset, act_simple;

  // The named addresses are apart and none lies in a configuration range,
  // so each write branch needs only its own flag.
  always_comb begin
    branch_read    = !request_write;
    branch_cfg     = request_write && is_cfg;
    branch_unknown = request_write && !is_cfg && !write_known_held;
    branch_command = request_write && is_command;
    branch_verify  = request_write && is_bank_verify;
    branch_swap    = request_write && is_bank_swap;
    branch_restart = request_write && is_bank_restart;
    branch_latency = request_write && is_io_latency;
    branch_offset  = request_write && is_lane_offset;
    branch_simple  = request_write && simple_write != '0;
  end

`ifndef SYNTHESIS
  // Check the branches against the full chain of decode flags
  always_ff @(posedge clk_eth)
    if (select
        && {branch_command, branch_verify, branch_swap, branch_restart, branch_latency, branch_offset,
            branch_simple}
           != {request_write && !is_cfg && write_known_held && is_command,
               request_write && !is_cfg && write_known_held && !is_command && is_bank_verify,
               request_write && !is_cfg && write_known_held && !is_command && !is_bank_verify && is_bank_swap,
               request_write && !is_cfg && write_known_held && !is_command && !is_bank_verify && !is_bank_swap
               && is_bank_restart,
               request_write && !is_cfg && write_known_held && !is_command && !is_bank_verify && !is_bank_swap
               && !is_bank_restart && is_io_latency,
               request_write && !is_cfg && write_known_held && !is_command && !is_bank_verify && !is_bank_swap
               && !is_bank_restart && !is_io_latency && is_lane_offset,
               request_write && !is_cfg && write_known_held && !is_command && !is_bank_verify && !is_bank_swap
               && !is_bank_restart && !is_io_latency && !is_lane_offset})
      $error("card_control: branch flags differ from the decode chain");
`endif

  always_ff @(posedge clk_eth)
    if (select) begin
      act_read    <= branch_read;
      act_cfg     <= branch_cfg;
      act_unknown <= branch_unknown;
      act_command <= branch_command;
      act_verify  <= branch_verify;
      act_swap    <= branch_swap;
      act_restart <= branch_restart;
      act_latency <= branch_latency;
      act_offset  <= branch_offset;
      act_simple  <= branch_simple;
    end

  // Register the answer's static parts with the branch flags
  // Between select and accept only the domain flags and the bank tests can
  // change. The settings and load_words change only at an accept, and the
  // range and CRC compares at the capture. A command that measures also
  // needs the lane domain, so its refusal waits only for lane_ready. The
  // lane and processing status addresses are apart, so a request waits on
  // one domain at most.
  logic [5:0] command;
  logic read_known, read_lane, read_proc, lane_needed, answer_unknown;
  logic measure_live, writable_needed, verify_static, refused_static;
  logic [2:0] refusal_static;

  assign command = request_data[5:0];

  always_ff @(posedge clk_eth)
    if (select) begin
      read_known      <= branch_read && |group_known;
      read_lane       <= branch_read && |group_known && is_lane_status;
      read_proc       <= branch_read && |group_known && is_proc_status;
      lane_needed     <= branch_read && |group_known && is_lane_status
                      || branch_command && (command[COMMAND_MEASURE] || command[COMMAND_SCAN]
                                            || command[COMMAND_CLEAR_CHANGED] || command[COMMAND_SNAPSHOT]);
      answer_unknown  <= branch_read && !(|group_known) || branch_unknown;
      measure_live    <= branch_command && command[COMMAND_MEASURE] && !output_stop;
      writable_needed <= branch_cfg || branch_restart;
      verify_static   <= load_words && verify_match;
      refused_static  <= branch_latency && (!output_stop || !latency_in_range)
                      || branch_offset && !offset_in_range;
      refusal_static  <= branch_latency && !output_stop ? REFUSAL_OUTPUT_LIVE
                       : branch_latency && !latency_in_range || branch_offset && !offset_in_range
                       ? REFUSAL_OUT_OF_RANGE : 3'd0;
    end

  // The answer at the accept edge
  // The outcomes are exclusive, and STATUS_DONE is zero.
  logic [31:0] answer_data;
  logic [2:0]  answer_status;
  logic [2:0]  answer_refusal;
  logic        lane_wait, proc_wait, read_served, answer_in_reset, answer_no_answer, answer_refused;
  logic        command_lane_wait, command_output_live, busy_refused, swap_refused, verify_ok;
  logic        verify_mismatch;
  logic [2:0]  refusal_code;

  assign lane_wait           = lane_needed && !lane_ready;
  assign proc_wait           = read_proc && !proc_ready;
  assign read_served         = read_known && !(read_lane && !lane_ready) && !proc_wait;
  assign command_lane_wait   = act_command && lane_wait;
  assign command_output_live = measure_live && lane_ready;
  assign busy_refused        = writable_needed && !bank_writable;
  assign swap_refused        = act_swap && !bank_verified;
  assign verify_ok           = bank_writable && bank_loaded && verify_static;
  assign verify_mismatch     = bank_writable && !(bank_loaded && verify_static);

  assign answer_in_reset  = lane_wait && lane_in_reset || proc_wait && proc_in_reset;
  assign answer_no_answer = lane_wait && !lane_in_reset || proc_wait && !proc_in_reset;
  assign answer_refused   = busy_refused || swap_refused || act_verify && !verify_ok || refused_static
                         || command_output_live;

  // IN_RESET 3, NO_ANSWER 4, UNKNOWN 5 and REFUSED 6, one at a time
  assign answer_status = {answer_no_answer || answer_unknown || answer_refused,
                          answer_in_reset || answer_refused,
                          answer_in_reset || answer_unknown};

  // Refusal codes of every branch but the verify, whose data is its CRC
  // BANK_BUSY 5, NOT_VERIFIED 6 and OUTPUT_LIVE 1
  assign refusal_code = refusal_static
                      | {busy_refused || swap_refused, swap_refused && bank_writable,
                         busy_refused || swap_refused && !bank_writable || command_output_live};

  assign answer_refusal = act_verify ? (!bank_writable ? REFUSAL_BANK_BUSY
                                        : verify_mismatch ? REFUSAL_CRC_MISMATCH : 3'd0)
                                     : refusal_code;
  assign answer_data    = (read_served ? read_value_held : '0) | (act_verify ? ~crc_state : '0)
                        | 32'(refusal_code);

`ifndef SYNTHESIS
  // Check the status and refusal against the branch chain they replace
  logic held_known, held_lane, held_proc, held_command_lane, held_measure;
  logic [2:0] chain_status;

  always_ff @(posedge clk_eth)
    if (select) begin
      held_known <= |group_known;
      held_lane <= is_lane_status;
      held_proc <= is_proc_status;
      held_command_lane <= command[COMMAND_MEASURE] || command[COMMAND_SCAN]
                        || command[COMMAND_CLEAR_CHANGED] || command[COMMAND_SNAPSHOT];
      held_measure <= command[COMMAND_MEASURE];
    end

  always_comb begin
    chain_status = STATUS_DONE;
    if (act_read)
      chain_status = !held_known ? STATUS_UNKNOWN
                   : held_lane && !lane_ready ? (lane_in_reset ? STATUS_IN_RESET : STATUS_NO_ANSWER)
                   : held_proc && !proc_ready ? (proc_in_reset ? STATUS_IN_RESET : STATUS_NO_ANSWER)
                   : STATUS_DONE;
    if (act_cfg && !bank_writable) chain_status = STATUS_REFUSED;
    if (act_unknown) chain_status = STATUS_UNKNOWN;
    if (act_command)
      chain_status = held_command_lane && !lane_ready ? (lane_in_reset ? STATUS_IN_RESET : STATUS_NO_ANSWER)
                   : held_measure && !output_stop ? STATUS_REFUSED : STATUS_DONE;
    if (act_verify && !(bank_writable && bank_loaded && load_words && verify_match))
      chain_status = STATUS_REFUSED;
    if (act_swap && !bank_verified) chain_status = STATUS_REFUSED;
    if (act_restart && !bank_writable) chain_status = STATUS_REFUSED;
    if (act_latency && (!output_stop || !latency_in_range)) chain_status = STATUS_REFUSED;
    if (act_offset && !offset_in_range) chain_status = STATUS_REFUSED;
    if (act_simple && simple_write == '0) chain_status = STATUS_UNKNOWN;
  end

  logic [31:0] chain_data;
  logic [2:0] chain_refusal;

  always_comb begin
    chain_data = act_read && chain_status == STATUS_DONE && held_known ? read_value_held : '0;
    chain_refusal = '0;
    if (act_cfg && !bank_writable) chain_refusal = REFUSAL_BANK_BUSY;
    if (act_command && chain_status == STATUS_REFUSED) chain_refusal = REFUSAL_OUTPUT_LIVE;
    if (act_verify)
      chain_refusal = !bank_writable ? REFUSAL_BANK_BUSY : verify_mismatch ? REFUSAL_CRC_MISMATCH : '0;
    if (act_swap && !bank_verified)
      chain_refusal = bank_writable ? REFUSAL_NOT_VERIFIED : REFUSAL_BANK_BUSY;
    if (act_restart && !bank_writable) chain_refusal = REFUSAL_BANK_BUSY;
    if (act_latency && (!output_stop || !latency_in_range))
      chain_refusal = !output_stop ? REFUSAL_OUTPUT_LIVE : REFUSAL_OUT_OF_RANGE;
    if (act_offset && !offset_in_range) chain_refusal = REFUSAL_OUT_OF_RANGE;
    chain_data |= act_verify ? ~crc_state : 32'(chain_refusal);
  end

  always_ff @(posedge clk_eth)
    if (!rst_eth && accept && !is_window
        && (answer_status != chain_status || answer_refused != (chain_status == STATUS_REFUSED)
            || read_served != (act_read && chain_status == STATUS_DONE && held_known)
            || answer_data != chain_data || chain_status == STATUS_REFUSED && answer_refusal != chain_refusal))
      $error("card_control: answer %0d differs from the branch chain's %0d", answer_status, chain_status);

  // The OR above holds only while at most one branch flag is set
  always_ff @(posedge clk_eth)
    if (!rst_eth && accept && !is_window
        && int'(act_read) + int'(act_cfg) + int'(act_unknown) + int'(act_command) + int'(act_verify)
           + int'(act_swap) + int'(act_restart) + int'(act_latency) + int'(act_offset) + int'(act_simple) > 1)
      $error("card_control: more than one answer branch at the accept edge");

  // Check the time-out flag against the count
  always_ff @(posedge clk_eth)
    if (window_expired != (window_wait == WINDOW_TIMEOUT))
      $error("card_control: registered window time-out differs from the count");

  // Each unit's request flag is the page decode of the held window address
  always_ff @(posedge clk_eth)
    for (int unit = 0; unit < 3; unit++)
      if (!rst_eth && window_units[unit] != (window_request && window_address[15:12] == 4'(8 + unit)))
        $error("card_control: window request flag %0d differs from the address page", unit);
`endif

  // Bus reply
  // The window's answer, its time-out, a window request after a time-out and
  // the register answer never fall in one cycle, because a request is taken
  // only while no window request waits and the pipeline holds one request.
  // The reply is therefore an OR of the four, each zero when its flag is low.
  logic reply_window, reply_expired, reply_stale, reply_answer;

  assign reply_window  = window_request && window_done;
  assign reply_expired = window_request && window_expired && !window_done;
  assign reply_stale   = select && is_window && window_stale;

  always_ff @(posedge clk_eth)
    reply_answer <= !rst_eth && select && !is_window;

  always_ff @(posedge clk_eth)
    if (rst_eth) begin
      reg_done <= 1'b0;
      reg_read_data <= '0;
      reg_status <= STATUS_DONE;
      refusal <= '0;
    end else begin
      reg_done <= reply_window || reply_expired || reply_stale || reply_answer;
      if (reply_window || reply_stale || reply_answer)
        reg_read_data <= (reply_window ? window_read_data : '0) | (reply_answer ? answer_data : '0);
      if (reply_window || reply_expired || reply_stale || reply_answer)
        reg_status <= (reply_window ? window_status : 3'd0) | (reply_expired || reply_stale ? STATUS_NO_ANSWER : 3'd0)
                    | (reply_answer ? answer_status : 3'd0);
      if (reply_answer && answer_refused) refusal <= answer_refusal;
    end

`ifndef SYNTHESIS
  // Check that the reply sources are exclusive and that the registered
  // answer flag follows accept
  always_ff @(posedge clk_eth)
    if (!rst_eth && (int'(reply_window) + int'(reply_expired) + int'(reply_stale) + int'(reply_answer) > 1
                     || reply_answer != (accept && !is_window)))
      $error("card_control: reply sources overlap or the answer flag differs from accept");
`endif

  // Register file and bank states
  always_ff @(posedge clk_eth)
    if (rst_eth) begin
      reset_lane_command <= 1'b0;
      reset_proc_command <= 1'b0;
      card_mac <= {40'h02_44_54_00_00, 8'd0};
      card_ip <= {24'hC0_A8_01, 8'd100};
      lane_enable <= '1;
      offsets_valid <= 1'b0;
      output_stop <= 1'b0;
      delay_tap <= '0;
      io_latency <= IO_LATENCY_DEFAULT;
      window_request <= 1'b0;
      window_units <= '0;
      window_stale <= 1'b0;
      edge_rows <= '0;
      seed_threshold <= 6'd8;
      measure_pending <= 1'b0;
      measure_done_last <= measure_done_eth;
      clock_lost <= 1'b0;
      lock_lost <= 1'b0;
      crc_pending <= 1'b0;
      crc_clear <= 1'b0;
    end else begin
      reset_lane_command <= 1'b0;
      reset_proc_command <= 1'b0;
      crc_pending <= 1'b0;
      crc_clear <= 1'b0;

      // Measure pending from the command to the next done toggle
      // The lane side also toggles measure_done after its own measurement at
      // every sync, so the pending bit cannot be the toggle difference.
      measure_done_last <= measure_done_eth;
      if (measure_done_eth != measure_done_last) measure_pending <= 1'b0;

      // Addresses that follow the geographic address until the host writes them
      if (!mac_written) card_mac[7:0] <= 8'(geo_eth);
      if (!ip_written) card_ip[7:0] <= 8'd100 + 8'(geo_eth);

      // Sticky flags
      if (clock_lost_event) clock_lost <= 1'b1;
      if (lock_lost_event) lock_lost <= 1'b1;

      // Bank changes seen from the processing domain
      if (idle_state == BANK_PENDING && in_use_eth[idle_bank]) begin
        active_bank <= idle_bank;
        idle_state <= BANK_DRAINING;
      end else if (idle_state == BANK_DRAINING && !in_use_eth[idle_bank])
        idle_state <= verified_image[idle_bank] ? BANK_VERIFIED : BANK_EMPTY;

      // Pass the window's answer back as the bus reply
      if (window_request && window_done) begin
        window_request <= 1'b0;
        window_units <= '0;
      end else if (window_request && window_expired) begin
        window_request <= 1'b0;
        window_units <= '0;
        window_stale <= 1'b1;
      end

      // A late answer after a time-out ends the wait for it
      if (!window_request && window_done) window_stale <= 1'b0;

      // Drop lane requests that a lane reset cut short
      if (lane_in_reset) begin
        scan_request <= scan_done_eth;
        counter_request <= counter_done_eth;
      end

      // Send window requests at the third edge, because they need no read
      // data and the host reads the spy memories one word per request.
      if (select && is_window && !window_stale) begin
        window_request <= 1'b1;
        window_units <= window_pages;
        window_write <= request_write;
        window_address <= request_address;
        window_write_data <= request_data;

      end else if (accept && !is_window) begin
        // Weights and tables, into the idle bank only
        if (act_cfg) begin
          if (bank_writable) begin
            idle_state <= BANK_LOADING;
            verified_image[idle_bank] <= 1'b0;
            load_words <= 1'b1;
            crc_pending <= 1'b1;
            crc_word <= crc_word_part;
          end
        end

        // Commands, all or none
        if (act_command) begin
          if (!command_lane_wait && !command_output_live) begin
            reset_lane_command <= command[COMMAND_RESET_LANE];
            reset_proc_command <= command[COMMAND_RESET_PROC];
            if (command[COMMAND_MEASURE]) begin
              measure_request <= !measure_request;
              measure_pending <= 1'b1;
            end
            if (command[COMMAND_SCAN]) scan_request <= !scan_request;
            if (command[COMMAND_CLEAR_CHANGED]) offset_clear <= !offset_clear;
            if (command[COMMAND_SNAPSHOT]) counter_request <= !counter_request;
          end
        end

        // Compare the host CRC with the card's own over what it wrote
        if (act_verify) begin
          if (verify_ok) begin
            idle_state <= BANK_VERIFIED;
            verified_image[idle_bank] <= 1'b1;
          end else if (verify_mismatch && bank_loaded)
            idle_state <= BANK_LOADING;
        end

        // Swap at the next event boundary, only from verified
        if (act_swap && bank_verified) begin
          idle_state <= BANK_PENDING;
          bank_select <= idle_bank;
        end

        // Start the load again with a fresh CRC
        if (act_restart) begin
          if (bank_writable) begin
            idle_state <= BANK_LOADING;
            verified_image[idle_bank] <= 1'b0;
            load_words <= 1'b0;
            crc_clear <= 1'b1;
          end
        end

        // The launch moves, so only while the output is stopped
        if (act_latency && output_stop && latency_in_range)
          io_latency <= request_data[3:0];

        // Offsets above 53 cannot be measured, and 63 marks a lane without
        // one: such a write is refused in the answer above and written by
        // the lane offset block below only when in range

        if (act_simple) begin
          if (simple_write[WRITE_FLAGS]) begin
            if (request_data[0]) clock_lost <= clock_lost_event;
            if (request_data[1]) lock_lost <= lock_lost_event;
          end
          if (simple_write[WRITE_MAC_HIGH])       card_mac[47:32] <= request_data[15:0];
          if (simple_write[WRITE_MAC_LOW])        card_mac[31:0] <= request_data;
          if (simple_write[WRITE_IP])             card_ip <= request_data;
          if (simple_write[WRITE_LANE_ENABLE])    lane_enable <= request_data;
          if (simple_write[WRITE_EDGE_ROWS])      edge_rows <= request_data[ETA_ROWS-1:0];
          if (simple_write[WRITE_SEED_THRESHOLD]) seed_threshold <= request_data[5:0];
          if (simple_write[WRITE_OFFSETS_VALID])  offsets_valid <= request_data[0];
          if (simple_write[WRITE_OUTPUT_STOP])    output_stop <= request_data[0];
          if (simple_write[WRITE_DELAY_TAP])      delay_tap <= request_data[6:0];
        end
      end
    end

  // Lane offsets
  always_ff @(posedge clk_eth)
    if (rst_eth)
      lane_offset <= {LANES{NO_OFFSET}};
    else
      for (int lane = 0; lane < LANES; lane++)
        if (accept && offset_write[lane]) lane_offset[lane] <= offset_value;

  // Take each configuration write into a local register first
  // The copies' enable spans the die, and as the decode output itself it
  // pulled that decode, shared with the bank state, to the middle of the die
  // and back (the worst clk_eth path of the routed runs). The writes reach
  // the units a cycle later, long before any request can use them.
  logic cfg_write_held = 1'b0;
  logic cfg_bank_held = 1'b1;
  logic [15:0] cfg_address_held = '0;
  logic [31:0] cfg_data_held = '0;

  always_ff @(posedge clk_eth) begin
    cfg_write_held <= cfg_load && !rst_eth;
    if (cfg_load) begin
      cfg_address_held <= request_address;
      cfg_data_held <= request_data;
      cfg_bank_held <= idle_bank;
    end
  end

  // Configuration write copies
  // Each engine and the event builder get their own copy, placed by its
  // sinks. The copies are kept because synthesis would merge them.
  for (genvar copy = 0; copy < CFG_COPIES; copy++) begin : cfg_copies
    logic write_copy = 1'b0;
    logic bank_copy = 1'b1;
    logic [15:0] address_copy = '0;
    logic [31:0] data_copy = '0;

    (* keep *) always_ff @(posedge clk_eth) begin
      write_copy <= cfg_write_held && !rst_eth;
      if (cfg_write_held) begin
        address_copy <= cfg_address_held;
        data_copy <= cfg_data_held;
        bank_copy <= cfg_bank_held;
      end
    end

    assign cfg_write[copy] = write_copy;
    assign cfg_address[copy] = address_copy;
    assign cfg_data[copy] = data_copy;
    assign cfg_bank[copy] = bank_copy;
  end

  // Add each written word to the load's CRC in the cycle after the write
  // The step is linear, so crc_word holds the word's part of it already and
  // only the state's part is added here. The state's part is taken from
  // crc_base, a copy of crc_state that is set to the fresh start at the
  // write of a new load's first word. That leaves the restart out of the
  // loop, which is three LUT levels.
  logic [31:0] crc_base = '1;
  logic [31:0] crc_next;
  logic crc_fresh;

  assign crc_fresh = accept && cfg_selected && bank_fresh && !rst_eth;

  bank_crc_step crc_step (
    .data(request_data), .data_part(crc_word_part),
    .state(crc_base), .held_part(crc_word), .next(crc_next));

  always_ff @(posedge clk_eth)
    if (crc_clear)
      crc_state <= '1;
    else if (crc_pending)
      crc_state <= crc_next;

  always_ff @(posedge clk_eth)
    if (crc_clear || crc_fresh)
      crc_base <= '1;
    else if (crc_pending)
      crc_base <= crc_next;

  // The host's own addresses replace the defaults for good
  always_ff @(posedge clk_eth)
    if (rst_eth) begin
      mac_written <= 1'b0;
      ip_written <= 1'b0;
    end else if (accept && request_write) begin
      if (simple_write[WRITE_MAC_LOW]) mac_written <= 1'b1;
      if (simple_write[WRITE_IP]) ip_written <= 1'b1;
    end

  // Count score errors from their toggle
  // The count lives here, so it is read in every state of the processing
  // domain. The toggle has no reset there, so a processing reset adds none.
  always_ff @(posedge clk_eth)
    if (rst_eth) begin
      score_toggle_last <= score_toggle_eth;
      score_errors <= '0;
    end else begin
      score_toggle_last <= score_toggle_eth;
      if (score_toggle_eth != score_toggle_last && score_errors != '1)
        score_errors <= score_errors + 1'b1;
    end

endmodule

// Bank CRC step

// Keep this step out of the flattened logic. Mapped with the rest, its
// output bits share taps in chains as deep as the slowest path of the
// design, while alone each sum maps to the three LUT levels of a flat XOR.
(* keep_hierarchy *)
module bank_crc_step
  import control_pkg::*;
(
  input  logic [31:0] data,
  output logic [31:0] data_part,
  input  logic [31:0] state,
  input  logic [31:0] held_part,
  output logic [31:0] next
);

  assign data_part = crc32_word('0, data);
  assign next = held_part ^ crc32_word(state, '0);

endmodule

// Register address compare

// Keep each compare out of the flattened logic. Mapped together, the
// compares of one address against every register share partial terms in
// chains five and six LUT levels deep, while alone each is a flat AND of
// two levels.
(* keep_hierarchy *)
module address_match #(
  parameter logic [15:0] ADDRESS = '0,
  parameter logic [15:0] MASK = '1
)(
  input  logic [15:0] address,
  output logic        match
);

  assign match = (address & MASK) == (ADDRESS & MASK);

endmodule

// Parity of a few bits

// Kept apart for the same reason as address_match: mapped together, the
// gray folds of one count share an XOR chain six levels deep.
(* keep_hierarchy *)
module parity_of #(
  parameter int WIDTH = 1
)(
  input  logic [WIDTH-1:0] bits,
  output logic             parity
);

  assign parity = ^bits;

endmodule
