// Trigger card constants

package trigger_pkg;

  // Region and lanes
  localparam int LANES       = 32;
  localparam int TX_LANES    = 4;
  localparam int ETA_ROWS    = 16;
  localparam int PHI_COLUMNS = 18;
  localparam int SLOTS       = 9;
  localparam int CORE_ETA_FIRST = 4;
  localparam int CORE_ETA_LAST  = 11;
  localparam int CORE_PHI_FIRST = 4;
  localparam int CORE_PHI_LAST  = 13;

  // Frame layout
  localparam int FRAME_BITS   = 216;
  localparam int FRAME_WORDS  = 54;
  localparam int WORD_BITS    = 4;
  localparam int PAYLOAD_BITS = 180;
  localparam logic [7:0]  SYNC_MARKER = 8'hB4;
  localparam logic [15:0] CRC_POLY    = 16'h1021;
  localparam logic [15:0] CRC_INIT    = 16'hFFFF;

  // Tower word
  localparam int TOWER_BITS = 20;
  typedef logic [TOWER_BITS-1:0] tower_t;

  // Timing
  localparam int PROC_CYCLES_PER_EVENT = 45;
  localparam int LATENCY_LANE_WORDS    = 144;
  // Slot k is presented SLOT_LEAD[k] processing cycles before the mask cycle
  localparam int SLOT_LEAD [SLOTS] = '{37, 33, 29, 25, 20, 16, 12, 8, 4};
  localparam int COLUMN_LEAD_AFTER_MASK = 3;
  localparam int ENGINE_BUDGET = 85;

  // Network
  localparam int ACT_BITS    = 5;
  localparam int WEIGHT_BITS = 8;
  localparam int ACC_BITS    = 20;
  localparam int BIAS_BITS   = 16;
  localparam int SCORE_BITS  = 16;
  localparam int CHANNELS    = 5;
  localparam int WINDOW      = 9;
  localparam int SEEDS       = 8;
  localparam int ENGINES     = 4;
  typedef logic [ACT_BITS-1:0] act_t;

  // Jet record
  localparam int JET_BITS    = 88;
  localparam int OUTPUT_JETS = 8;
  typedef struct packed {
    logic        valid;
    logic        error;
    logic [3:0]  eta;
    logic [4:0]  phi;
    logic [15:0] score;
    logic [15:0] energy_calibrated;
    logic [12:0] energy_window;
    logic [5:0]  energy_seed;
    logic [7:0]  time_weighted;
    logic [17:0] reserved;
  } jet_t;

  typedef struct packed {
    logic input_error;
    logic no_result;
    logic bank;
    logic reserved;
  } frame_status_t;

endpackage
