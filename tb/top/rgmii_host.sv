// RGMII host of the top-level testbench

`timescale 1ps/1ps

// The host serves tb_top, or tb_fallback when TB_FALLBACK is defined
`ifdef TB_FALLBACK
`define TB_SCOPE tb_fallback
`else
`define TB_SCOPE tb_top
`endif

module rgmii_host (
  input  wire       eth_rxc,
  output logic [3:0] eth_rxd = '0,
  output logic      eth_rx_ctl = 1'b0,
  input  wire       eth_txc,
  input  wire [3:0] eth_txd,
  input  wire       eth_tx_ctl
);

  import tb_top_pkg::*;

  localparam int MAX_FRAME_BYTES = 2100;
  localparam int GAP_CYCLES = 12;

  int    errors = 0;
  bit    osc_stopped = 1'b0;
  bit    script_done = 1'b0;
  int    frames_received = 0;
  int    log_handle = 0;
  string script_path = "";

  // Forced values live here, because a force cannot take an automatic
  // variable in Icarus.
  logic  rx_reset_hold = 1'b1;
  logic  rxc_stop_hold = 1'b0;

  // receive clock edges and the end of the last disturbance
  longint rxc_rises = 0;
  longint disturbance_end_rises = -1;
  int     cut_after_bytes = -1;

  always @(posedge eth_rxc) rxc_rises++;

  task automatic report_error(string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  task automatic log_line(string text);
    if (log_handle != 0) begin
      $fdisplay(log_handle, "%s", text);
      $fflush(log_handle);
    end
  endtask

  // capture the transmit pins on both edges of eth_txc
  logic [7:0] tx_bytes[MAX_FRAME_BYTES];
  int         tx_length = 0;
  bit         tx_active = 1'b0;
  bit         tx_error = 1'b0;
  logic [3:0] tx_low;
  logic       tx_enable;

  always @(posedge eth_txc) begin
    tx_low = eth_txd;
    tx_enable = eth_tx_ctl;
  end

  always @(negedge eth_txc) begin
    if (tx_enable === 1'b1) begin
      if (!tx_active) begin
        tx_active = 1'b1;
        tx_length = 0;
        tx_error = 1'b0;
      end
      if (eth_tx_ctl !== 1'b1) tx_error = 1'b1;
      if (tx_length < MAX_FRAME_BYTES) tx_bytes[tx_length] = {eth_txd, tx_low};
      tx_length++;
    end else if (tx_active) begin
      string text;
      text = "";
      tx_active = 1'b0;
      for (int index = 0; index < tx_length && index < MAX_FRAME_BYTES; index++)
        text = {text, $sformatf("%02x", tx_bytes[index])};
      log_line($sformatf("frame %0d %0d %s", $time, tx_error, text));
      frames_received++;
    end
  end

  // Link speed. At 100 and 10 Mb/s eth_rxc runs at 25 and 2.5 MHz and each
  // clock carries one nibble, the same on both edges.
  longint rxc_period_ps = 0;
  bit     nibble_mode = 1'b0;

  task automatic drive_nibble(logic [3:0] value, bit valid);
    @(negedge eth_rxc);
    #2000;
    eth_rxd = value;
    eth_rx_ctl = valid;
  endtask

  // Drive one byte on both edges, each nibble a quarter period before the
  // edge that samples it, as a PHY with its clock delay does. The low
  // nibble goes with the rising edge.
  task automatic drive_byte(logic [7:0] value, bit valid);
    if (nibble_mode) begin
      drive_nibble(value[3:0], valid);
      drive_nibble(value[7:4], valid);
      return;
    end
    @(negedge eth_rxc);
    #2000;
    eth_rxd = value[3:0];
    eth_rx_ctl = valid;
    @(posedge eth_rxc);
    #2000;
    eth_rxd = value[7:4];
    eth_rx_ctl = valid;
  endtask

  // Drive one byte with RX_ER, which RGMII signals as RX_CTL high at the
  // rising edge and low at the falling one
  task automatic drive_error_byte(logic [7:0] value);
    @(negedge eth_rxc);
    #2000;
    eth_rxd = value[3:0];
    eth_rx_ctl = 1'b1;
    @(posedge eth_rxc);
    #2000;
    eth_rxd = value[7:4];
    eth_rx_ctl = 1'b0;
  endtask

  // byte of the next frame sent with RX_ER, or none
  int error_at_byte = -1;

  // Drive the first byte of a frame so that the next rising edge of eth_rxc
  // samples it. With the clock low (or stopped) the low nibble goes out at
  // once, otherwise a quarter period after the falling edge as usual.
  task automatic drive_first_byte(logic [7:0] value);
    if (eth_rxc === 1'b1) begin
      @(negedge eth_rxc);
      #2000;
    end
    eth_rxd = value[3:0];
    eth_rx_ctl = 1'b1;
    @(posedge eth_rxc);
    #2000;
    eth_rxd = value[7:4];
  endtask

  // With first set, the first byte is sampled at the next rising edge of
  // eth_rxc. A frame cut by a disturbance stops after cut_after_bytes.
  task automatic send_frame(string label, string text, bit first);
    int digit_high;
    int digit_low;
    if (text.len() % 2 != 0 || text.len() == 0) begin
      report_error($sformatf("frame %s has %0d hexadecimal digits", label, text.len()));
      return;
    end
    log_line($sformatf("sent %0d %s", $time, label));
    for (int position = 0; position < text.len(); position += 2) begin
      digit_high = hex_digit(text[position]);
      digit_low = hex_digit(text[position + 1]);
      if (digit_high < 0 || digit_low < 0) begin
        report_error($sformatf("frame %s is not hexadecimal at digit %0d", label, position));
        break;
      end
      if (cut_after_bytes == position / 2) begin
        log_line($sformatf("cut %0d %s %0d", $time, label, position / 2));
        return;
      end
      if (first && position == 0) begin
        drive_first_byte({digit_high[3:0], digit_low[3:0]});
        log_line($sformatf("first %0d %s", $time, label));
        if (disturbance_end_rises >= 0 && rxc_rises != disturbance_end_rises + 1)
          report_error($sformatf("frame %s started in eth_rxc cycle %0d after the disturbance ended, not in cycle 1",
                                 label, rxc_rises - disturbance_end_rises));
      end else if (error_at_byte == position / 2)
        drive_error_byte({digit_high[3:0], digit_low[3:0]});
      else
        drive_byte({digit_high[3:0], digit_low[3:0]}, 1'b1);
    end
    repeat (GAP_CYCLES) drive_byte(8'h00, 1'b0);
  endtask

  // Hold the receive domain in reset by itself, as nothing on the card can
  task automatic receive_reset(int cycles);
    @(posedge eth_rxc);
    log_line($sformatf("rx_reset %0d %0d", $time, cycles));
    $display("rgmii_host: receive domain reset for %0d eth_rxc cycles at %0d ns", cycles, $time / 1000);
    rx_reset_hold = 1'b1;
    force `TB_SCOPE.dut.ethernet.rst_rx = rx_reset_hold;
    repeat (cycles) @(posedge eth_rxc);
    #1000;
    release `TB_SCOPE.dut.ethernet.rst_rx;
    disturbance_end_rises = rxc_rises;
    log_line($sformatf("rx_reset_end %0d", $time));
  endtask

  // Stop eth_rxc low after a falling edge, as a PHY that loses its link or
  // goes into reset does. The released clock stays low until its generator
  // next drives it, so no edge is cut short.
  task automatic receive_stop(longint length_ns);
    @(negedge eth_rxc);
    log_line($sformatf("rx_stop %0d %0d", $time, length_ns));
    $display("rgmii_host: eth_rxc stopped for %0d ns at %0d ns", length_ns, $time / 1000);
    force `TB_SCOPE.eth_rxc = rxc_stop_hold;
    eth_rxd = 4'h0;
    eth_rx_ctl = 1'b0;
    #(length_ns * 1000);
    release `TB_SCOPE.eth_rxc;
    disturbance_end_rises = rxc_rises;
    log_line($sformatf("rx_start %0d", $time));
  endtask

  task automatic disturb(string kind, longint length);
    if (kind == "reset") receive_reset(int'(length));
    else if (kind == "stop") receive_stop(length);
    else report_error($sformatf("unknown receive disturbance %s", kind));
  endtask

  // Send a frame and cut it after the given bytes with a disturbance. The
  // PHY drops the rest of the frame, so the line goes idle only once the
  // reset has started.
  task automatic send_cut(string label, string text, int bytes, string kind, longint length);
    cut_after_bytes = bytes;
    send_frame(label, text, 1'b0);
    cut_after_bytes = -1;
    if (kind == "reset")
      fork
        receive_reset(int'(length));
        begin
          @(posedge eth_rxc);
          @(negedge eth_rxc);
          #2000;
          eth_rxd = 4'h0;
          eth_rx_ctl = 1'b0;
        end
      join
    else
      disturb(kind, length);
  endtask

  // Disturb the receive side while the card sends its next frame
  task automatic disturb_in_reply(int bytes, string kind, longint length);
    wait (tx_active);
    log_line($sformatf("reply_start %0d", $time));
    repeat (bytes) @(posedge eth_txc);
    if (!tx_active)
      report_error($sformatf("the reply ended within %0d bytes, before the receive disturbance", bytes));
    disturb(kind, length);
  endtask

  // The script goes on while the oscillator is stopped
  longint stop_length_ps;

  task automatic stop_oscillator();
    log_line($sformatf("osc_stop %0d %0d", $time, stop_length_ps));
    $display("rgmii_host: osc125 stopped for %0d ns at %0d ns", stop_length_ps / 1000, $time / 1000);
    osc_stopped = 1'b1;
    #(stop_length_ps);
    osc_stopped = 1'b0;
    log_line($sformatf("osc_start %0d", $time));
  endtask

  // log every edge of the reload drive for the reply check
  always @(`TB_SCOPE.programn_drive)
    log_line($sformatf("programn %0d %b", $time, `TB_SCOPE.programn_drive));

  task automatic set_speed(int megabits);
    if (megabits != 1000 && megabits != 100 && megabits != 10) begin
      report_error($sformatf("link speed %0d Mb/s, 1000, 100 or 10 allowed", megabits));
      return;
    end
    @(negedge eth_rxc);
    rxc_period_ps = megabits == 1000 ? 0 : longint'(8000) * (1000 / megabits);
    nibble_mode = megabits != 1000;
    log_line($sformatf("mark %0d rx_speed_%0d", $time, megabits));
    $display("rgmii_host: link at %0d Mb/s at %0d ns", megabits, $time / 1000);
  endtask

  // run the script
  initial begin
    int     handle;
    string  text;
    string  keyword;
    string  label;
    string  frame_text;
    string  kind;
    longint value;
    longint limit;
    longint started_ps;
    string  log_path;
    if (!$value$plusargs("host=%s", script_path)) begin
      script_done = 1'b1;
    end else begin
      if (!$value$plusargs("host_log=%s", log_path)) log_path = {script_path, ".log"};
      log_handle = $fopen(log_path, "w");
      handle = $fopen(script_path, "r");
      if (handle == 0 || log_handle == 0) begin
        report_error($sformatf("cannot open host script %s or its log %s", script_path, log_path));
        script_done = 1'b1;
      end
    end
    if (!script_done) begin
      $display("rgmii_host: script %s", script_path);
      while ($fgets(text, handle) != 0) begin
        if (text.len() < 2 || text[0] == "#") continue;
        if ($sscanf(text, "%s", keyword) != 1) continue;

        // wait for a lane line, for a time or for replies
        if (keyword == "at_line") begin
          void'($sscanf(text, "%s %d", keyword, value));
          wait (`TB_SCOPE.started === 1'b1);
          if (line_start_ps(value) < $time)
            report_error($sformatf("host script reached line %0d late, at %0d ps", value, $time));
          else
            #(line_start_ps(value) - $time);
        end else if (keyword == "wait_ns") begin
          void'($sscanf(text, "%s %d", keyword, value));
          #(value * 1000);
        end else if (keyword == "wait_frames") begin
          void'($sscanf(text, "%s %d %d", keyword, value, limit));
          started_ps = $time;
          while (frames_received < value && $time - started_ps < limit * 1000) #100000;
          if (frames_received < value)
            log_line($sformatf("timeout %0d %0d", $time, value));

        // drive the receive pins
        end else if (keyword == "send") begin
          if ($sscanf(text, "%s %s %s", keyword, label, frame_text) != 3)
            report_error($sformatf("bad host script line: %s", text));
          else
            send_frame(label, frame_text, 1'b0);
        end else if (keyword == "send_error") begin
          if ($sscanf(text, "%s %s %s %d", keyword, label, frame_text, value) != 4)
            report_error($sformatf("bad host script line: %s", text));
          else begin
            error_at_byte = int'(value);
            send_frame(label, frame_text, 1'b0);
            error_at_byte = -1;
          end
        end else if (keyword == "send_first") begin
          if ($sscanf(text, "%s %s %s", keyword, label, frame_text) != 3)
            report_error($sformatf("bad host script line: %s", text));
          else
            send_frame(label, frame_text, 1'b1);
          disturbance_end_rises = -1;
        end else if (keyword == "send_cut") begin
          if ($sscanf(text, "%s %s %s %d %s %d", keyword, label, frame_text, value, kind, limit) != 6)
            report_error($sformatf("bad host script line: %s", text));
          else
            send_cut(label, frame_text, int'(value), kind, limit);

        // disturb the receive side between frames or in a reply
        end else if (keyword == "disturb") begin
          if ($sscanf(text, "%s %s %d", keyword, kind, value) != 3)
            report_error($sformatf("bad host script line: %s", text));
          else
            disturb(kind, value);
        end else if (keyword == "disturb_in_reply") begin
          if ($sscanf(text, "%s %d %s %d", keyword, value, kind, limit) != 4)
            report_error($sformatf("bad host script line: %s", text));
          else
            disturb_in_reply(int'(value), kind, limit);

        // Send in the first cycle after a unit leaves the Ethernet reset,
        // taken from the unit's own copy of rst_eth
        end else if (keyword == "send_at_release") begin
          if ($sscanf(text, "%s %d %s %s", keyword, value, label, frame_text) != 4)
            report_error($sformatf("bad host script line: %s", text));
          else begin
`ifdef TB_FALLBACK
            report_error("send_at_release needs the reset copies of trigger_top");
`else
            wait (tb_top.dut.rst_eth_copy[value] === 1'b1);
            wait (tb_top.dut.rst_eth_copy[value] === 1'b0);
`endif
            log_line($sformatf("release %0d %0d", $time, value));
            $display("rgmii_host: Ethernet reset copy %0d released at %0d ns", value, $time / 1000);
            disturbance_end_rises = rxc_rises;
            send_frame(label, frame_text, 1'b1);
            disturbance_end_rises = -1;
          end

        // Ethernet domain reset through a lock loss of PLL_ETH
        end else if (keyword == "stop_osc") begin
          void'($sscanf(text, "%s %d", keyword, value));
          stop_length_ps = value * 1000;
          fork
            stop_oscillator();
          join_none
          #1;
        end else if (keyword == "rx_speed") begin
          void'($sscanf(text, "%s %d", keyword, value));
          set_speed(int'(value));
        end else if (keyword == "mark") begin
          void'($sscanf(text, "%s %s", keyword, label));
          log_line($sformatf("mark %0d %s", $time, label));
        end else
          report_error($sformatf("unknown host script line: %s", text));
      end
      $fclose(handle);
      log_line($sformatf("done %0d %0d", $time, frames_received));
      $display("rgmii_host: script done at %0d ns, %0d frames received", $time / 1000, frames_received);
      script_done = 1'b1;
    end
  end

endmodule
