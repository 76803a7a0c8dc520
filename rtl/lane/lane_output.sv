// Output crossing buffer and transmit framing

module lane_output
  import trigger_pkg::*;
  import lane_pkg::*;
(
  // result write port in clk_proc
  input  logic                           clk_proc,
  input  logic                           rst_proc,
  input  logic                           result_write,
  input  logic [EVENT_BITS-1:0]          result_event_number,
  input  frame_status_t                  result_status,
  input  jet_t [SEEDS-1:0]               result_jets,

  // launch in clk_lane
  input  logic                           clk_lane,
  input  logic                           rst_lane,
  input  logic                           launch_ahead,
  input  logic                           launch,
  input  logic [EVENT_BITS-1:0]          launch_event_number,
  input  logic [EVENT_BITS-1:0]          launch_frame_number,
  input  logic [TX_LANES-1:0]            launch_parity,
  input  logic                           launch_live,
  input  logic                           launch_input_error,
  input  logic                           sync_start,
  input  logic                           output_stop,
  output logic [TX_LANES-1:0][WORD_BITS-1:0] tx_word,
  output logic [15:0]                    no_result_count
);

  localparam int JET_USED_BITS = JET_BITS - 18;
  localparam int HEAD_BITS     = FRAME_BITS - 16;
  localparam logic [5:0] CRC_WORD = LAST_WORD - 6'd4;
  localparam logic [5:0] STATUS_WORD = 6'd5;

  typedef struct packed {
    logic [EVENT_BITS-1:0]                  event_number;
    logic                                   input_error;
    logic                                   no_result;
    logic                                   bank;
    logic [SEEDS-1:0][JET_USED_BITS-1:0]    jets;
  } entry_t;

  // Two entries by event parity. Each counts its writes in two-bit Gray code,
  // never reset, so a second write before the launch still reads as written.
  entry_t          entry_even, entry_odd;
  logic [1:0][1:0] written = '0;

  function automatic logic [1:0] gray_next(input logic [1:0] gray);
    return {gray[0], ~gray[1]};
  endfunction

  logic   write_accept;
  entry_t write_value;

  assign write_accept = result_write && !rst_proc;

  assign write_value.event_number = result_event_number;
  assign write_value.input_error  = result_status.input_error;
  assign write_value.no_result    = result_status.no_result;
  assign write_value.bank         = result_status.bank;

  for (genvar rank = 0; rank < SEEDS; rank++) begin : jet_fields
    assign write_value.jets[rank] = result_jets[rank][JET_BITS-1 -: JET_USED_BITS];
  end

  always_ff @(posedge clk_proc) begin
    if (write_accept && !result_event_number[0]) entry_even <= write_value;
    if (write_accept && result_event_number[0]) entry_odd <= write_value;
    if (write_accept) written[result_event_number[0]] <= gray_next(written[result_event_number[0]]);
  end

  // Read the entry directly and its write count through two flops
  logic [1:0][1:0] written_meta = '0;
  logic [1:0][1:0] written_sync = '0;
  logic [1:0][1:0] consumed     = '0;

  always_ff @(posedge clk_lane) begin
    written_meta <= written;
    written_sync <= written_meta;
  end

  logic   parity;
  entry_t selected;
  logic   accept;

  // Decide one word ahead, because the verdict fans out to the whole payload
  logic [1:0][1:0] written_seen;

  assign parity   = launch_event_number[0];
  assign selected = parity ? entry_odd : entry_even;

  always_ff @(posedge clk_lane)
    if (launch_ahead) begin
      written_seen <= written_sync;
      accept       <= launch_live && written_sync[parity] != consumed[parity]
                   && selected.event_number == launch_event_number;
    end

  // Clear the valid mark at every launch, matched or not
  always_ff @(posedge clk_lane) begin
    if (sync_start) consumed <= written_sync;
    else if (launch) consumed[parity] <= written_seen[parity];
  end

  // Assemble words 0 to 49 from the entry as it is at the launch. The verdict
  // is applied word by word on the way out, because gating the whole payload
  // at the launch puts it on every shift register of all four lanes.
  logic [TX_LANES-1:0][HEAD_BITS-1:0] head;
  logic                               frame_accept;
  logic                               frame_error;

  always_ff @(posedge clk_lane)
    if (launch) begin
      frame_accept <= accept;
      frame_error  <= launch_input_error;
    end

  // Shift the frame out, then its CRC, with the step of each word decoded a
  // word ahead. Each output lane decodes its own steps, so that no step
  // register drives the shift and CRC registers of all four lanes.
  logic [TX_LANES-1:0][HEAD_BITS-1:0]      shift;
  logic [TX_LANES-1:0][15:0]               tx_crc;
  logic [TX_LANES-1:0][WORD_BITS-1:0]      shift_word;
  logic [TX_LANES-1:0][WORD_BITS-1:0]      out_word;
  logic [5:0]                              word_next = 6'd0;
  logic                                    sending = 1'b0;

  // Run the framing through a lane reset, so that a frame in flight is
  // completed with its CRC. No launch comes during the reset, so the lanes
  // send zeros from the next launch on.
  always_ff @(posedge clk_lane) begin
    if (launch) begin
      sending      <= !output_stop;
      word_next    <= 6'd1;
    end else begin
      word_next    <= word_next + 1'b1;
      sending      <= sending && word_next != LAST_WORD;
    end
  end

  for (genvar lane = 0; lane < TX_LANES; lane++) begin : transmit
    entry_t     lane_entry;
    logic [3:0] lane_status;
    logic       shift_step   = 1'b0;
    logic       crc_step     = 1'b0;
    logic       crc_out_step = 1'b0;
    logic       status_step  = 1'b0;
    logic       payload_step = 1'b0;

    (* keep *) always_ff @(posedge clk_lane) begin
      if (launch) begin
        shift_step   <= !output_stop;
        crc_step     <= 1'b0;
        crc_out_step <= 1'b0;
        status_step  <= 1'b0;
        payload_step <= 1'b0;
      end else begin
        shift_step   <= sending && word_next < CRC_WORD;
        crc_step     <= sending && word_next >= 6'd1 && word_next < CRC_WORD;
        crc_out_step <= sending && word_next >= CRC_WORD && word_next < LAST_WORD;
        status_step  <= word_next == STATUS_WORD - 6'd1;
        payload_step <= word_next >= STATUS_WORD && word_next < CRC_WORD;
      end
    end

    assign lane_entry  = launch_parity[lane] ? entry_odd : entry_even;
    assign lane_status = {lane_entry.input_error, lane_entry.no_result, lane_entry.bank, 1'b0};
    assign head[lane]  = {SYNC_MARKER, launch_frame_number, lane_status,
                          lane_entry.jets[2 * lane], 18'd0, lane_entry.jets[2 * lane + 1], 18'd0};

    // Send the status of a no-result frame and zero jets in place of the entry
    assign shift_word[lane] = shift[lane][HEAD_BITS-1 -: WORD_BITS];
    assign out_word[lane]   = frame_accept ? shift_word[lane]
                            : status_step  ? {frame_error, 1'b1, 2'b00}
                            : payload_step ? '0 : shift_word[lane];

    always_ff @(posedge clk_lane)
      if (launch) shift[lane] <= head[lane] << WORD_BITS;
      else if (shift_step) shift[lane] <= shift[lane] << WORD_BITS;

    always_ff @(posedge clk_lane) begin
      if (launch) begin
        tx_word[lane] <= output_stop ? '0 : head[lane][HEAD_BITS-1 -: WORD_BITS];
        tx_crc[lane]  <= CRC_INIT;
      end else if (shift_step) begin
        tx_word[lane] <= out_word[lane];
        if (crc_step) tx_crc[lane] <= crc_word(tx_crc[lane], out_word[lane]);
      end else if (crc_out_step) begin
        tx_word[lane] <= tx_crc[lane][15 -: WORD_BITS];
        tx_crc[lane]  <= tx_crc[lane] << WORD_BITS;
      end else tx_word[lane] <= '0;
    end
  end

  // Count frames sent without a result
  // Start counting with the first frame that carries a result after the
  // lane reset. The frames before it belong to events that were in flight
  // while the lanes took event sync, which have no result to send.
  logic [15:0] no_results;
  logic result_seen;

  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      no_results <= '0;
      result_seen <= 1'b0;
    end else if (launch && !output_stop) begin
      if (accept) result_seen <= 1'b1;
      else if (result_seen) no_results <= no_results + 1'b1;
    end
    no_result_count <= binary_to_gray(no_results);
  end

endmodule
