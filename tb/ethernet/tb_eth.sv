// Ethernet unit testbench

`timescale 1ps/100fs

module tb_eth;

  localparam int ETH_PERIOD_PS      = 8000;
  localparam int RX_PERIOD_PS       = 8001;
  localparam int PHY_RESET_CYCLES   = 200;
  localparam int PHY_SETUP_CYCLES   = 1000;
  localparam int MDC_HALF_PERIOD    = 4;
  localparam int BUS_TIMEOUT_CYCLES = 1000;
  localparam int SLAVE_TIMEOUT      = 200;

  // Clocks, the receive clock 125 ppm slow and out of phase
  logic clk_eth = 1'b0;
  logic eth_rxc = 1'b0;
  logic rst_eth = 1'b1;
  bit   rx_clock_stopped = 1'b0;
  int   rx_period_ps = RX_PERIOD_PS;
  bit   nibble_mode = 1'b0;

  always #(ETH_PERIOD_PS / 2) clk_eth = !clk_eth;

  // A stopped receive clock stays low, as from a PHY in reset. Its edges sit
  // half a picosecond off the clk_eth grid, because an edge of each clock in
  // one time step would leave their order to the simulator.
  initial begin
    #3100.5;
    forever begin
      eth_rxc = !rx_clock_stopped;
      #(rx_period_ps / 2);
      eth_rxc = 1'b0;
      #(rx_period_ps - rx_period_ps / 2);
    end
  end

  longint unsigned cycle = 0;
  always @(posedge clk_eth) cycle <= cycle + 1;

  // Unit under test
  logic [3:0]  rx_data_rise = '0, rx_data_fall = '0;
  logic        rx_ctl_rise = 1'b0, rx_ctl_fall = 1'b0;
  logic [3:0]  tx_data_rise, tx_data_fall;
  logic        tx_ctl_rise, tx_ctl_fall;
  logic        mdc, mdio_out, mdio_drive, mdio_in, phy_reset_n;
  logic        reg_request, reg_write, reg_done;
  logic [15:0] reg_address;
  logic [31:0] reg_write_data, reg_read_data;
  logic [2:0]  reg_status;
  logic        session_active;

  localparam logic [47:0] CARD_MAC = 48'h02_44_54_00_00_05;
  localparam logic [31:0] CARD_IP  = {8'd192, 8'd168, 8'd1, 8'd105};

  eth_control #(
    .PHY_RESET_CYCLES   (PHY_RESET_CYCLES),
    .PHY_SETUP_CYCLES   (PHY_SETUP_CYCLES),
    .MDC_HALF_PERIOD    (MDC_HALF_PERIOD),
    .BUS_TIMEOUT_CYCLES (BUS_TIMEOUT_CYCLES)
  ) dut (
    .eth_rxc        (eth_rxc),
    .rx_data_rise   (rx_data_rise),
    .rx_data_fall   (rx_data_fall),
    .rx_ctl_rise    (rx_ctl_rise),
    .rx_ctl_fall    (rx_ctl_fall),
    .clk_eth        (clk_eth),
    .rst_eth        (rst_eth),
    .tx_data_rise   (tx_data_rise),
    .tx_data_fall   (tx_data_fall),
    .tx_ctl_rise    (tx_ctl_rise),
    .tx_ctl_fall    (tx_ctl_fall),
    .mdc            (mdc),
    .mdio_out       (mdio_out),
    .mdio_drive     (mdio_drive),
    .mdio_in        (mdio_in),
    .phy_reset_n    (phy_reset_n),
    .card_mac       (CARD_MAC),
    .card_ip        (CARD_IP),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_done       (reg_done),
    .reg_read_data  (reg_read_data),
    .reg_status     (reg_status),
    .session_active (session_active)
  );

  // Output files
  string stimulus_path, tx_path, bus_path, mdio_path;
  int tx_file, bus_file, mdio_file;
  int errors = 0;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path)) stimulus_path = "stimulus.txt";
    if (!$value$plusargs("tx=%s", tx_path)) tx_path = "tx.txt";
    if (!$value$plusargs("bus=%s", bus_path)) bus_path = "bus.txt";
    if (!$value$plusargs("mdio=%s", mdio_path)) mdio_path = "mdio.txt";
    tx_file = $fopen(tx_path, "w");
    bus_file = $fopen(bus_path, "w");
    mdio_file = $fopen(mdio_path, "w");
    if (tx_file == 0 || bus_file == 0 || mdio_file == 0) begin
      $display("ERROR cannot open the output files");
      $finish;
    end
  end

  // Register bus slave with 16 registers, seen again at 0xFFF0 so a request can
  // cross 0xFFFF, a domain in reset on demand, a domain whose control unit
  // answers with a time-out, and one that never answers
  logic [31:0] small_registers [16];
  logic [31:0] processing_registers [256];
  logic [31:0] config_memory [32768];
  logic        processing_in_reset = 1'b0;
  logic        slave_active = 1'b0;
  int          slave_delay;
  logic [15:0] slave_address;
  logic        slave_write;
  logic [31:0] slave_data;
  logic [15:0] lfsr = 16'hACE1;

  initial begin
    for (int i = 0; i < 16; i++) small_registers[i] = 32'h1000_0000 + i;
    for (int i = 0; i < 256; i++) processing_registers[i] = 32'h2000_0000 + i;
    for (int i = 0; i < 32768; i++) config_memory[i] = '0;
  end

  function automatic int config_index(input logic [15:0] address);
    if (address >= 16'h1000 && address < 16'h2000) return int'(address - 16'h1000);
    if (address >= 16'h4000 && address < 16'h8000) return int'(address - 16'h4000) + 4096;
    return -1;
  endfunction

  task automatic slave_complete(input logic [2:0] status, input logic [31:0] data);
    reg_done      <= 1'b1;
    reg_status    <= status;
    reg_read_data <= data;
    $fdisplay(bus_file, "%s %04x %08x %0d", slave_write ? "W" : "R", slave_address,
              slave_write ? slave_data : (status == 3'd0 ? data : 32'h0), status);
  endtask

  always @(posedge clk_eth) begin
    reg_done <= 1'b0;
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (rst_eth) begin
      if (slave_active) $fdisplay(bus_file, "A %04x", slave_address);
      slave_active <= 1'b0;
    end else if (!slave_active) begin
      if (reg_request && !reg_done) begin
        slave_active  <= 1'b1;
        slave_address <= reg_address;
        slave_write   <= reg_write;
        slave_data    <= reg_write_data;
        if (reg_address[15:8] == 8'h02)
          slave_delay <= SLAVE_TIMEOUT;
        else if (reg_address[15:8] == 8'h03)
          slave_delay <= -1;
        else
          slave_delay <= 1 + int'(lfsr[1:0]);
      end
    end else if (!reg_request) begin
      $fdisplay(bus_file, "A %04x", slave_address);
      slave_active <= 1'b0;
    end else if (slave_delay > 1) begin
      slave_delay <= slave_delay - 1;
    end else if (slave_delay == 1) begin
      slave_active <= 1'b0;
      if (slave_address < 16'h0010 || slave_address >= 16'hFFF0) begin
        if (slave_write) small_registers[slave_address[3:0]] <= slave_data;
        slave_complete(3'd0, small_registers[slave_address[3:0]]);
      end else if (slave_address == 16'h0010) begin
        slave_complete(slave_write ? 3'd6 : 3'd0, 32'h0BAD_F00D);
      end else if (slave_address[15:8] == 8'h01) begin
        if (processing_in_reset)
          slave_complete(3'd3, 32'h0);
        else begin
          if (slave_write) processing_registers[slave_address[7:0]] <= slave_data;
          slave_complete(3'd0, processing_registers[slave_address[7:0]]);
        end
      end else if (slave_address[15:8] == 8'h02) begin
        slave_complete(3'd4, 32'h0);
      end else if (config_index(slave_address) >= 0) begin
        if (slave_write) config_memory[config_index(slave_address)] <= slave_data;
        slave_complete(3'd0, config_memory[config_index(slave_address)]);
      end else begin
        slave_complete(3'd5, 32'h0);
      end
    end
  end

  // MDIO PHY with 32 registers
  logic [15:0] phy_registers [32];
  logic        phy_drive = 1'b0, phy_out = 1'b1;
  int          phy_ones = 0, phy_bit = -1;
  logic [13:0] phy_header;
  logic [15:0] phy_shift;

  initial for (int i = 0; i < 32; i++) phy_registers[i] = 16'h7940 + 16'(i);

  assign mdio_in = mdio_drive ? mdio_out : (phy_drive ? phy_out : 1'b1);

  always @(posedge mdc) begin
    if (phy_bit < 0) begin
      // Hunt for the preamble and the start bits
      if (mdio_in) phy_ones = phy_ones + 1;
      else if (phy_ones >= 32) begin
        phy_bit = 32;
        phy_header = '0;
      end else phy_ones = 0;
    end else begin
      phy_bit = phy_bit + 1;
      if (phy_bit <= 45) phy_header = {phy_header[12:0], mdio_in};
      if (phy_bit == 46 && phy_header[13:12] == 2'b01 && phy_header[11:10] == 2'b10) begin
        phy_drive <= #100 1'b1;
        phy_out   <= #100 1'b0;
        phy_shift = phy_registers[phy_header[4:0]];
        $fdisplay(mdio_file, "read %0d %0d %04x", phy_header[9:5], phy_header[4:0], phy_shift);
      end else if (phy_bit >= 47 && phy_bit <= 62 && phy_drive) begin
        phy_out   <= #100 phy_shift[15];
        phy_shift = {phy_shift[14:0], 1'b0};
      end else if (phy_bit >= 48 && phy_header[11:10] == 2'b01) begin
        phy_shift = {phy_shift[14:0], mdio_in};
      end
      if (phy_bit == 63) begin
        if (phy_header[13:12] == 2'b01 && phy_header[11:10] == 2'b01) begin
          phy_registers[phy_header[4:0]] = phy_shift;
          $fdisplay(mdio_file, "write %0d %0d %04x", phy_header[9:5], phy_header[4:0], phy_shift);
        end
        phy_drive <= #100 1'b0;
        phy_bit = -1;
        phy_ones = 0;
      end
    end
  end

  // Capture transmitted frames, with the idle cycles before each
  int tx_frames = 0;
  int tx_gap = 1000;
  int tx_length = 0;
  logic [7:0] tx_bytes [2048];
  logic tx_in_frame = 1'b0;

  always @(posedge clk_eth) begin
    if (tx_ctl_rise != tx_ctl_fall) begin
      $display("ERROR cycle %0d: TX_ER asserted", cycle);
      errors++;
    end
    if (tx_ctl_rise) begin
      if (!tx_in_frame) tx_length = 0;
      tx_in_frame = 1'b1;
      if (tx_length < 2048) tx_bytes[tx_length] = {tx_data_fall, tx_data_rise};
      tx_length++;
    end else begin
      if (tx_in_frame) begin
        $fwrite(tx_file, "frame %0d %0d %0d ", cycle, tx_gap, tx_length);
        for (int i = 0; i < tx_length && i < 2048; i++) $fwrite(tx_file, "%02x", tx_bytes[i]);
        $fwrite(tx_file, "\n");
        $fflush(tx_file);
        tx_frames++;
        tx_gap = 0;
        tx_in_frame = 1'b0;
      end
      tx_gap++;
    end
  end

  // Flag unknown outputs once the reset is over, which only a four-state simulator can see.
  // The reduction stands in for $isunknown, which Icarus gets wrong above 64 bits.
  always @(posedge clk_eth)
    if (!rst_eth && (^{tx_data_rise, tx_data_fall, tx_ctl_rise, tx_ctl_fall, mdc, mdio_out, mdio_drive,
                       phy_reset_n, reg_request, reg_write, reg_address, reg_write_data,
                       session_active}) === 1'bx) begin
      $display("ERROR cycle %0d: unknown value on an output", cycle);
      errors++;
    end

  // Check the PHY reset pulse after every domain reset
  int phy_reset_low = 0;
  always @(posedge clk_eth)
    if (rst_eth) phy_reset_low <= 0;
    else if (!phy_reset_n) phy_reset_low <= phy_reset_low + 1;

  // Stimulus
  // With an input delay, each byte waits one or two more edges in
  // held_bytes. A delay of 2 leaves as many bytes in flight at a stop of
  // eth_rxc as the IDDRX1F and rx_byte hold in the card. The delay line moves
  // only with the bytes that the task sends, so it holds still while the
  // stimulus waits.
  int         input_delay = 0;
  logic [9:0] held_bytes [2];

  initial held_bytes = '{10'h000, 10'h000};

  // Set the receive ports from the falling edge of eth_rxc ahead of the
  // rising edge that takes them, and return after that rising edge. Verilator
  // 5.046 runs a nonblocking write in a task of an initial block as a
  // blocking one, so a write at the rising edge would reach the unit at that
  // edge there and at the next edge in Icarus.
  task automatic rx_present(input logic [9:0] ports);
    if (eth_rxc) @(negedge eth_rxc);
    {rx_data_rise, rx_data_fall, rx_ctl_rise, rx_ctl_fall} = ports;
    @(posedge eth_rxc);
  endtask

  task automatic rx_byte(input logic [7:0] value, input logic valid, input logic error);
    logic [9:0] ports;

    // Send one nibble on both edges, as a PHY at 100 or 10 Mb/s does
    if (nibble_mode) begin
      rx_present({value[3:0], value[3:0], valid, valid ^ error});
      rx_present({value[7:4], value[7:4], valid, valid ^ error});
      return;
    end

    ports = {value[3:0], value[7:4], valid, valid ^ error};
    if (input_delay > 0) begin
      ports         = held_bytes[input_delay - 1];
      held_bytes[1] = held_bytes[0];
      held_bytes[0] = {value[3:0], value[7:4], valid, valid ^ error};
    end
    rx_present(ports);
  endtask

  // A forked task may start only when the stimulus thread waits, so it takes
  // its settings from variables that the next commands leave alone.
  // Processes that wait for clk_eth act on its falling edge, where the unit
  // changes nothing. They would otherwise race the clocked blocks of the
  // unit and of this testbench at the rising edge.
  int reset_delay, reset_length;

  task automatic delayed_reset();
    repeat (reset_delay) @(negedge clk_eth);
    rst_eth = 1'b1;
    repeat (reset_length) @(negedge clk_eth);
    rst_eth = 1'b0;
  endtask

  // Reset the receive domain alone by forcing its reset, which nothing on
  // the card drives by itself. Force and release fall on a falling edge of
  // eth_rxc, so exactly the rising edges counted in between see the reset.
  int   rx_reset_delay, rx_reset_length, rx_stop_ns;
  logic rx_reset_hold = 1'b1;

  task automatic receive_reset();
    repeat (rx_reset_delay) @(posedge eth_rxc);
    @(negedge eth_rxc);
    $display("tb_eth: receive reset for %0d eth_rxc cycles at cycle %0d", rx_reset_length, cycle);
    force dut.rst_rx = rx_reset_hold;
    repeat (rx_reset_length) @(posedge eth_rxc);
    @(negedge eth_rxc);
    release dut.rst_rx;
  endtask

  // Stop eth_rxc after the given rising edges, with the receive reset held
  // from the stop when a length is given
  task automatic receive_clock_stop();
    repeat (rx_reset_delay) @(posedge eth_rxc);
    @(negedge eth_rxc);
    $display("tb_eth: eth_rxc stopped for %0d ns at cycle %0d, commit pending %b", rx_stop_ns, cycle,
             dut.receiver.commit_pending);
    if (rx_reset_length > 0) force dut.rst_rx = rx_reset_hold;
    rx_clock_stopped = 1'b1;
    #(longint'(rx_stop_ns) * 1000);
    rx_clock_stopped = 1'b0;
    if (rx_reset_length > 0) begin
      repeat (rx_reset_length) @(posedge eth_rxc);
      @(negedge eth_rxc);
      release dut.rst_rx;
    end
  endtask

  int stimulus;
  string command;
  int count, error_index, value, target, limit;
  logic [7:0] frame_byte;
  longint unsigned started;

  initial begin
    stimulus = $fopen(stimulus_path, "r");
    if (stimulus == 0) begin
      $display("ERROR cannot open %s", stimulus_path);
      $finish;
    end

    repeat (10) @(negedge clk_eth);
    rst_eth = 1'b0;

    while ($fscanf(stimulus, "%s", command) == 1) begin
      if (command == "#") begin
        void'($fgets(command, stimulus));
      end else if (command == "idle") begin
        void'($fscanf(stimulus, "%d", count));
        repeat (count) rx_byte(8'h00, 1'b0, 1'b0);
      end else if (command == "send") begin
        void'($fscanf(stimulus, "%d %d", count, error_index));
        for (int i = 0; i < count; i++) begin
          void'($fscanf(stimulus, "%h", frame_byte));
          rx_byte(frame_byte, 1'b1, i == error_index);
        end
        rx_byte(8'h00, 1'b0, 1'b0);
      end else if (command == "cut") begin
        void'($fscanf(stimulus, "%d", count));
        for (int i = 0; i < count; i++) begin
          void'($fscanf(stimulus, "%h", frame_byte));
          rx_byte(frame_byte, 1'b1, 1'b0);
        end
      end else if (command == "stop") begin
        void'($fscanf(stimulus, "%d", rx_stop_ns));
        @(negedge eth_rxc);
        $display("tb_eth: eth_rxc stopped for %0d ns at cycle %0d, the next byte comes at its first edge",
                 rx_stop_ns, cycle);
        rx_clock_stopped = 1'b1;
        #(longint'(rx_stop_ns) * 1000);
        rx_clock_stopped = 1'b0;
      end else if (command == "rx_speed") begin
        // Keep the receive clock 125 ppm slow at every rate
        void'($fscanf(stimulus, "%d", value));
        if (value != 1000 && value != 100 && value != 10) begin
          $display("ERROR link speed %0d Mb/s, 1000, 100 or 10 allowed", value);
          errors++;
          break;
        end
        @(negedge eth_rxc);
        rx_period_ps = value == 1000 ? RX_PERIOD_PS : value == 100 ? 40005 : 400050;
        nibble_mode = value != 1000;
        $display("tb_eth: link at %0d Mb/s, eth_rxc period %0d ps, at cycle %0d", value, rx_period_ps, cycle);
      end else if (command == "slow_flag") begin
        void'($fscanf(stimulus, "%d", value));
        if (dut.rx_clock_slow !== value[0]) begin
          $display("ERROR cycle %0d: slow receive clock flag %b, expected %0d", cycle, dut.rx_clock_slow, value);
          errors++;
        end
      end else if (command == "wait_until") begin
        void'($fscanf(stimulus, "%d", count));
        if (cycle > longint'(count)) begin
          $display("ERROR cycle %0d: stimulus reached cycle %0d late", cycle, count);
          errors++;
        end
        while (cycle < longint'(count)) @(negedge clk_eth);
      end else if (command == "wait_phy_setup") begin
        void'($fscanf(stimulus, "%d", limit));
        started = cycle;
        while (!(dut.phy_setup_done && !dut.management.active) && cycle - started < longint'(limit))
          @(negedge clk_eth);
        if (!dut.phy_setup_done) begin
          $display("ERROR cycle %0d: PHY start-up writes not done within %0d cycles", cycle, limit);
          errors++;
        end
      end else if (command == "input_delay") begin
        void'($fscanf(stimulus, "%d", value));
        if (value < 0 || value > 2) begin
          $display("ERROR input delay %0d, 0 to 2 allowed", value);
          errors++;
          break;
        end
        input_delay = value;
      end else if (command == "wait_tx") begin
        void'($fscanf(stimulus, "%d %d", target, limit));
        started = cycle;
        while (tx_frames < target && cycle - started < longint'(limit)) @(negedge clk_eth);
        if (tx_frames < target) begin
          $display("ERROR cycle %0d: %0d frames sent, %0d expected within %0d cycles",
                   cycle, tx_frames, target, limit);
          errors++;
        end
      end else if (command == "wait") begin
        void'($fscanf(stimulus, "%d", count));
        repeat (count) @(negedge clk_eth);
      end else if (command == "domain") begin
        void'($fscanf(stimulus, "%d", value));
        @(negedge clk_eth);
        processing_in_reset = value != 0;
      end else if (command == "reset") begin
        void'($fscanf(stimulus, "%d", count));
        @(negedge clk_eth);
        rst_eth = 1'b1;
        repeat (count) @(negedge clk_eth);
        rst_eth = 1'b0;
      end else if (command == "reset_at") begin
        void'($fscanf(stimulus, "%d %d", reset_delay, reset_length));
        fork
          delayed_reset();
        join_none
      end else if (command == "rx_reset_at") begin
        void'($fscanf(stimulus, "%d %d", rx_reset_delay, rx_reset_length));
        fork
          receive_reset();
        join_none
      end else if (command == "rx_stop_at") begin
        void'($fscanf(stimulus, "%d %d %d", rx_reset_delay, rx_stop_ns, rx_reset_length));
        fork
          receive_clock_stop();
        join_none
      end else if (command == "wait_transmit") begin
        void'($fscanf(stimulus, "%d", limit));
        started = cycle;
        while (!tx_ctl_rise && cycle - started < longint'(limit)) @(negedge clk_eth);
        if (!tx_ctl_rise) begin
          $display("ERROR cycle %0d: no transmission within %0d cycles", cycle, limit);
          errors++;
        end
      end else if (command == "phy_reset") begin
        void'($fscanf(stimulus, "%d", count));
        if (phy_reset_low != count) begin
          $display("ERROR PHY reset held for %0d cycles, expected %0d", phy_reset_low, count);
          errors++;
        end
      end else if (command == "end") begin
        break;
      end else begin
        $display("ERROR unknown stimulus command '%s'", command);
        errors++;
        break;
      end
    end

    $fdisplay(tx_file, "end %0d %0d", tx_frames, errors);
    $fclose(tx_file);
    $fclose(bus_file);
    $fclose(mdio_file);
    $display("tb_eth: %0d frames sent, %0d errors, %0d cycles", tx_frames, errors, cycle);
    $finish;
  end

endmodule
