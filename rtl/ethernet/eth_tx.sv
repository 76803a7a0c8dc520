// RGMII transmit

module eth_tx
  import eth_pkg::*;
(
  input  logic                 clk_eth,
  input  logic                 rst_eth,

  // Frame request
  input  logic                 start,
  input  logic                 start_slot,
  input  logic [SLOT_BITS-1:0] start_length,
  output logic                 busy,
  output logic                 frame_sent,

  // Packet buffer read port, three cycles of latency, and one more here
  output logic [SLOT_BITS:0]   read_address,
  input  logic [7:0]           read_data,

  // ODDRX1F inputs
  output logic [3:0]           tx_data_rise,
  output logic [3:0]           tx_data_fall,
  output logic                 tx_ctl_rise,
  output logic                 tx_ctl_fall
);

  logic                 slot;
  logic [SLOT_BITS-1:0] length;
  logic [SLOT_BITS-1:0] before_last_sent;
  logic                 single_byte, has_data;
  logic [SLOT_BITS:0]   sent_left, sent_next;
  logic [SLOT_BITS:0]   data_left, data_next;
  logic [SLOT_BITS-1:0] index;
  logic [SLOT_BITS-1:0] fetch_index;
  logic                 in_frame;
  logic [31:0]          crc;
  logic [7:0]           read_byte;
  logic [31:0]          read_part;
  logic [7:0]           data_byte;
  logic [7:0]           out_byte;
  logic                 out_enable;

  // One flag per state
  logic in_idle, in_preamble, in_data, in_fcs, in_gap;

  // Registered a cycle ahead: the index is at the last count of its state,
  // the next data byte is the last one of the frame
  logic step_end, step_next, next_last_data;

  // Count down to the last byte sent and the last data byte. The borrow of
  // the decrement marks a count of zero, so no wide compare follows it.
  assign sent_next = sent_left - 1'b1;
  assign data_next = data_left - 1'b1;

  // Take the end of each state's count from the index one step before it
  // The index of the preamble, FCS and gap stays below 16. A frame sends at
  // least MIN_FRAME_BYTES, so the first data byte is never the last.
  assign step_next = in_preamble && index[3:0] == 4'd6 || in_data && sent_next[SLOT_BITS] && !sent_left[SLOT_BITS]
                  || in_fcs && index[3:0] == 4'd2 || in_gap && index[3:0] == 4'd10;

  // Read four bytes ahead of the wire
  assign read_address = {slot, fetch_index};

  // Register each byte with its part of the FCS step
  // The step is linear, so a byte's part is added to the state's own part,
  // or left out for the zeros that pad a short frame.
  always_ff @(posedge clk_eth) begin
    read_byte <= read_data;
    read_part <= crc32_byte(32'h0, read_data);
  end

  // Pad short frames with zeros
  assign data_byte = in_frame ? read_byte : 8'h00;

  always_ff @(posedge clk_eth)
    if (rst_eth) begin
      in_idle     <= 1'b1;
      in_preamble <= 1'b0;
      in_data     <= 1'b0;
      in_fcs      <= 1'b0;
      in_gap      <= 1'b0;
      busy        <= 1'b0;
      out_enable  <= 1'b0;
      out_byte    <= 8'h00;
      frame_sent  <= 1'b0;
    end else begin
      frame_sent <= 1'b0;
      step_end   <= step_next;

      if (in_idle) begin
        out_enable  <= 1'b0;
        out_byte    <= 8'h00;
        index       <= '0;
        fetch_index <= '0;
        if (start) begin
          in_idle     <= 1'b0;
          in_preamble <= 1'b1;
          busy        <= 1'b1;
          slot        <= start_slot;
          length      <= start_length;
        end
      end

      // The frame limits are taken from the held length during the
      // preamble, eight cycles before the data needs them
      if (in_preamble) begin
        out_enable <= 1'b1;
        out_byte   <= step_end ? 8'hD5 : 8'h55;
        index      <= step_end ? '0 : index + 1'b1;
        before_last_sent <= length < SLOT_BITS'(MIN_FRAME_BYTES) ? SLOT_BITS'(MIN_FRAME_BYTES - 2)
                                                                 : length - SLOT_BITS'(2);
        single_byte      <= length == SLOT_BITS'(1);
        has_data         <= length != '0;
        if (index[3:0] >= 4'd4)
          fetch_index <= fetch_index + 1'b1;
        if (step_end) begin
          in_preamble    <= 1'b0;
          in_data        <= 1'b1;
          crc            <= '1;
          in_frame       <= has_data;
          next_last_data <= single_byte;
          sent_left      <= {1'b0, before_last_sent};
          data_left      <= {1'b0, length} - (SLOT_BITS + 1)'(2);
        end
      end

      if (in_data) begin
        fetch_index    <= fetch_index + 1'b1;
        out_byte       <= data_byte;
        crc            <= crc32_byte(crc, 8'h00) ^ (in_frame ? read_part : 32'h0);
        index          <= step_end ? '0 : index + 1'b1;
        in_frame       <= in_frame && !next_last_data;
        sent_left      <= sent_next;
        data_left      <= data_next;
        next_last_data <= data_next[SLOT_BITS] && !data_left[SLOT_BITS];
        if (step_end) begin
          in_data <= 1'b0;
          in_fcs  <= 1'b1;
        end
      end

      if (in_fcs) begin
        out_byte <= ~crc[7:0];
        crc      <= {8'h00, crc[31:8]};
        index    <= step_end ? '0 : index + 1'b1;
        if (step_end) begin
          in_fcs <= 1'b0;
          in_gap <= 1'b1;
        end
      end

      if (in_gap) begin
        out_enable <= 1'b0;
        out_byte   <= 8'h00;
        index      <= index + 1'b1;
        if (step_end) begin
          in_gap     <= 1'b0;
          in_idle    <= 1'b1;
          busy       <= 1'b0;
          frame_sent <= 1'b1;
        end
      end
    end

`ifndef SYNTHESIS
  // Check the flags registered ahead against the state and index
  always_ff @(posedge clk_eth)
    if (!rst_eth) begin
      if (busy == in_idle || $countones({in_idle, in_preamble, in_data, in_fcs, in_gap}) != 1)
        $error("eth_tx: state flags not one-hot or busy flag wrong");
      if (in_preamble && step_end != (index == SLOT_BITS'(7))
          || in_data && step_end != (index == (length < SLOT_BITS'(MIN_FRAME_BYTES)
                                               ? SLOT_BITS'(MIN_FRAME_BYTES - 1) : length - 1'b1))
          || in_fcs && step_end != (index == SLOT_BITS'(3))
          || in_gap && step_end != (index == SLOT_BITS'(11)))
        $error("eth_tx: registered end of count differs from the index");
      if (in_data && next_last_data != (index == length - 1'b1))
        $error("eth_tx: registered last data byte differs from the index");
    end
`endif

  assign tx_data_rise = out_byte[3:0];
  assign tx_data_fall = out_byte[7:4];
  assign tx_ctl_rise  = out_enable;
  assign tx_ctl_fall  = out_enable;

endmodule
