// Capture selection

module spy_capture #(
  parameter int RELEASE_DELAY = 1,
  parameter int SETTLE_WORDS  = 32
)(
  input  logic             clk_lane,
  input  logic             rst_lane,

  // word position
  input  logic [3:0]       phase,
  input  logic [8:0]       group,

  // from the lane side
  input  logic             release_strobe,
  input  logic [4:0]       release_event_low,
  input  logic [31:0][5:0] measured_offset,
  input  logic [31:0][1:0] lane_bit_position,

  // state of the unit
  input  logic             capture_enable,
  input  logic             recording,
  input  logic             slot_free,

  // shared read port of the spy memories
  output logic             read_issue,
  output logic [9:0]       read_address,
  output logic [4:0]       read_lane,
  input  logic             read_valid,
  input  logic [17:0]      read_result,

  // record buffer
  output logic             word_write,
  output logic [7:0]       word_index,
  output logic [31:0]      word_data,
  output logic             record_done,

  output logic             busy,
  output logic             skipped
);

  localparam int GROUPS      = 510;
  localparam int HALF_WORDS  = 1020;
  localparam int LANE_READS  = 14;
  localparam int LANE_BYTES  = 27;
  localparam int FIFO_DEPTH  = 8;

  // Reset from a local copy of rst_lane
  // rst_lane spans the die, so the capture takes it through a kept register
  // of its own and sees it one lane word late, as the lane side's blocks do.
  // No capture can start in the word after the release, because the release
  // strobe comes from the lane side, which is still in reset then.
  logic rst_capture = 1'b1;

  (* keep *) always_ff @(posedge clk_lane)
    rst_capture <= rst_lane;

  // Select one event in 32
  // Every term is registered in the strobe word and the record starts one
  // word later, so start is one LUT of registers beside the issue state. The
  // position, the settle count and the offset take are set back by that
  // word, so the rule and the reads stay those of a start in the strobe word.
  localparam int START_DELAY = RELEASE_DELAY + 1;

  logic strobe_selected = 1'b0;
  logic selectable      = 1'b0;
  logic slot_ready      = 1'b0;
  logic start;

  assign start = strobe_selected && selectable && slot_ready;

  always_ff @(posedge clk_lane) begin
    strobe_selected <= release_strobe && release_event_low == 5'd0;
    selectable      <= capture_enable && recording;
    // busy rises only in the word after a start, so the start itself clears slot_ready
    slot_ready      <= slot_free && !busy && !start;
  end

  always_ff @(posedge clk_lane)
    skipped <= !rst_capture && strobe_selected && selectable && !slot_ready;

  // Take the position of the release point
  logic [3:0] release_phase;
  logic [8:0] release_group;
  logic [5:0] settle;

  always_ff @(posedge clk_lane)
    if (start) begin
      if (phase >= 4'(START_DELAY)) begin
        release_phase <= phase - 4'(START_DELAY);
        release_group <= group;
      end else begin
        release_phase <= phase + 4'(9 - START_DELAY);
        release_group <= group == 0 ? 9'(GROUPS - 1) : group - 1'b1;
      end
    end

  // Find the first half-word of each lane's frame, one small step a cycle
  typedef enum logic [3:0] {IDLE, SETTLE, OFFSET, DIVIDE, PHASE, GROUP, WRAP, ADDRESS, ISSUE, FINISH} issue_state_t;

  // busy is kept as a flag beside the state, set and cleared on the same
  // transitions, so the host answer logic in spy_unit needs no state decode
  issue_state_t state;
  logic [4:0]   issue_lane;
  logic [5:0]   offset;
  logic [1:0]   bit_position;
  logic [2:0]   offset_groups;
  logic [3:0]   offset_phases;
  logic [3:0]   end_phase;
  logic [3:0]   group_amount;
  logic [9:0]   group_difference;
  logic [8:0]   frame_group;
  logic [5:0]   bit_start;
  logic [1:0]   start_half;
  logic [9:0]   half_address;
  logic [3:0]   reads_left;
  logic [3:0]   reserved;
  logic         lane_blank [2];
  logic [4:0]   lane_start [2];
  logic         pop;
  logic         extract_done;
  logic         lane_step;

  // The settle wait covers the pick of lane 0, so the start of a record takes
  // no step, which keeps the event selection off the pick flags
  assign lane_step = state == ISSUE && read_issue && reads_left == 1;

  // Offsets split into whole groups and words, as a table
  typedef logic [6:0] split_t;

  function automatic split_t [63:0] split_table();
    for (int value = 0; value < 64; value++)
      split_table[value] = {3'(value / 9), 4'(value % 9)};
  endfunction

  localparam split_t [63:0] SPLIT = split_table();

  // Pick the offset and bit position of issue_lane on each side
  // The offsets come from receivers on both edges, so each side selects its
  // own lane near its receivers from a kept copy of the lane number, first
  // within each group of four lanes and then among the four groups, and the
  // result crosses to the centre in a register of its own, with the offset
  // already split into groups and words. OFFSET waits until the four stages
  // hold the new lane.
  logic [1:0][3:0]      side_lane;
  logic [1:0][1:0]      side_group;
  logic [1:0][3:0][5:0] group_offset;
  logic [1:0][3:0][1:0] group_position;
  logic [1:0][5:0]      side_offset;
  logic [1:0][1:0]      side_position;
  logic [1:0][5:0]      held_offset;
  logic [1:0][1:0]      held_position;
  logic [1:0][6:0]      held_split;
  logic [6:0]           split_pick;
  logic [3:0]           pick_ready;

  // Take every lane's offset and bit position two words after the strobe of
  // the selected event, and cut the whole record with them. A lane that the
  // lane side measures later, after it locks, then joins from the next record
  // on, whatever its place in the order of the reads.
  logic [1:0]            side_take;
  logic [1:0][15:0][5:0] side_offsets;
  logic [1:0][15:0][1:0] side_positions;

  for (genvar side = 0; side < 2; side++) begin : sides
    (* keep *) always_ff @(posedge clk_lane) begin
      side_take[side] <= start;
      if (side_take[side]) begin
        side_offsets[side]   <= measured_offset[16 * side +: 16];
        side_positions[side] <= lane_bit_position[16 * side +: 16];
      end
    end

    (* keep *) always_ff @(posedge clk_lane) begin
      side_lane[side]  <= issue_lane[3:0];
      side_group[side] <= side_lane[side][3:2];
      for (int group = 0; group < 4; group++) begin
        group_offset[side][group]   <= side_offsets[side][4 * group + int'(side_lane[side][1:0])];
        group_position[side][group] <= side_positions[side][4 * group + int'(side_lane[side][1:0])];
      end
      side_offset[side]   <= group_offset[side][side_group[side]];
      side_position[side] <= group_position[side][side_group[side]];
      held_offset[side]   <= side_offset[side];
      held_position[side] <= side_position[side];
      held_split[side]    <= SPLIT[side_offset[side]];
    end
  end

  always_ff @(posedge clk_lane)
    pick_ready <= lane_step ? 4'd0 : {pick_ready[2:0], 1'b1};

  logic borrow;

  assign borrow = release_phase < offset_phases;

  // Skip the words in which spy_unit loads the group write and the read of
  // the coming group, so that no read reaches the memories in their write
  // cycle or replaces the old words of a lane that stops
  assign read_issue   = state == ISSUE && reserved != 4'(FIFO_DEPTH) && phase != 4'd7 && phase != 4'd5;
  assign read_address = half_address;
  assign read_lane    = issue_lane;

  // Count the settle words and step the lane from start and lane_step alone
  always_ff @(posedge clk_lane) begin
    if (start) settle <= 6'(SETTLE_WORDS - 1);
    else if (state == SETTLE) settle <= settle - 1'b1;

    if (start) issue_lane <= '0;
    else if (lane_step) issue_lane <= issue_lane + 1'b1;
  end

  always_ff @(posedge clk_lane) begin
    if (rst_capture) begin
      state <= IDLE;
      busy  <= 1'b0;
    end else case (state)
      IDLE:
        if (start) begin
          state <= SETTLE;
          busy  <= 1'b1;
        end

      // wait until the last groups of the event are written
      SETTLE:
        if (settle == 0) state <= OFFSET;

      OFFSET:
        if (pick_ready[3]) begin
          offset       <= held_offset[issue_lane[4]];
          split_pick   <= held_split[issue_lane[4]];
          bit_position <= held_position[issue_lane[4]];
          state        <= DIVIDE;
        end

      DIVIDE: begin
        {offset_groups, offset_phases} <= split_pick;
        lane_blank[issue_lane[0]] <= offset > 6'd53;
        state <= PHASE;
      end

      // the frame starts 215 bits before its last bit, six groups and a few bits back
      PHASE: begin
        end_phase    <= borrow ? release_phase + 4'd9 - offset_phases : release_phase - offset_phases;
        group_amount <= {1'b0, offset_groups} + 4'd6 + {3'd0, borrow};
        state        <= GROUP;
      end

      GROUP: begin
        group_difference <= {1'b0, release_group} - {6'd0, group_amount};
        bit_start        <= {end_phase, 2'b00} + 6'd4 - {4'd0, bit_position};
        state            <= WRAP;
      end

      WRAP: begin
        frame_group <= group_difference[9] ? 9'(group_difference + 10'(GROUPS)) : group_difference[8:0];
        if (bit_start < 6'd18) begin
          start_half <= 2'd0;
          lane_start[issue_lane[0]] <= 5'(6'd28 - bit_start);
        end else if (bit_start < 6'd36) begin
          start_half <= 2'd1;
          lane_start[issue_lane[0]] <= 5'(6'd46 - bit_start);
        end else begin
          start_half <= 2'd2;
          lane_start[issue_lane[0]] <= 5'd28;
        end
        state <= ADDRESS;
      end

      ADDRESS: begin
        case (start_half)
          2'd0:    half_address <= {frame_group, 1'b0};
          2'd1:    half_address <= {frame_group, 1'b1};
          default: half_address <= frame_group == 9'(GROUPS - 1) ? '0 : {frame_group + 1'b1, 1'b0};
        endcase
        reads_left <= 4'(LANE_READS);
        state      <= ISSUE;
      end

      ISSUE:
        if (read_issue) begin
          half_address <= half_address == 10'(HALF_WORDS - 1) ? '0 : half_address + 1'b1;
          reads_left   <= reads_left - 1'b1;
          if (reads_left == 1) begin
            if (issue_lane == 5'd31) state <= FINISH;
            else state <= OFFSET;
          end
        end

      FINISH:
        if (extract_done) begin
          state <= IDLE;
          busy  <= 1'b0;
        end

      default: begin
        state <= IDLE;
        busy  <= 1'b0;
      end
    endcase
  end

`ifndef SYNTHESIS
  // Check that a start finds the state idle
  always_ff @(posedge clk_lane)
    if (!rst_capture && start && (busy || state != IDLE))
      $error("spy_capture: start in state %0d", state);
`endif

  // Count half-words issued and not yet taken by the extractor
  // Clear the read and cut state while the event settles
  logic settling;

  assign settling = state == SETTLE;

  always_ff @(posedge clk_lane)
    if (rst_capture || settling)
      reserved <= '0;
    else
      reserved <= reserved + 4'(read_issue) - 4'(pop);

  // Queue the returning half-words
  logic [17:0] fifo [FIFO_DEPTH];
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic        fifo_empty;

  always_ff @(posedge clk_lane) begin
    if (read_valid) fifo[fifo_write] <= read_result;
    if (rst_capture || settling) begin
      fifo_write <= '0;
      fifo_read  <= '0;
    end else begin
      if (read_valid) fifo_write <= fifo_write + 1'b1;
      if (pop) fifo_read <= fifo_read + 1'b1;
    end
  end

  assign fifo_empty = fifo_write == fifo_read;

  // Cut 27 bytes from each lane's half-words. The byte's lowest bit in the
  // two-half-word window is kept, not its offset, to save a subtraction.
  typedef enum logic [1:0] {FIRST, SECOND, BYTES, DONE} extract_state_t;

  extract_state_t extract;
  logic [4:0]     extract_lane;
  logic [4:0]     byte_count;
  logic [4:0]     byte_low;
  logic [35:0]    window;
  logic           blank;
  logic           wrap;
  logic           emit;
  logic [7:0]     byte_value;

  assign wrap       = byte_low <= 5'd18;
  assign emit       = extract == BYTES && (!wrap || !fifo_empty);
  assign byte_value = blank ? 8'd0 : window[{1'b0, byte_low} +: 8];
  assign pop        = !fifo_empty && (extract == FIRST || extract == SECOND || (emit && wrap));

  always_ff @(posedge clk_lane) begin
    if (rst_capture || settling) begin
      extract      <= FIRST;
      extract_lane <= '0;
    end else case (extract)
      FIRST:
        if (pop) begin
          window[35:18] <= fifo[fifo_read];
          extract       <= SECOND;
        end

      SECOND:
        if (pop) begin
          window[17:0] <= fifo[fifo_read];
          byte_low     <= lane_start[extract_lane[0]];
          blank        <= lane_blank[extract_lane[0]];
          byte_count   <= '0;
          extract      <= BYTES;
        end

      BYTES:
        if (emit) begin
          if (wrap) begin
            window   <= {window[17:0], fifo[fifo_read]};
            byte_low <= byte_low + 5'd10;
          end else
            byte_low <= byte_low - 5'd8;
          byte_count <= byte_count + 1'b1;
          if (byte_count == 5'(LANE_BYTES - 1)) begin
            extract_lane <= extract_lane + 1'b1;
            if (extract_lane == 5'd31) extract <= DONE;
            else extract <= FIRST;
          end
        end

      default: ;
    endcase
  end

  assign extract_done = extract == DONE;

  // Pack bytes into record words, first byte in the top bits
  logic [1:0] byte_slot;

  always_ff @(posedge clk_lane)
    if (emit) word_data <= {word_data[23:0], byte_value};

  always_ff @(posedge clk_lane) begin
    word_write  <= 1'b0;
    record_done <= 1'b0;
    if (rst_capture || settling) begin
      byte_slot  <= '0;
      word_index <= '0;
    end else begin
      if (emit) begin
        byte_slot  <= byte_slot + 1'b1;
        word_write <= byte_slot == 2'd3;
      end
      if (word_write) begin
        word_index  <= word_index + 1'b1;
        record_done <= word_index == 8'd215;
      end
    end
  end

endmodule
