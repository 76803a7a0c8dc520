// RGMII receive

module eth_rx
  import eth_pkg::*;
(
  input  logic                    eth_rxc,
  input  logic                    rst_rx,
  input  logic [3:0]              rx_data_rise,
  input  logic [3:0]              rx_data_fall,
  input  logic                    rx_ctl_rise,
  input  logic                    rx_ctl_fall,

  // Clock stop monitor in clk_eth
  output logic                    clock_toggle,
  input  logic                    clock_stopped,
  input  logic                    clock_slow,

  // Packet buffer write port
  output logic                    buffer_write,
  output logic [SLOT_BITS+1:0]    buffer_address,
  output logic [7:0]              buffer_data,

  // Slot queue, gray pointers and frame lengths
  output logic [2:0]              commit_gray,
  input  logic [2:0]              release_gray,
  output logic [RX_SLOTS-1:0][SLOT_BITS-1:0] frame_length,

  // Counter events, one toggle each
  output logic                    toggle_fcs,
  output logic                    toggle_length,
  output logic                    toggle_code,
  output logic                    toggle_overflow
);

  typedef enum logic [2:0] {WAIT_IDLE, IDLE, PREAMBLE, DATA, FRAME_END, DISCARD, HUNT} rx_state_t;

  // In the card the IDDRX1F and rx_byte still hold three bytes from before
  // a stop when eth_rxc returns. The stop is taken at the second edge, then
  // the last old byte and the first new one are skipped, so the receiver
  // looks for a preamble from the second byte of the next frame.
  localparam int STOP_SKIP_BYTES = 2;

  rx_state_t           state;
  logic [7:0]          rx_byte;
  logic                rx_valid;
  logic                rx_error;
  logic [SLOT_BITS:0]  index;
  logic [31:0]         crc;
  logic                crc_good;
  logic                long_enough;
  logic [2:0]          commit_count;
  logic [2:0]          commit_pointer = '0;
  logic                commit_pending = 1'b0;
  logic [3:0]          toggles = '0;
  logic [2:0]          release_sync;
  logic [2:0]          used;
  logic                full;
  logic                rxc_toggle = 1'b0;
  logic                stop_taken = 1'b0;
  logic                frame_cut;
  logic [1:0]          skip;
  logic                refused;
  (* async_reg = "true" *) logic stop_flag = 1'b0;

  // Start stop_seen set, because an ECP5 flop with an asynchronous set
  // cannot start clear. The stop that it reports falls into rst_rx.
  (* async_reg = "true" *) logic stop_seen = 1'b1;

  // Assemble the byte of both edges
  always_ff @(posedge eth_rxc) begin
    rx_byte  <= {rx_data_fall, rx_data_rise};
    rx_valid <= rx_ctl_rise;
    rx_error <= rx_ctl_rise ^ rx_ctl_fall;
  end

  // Toggle for the stop monitor
  always_ff @(posedge eth_rxc)
    rxc_toggle <= !rxc_toggle;

  assign clock_toggle = rxc_toggle;

  // Catch a stop of eth_rxc
  // The first flop is set while clk_eth sees no edge, so the flag is waiting
  // when the clock returns. The frame is cut once, on the rising flag.
  always_ff @(posedge eth_rxc or posedge clock_stopped)
    if (clock_stopped)
      stop_seen <= 1'b1;
    else
      stop_seen <= 1'b0;

  always_ff @(posedge eth_rxc) begin
    stop_flag  <= stop_seen;
    stop_taken <= stop_flag;
  end

  assign frame_cut = stop_flag && !stop_taken;

  // Refuse every frame while clk_eth sees eth_rxc at 25 or 2.5 MHz, because
  // the bytes of a 100 or 10 Mb/s link are assembled wrongly
  eth_sync slow_sync (
    .clk (eth_rxc),
    .in  (clock_slow),
    .out (refused)
  );

  // Bring the release pointer over
  eth_sync #(.WIDTH(3)) release_sync_bits (
    .clk (eth_rxc),
    .in  (release_gray),
    .out (release_sync)
  );

  // The slot pointer and the counter toggles have no reset, so the pointers
  // of both sides stay consistent across a receive reset.
  assign commit_count = binary3(commit_pointer);
  assign commit_gray  = commit_pointer;
  assign {toggle_overflow, toggle_code, toggle_length, toggle_fcs} = toggles;

  assign used = commit_count - binary3(release_sync);
  assign full = used == 3'(RX_SLOTS);

  always_ff @(posedge eth_rxc) begin
    crc_good    <= crc == CRC_RESIDUE;
    long_enough <= index >= (SLOT_BITS + 1)'(MIN_FRAME_BYTES + 4);
  end

  // Publish a frame one cycle after its length
  // The reset clears a pending commit at once, also while eth_rxc is stopped,
  // so a frame judged before a receive reset never appears after it.
  always_ff @(posedge eth_rxc or posedge rst_rx)
    if (rst_rx)
      commit_pending <= 1'b0;
    else
      commit_pending <= state == FRAME_END && long_enough && crc_good && !frame_cut && !refused;

  always_ff @(posedge eth_rxc)
    if (commit_pending)
      commit_pointer <= gray3(commit_count + 3'd1);

  // Frame state
  always_ff @(posedge eth_rxc)
    if (rst_rx) begin
      state        <= WAIT_IDLE;
      index        <= '0;
      crc          <= '1;
      buffer_write <= 1'b0;
    end else if (frame_cut) begin
      state        <= HUNT;
      skip         <= 2'(STOP_SKIP_BYTES - 1);
      buffer_write <= 1'b0;
    end else if (refused) begin
      state        <= WAIT_IDLE;
      buffer_write <= 1'b0;
    end else begin
      buffer_write <= 1'b0;

      case (state)
        // Skip the last byte from before the stop and the first after it
        HUNT:
          if (skip == '0)
            state <= WAIT_IDLE;
          else
            skip <= skip - 1'b1;

        // Join a frame whose preamble is on the line as the reset or the
        // skip after a stop ends, and skip any other frame to its end without
        // counting it. A 0x55 later in a cut frame is data, so it must not
        // start a preamble.
        WAIT_IDLE:
          if (!rx_valid)
            state <= IDLE;
          else if (!rx_error && rx_byte == 8'h55)
            state <= PREAMBLE;
          else
            state <= DISCARD;

        IDLE, PREAMBLE:
          if (!rx_valid) begin
            state <= IDLE;
          end else if (rx_error || (rx_byte != 8'h55 && rx_byte != 8'hD5)) begin
            state      <= DISCARD;
            toggles[2] <= !toggles[2];
          end else if (rx_byte == 8'h55) begin
            state <= PREAMBLE;
          end else if (full) begin
            state      <= DISCARD;
            toggles[3] <= !toggles[3];
          end else begin
            state <= DATA;
            index <= '0;
            crc   <= '1;
          end

        DATA:
          if (!rx_valid) begin
            state <= FRAME_END;
          end else if (rx_error) begin
            state      <= DISCARD;
            toggles[2] <= !toggles[2];
          end else if (index[SLOT_BITS]) begin
            state      <= DISCARD;
            toggles[1] <= !toggles[1];
          end else begin
            buffer_write   <= 1'b1;
            buffer_address <= {commit_count[1:0], index[SLOT_BITS-1:0]};
            buffer_data    <= rx_byte;
            index          <= index + 1'b1;
            crc            <= crc32_byte(crc, rx_byte);
          end

        // Judge the frame one cycle after its end, from registered checks
        FRAME_END: begin
          state <= IDLE;
          if (!long_enough)
            toggles[1] <= !toggles[1];
          else if (!crc_good)
            toggles[0] <= !toggles[0];
          else
            frame_length[commit_count[1:0]] <= index[SLOT_BITS-1:0] - SLOT_BITS'(4);
        end

        default:
          if (!rx_valid)
            state <= IDLE;
      endcase
    end

endmodule
