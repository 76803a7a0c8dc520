// Receive lane

module lane_receiver
  import trigger_pkg::*;
  import lane_pkg::*;
(
  input  logic                   clk_lane,
  input  logic                   rst_lane,
  input  logic [WORD_BITS-1:0]   rx_word,

  // event timing broadcast
  input  logic                   bus_valid,
  input  logic [EVENT_BITS-1:0]  bus_event_number,
  input  logic                   bus_parity,
  input  logic [3:0]             bus_ring_base,
  input  logic [OFFSET_BITS-1:0] bus_offset,
  input  logic                   match_valid,
  input  logic [EVENT_BITS-1:0]  match_event_number,
  input  logic                   mask_copy,
  input  logic                   copy_parity,
  input  logic                   offset_capture_start,
  input  logic                   offset_capture,
  input  logic                   offset_compare,
  input  logic [OFFSET_BITS-1:0] stored_offset,
  input  logic                   offset_clear,
  input  logic                   offset_follow,

  // source switch of the spy, a word ahead of the receive pipeline
  input  logic                   realign,
  input  logic                   replay,

  // deskew read port, address from clk_proc
  input  logic [3:0]             read_address,
  output tower_t                 read_tower,
  output logic [1:0]             present,

  // frame verdicts
  output logic                   locked,
  output logic                   lock_pending,
  output logic                   frame_end,
  output logic                   frame_crc_ok,
  output logic                   frame_lsb,
  output logic                   last_lsb_next,
  output logic [WORD_BITS-1:0]   word_delayed,
  output logic                   mask_good,
  output logic                   scan_good,
  output logic                   scan_bad,

  // status
  output logic                   crc_error,
  output logic [1:0]             frame_bit,
  output logic [OFFSET_BITS-1:0] measured_offset,
  output logic                   offset_changed
);

  typedef enum logic [1:0] {HUNT, ACQUIRE, LOCK} lock_state_t;

  lock_state_t state;
  logic [1:0]  frame_count;
  logic [1:0]  bit_position;
  logic [5:0]  word_index;
  logic [6:0]  history;
  logic [15:0] tower_shift;
  logic [15:0] crc = CRC_INIT;
  logic        sync_seen;
  logic        event_match;
  logic        event_checked;
  logic        frame_parity;
  logic        frame_present;
  logic [3:0]  write_address;
  logic        good_flag;
  logic        event_lsb;
  logic        last_lsb;

  // Register the word RX_PIPE_WORDS times before any logic. The receivers
  // are placed away from the I/O registers at the die edge, and the bare
  // stages let the placer split that distance into short hops. They are kept,
  // because a source that is itself a shift register would absorb them.
  logic [RX_PIPE_WORDS-1:0][WORD_BITS-1:0] rx_pipe;
  logic [WORD_BITS-1:0] received;

  (* keep *) always_ff @(posedge clk_lane) begin
    rx_pipe[0] <= rx_word;
    for (int stage = 1; stage < RX_PIPE_WORDS; stage++) rx_pipe[stage] <= rx_pipe[stage - 1];
  end

  assign received = rx_pipe[RX_PIPE_WORDS - 1];

  if (RX_PIPE_WORDS < 2) begin : pipe_check
    $error("lane_receiver: the marker compare needs RX_PIPE_WORDS of 2 or more");
  end

  // Look back seven bits
  logic [10:0]          stream;
  logic [10:0]          stream_ahead;
  logic [3:0]           match_ahead;
  logic [3:0]           sync_match;
  logic                 sync_any;
  logic                 marker_here;
  logic [1:0]           position_next;
  logic [WORD_BITS-1:0] word;

  assign stream       = {history, received};
  assign stream_ahead = {stream[6:0], rx_pipe[RX_PIPE_WORDS - 2]};

  always_ff @(posedge clk_lane) history <= stream[6:0];

  // Compare the marker and align the word a word ahead
  // marker_here is compared at the bit position of the current word. It is
  // read only in word 1 of a frame, and the position changes only in the
  // hunt, so the value read is exact.
  always_comb
    for (int position = 0; position < 4; position++)
      match_ahead[position] = stream_ahead[position +: 8] == SYNC_MARKER;

  always_ff @(posedge clk_lane) begin
    sync_match   <= match_ahead;
    sync_any     <= |match_ahead;
    marker_here  <= match_ahead[bit_position];
    word         <= stream_ahead[{2'b00, position_next} +: WORD_BITS];
    bit_position <= position_next;
  end

  // Take the bit position of the marker that ends the hunt
  always_comb
    if (rst_lane) position_next = '0;
    else if (state == HUNT && sync_any)
      position_next = sync_match[3] ? 2'd3 : sync_match[2] ? 2'd2 : sync_match[1] ? 2'd1 : 2'd0;
    else position_next = bit_position;

  // Decode frame words one word ahead. The state never changes in the word
  // before a decoded word, so the registered decodes are exact.
  logic tracking;
  logic verdict;
  logic sync_word;
  logic event_word;
  logic match_word;
  logic present_word;
  logic crc_run;
  logic slot_write;
  logic slot_next;
  logic crc_zero = 1'b0;

  assign tracking    = state != HUNT;

  always_comb begin
    slot_next = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (word_index == 6'(FIRST_SLOT_WORD - 1 + SLOT_WORD_STEP * slot)) slot_next = 1'b1;
  end

  always_ff @(posedge clk_lane) begin
    if (rst_lane || !tracking) begin
      verdict      <= 1'b0;
      sync_word    <= 1'b0;
      event_word   <= 1'b0;
      match_word   <= 1'b0;
      present_word <= 1'b0;
      slot_write   <= 1'b0;
      crc_run      <= !rst_lane && sync_any;
    end else begin
      verdict      <= word_index == LAST_WORD;
      sync_word    <= word_index == '0;
      event_word   <= word_index == 6'(EVENT_WORD - 1);
      match_word   <= word_index == 6'(EVENT_WORD);
      present_word <= word_index == 6'(EVENT_WORD + 1);
      slot_write   <= slot_next;
      crc_run      <= word_index != '0 && word_index != LAST_WORD;
    end
  end

  // Mark the frame that the source switch cuts
  // The switch is seen in the cycle of the first new word. Up to word 1 a
  // frame has only marker bits in the old words, which equal the new ones, so
  // only a frame further on mixes the two sources.
  logic realign_word;
  logic played;
  logic played_last;
  logic cut_now;
  logic cut;

  always_ff @(posedge clk_lane) begin
    realign_word <= realign;
    played       <= replay;
    played_last  <= played;
  end

  assign cut_now = realign_word && tracking && |word_index[5:1];

  always_ff @(posedge clk_lane)
    if (rst_lane || !tracking) cut <= 1'b0;
    else if (cut_now) cut <= 1'b1;
    else if (verdict) cut <= 1'b0;

  // Hunt, acquire and hold the frame grid
  // lock_flag is state == LOCK in a register of its own. It gates the offset
  // registers, which the placer puts near their readers, and the decode
  // added a level to that path.
  logic lock_flag;

  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      state        <= HUNT;
      lock_flag    <= 1'b0;
      frame_count  <= '0;
      word_index   <= '0;
      sync_seen    <= 1'b0;
    end else if (state == HUNT) begin
      if (sync_any) begin
        state        <= ACQUIRE;
        frame_count  <= '0;
        word_index   <= 6'd2;
        sync_seen    <= 1'b1;
      end
    end else begin
      word_index <= word_index == LAST_WORD ? '0 : word_index + 1'b1;

      // Check the marker in word 1
      if (sync_word) begin
        sync_seen <= marker_here;
        if (!marker_here && state == ACQUIRE) state <= HUNT;
      end

      // Count frames in the verdict word, passing over a cut frame
      if (verdict && !cut) begin
        if (state == ACQUIRE) begin
          if (!crc_zero) state <= HUNT;
          else if (frame_count == 2'd3) begin
            state       <= LOCK;
            lock_flag   <= 1'b1;
            frame_count <= '0;
          end else frame_count <= frame_count + 1'b1;
        end else if (sync_seen && crc_zero) frame_count <= '0;
        else if (frame_count == 2'd3) begin
          state     <= HUNT;
          lock_flag <= 1'b0;
        end else frame_count <= frame_count + 1'b1;
      end
    end
  end

  // Run the CRC over words 2 to 53
  // The zero flag equals crc == 0 in every cycle, so the lock and error
  // decodes start at a register. A held CRC keeps its flag, which leaves
  // only the stepped value to test.
  logic        crc_clear;
  logic [15:0] crc_step;
  logic [15:0] crc_next;

  assign crc_clear = state == HUNT || sync_word;
  assign crc_step  = crc_word(crc, word);

  always_comb
    if (crc_clear) crc_next = CRC_INIT;
    else if (crc_run) crc_next = crc_step;
    else crc_next = crc;

  always_ff @(posedge clk_lane) begin
    crc         <= crc_next;
    crc_zero    <= !crc_clear && (crc_run ? crc_step == '0 : crc_zero);
    tower_shift <= {tower_shift[11:0], word};
  end

  // Compare the event number with the expected one
  always_ff @(posedge clk_lane) begin
    if (tracking && event_word) begin
      event_lsb          <= word[0];
      event_checked      <= bus_valid;
      frame_parity       <= bus_parity;
      write_address      <= bus_ring_base;
    end else if (slot_write) write_address <= write_address + 1'b1;
  end

  // Compare the event number a word later, from the shift register and the
  // broadcast of that word, to keep the compare off the bit selection
  always_ff @(posedge clk_lane)
    if (tracking && match_word) event_match <= match_valid && tower_shift[11:0] == match_event_number;

  // Keep presence per event parity
  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      present       <= '0;
      frame_present <= 1'b0;
    end else begin
      if (tracking && present_word)
        frame_present <= lock_flag && sync_seen && event_match;
      for (int parity = 0; parity < 2; parity++)
        if (tracking && present_word && frame_parity == 1'(parity))
          present[parity] <= lock_flag && sync_seen && event_match;
        else if (mask_copy && copy_parity == 1'(parity))
          present[parity] <= 1'b0;
    end
  end

  // Write the deskew ring, read asynchronously from clk_proc
  tower_t ring [RING_WORDS];

  always_ff @(posedge clk_lane) if (slot_write) ring[write_address] <= {tower_shift, word};

  assign read_tower = ring[read_address];

  // Hold the verdict until the copy
  logic frame_ok;
  logic frame_good;

  // Register the marker and presence ahead of the verdict, as both are
  // settled by word 6
  always_ff @(posedge clk_lane) frame_ok <= sync_seen && frame_present;

  assign frame_good = frame_ok && crc_zero && !cut;
  assign mask_good  = verdict ? frame_good : good_flag;

  always_ff @(posedge clk_lane) begin
    if (rst_lane || mask_copy) good_flag <= 1'b0;
    else if (verdict) good_flag <= frame_good;
  end

  // Report frame ends
  assign locked        = lock_flag;
  assign lock_pending  = locked || (state == ACQUIRE && verdict && crc_zero && frame_count == 2'd3);
  assign frame_end     = verdict && sync_seen;
  assign frame_crc_ok  = crc_zero;
  assign frame_lsb     = event_lsb;
  assign last_lsb_next = frame_end ? event_lsb : last_lsb;
  assign word_delayed  = tower_shift[7:4];

  always_ff @(posedge clk_lane) last_lsb <= last_lsb_next;

  // Report frames to the scan
  assign scan_good = verdict && sync_seen && crc_zero;
  assign scan_bad  = (verdict && !(sync_seen && crc_zero))
                  || (state == ACQUIRE && sync_word && !marker_here);

  // Flag CRC errors of live frames only
  assign crc_error = frame_end && locked && !crc_zero && !cut && !played_last;
  assign frame_bit = bit_position;

  // Measure the offset from registers a word after the frame end, as the
  // timer's capture and compare strobes are also a word late
  logic                   offset_frame;
  logic                   offset_match;
  logic [OFFSET_BITS-1:0] offset_value;
  logic                   offset_differs;

  always_ff @(posedge clk_lane) begin
    offset_frame <= !rst_lane && frame_end && locked && event_checked && !cut && !played_last;
    offset_match <= event_match;
    offset_value <= bus_offset;
  end

  assign offset_differs = !offset_match || offset_value != stored_offset;

  // After the capture window a lane without an offset takes the one of its
  // next present frame, and a lane that drops its lock loses it again.
  // offset_missing is kept beside the offset, not decoded from it. The
  // placer puts the offset near its readers, and the decode then crossed the
  // die twice in one cycle.
  logic offset_missing;

  always_ff @(posedge clk_lane) begin
    if (rst_lane || offset_capture_start || (offset_capture && offset_frame && !offset_match)
        || (offset_follow && !locked)) begin
      measured_offset <= OFFSET_NONE;
      offset_missing  <= 1'b1;
    end else if ((offset_capture || (offset_follow && offset_missing && offset_match)) && offset_frame) begin
      measured_offset <= offset_value;
      offset_missing  <= offset_value == OFFSET_NONE;
    end
  end

  // Keep the change through a lane reset, so the host sees it after a resync.
  // The compare is registered first, a word before the flag is set.
  logic changed = 1'b0;
  logic change_seen;

  always_ff @(posedge clk_lane) begin
    change_seen <= offset_compare && offset_frame && offset_differs;
    if (offset_clear) changed <= 1'b0;
    else if (change_seen) changed <= 1'b1;
  end

  assign offset_changed = changed;

`ifndef SYNTHESIS
  // Check the zero flag against the CRC
  always_ff @(posedge clk_lane)
    if (!rst_lane && crc_zero !== (crc == '0))
      $error("lane_receiver: crc_zero %b with crc %h", crc_zero, crc);

  // Check the missing flag against the offset
  always_ff @(posedge clk_lane)
    if (!rst_lane && offset_missing !== (measured_offset == OFFSET_NONE))
      $error("lane_receiver: offset_missing %b with offset %0d", offset_missing, measured_offset);

  // Check the lock flag against the state
  always_ff @(posedge clk_lane)
    if (!rst_lane && lock_flag !== (state == LOCK))
      $error("lane_receiver: lock_flag %b in state %0d", lock_flag, state);
`endif

endmodule
