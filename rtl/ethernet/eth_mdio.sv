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
  logic                  host_pending;
  logic                  host_write;
  logic [4:0]            host_phy, host_register;
  logic [15:0]           host_data;
  logic [4:0]            setup_register;
  logic [15:0]           setup_data;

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

  assign setup_done = setup_step == 2'd3;

  // Shift one clause 22 frame, 64 bits with the preamble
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
    end else begin
      done <= 1'b0;

      // Flag the last cycle of a frame a cycle ahead
      frame_end <= active && phase == PHASE_BITS'(2 * HALF_PERIOD - 2) && bit_index == 6'd63;

      // Start-up writes go first once the PHY is ready, and an access that
      // arrives meanwhile waits for them
      if (!active) begin
        mdc       <= 1'b0;
        phase     <= '0;
        bit_index <= '0;
        if (setup_ready && !setup_done) begin
          active      <= 1'b1;
          reading     <= 1'b0;
          setup_frame <= 1'b1;
          frame       <= {32'hFFFF_FFFF, 2'b01, 2'b01, PHY_ADDRESS, setup_register, 2'b10, setup_data};
        end else if (host_pending) begin
          active       <= 1'b1;
          reading      <= !host_write;
          setup_frame  <= 1'b0;
          host_pending <= 1'b0;
          frame        <= {32'hFFFF_FFFF, 2'b01, host_write ? 2'b01 : 2'b10, host_phy,
                           host_register, 2'b10, host_write ? host_data : 16'h0000};
        end
      end else begin
        phase <= phase + 1'b1;

        // Change data while MDC is low, the PHY samples on the rising edge
        if (phase == '0) begin
          mdio_out   <= frame[63];
          mdio_drive <= !(reading && bit_index >= 6'd46);
          frame      <= {frame[62:0], 1'b0};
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
        host_pending  <= 1'b1;
        host_write    <= write;
        host_phy      <= phy_address;
        host_register <= register_address;
        host_data     <= write_data;
      end
    end

endmodule
