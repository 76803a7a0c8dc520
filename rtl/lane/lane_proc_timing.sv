// Event timing in the processing clock

module lane_proc_timing
  import trigger_pkg::*;
  import lane_pkg::*;
(
  input  logic                   clk_proc,
  input  logic                   rst_proc,

  // lane clock registers, read at fixed phases
  input  logic                   event_toggle,
  input  logic                   epoch_toggle,
  input  logic [LANES-1:0]       mask_good,
  input  logic [EVENT_BITS-1:0]  mask_event_number,
  input  logic                   mask_live,
  input  tower_t [LANES-1:0]     read_tower,
  input  logic [LANES-1:0][1:0]  present,
  output logic [3:0]             address_ahead,

  // quasi-static setting from clk_eth
  input  logic [LANES-1:0]       lane_enable,

  output logic [5:0]             event_phase,
  output logic                   phase_locked,
  output logic                   phase_restart,
  output logic                   slot_valid,
  output logic [3:0]             slot_index,
  output tower_t [LANES-1:0]     slot_tower,
  output logic                   mask_valid,
  output logic [LANES-1:0]       lane_good,
  output logic [LANES-1:0]       lane_bad,
  output logic [EVENT_BITS-1:0]  event_number,
  output logic                   event_live,
  output logic [15:0]            sync_slip_count
);

  localparam logic [5:0] LAST_PHASE = 6'(PROC_CYCLES_PER_EVENT - 1);

  // Synchronize without reset, because a reset would make a false edge
  logic [2:0]           toggle_sync = '0;
  logic [2:0]           epoch_sync  = '0;
  logic [LANES-1:0]     enable_sync;

  always_ff @(posedge clk_proc) begin
    toggle_sync <= {toggle_sync[1:0], event_toggle};
    epoch_sync  <= {epoch_sync[1:0], epoch_toggle};
  end

  // Take lane_enable only once it reads the same in two cycles running, as
  // the lane clock does. The mask cycle samples it, and a plain synchronizer
  // there let one event take some lanes from the old and some from the new
  // value.
  lane_setting #(.WIDTH(LANES)) enable_setting (.clk(clk_proc), .d(lane_enable), .q(enable_sync));

  logic toggle_edge;
  logic epoch_edge;
  logic start;

  assign toggle_edge = toggle_sync[2] ^ toggle_sync[1];
  assign epoch_edge  = epoch_sync[2] ^ epoch_sync[1];
  assign start       = toggle_edge && (!phase_locked || epoch_edge);

  // Start the phase counter once, on the first event start after reset.
  // The edge is seen in the mask cycle, which becomes phase 0.
  logic started;

  // Flag the mask cycle a cycle ahead, because its enable reaches every mask
  // register. A start loads phase 1 and an epoch edge unlocks the counter,
  // so only a locked count from the phase before gives LAST_PHASE.
  logic mask_now;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      phase_locked <= 1'b0;
      event_phase  <= '0;
    end else if (start) begin
      phase_locked <= 1'b1;
      event_phase  <= 6'd1;
    end else if (epoch_edge) phase_locked <= 1'b0;
    else if (phase_locked) event_phase <= event_phase == LAST_PHASE ? '0 : event_phase + 1'b1;
    mask_now <= !rst_proc && phase_locked && !epoch_edge && event_phase == LAST_PHASE - 1'b1;
  end

  // Reset the builder and the engines for two cycles when the release point
  // moves under a running count. Their events in flight were scheduled on the
  // old phase and cannot finish on the new one, and two cycles cover the
  // column 0 flag that the builder registers ahead.
  logic restart_first;

  always_ff @(posedge clk_proc) begin
    restart_first <= !rst_proc && phase_locked && epoch_edge;
    phase_restart <= restart_first || (phase_locked && epoch_edge);
  end

`ifndef SYNTHESIS
  // Check the mask flag against the phase
  always_ff @(posedge clk_proc)
    if (!rst_proc && mask_now !== (phase_locked && event_phase == LAST_PHASE))
      $error("lane_proc_timing: mask_now %b at phase %0d", mask_now, event_phase);
`endif

  // Count a slip when the toggle misses the mask cycle by more than one, never move the counter
  logic        slip_armed;
  logic        level_before;
  logic [15:0] slips;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      slip_armed <= 1'b0;
      slips      <= '0;
    end else if (start || !phase_locked) slip_armed <= 1'b0;
    else if (event_phase == LAST_PHASE - 1'b1) begin
      level_before <= toggle_sync[1];
      slip_armed   <= 1'b1;
    end else if (event_phase == 1 && slip_armed && toggle_sync[1] == level_before)
      slips <= slips + 1'b1;
    sync_slip_count <= binary_to_gray(slips);
  end

  // Address slot k two cycles ahead
  logic       address_now;
  logic [3:0] address_slot;

  always_comb begin
    address_now  = 1'b0;
    address_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (event_phase == 6'(int'(LAST_PHASE) - 1 - SLOT_LEAD[slot])) begin
        address_now  = phase_locked;
        address_slot = 4'(slot);
      end
  end

  logic [3:0]            next_event;
  logic [LANES-1:0]      enable_event;
  logic                  read_parity;
  logic                  load_now;
  logic [3:0]            load_slot;

  // Drop a slot addressed on the old phase at an epoch edge, as the mask is
  always_ff @(posedge clk_proc) begin
    load_now <= !rst_proc && address_now && !epoch_edge;
    if (address_now) begin
      read_parity <= next_event[0];
      load_slot   <= address_slot;
    end
  end

  // Compute the read address one more cycle ahead, for the register copies
  // beside the lanes. The next event number is set in phase 0 and the first
  // address is computed in phase 5, so it is settled.
  logic [3:0] ahead_slot;
  logic       ahead_now;

  always_comb begin
    ahead_now  = 1'b0;
    ahead_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (event_phase == 6'(int'(LAST_PHASE) - 2 - SLOT_LEAD[slot])) begin
        ahead_now  = 1'b1;
        ahead_slot = 4'(slot);
      end
  end

  always_ff @(posedge clk_proc)
    if (ahead_now) address_ahead <= ring_base(next_event) + ahead_slot;

  // Present slot k in the seed view
  always_ff @(posedge clk_proc) begin
    slot_valid <= load_now && !epoch_edge;
    if (load_now) slot_index <= load_slot;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : seed_view
    always_ff @(posedge clk_proc)
      if (load_now) slot_tower[lane] <= enable_event[lane] && present[lane][read_parity] ? read_tower[lane] : '0;
  end

  // Present the mask
  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      mask_valid   <= 1'b0;
      lane_good    <= '0;
      lane_bad     <= '0;
      event_live   <= 1'b0;
      enable_event <= '0;
      started      <= 1'b0;
    end else begin
      // Drop a mask flagged on the old phase
      mask_valid <= mask_now && !epoch_edge;
      if (start) started <= 1'b0;
      else if (mask_now) begin
        lane_good    <= enable_event & mask_good;
        lane_bad     <= enable_event & ~mask_good;
        event_number <= mask_event_number;
        event_live   <= mask_live && started;
        next_event   <= mask_event_number[3:0] + 1'b1;
        enable_event <= enable_sync;
        started      <= 1'b1;
      end
    end
  end

endmodule
