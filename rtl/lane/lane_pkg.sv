// Lane side helpers

package lane_pkg;

  import trigger_pkg::*;

  localparam int EVENT_BITS  = 12;
  localparam int OFFSET_BITS = 6;
  localparam int RING_WORDS  = 16;
  localparam int DELAY_TAP_BITS = 7;
  localparam int SIDE_LANES  = LANES / 2;
  localparam int SIDE_BITS   = $clog2(SIDE_LANES);

  // Registers between rx_word and the receiver logic
  localparam int RX_PIPE_WORDS = 2;

  // Offset reported for a frame that carries the wrong event number
  localparam logic [OFFSET_BITS-1:0] OFFSET_NONE = '1;

  // Largest stored offset that can place a release point
  localparam logic [OFFSET_BITS-1:0] OFFSET_LAST = OFFSET_BITS'(FRAME_WORDS - 1);

  // Last word of a frame and of an event period
  localparam logic [5:0] LAST_WORD = 6'(FRAME_WORDS - 1);

  // Frame words that complete the event number and each tower slot
  localparam int EVENT_WORD = 4;
  localparam int FIRST_SLOT_WORD = 9;
  localparam int SLOT_WORD_STEP = 5;

  // Reports of one side, taken from registers in that side
  typedef struct packed {
    logic                   trigger_any;
    logic                   trigger_lsb;
    logic [SIDE_BITS-1:0]   trigger_lane;
    logic                   all_locked;
    logic                   report_even;
    logic                   report_odd;
    logic                   pending_none;
    logic [WORD_BITS-1:0]   reference_word;
    logic                   reference_ok;
    logic [OFFSET_BITS-1:0] reference_offset;
    logic                   offset_any;
  } side_report_t;

  // Timer state seen by both sides
  typedef struct packed {
    logic                 measure_mode;
    logic                 collect_load;
    logic                 collect_run;
    logic                 reference_lsb;
    logic [SIDE_BITS-1:0] reference_select;
  } side_control_t;

  // Advance the CRC by one lane word, bit 3 first
  function automatic logic [15:0] crc_word(input logic [15:0] crc, input logic [3:0] word);
    logic [15:0] next;
    next = crc;
    for (int bit_index = 3; bit_index >= 0; bit_index--)
      next = {next[14:0], 1'b0} ^ ((next[15] ^ word[bit_index]) ? CRC_POLY : 16'h0000);
    return next;
  endfunction

  // Address slot 0 of an event at nine times its number, modulo 16
  function automatic logic [3:0] ring_base(input logic [3:0] event_low);
    return {event_low[0], 3'b000} + event_low;
  endfunction

  function automatic logic [15:0] binary_to_gray(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

endpackage
