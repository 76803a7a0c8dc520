// Control register map

package control_pkg;

  localparam logic [31:0] FIRMWARE_VERSION = 32'h0001_0000;

  // Card
  localparam logic [15:0] REG_FIRMWARE_VERSION = 16'h0000;
  localparam logic [15:0] REG_GEO_ADDRESS      = 16'h0001;
  localparam logic [15:0] REG_CARD_STATUS      = 16'h0002;
  localparam logic [15:0] REG_CARD_FLAGS       = 16'h0003;
  localparam logic [15:0] REG_CARD_COMMAND     = 16'h0004;
  localparam logic [15:0] REG_CARD_MAC_HIGH    = 16'h0005;
  localparam logic [15:0] REG_CARD_MAC_LOW     = 16'h0006;
  localparam logic [15:0] REG_CARD_IP          = 16'h0007;

  // Settings
  localparam logic [15:0] REG_LANE_ENABLE      = 16'h0010;
  localparam logic [15:0] REG_EDGE_ROWS        = 16'h0011;
  localparam logic [15:0] REG_SEED_THRESHOLD   = 16'h0012;
  localparam logic [15:0] REG_OFFSETS_VALID    = 16'h0013;
  localparam logic [15:0] REG_OUTPUT_STOP      = 16'h0014;
  localparam logic [15:0] REG_DELAY_TAP        = 16'h0015;
  localparam logic [15:0] REG_IO_LATENCY       = 16'h0016;

  // Lane words of the receive and transmit I/O cells together: two of the
  // receive gearing, two of the transmit gearing and the transmit register
  localparam logic [3:0] IO_LATENCY_DEFAULT = 4'd5;
  localparam int IO_LATENCY_LAST = 12;

  // Offset of a lane that has none
  localparam logic [5:0] NO_OFFSET = 6'd63;

  // Window answer time-out, inside the Ethernet unit's 65,536 cycles
  localparam logic [15:0] WINDOW_TIMEOUT = 16'd60000;
  localparam logic [15:0] REG_LANE_OFFSET      = 16'h0020;

  // Weight banks
  localparam logic [15:0] REG_BANK_STATUS      = 16'h0040;
  localparam logic [15:0] REG_BANK_VERIFY      = 16'h0041;
  localparam logic [15:0] REG_BANK_SWAP        = 16'h0042;
  localparam logic [15:0] REG_BANK_CRC         = 16'h0043;
  localparam logic [15:0] REG_BANK_REFUSAL     = 16'h0044;
  localparam logic [15:0] REG_BANK_RESTART     = 16'h0045;

  // Lane side status
  localparam logic [15:0] REG_LANE_LOCKED      = 16'h0080;
  localparam logic [15:0] REG_OFFSET_CHANGED   = 16'h0081;
  localparam logic [15:0] REG_LANE_STATUS      = 16'h0082;
  localparam logic [15:0] REG_NO_RESULT_COUNT  = 16'h0083;
  localparam logic [15:0] REG_MEASURED_OFFSET  = 16'h00A0;
  localparam logic [15:0] REG_CRC_ERROR_COUNT  = 16'h00C0;

  // Processing status
  localparam logic [15:0] REG_SYNC_SLIP_COUNT  = 16'h0100;
  localparam logic [15:0] REG_SCORE_ERRORS     = 16'h0101;

  // Command bits
  localparam int COMMAND_RESET_LANE     = 0;
  localparam int COMMAND_RESET_PROC     = 1;
  localparam int COMMAND_MEASURE        = 2;
  localparam int COMMAND_SCAN           = 3;
  localparam int COMMAND_CLEAR_CHANGED  = 4;
  localparam int COMMAND_SNAPSHOT       = 5;

  // Configuration write space
  localparam logic [15:0] CFG_BUILDER_FIRST = 16'h1000;
  localparam logic [15:0] CFG_BUILDER_LAST  = 16'h1FFF;
  localparam logic [15:0] CFG_ENGINE_FIRST  = 16'h4000;
  localparam logic [15:0] CFG_ENGINE_LAST   = 16'h7FFF;

  // Register bus status
  localparam logic [2:0] STATUS_DONE      = 3'd0;
  localparam logic [2:0] STATUS_IN_RESET  = 3'd3;
  localparam logic [2:0] STATUS_NO_ANSWER = 3'd4;
  localparam logic [2:0] STATUS_UNKNOWN   = 3'd5;
  localparam logic [2:0] STATUS_REFUSED   = 3'd6;

  // Refusal reasons, the bank ones numbered as in the control protocol
  localparam logic [2:0] REFUSAL_BANK_BUSY    = 3'd5;
  localparam logic [2:0] REFUSAL_NOT_VERIFIED = 3'd6;
  localparam logic [2:0] REFUSAL_CRC_MISMATCH = 3'd7;
  localparam logic [2:0] REFUSAL_OUTPUT_LIVE  = 3'd1;
  localparam logic [2:0] REFUSAL_OUT_OF_RANGE = 3'd2;

  // Largest offset that a lane can measure
  localparam int OFFSET_LAST = 53;

  // Idle bank states
  typedef enum logic [2:0] {
    BANK_EMPTY    = 3'd0,
    BANK_LOADING  = 3'd1,
    BANK_VERIFIED = 3'd2,
    BANK_PENDING  = 3'd3,
    BANK_DRAINING = 3'd4
  } bank_state_t;

  // Advance a CRC-32 (IEEE, reflected) by one little-endian word, bit by bit
  function automatic logic [31:0] crc32_serial(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] next;
    next = crc;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      next = (next >> 1) ^ ((next[0] ^ word[bit_index]) ? 32'hEDB88320 : 32'h0);
    return next;
  endfunction

  // Build the XOR mask of each output bit from the serial step
  // A word as wide as the CRC enters where the state does, so the step is a
  // function of crc ^ word alone and one mask per output bit covers both.
  typedef logic [31:0][31:0] crc32_masks_t;

  function automatic crc32_masks_t crc32_word_masks();
    crc32_masks_t masks;
    logic [31:0] column;
    masks = '0;
    for (int input_bit = 0; input_bit < 32; input_bit++) begin
      column = crc32_serial(32'd1 << input_bit, 32'd0);
      for (int output_bit = 0; output_bit < 32; output_bit++)
        masks[output_bit][input_bit] = column[output_bit];
    end
    return masks;
  endfunction

  localparam crc32_masks_t CRC32_WORD_MASKS = crc32_word_masks();

  // Advance a CRC-32 by one word as one flat XOR per output bit
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] next;
    for (int output_bit = 0; output_bit < 32; output_bit++)
      next[output_bit] = ^((crc ^ word) & CRC32_WORD_MASKS[output_bit]);
    return next;
  endfunction

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    // Each bit is the XOR of the gray bits from it upwards, written as one
    // reduction per bit so that synthesis builds a tree, not a chain
    for (int bit_index = 0; bit_index < 16; bit_index++)
      binary[bit_index] = ^(gray >> bit_index);
    return binary;
  endfunction

endpackage
