// MDIO master and PHY reset

module eth_mdio #(
  parameter int         HALF_PERIOD      = 32,
  parameter int         PHY_RESET_CYCLES = 1_250_000,
  parameter int         PHY_SETUP_CYCLES = 12_500_000,
  parameter logic [4:0] PHY_ADDRESS      = 5'd0
)(
  input  logic        clk_eth,
  input  logic        rst_eth,

  // Access, one at a time
  input  logic        start,
  input  logic        write,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        done,
  output logic [15:0] read_data,
  output logic        setup_done,

  // Pins
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_drive,
  input  logic        mdio_in,
  output logic        phy_reset_n
);

  localparam int PHASE_BITS = $clog2(2 * HALF_PERIOD);
  localparam int WAIT_CYCLES = PHY_RESET_CYCLES + PHY_SETUP_CYCLES;
  localparam int RESET_BITS = $clog2(WAIT_CYCLES + 1);

  logic                  active;
  logic                  reading;
  logic [PHASE_BITS-1:0] phase;
  logic [5:0]            bit_index;
  logic [63:0]           frame;
  logic                  mdio_sync;
  logic [RESET_BITS-1:0] reset_count;
  logic                  setup_ready;
  logic [1:0]            setup_step;
  logic                  setup_frame;
  logic                  frame_end;
  logic                  frame_load;
  logic                  bit_start;
  logic                  host_pending;
  logic                  host_write;
  logic [31:0]           host_word;
  logic [31:0]           next_word;
  logic [4:0]            setup_register;
  logic [15:0]           setup_data;
  logic                  setup_wanted;

  eth_sync mdio_in_sync (
    .clk (clk_eth),
    .in  (mdio_in),
    .out (mdio_sync)
  );

  // Hold the PHY in reset after the domain reset, then give it time to
  // come up before the start-up writes
  always_ff @(posedge clk_eth)
    if (rst_eth) begin
      reset_count <= '0;
      phy_reset_n <= 1'b0;
      setup_ready <= 1'b0;
    end else begin
      if (reset_count == RESET_BITS'(PHY_RESET_CYCLES - 1))
        phy_reset_n <= 1'b1;
      if (reset_count != RESET_BITS'(WAIT_CYCLES - 1))
        reset_count <= reset_count + 1'b1;
      else
        setup_ready <= 1'b1;
    end

  // Advertise 1000BASE-T full duplex alone and restart auto-negotiation.
  // Register 4 keeps only its selector, so no 10 or 100 Mb/s ability is
  // offered, and register 0 is written last to make the PHY take both.
  always_comb
    case (setup_step)
      2'd0:    {setup_register, setup_data} = {5'd4, 16'h0001};
      2'd1:    {setup_register, setup_data} = {5'd9, 16'h0200};
      default: {setup_register, setup_data} = {5'd0, 16'h1340};
    endcase

  assign setup_done   = setup_step == 2'd3;
  assign setup_wanted = setup_ready && !setup_done;

  // Build the next frame after the preamble ahead of its load
  // The load then takes a register through one LUT. Built from the step and
  // the flags in the load cycle, the constant preamble bits were mapped onto
  // the set and reset of frame behind four LUTs.
  always_ff @(posedge clk_eth)
    next_word <= setup_wanted ? {2'b01, 2'b01, PHY_ADDRESS, setup_register, 2'b10, setup_data} : host_word;

  // Load and shift the frame from the two flags alone
  always_ff @(posedge clk_eth)
    if (frame_load)
      frame <= {32'hFFFF_FFFF, next_word};
    else if (bit_start)
      frame <= {frame[62:0], 1'b0};

  // Send one clause 22 frame, 64 bits with the preamble
  always_ff @(posedge clk_eth)
    if (rst_eth) begin
      active       <= 1'b0;
      done         <= 1'b0;
      mdc          <= 1'b0;
      mdio_out     <= 1'b1;
      mdio_drive   <= 1'b0;
      read_data    <= '0;
      setup_step   <= '0;
      host_pending <= 1'b0;
      frame_end    <= 1'b0;
      frame_load   <= 1'b0;
      bit_start    <= 1'b0;
    end else begin
      done <= 1'b0;

      // Flag the last cycle of a frame and the first of each bit a cycle ahead
      frame_end <= active && phase == PHASE_BITS'(2 * HALF_PERIOD - 2) && bit_index == 6'd63;
      bit_start <= frame_load || (active && &phase && !frame_end);

      // Start-up writes go first once the PHY is ready, and an access that
      // arrives meanwhile waits for them. A frame is chosen in one idle cycle
      // and loaded in the next, when next_word holds it.
      if (!active) begin
        mdc       <= 1'b0;
        phase     <= '0;
        bit_index <= '0;
        if (frame_load) begin
          active     <= 1'b1;
          frame_load <= 1'b0;
        end else if (setup_wanted) begin
          frame_load  <= 1'b1;
          reading     <= 1'b0;
          setup_frame <= 1'b1;
        end else if (host_pending) begin
          frame_load   <= 1'b1;
          reading      <= !host_write;
          setup_frame  <= 1'b0;
          host_pending <= 1'b0;
        end
      end else begin
        phase <= phase + 1'b1;

        // Change data while MDC is low, the PHY samples on the rising edge
        if (bit_start) begin
          mdio_out   <= frame[63];
          mdio_drive <= !(reading && bit_index >= 6'd46);
        end

        // Sample just before the rising edge, the PHY drives after the last one
        if (phase == PHASE_BITS'(HALF_PERIOD - 1) && reading && bit_index >= 6'd48)
          read_data <= {read_data[14:0], mdio_sync};

        if (phase == PHASE_BITS'(HALF_PERIOD - 1))
          mdc <= 1'b1;

        if (phase == PHASE_BITS'(2 * HALF_PERIOD - 1)) begin
          mdc       <= 1'b0;
          bit_index <= bit_index + 1'b1;
        end

        if (frame_end) begin
          active     <= 1'b0;
          mdio_drive <= 1'b0;
          mdio_out   <= 1'b1;
          if (setup_frame)
            setup_step <= setup_step + 1'b1;
          else
            done <= 1'b1;
        end
      end

      // Take an access from the handler, which waits for done
      if (start) begin
        host_pending <= 1'b1;
        host_write   <= write;
        host_word    <= {2'b01, write ? 2'b01 : 2'b10, phy_address, register_address, 2'b10,
                         write ? write_data : 16'h0000};
      end
    end

endmodule
