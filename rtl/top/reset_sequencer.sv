// Clock and reset sequencer

module reset_sequencer #(
  parameter int PLL_RESET_CYCLES  = 16,
  parameter int PIN_IDLE_CYCLES   = 8,
  parameter int LANE_LEAD_CYCLES  = 64,
  parameter int SOFT_RESET_CYCLES = 64,
  parameter int LOCK_WAIT_CYCLES  = 64
)(
  input  logic       clk_eth,
  input  logic       rst_eth,
  input  logic       clk40_alive,
  input  logic       lane_locked,
  input  logic       proc_locked,
  input  logic       divider_ready,
  input  logic       attempt_toggle,
  input  logic       reset_lane_command,
  input  logic       reset_proc_command,
  output logic       pll_reset = 1'b1,
  output logic       divider_hold,
  output logic       lane_reset_request,
  output logic       proc_reset_request,
  output logic       lock_lost_event,
  output logic [2:0] state_code,

  // Clock status in clk_eth for the registers
  output logic       lane_locked_eth,
  output logic       proc_locked_eth,
  output logic       divider_ready_eth,
  output logic [3:0] divider_attempts
);

  // Bring the PLL locks and the divider check into clk_eth
  logic attempt_toggle_eth;

  signal_sync #(.WIDTH(4)) status_sync (
    .clk (clk_eth),
    .in  ({lane_locked, proc_locked, divider_ready, attempt_toggle}),
    .out ({lane_locked_eth, proc_locked_eth, divider_ready_eth, attempt_toggle_eth})
  );

  typedef enum logic [2:0] {
    WAIT_CLOCK    = 3'd0,
    WAIT_LOCK     = 3'd1,
    WAIT_DIVIDERS = 3'd2,
    RELEASE_LANE  = 3'd3,
    RUNNING       = 3'd4
  } state_t;

  state_t state;
  logic [6:0] count;
  logic [6:0] lane_soft_count;
  logic [6:0] proc_soft_count;
  logic lane_soft_active, proc_soft_active;
  logic pll_hold, lane_hold, proc_hold;
  logic [3:0] pin_wait = '0;
  logic lock_dropped;

  assign state_code = state;

  // Start again from the clock whenever the crossing clock or a lock goes
  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      state <= WAIT_CLOCK;
      count <= '0;
      pll_hold <= 1'b1;
      divider_hold <= 1'b1;
      lane_hold <= 1'b1;
      proc_hold <= 1'b1;
      lock_dropped <= 1'b0;
    end else begin
      lock_dropped <= 1'b0;
      count <= count + 1'b1;
      if (state != WAIT_CLOCK && !clk40_alive) begin
        state <= WAIT_CLOCK;
        count <= '0;
        pll_hold <= 1'b1;
        divider_hold <= 1'b1;
        lane_hold <= 1'b1;
        proc_hold <= 1'b1;
      end else if (state > WAIT_LOCK && !(lane_locked_eth && proc_locked_eth)) begin
        state <= WAIT_CLOCK;
        count <= '0;
        pll_hold <= 1'b1;
        divider_hold <= 1'b1;
        lane_hold <= 1'b1;
        proc_hold <= 1'b1;
        lock_dropped <= 1'b1;
      end else
        case (state)
          WAIT_CLOCK:
            if (!clk40_alive || !pll_reset)
              count <= '0;
            else if (count == 7'(PLL_RESET_CYCLES - 1)) begin
              state <= WAIT_LOCK;
              pll_hold <= 1'b0;
              pll_reset <= 1'b0;
            end
          WAIT_LOCK:
            if (lane_locked_eth && proc_locked_eth) begin
              state <= WAIT_DIVIDERS;
              divider_hold <= 1'b0;
            end
          WAIT_DIVIDERS:
            if (divider_ready_eth) begin
              state <= RELEASE_LANE;
              count <= '0;
              lane_hold <= 1'b0;
            end
          RELEASE_LANE:
            if (count == 7'(LANE_LEAD_CYCLES - 1)) begin
              state <= RUNNING;
              proc_hold <= 1'b0;
            end
          default:
            count <= count;
        endcase
    end

    // Reset the PLLs once the HyperRAM pins are idle
    // The PLL reset stops clk_proc at once, and the processing reset that
    // comes with pll_hold needs a few running clk_proc cycles to end a
    // HyperRAM burst at a word boundary. The wait also runs during rst_eth.
    if (pll_hold && !pll_reset) begin
      pin_wait <= pin_wait + 1'b1;
      if (pin_wait == 4'(PIN_IDLE_CYCLES - 1))
        pll_reset <= 1'b1;
    end else
      pin_wait <= '0;
  end

  // Reset one domain alone while running
  // The active flags are the counts' non-zero test taken a cycle ahead, so
  // the requests are one LUT from registers.
  always_ff @(posedge clk_eth)
    if (rst_eth || state != RUNNING) begin
      lane_soft_count <= '0;
      proc_soft_count <= '0;
      lane_soft_active <= 1'b0;
      proc_soft_active <= 1'b0;
    end else begin
      if (reset_lane_command)
        lane_soft_count <= 7'(SOFT_RESET_CYCLES);
      else if (lane_soft_count != '0)
        lane_soft_count <= lane_soft_count - 1'b1;
      if (reset_proc_command)
        proc_soft_count <= 7'(SOFT_RESET_CYCLES);
      else if (proc_soft_count != '0)
        proc_soft_count <= proc_soft_count - 1'b1;
      lane_soft_active <= reset_lane_command || lane_soft_count[6:1] != '0;
      proc_soft_active <= reset_proc_command || proc_soft_count[6:1] != '0;
    end

  assign lane_reset_request = lane_hold || lane_soft_active;
  assign proc_reset_request = proc_hold || proc_soft_active;

`ifndef SYNTHESIS
  // Check the active flags against the counts
  always_ff @(posedge clk_eth)
    if (lane_soft_active != (lane_soft_count != '0) || proc_soft_active != (proc_soft_count != '0))
      $error("reset_sequencer: soft reset flag differs from its count");
`endif

  // Report a lock loss only if clk40 stays present afterwards
  // A stopped clk40 drops the PLL locks about 30 clk_eth cycles before the
  // monitor declares it lost, so the flag waits out that window.
  logic [6:0] lock_wait;

  always_ff @(posedge clk_eth)
    if (rst_eth) begin
      lock_wait <= '0;
      lock_lost_event <= 1'b0;
    end else begin
      lock_lost_event <= 1'b0;
      if (!clk40_alive)
        lock_wait <= '0;
      else if (lock_dropped)
        lock_wait <= 7'(LOCK_WAIT_CYCLES);
      else if (lock_wait == 7'd1) begin
        lock_wait <= '0;
        lock_lost_event <= 1'b1;
      end else if (lock_wait != '0)
        lock_wait <= lock_wait - 1'b1;
    end

  // Count divider release attempts from their toggle
  logic attempt_toggle_last;

  always_ff @(posedge clk_eth)
    if (rst_eth || divider_hold) begin
      attempt_toggle_last <= attempt_toggle_eth;
      divider_attempts <= '0;
    end else begin
      attempt_toggle_last <= attempt_toggle_eth;
      if (attempt_toggle_eth != attempt_toggle_last && divider_attempts != '1)
        divider_attempts <= divider_attempts + 1'b1;
    end

endmodule
