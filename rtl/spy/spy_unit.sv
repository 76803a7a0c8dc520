// Spy, playback and capture selection

module spy_unit #(
  parameter int RELEASE_DELAY = 1
)(
  // lane clock
  input  logic                  clk_lane,
  input  logic                  rst_lane,
  input  logic                  rst_lane_host,  // the same reset from a copy beside the host access
  input  logic [31:0][3:0]      io_word,
  output logic [31:0][3:0]      rx_word,
  output logic [31:0]           side_switch,
  output logic                  side_realign,
  output logic                  side_realign_live,
  output logic [11:0]           side_realign_number,
  input  logic                  release_strobe,
  input  logic [11:0]           release_event_number,
  input  logic [31:0][5:0]      measured_offset,
  input  logic [31:0][1:0]      lane_bit_position,
  input  logic                  crc_error_any,

  // processing clock
  input  logic                  clk_proc,
  input  logic                  rst_proc,
  input  logic                  capture_enable,
  output logic                  record_valid,
  output logic                  record_first,
  output logic [31:0]           record_data,
  input  logic                  record_ready,

  // Ethernet clock
  input  logic                  clk_eth,
  input  logic                  rst_eth,
  input  logic                  lane_in_reset,
  input  logic                  window_request,
  input  logic                  window_write,
  input  logic [11:0]           window_address,
  input  logic [31:0]           window_write_data,
  output logic                  window_done,
  output logic [31:0]           window_read_data,
  output logic [2:0]            window_status
);

  localparam int GROUPS = 510;

  localparam logic [11:0] REG_LANE     = 12'h400;
  localparam logic [11:0] REG_COMMAND  = 12'h401;
  localparam logic [11:0] REG_SETTINGS = 12'h402;
  localparam logic [11:0] REG_STATUS   = 12'h403;
  localparam logic [11:0] REG_CAPTURE  = 12'h404;
  localparam logic [11:0] REG_REFUSAL  = 12'h405;

  localparam logic [2:0] STATUS_DONE    = 3'd0;
  localparam logic [2:0] STATUS_RESET   = 3'd3;
  localparam logic [2:0] STATUS_UNKNOWN = 3'd5;
  localparam logic [2:0] STATUS_REFUSED = 3'd6;

  localparam logic [31:0] REFUSED_RECORDING = 32'd1;
  localparam logic [31:0] REFUSED_PLAYBACK  = 32'd2;
  localparam logic [31:0] REFUSED_CAPTURE   = 32'd3;
  localparam logic [31:0] REFUSED_RANGE     = 32'd4;

  // Longest freeze delay that keeps the event of a CRC error in the memories.
  // The stop slot holds the event one or two after the delay, and the
  // memories hold 85 events.
  localparam logic [6:0] FREEZE_DELAY_LIMIT = 7'd82;

  // Word position, free running and never reset, so recording and playback
  // share one grid of 4590 words (85 events)
  logic [3:0] phase = '0;
  logic [8:0] group = '0;
  logic [8:0] next_group;

  assign next_group = group == 9'(GROUPS - 1) ? '0 : group + 1'b1;

  always_ff @(posedge clk_lane)
    if (phase == 4'd8) begin
      phase <= '0;
      group <= next_group;
    end else
      phase <= phase + 1'b1;

  // Decode the word ahead, since it only changes at a group boundary
  logic at_four;
  logic at_five;
  logic at_six;
  logic at_seven;

  always_ff @(posedge clk_lane) begin
    at_four  <= phase == 4'd3;
    at_five  <= phase == 4'd4;
    at_six   <= phase == 4'd5;
    at_seven <= phase == 4'd6;
  end

  // Window requests from clk_eth
  logic        request_toggle;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic        answer_toggle = 1'b0;
  logic [31:0] answer_data;
  logic [2:0]  answer_status;
  logic        request_lane;

  spy_window window (
    .clk_eth,
    .rst_eth,
    .lane_in_reset,
    .window_request,
    .window_write,
    .window_address,
    .window_write_data,
    .window_done,
    .window_read_data,
    .window_status,
    .request_toggle,
    .request_write,
    .request_address,
    .request_data,
    .answer_toggle,
    .answer_data,
    .answer_status
  );

  signal_sync request_sync (.clk(clk_lane), .in(request_toggle), .out(request_lane));

  // Capture enable into clk_lane
  logic capture_enable_lane;

  signal_sync enable_sync (.clk(clk_lane), .in(capture_enable), .out(capture_enable_lane));

  // Settings, kept through a lane reset
  logic [4:0] lane_select    = '0;
  logic       freeze_on_error = 1'b0;
  logic       play_loop       = 1'b0;
  logic [6:0] freeze_delay    = '0;

  // Event slot word, two cycles ahead
  // It counts down from 53 after a release point to 0 at the next one, which
  // is the word in which a lane with that offset ends its frame. It follows
  // the release strobe only while the memories record, so that playback
  // keeps the recorded slots.
  logic [5:0] slot_ahead = '0;
  logic       recording  = 1'b1;

  always_ff @(posedge clk_lane)
    if (release_strobe && recording) slot_ahead <= 6'(51 - RELEASE_DELAY);
    else slot_ahead <= slot_ahead == '0 ? 6'd53 : slot_ahead - 1'b1;

  // Decide once a slot what the next slot does
  logic deciding = 1'b0;
  logic slot_start;

  assign slot_start = slot_ahead == '0;

  always_ff @(posedge clk_lane) deciding <= slot_ahead == 6'd21;

  // Recording and freeze state, kept through a lane reset
  logic        armed           = 1'b0;
  logic        frozen_by_error = 1'b0;
  logic [8:0]  freeze_group    = '0;
  logic [8:0]  groups_recorded = '0;
  logic        memory_full     = 1'b0;
  logic        freeze_pending;
  logic [12:0] freeze_words;
  logic        freeze_command  = 1'b0;
  logic        record_command  = 1'b0;
  logic        freeze_trigger;
  logic        freeze_now;
  logic        stopping        = 1'b0;
  logic        stop_decided    = 1'b0;
  logic        stop_ahead      = 1'b0;
  logic        stop_soon       = 1'b0;
  logic        stop_now        = 1'b0;
  logic        merge_group     = 1'b0;
  logic        record_start    = 1'b0;
  logic [8:0]  pass_group      = '0;
  logic [3:0]  pass_phase      = '0;
  logic        at_pass         = 1'b0;
  logic        restart;
  logic        cancel;

  assign freeze_trigger = recording && !freeze_pending && !stopping
                          && (freeze_command || (freeze_on_error && crc_error_any && !rst_lane));
  assign freeze_now     = freeze_pending && freeze_words == '0 && phase == '0;

  // A lane reset cancels a freeze that has not yet stopped every lane. Once
  // the stop slot has begun, the lanes that stopped record again, so the
  // group count restarts as for a record command.
  assign cancel  = rst_lane && (freeze_pending || stopping);
  assign restart = record_command || (rst_lane && stopping);

  always_ff @(posedge clk_lane) begin
    if (at_five) merge_group <= recording;

    if (rst_lane || record_command)
      freeze_pending <= 1'b0;
    else if (freeze_trigger) begin
      freeze_pending <= 1'b1;
      freeze_words   <= {freeze_delay, 6'd0} - {3'd0, freeze_delay, 3'd0} - {5'd0, freeze_delay, 1'b0};
      if (!freeze_command) frozen_by_error <= 1'b1;
    end else if (freeze_now)
      freeze_pending <= 1'b0;
    else if (freeze_pending && freeze_words != '0)
      freeze_words <= freeze_words - 1'b1;

    if (record_command || cancel) frozen_by_error <= 1'b0;

    if (record_command)
      recording <= 1'b1;
    else if (stop_now && !stop_soon && !rst_lane) begin
      recording    <= 1'b0;
      freeze_group <= phase == 4'd8 ? next_group : group;
    end

    // a group is written at the start of the next one
    if (phase == '0) armed <= merge_group;
  end

  // Count the groups that every lane has written whole since recording
  // started. After a restart every lane records from the third word on, so a
  // group counts only if it starts at least three words after the restart.
  // No group that ends in the stop slot counts, because the lanes stop there
  // one by one.
  logic [1:0] restart_age = '0;
  logic       group_fresh = 1'b0;
  logic       count_open  = 1'b0;
  logic       count_step;

  assign count_step = phase == '0 && armed && group_fresh && count_open && groups_recorded != 9'(GROUPS);

  always_ff @(posedge clk_lane) begin
    if (restart) restart_age <= '0;
    else if (restart_age != 2'd3) restart_age <= restart_age + 1'b1;

    if (restart) group_fresh <= 1'b0;
    else if (phase == '0) group_fresh <= restart_age[1];

    count_open <= recording && !stop_ahead && !stop_soon && !stop_now;

    if (restart) groups_recorded <= '0;
    else if (count_step) groups_recorded <= groups_recorded + 1'b1;
  end

  // Stop every lane at its frame end in the first whole slot after the freeze
  // group boundary. The slot ends at a release point, so every lane then
  // holds its frames of the same 85 events.
  logic stop_next = 1'b0;

  always_ff @(posedge clk_lane) begin
    record_start <= record_command || (rst_lane && stopping);
    if (rst_lane || record_command) begin
      stopping     <= 1'b0;
      stop_decided <= 1'b0;
      stop_next    <= 1'b0;
      stop_ahead   <= 1'b0;
    end else begin
      if (freeze_now) stopping <= 1'b1;
      if (deciding && stopping && !stop_decided) begin
        stop_decided <= 1'b1;
        stop_next    <= 1'b1;
      end
      if (slot_start) begin
        stop_ahead <= stop_next;
        stop_next  <= 1'b0;
      end
      if (stop_now && !stop_soon) stopping <= 1'b0;
    end
    stop_soon <= stop_ahead && !rst_lane && !record_command;
    stop_now  <= stop_soon && !rst_lane && !record_command;
  end

  // Take the position of the stop slot's decision, which returns once a
  // pass. It is taken a cycle before the decision and compared from a
  // register.
  always_ff @(posedge clk_lane) begin
    if (slot_ahead == 6'd21 && recording && !stop_decided) begin
      pass_group <= group;
      pass_phase <= phase;
    end
    at_pass <= group == pass_group && phase == pass_phase;
  end

  // Keep the number of the last release point recorded, which ends the stop
  // slot. Its strobe comes RELEASE_DELAY words after the point, so the
  // recording flag is taken that much later.
  logic [RELEASE_DELAY:0] recording_history;
  logic [11:0]              freeze_number = '0;

  assign recording_history[0] = recording;

  for (genvar stage = 1; stage <= RELEASE_DELAY; stage++) begin : recording_delay
    always_ff @(posedge clk_lane) recording_history[stage] <= recording_history[stage - 1];
  end

  always_ff @(posedge clk_lane)
    if (release_strobe && recording_history[RELEASE_DELAY]) freeze_number <= release_event_number;

  // Flag the full count beside the counter
  always_ff @(posedge clk_lane)
    if (restart) memory_full <= 1'b0;
    else if (count_step) memory_full <= groups_recorded == 9'(GROUPS - 1);

  // Playback
  logic play_waiting = 1'b0;
  logic playing      = 1'b0;
  logic draining     = 1'b0;
  logic play_active;
  logic play_command = 1'b0;
  logic stop_command = 1'b0;
  logic stop_pending = 1'b0;
  logic stop_taken;
  logic play_read_soon = 1'b0;
  logic select_off = 1'b0;
  logic [7:0] passes = '0;

  // Targets of the coming slot, taken at the slot start two cycles ahead
  // and one cycle ahead for the side copies
  logic target_next  = 1'b0;
  logic jump_next    = 1'b0;
  logic target_ahead = 1'b0;
  logic jump_ahead   = 1'b0;
  logic target_soon  = 1'b0;
  logic jump_soon    = 1'b0;

  assign play_active = play_waiting || playing || draining;
  assign stop_taken  = stop_pending || stop_command;

  // Number the played events as the pass holds them. The first played slot
  // holds the oldest event, 84 before the last recorded one, and the request
  // carries the number of the release point two slots before it.
  always_ff @(posedge clk_lane) side_realign_number <= freeze_number - 12'd86;

  // Hold the source of the present slot, which the lanes' own switch
  // requests use throughout the slot
  always_ff @(posedge clk_lane) side_realign_live <= !target_soon;

  always_ff @(posedge clk_lane) begin
    play_read_soon <= 1'b0;
    side_realign   <= 1'b0;
    select_off     <= rst_lane;
    target_soon    <= target_ahead && !rst_lane;
    jump_soon      <= jump_ahead && !rst_lane;
    if (rst_lane) begin
      play_waiting <= 1'b0;
      playing      <= 1'b0;
      draining     <= 1'b0;
      stop_pending <= 1'b0;
      target_next  <= 1'b0;
      jump_next    <= 1'b0;
      target_ahead <= 1'b0;
      jump_ahead   <= 1'b0;
    end else begin
      if (play_command) play_waiting <= 1'b1;
      if (stop_command) stop_pending <= 1'b1;

      // start at the stop slot of a pass, end a pass there or on a stop
      if (deciding) begin
        jump_next    <= 1'b0;
        stop_pending <= 1'b0;
        if (stop_taken) play_waiting <= 1'b0;
        if (play_waiting && at_pass && !stop_taken) begin
          target_next  <= 1'b1;
          jump_next    <= 1'b1;
          playing      <= 1'b1;
          play_waiting <= 1'b0;
        end else if (playing && (stop_taken || at_pass)) begin
          jump_next <= 1'b1;
          if (at_pass) passes <= passes + 1'b1;
          if (stop_taken || !play_loop) begin
            target_next <= 1'b0;
            playing     <= 1'b0;
            draining    <= 1'b1;
          end
        end
      end

      // hand the targets on at the slot start, and let the lanes finish
      // switching back in the slot after the last played one
      if (slot_start) begin
        target_ahead <= target_next;
        jump_ahead   <= jump_next;
        jump_next    <= 1'b0;
        if (!target_ahead) draining <= 1'b0;
      end

      // Load a played group at every group boundary while playback may run,
      // and the coming group after its first word while the lanes record
      if (at_five) play_read_soon <= play_active;

      // Tell the lane side in word 3 of the slot of a jump. The lane side
      // gives the new numbers to frames whose word 4 comes two words after
      // the request, which falls between the last old frame at offset 0 and
      // the first new frame at offset 53.
      if (slot_ahead == 6'd49) side_realign <= jump_ahead;
    end

    // The recording merge goes on in a lane reset, so that a lane that
    // records again after a cancelled freeze writes its next groups
    if (at_six) play_read_soon <= merge_group;
  end

  // Capture selection
  logic        slot_free;
  logic        capture_issue;
  logic [9:0]  capture_address;
  logic [4:0]  capture_lane;
  logic        read_valid;
  logic [17:0] read_result;
  logic        word_write;
  logic [7:0]  word_index;
  logic [31:0] word_data;
  logic        record_done;
  logic        capture_busy;
  logic        capture_skipped;
  logic [15:0] records_count = '0;
  logic [15:0] skipped_count = '0;

  spy_capture #(.RELEASE_DELAY(RELEASE_DELAY)) capture (
    .clk_lane,
    .rst_lane,
    .phase,
    .group,
    .release_strobe,
    .release_event_low (release_event_number[4:0]),
    .measured_offset,
    .lane_bit_position,
    .capture_enable (capture_enable_lane),
    .recording      (recording),
    .slot_free,
    .read_issue     (capture_issue),
    .read_address   (capture_address),
    .read_lane      (capture_lane),
    .read_valid     (read_valid && capture_busy),
    .read_result,
    .word_write,
    .word_index,
    .word_data,
    .record_done,
    .busy           (capture_busy),
    .skipped        (capture_skipped)
  );

  always_ff @(posedge clk_lane) begin
    if (record_done) records_count <= records_count + 1'b1;
    if (capture_skipped && skipped_count != '1) skipped_count <= skipped_count + 1'b1;
  end

  spy_record_buffer record_buffer (
    .clk_lane,
    .word_write,
    .word_index,
    .word_data,
    .record_done,
    .slot_free,
    .clk_proc,
    .rst_proc,
    .record_valid,
    .record_first,
    .record_data,
    .record_ready
  );

  // Host access state, one flag a state
  logic        host_idle      = 1'b1;
  logic        host_reading   = 1'b0;
  logic        host_shifting  = 1'b0;
  logic        host_writing   = 1'b0;
  logic        host_written   = 1'b0;
  logic        host_answering = 1'b0;
  logic        host_read;
  logic        host_write_start;
  logic        host_write_setup;
  logic        host_shift = 1'b0;
  logic [3:0]  shift_count;
  logic [35:0] host_value;

  // Shared memory controls
  // Every control reaches the lanes through a kept register on each side, a
  // cycle after it is set here. Group writes and playback reads are decoded a
  // word early to make up for it. Host writes shift and write one cycle later
  // as a whole, and reads take two cycles longer.
  logic [9:0]  address_a;
  logic [9:0]  address_b;
  logic        write_a;
  logic        write_b;
  logic        write_all;
  logic [4:0]  read_lane;
  logic [31:0] lane_selected;
  logic [4:0]  read_lane_late;
  logic [7:0]  read_valid_pipe;
  logic [31:0][17:0] lane_data;
  logic [3:0][17:0]  quarter_data;
  logic [3:0][17:0]  quarter_held;

  // Read the coming group whenever playback may take it, and while the
  // lanes record, so that a lane that stops in it keeps its old words. The
  // capture reads skip the word of the recording read.
  always_ff @(posedge clk_lane) begin
    write_a   <= 1'b0;
    write_b   <= 1'b0;
    write_all <= 1'b0;
    if (at_four && (play_active || play_command)) begin
      address_a <= {next_group, 1'b0};
      address_b <= {next_group, 1'b1};
    end else if (at_five && recording) begin
      address_a <= {next_group, 1'b0};
      address_b <= {next_group, 1'b1};
    end else if (at_seven && armed) begin
      address_a <= {group, 1'b0};
      address_b <= {group, 1'b1};
      write_a   <= 1'b1;
      write_b   <= 1'b1;
      write_all <= 1'b1;
    end else if (capture_issue) begin
      address_b <= capture_address;
      read_lane <= capture_lane;
    end else if (host_read) begin
      address_b <= request_address[9:0];
      read_lane <= lane_select;
    end else if (host_write_setup) begin
      address_a <= request_address[9:0];
      address_b <= request_address[9:0];
      write_a   <= !request_address[0];
      write_b   <= request_address[0];
    end
  end

  always_ff @(posedge clk_lane) begin
    read_valid_pipe <= {read_valid_pipe[6:0], !rst_lane_host && (capture_issue || host_read)};
    read_lane_late  <= read_lane;
    for (int lane = 0; lane < 32; lane++)
      lane_selected[lane] <= (capture_busy ? read_lane_late : lane_select) == 5'(lane);
  end

  // Copy the controls for each side
  // Lanes 0 to 15 sit on the left edge and lanes 16 to 31 on the right.
  logic [1:0][9:0]  side_address_a;
  logic [1:0][9:0]  side_address_b;
  logic [1:0]       side_write_a;
  logic [1:0]       side_write_b;
  logic [1:0]       side_write_all;
  logic [1:0]       side_play_read;
  logic [1:0]       side_host_shift;
  logic [1:0][3:0]  side_host_nibble;
  logic [1:0][15:0] side_selected;
  logic [1:0][5:0]  side_slot;
  logic [1:0]       side_end_load;
  logic [1:0]       side_stop;
  logic [1:0]       side_target;
  logic [1:0]       side_jump;
  logic [1:0]       side_select_off;
  logic [1:0]       side_record_start;

  // Take the lanes' frame ends two words after every strobe while the lanes
  // record, when the offsets hold those of the strobe's frames
  logic [1:0] strobe_late = '0;
  logic       end_load    = 1'b0;

  always_ff @(posedge clk_lane) begin
    strobe_late <= {strobe_late[0], release_strobe};
    end_load    <= strobe_late[1] && recording && !stop_decided;
  end

  for (genvar side = 0; side < 2; side++) begin : sides
    (* keep *) always_ff @(posedge clk_lane) begin
      side_address_a[side]    <= address_a;
      side_address_b[side]    <= address_b;
      side_write_a[side]      <= write_a;
      side_write_b[side]      <= write_b;
      side_write_all[side]    <= write_all;
      side_play_read[side]    <= play_read_soon;
      side_host_shift[side]   <= host_shift;
      side_host_nibble[side]  <= host_value[35:32];
      side_selected[side]     <= lane_selected[16 * side +: 16];
      side_slot[side]         <= slot_ahead;
      side_end_load[side]     <= end_load;
      side_stop[side]         <= stop_soon;
      side_target[side]       <= target_soon;
      side_jump[side]         <= jump_soon;
      side_select_off[side]   <= select_off;
      side_record_start[side] <= record_start;
    end
  end

  // Per-lane memories
  for (genvar lane = 0; lane < 32; lane++) begin : lanes
    spy_lane spy (
      .clk_lane,
      .io_word          (io_word[lane]),
      .rx_word          (rx_word[lane]),
      .switching        (side_switch[lane]),
      .play_read        (side_play_read[lane / 16]),
      .host_shift       (side_host_shift[lane / 16]),
      .host_nibble      (side_host_nibble[lane / 16]),
      .write_all        (side_write_all[lane / 16]),
      .write_a          (side_write_a[lane / 16]),
      .write_b          (side_write_b[lane / 16]),
      .address_a        (side_address_a[lane / 16]),
      .address_b        (side_address_b[lane / 16]),
      .slot_count       (side_slot[lane / 16]),
      .end_load         (side_end_load[lane / 16]),
      .stop_slot        (side_stop[lane / 16]),
      .play_target      (side_target[lane / 16]),
      .play_jump        (side_jump[lane / 16]),
      .select_off       (side_select_off[lane / 16]),
      .record_start     (side_record_start[lane / 16]),
      .selected         (side_selected[lane / 16][lane % 16]),
      .measured_offset  (measured_offset[lane]),
      .read_data        (lane_data[lane])
    );
  end

  // Gather the selected lane
  // Each quarter is ORed near its lanes and crosses to the centre in a
  // register of its own before the last OR.
  // A lane's data counts in the cycle after its select, as the select of the
  // cycle before picked what its read register took.
  logic [31:0] data_selected;

  always_ff @(posedge clk_lane)
    data_selected <= {side_selected[1], side_selected[0]};

  always_ff @(posedge clk_lane) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      automatic logic [17:0] gathered = '0;
      for (int lane = quarter * 8; lane < quarter * 8 + 8; lane++)
        gathered |= lane_data[lane] & {18{data_selected[lane]}};
      quarter_data[quarter] <= gathered;
    end
    quarter_held <= quarter_data;
    read_result  <= quarter_held[0] | quarter_held[1] | quarter_held[2] | quarter_held[3];
  end

  assign read_valid = read_valid_pipe[7];

  // Serve window requests in clk_lane
  logic        request_pending;
  logic        request_taken;
  logic        data_access;
  logic [2:0]  register_index;
  logic [2:0]  command_code;
  logic        delay_too_long;
  logic [31:0] refusal;
  logic        refused;
  logic        record_refused;

  assign request_pending = request_lane != answer_toggle;
  assign request_taken   = !rst_lane_host && host_idle && request_pending;

  // Decode the held address a cycle early. It is stable two cycles before its
  // toggle arrives through the synchronizer.
  always_ff @(posedge clk_lane) begin
    data_access    <= request_address < 12'h400;
    register_index <= request_address[11:3] == 9'h080 ? request_address[2:0] : 3'd7;
    command_code   <= request_data[31:3] == '0 ? request_data[2:0] : 3'd0;
    delay_too_long <= request_data[14:8] > FREEZE_DELAY_LIMIT;
  end

  always_comb begin
    refusal = '0;
    if (recording) refusal = REFUSED_RECORDING;
    else if (play_active) refusal = REFUSED_PLAYBACK;
    else if (capture_busy) refusal = REFUSED_CAPTURE;
  end

  assign refused        = refusal != '0;
  assign record_refused = play_active || capture_busy;

  // Issue a data read in the cycle its request is taken and answer it with
  // the data, which makes up for the two register stages of the read path
  assign host_read        = request_taken && data_access && !refused && !request_write;
  assign host_write_start = request_taken && data_access && !refused && request_write;
  assign host_write_setup = host_shifting && shift_count == 4'd8;

  // Hold the answer parts every cycle
  // A request taken in one cycle is answered in the next from these
  // registers, which then hold the request class and the state of the take
  // cycle. The answer is therefore the one the take cycle would have given,
  // without the state decode in front of the answer registers.
  logic        class_unknown;
  logic [2:0]  reason_held;
  logic [2:0]  reason_next;
  logic        value_next;
  logic [31:0] register_value;
  logic        refusable_next, record_next, settings_next;
  logic [1:0]  record_refusal_next;
  logic [2:0]  last_refusal = '0;

  assign refusable_next      = data_access || (register_index == 3'd1 && request_write && command_code == 3'd3);
  assign record_next         = register_index == 3'd1 && request_write && command_code == 3'd2;
  assign settings_next       = register_index == 3'd2 && request_write;
  assign record_refusal_next = play_active ? REFUSED_PLAYBACK[1:0]
                               : capture_busy ? REFUSED_CAPTURE[1:0] : 2'd0;
  assign value_next          = !request_write && register_index inside {3'd0, 3'd2, 3'd3, 3'd4, 3'd5};

  // Every refusal has a reason other than 0
  assign reason_next = refusable_next ? {1'b0, refusal[1:0]}
                       : record_next ? {1'b0, record_refusal_next}
                       : settings_next && delay_too_long ? REFUSED_RANGE[2:0] : 3'd0;

  always_ff @(posedge clk_lane) begin
    class_unknown   <= (!data_access && register_index inside {3'd6, 3'd7})
                       || (register_index == 3'd1 && (!request_write || command_code == 3'd0 || command_code > 3'd4))
                       || (register_index inside {3'd3, 3'd4, 3'd5} && request_write);
    reason_held     <= reason_next;

    // The answer data, a register or the reason of a refusal from the same
    // take-cycle state, so that it reaches the answer from one register
    if (!value_next)
      register_value <= {29'd0, reason_next};
    else case (register_index)
      3'(REG_LANE - 12'h400):
        register_value <= {27'd0, lane_select};
      3'(REG_SETTINGS - 12'h400):
        register_value <= {17'd0, freeze_delay, 6'd0, play_loop, freeze_on_error};
      3'(REG_STATUS - 12'h400):
        register_value <= {7'd0, freeze_group, passes, capture_busy, playing || draining, play_waiting,
                           memory_full, frozen_by_error, !recording, freeze_pending || stopping, recording};
      3'(REG_CAPTURE - 12'h400):
        register_value <= {skipped_count, records_count};
      3'(REG_REFUSAL - 12'h400):
        register_value <= {29'd0, last_refusal};
      default:
        register_value <= '0;
    endcase
  end

  logic       reply_refused;
  logic [2:0] reply_reason;

  assign reply_refused = reason_held != '0;
  assign reply_reason  = reason_held;

  // Step the host state
  always_ff @(posedge clk_lane)
    if (rst_lane_host) begin
      host_idle      <= 1'b1;
      host_reading   <= 1'b0;
      host_shifting  <= 1'b0;
      host_writing   <= 1'b0;
      host_written   <= 1'b0;
      host_answering <= 1'b0;
      host_shift     <= 1'b0;
    end else begin
      host_idle      <= (host_idle && !request_pending) || host_answering || host_written
                        || (host_reading && read_valid);
      host_reading   <= host_read || (host_reading && !read_valid);
      host_shifting  <= host_write_start || (host_shifting && shift_count != 4'd8);
      host_writing   <= host_write_setup;
      host_written   <= host_writing;
      host_answering <= request_taken && !(data_access && !refused);
      if (host_write_start) host_shift <= 1'b1;
      else if (host_write_setup) host_shift <= 1'b0;
    end

  // Load the half-word in every idle cycle. The held data may still change
  // before a take, but the lanes use the nibble only while host_shift is set,
  // and by then the value of the take cycle is loaded.
  always_ff @(posedge clk_lane)
    if (host_idle) begin
      host_value  <= {request_data[17:0], request_data[17:0]};
      shift_count <= '0;
    end else if (host_shifting) begin
      host_value  <= {host_value[31:0], 4'd0};
      shift_count <= shift_count + 1'b1;
    end

  // Apply register writes and commands
  always_ff @(posedge clk_lane) begin
    freeze_command <= 1'b0;
    record_command <= 1'b0;
    play_command   <= 1'b0;
    stop_command   <= 1'b0;

    if (request_taken && request_write)
      case (register_index)
        3'(REG_LANE - 12'h400):
          lane_select <= request_data[4:0];

        3'(REG_COMMAND - 12'h400):
          case (command_code)
            3'd1: freeze_command <= 1'b1;
            3'd2: record_command <= !record_refused;
            3'd3: play_command   <= !refused;
            3'd4: stop_command   <= 1'b1;
            default: ;
          endcase

        3'(REG_SETTINGS - 12'h400):
          if (!delay_too_long) begin
            freeze_on_error <= request_data[0];
            play_loop       <= request_data[1];
            freeze_delay    <= request_data[14:8];
          end

        default: ;
      endcase
  end

  // Answer
  // The data is an OR of gated sources rather than a multiplexer with zero
  // cases, so synthesis puts no reset logic in front of the answer registers.
  logic answer_load;
  logic answer_value;
  logic answer_read;

  assign answer_load   = (rst_lane_host && request_pending) || host_answering || host_written
                         || (host_reading && read_valid);
  assign answer_value  = !rst_lane_host && host_answering;
  assign answer_read   = !rst_lane_host && host_reading;

  always_ff @(posedge clk_lane)
    if (answer_load) begin
      answer_toggle <= request_lane;
      if (rst_lane_host)
        answer_status <= STATUS_RESET;
      else if (host_answering && class_unknown)
        answer_status <= STATUS_UNKNOWN;
      else if (host_answering && reply_refused)
        answer_status <= STATUS_REFUSED;
      else
        answer_status <= STATUS_DONE;
      answer_data <= ({32{answer_value}} & register_value) | ({32{answer_read}} & {14'd0, read_result});
    end

  // Keep the reason of the last refusal, as the reply to a refused request
  // carries none
  always_ff @(posedge clk_lane)
    if (!rst_lane_host && host_answering && !class_unknown && reply_refused) last_refusal <= reply_reason;

endmodule
