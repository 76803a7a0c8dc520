// Trigger card top-level testbench

`timescale 1ps/1ps

module tb_top;

  import tb_top_pkg::*;

  // card pins
  logic        clk40 = 1'b0;
  logic [31:0] lane_rx = '0;
  wire  [3:0]  lane_tx;
  logic        osc125 = 1'b0;
  logic        eth_rxc = 1'b0;
  wire  [3:0]  eth_rxd;
  wire         eth_rx_ctl;
  wire         eth_txc;
  wire  [3:0]  eth_txd;
  wire         eth_tx_ctl;
  wire         eth_mdc;
  wire         eth_mdio;
  wire         eth_reset_n;
  wire         hram_ck;
  wire         hram_cs_n;
  wire         hram_rwds;
  wire  [7:0]  hram_dq;
  wire         hram_reset_n;
  wire         flash_cs_n;
  wire         flash_mosi;
  wire         flash_miso;
  wire         flash_wp_n;
  wire         flash_hold_n;
  logic [5:0]  geo_addr = 6'd0;
  wire         programn_drive;
  wire  [3:0]  led;

  // Board pulls. The HyperRAM data pads have none here, because the model
  // takes a pulled-low DQ for driven data in the latency of a write.
  pullup   (eth_mdio);
  pullup   (flash_miso);
  pullup   (flash_wp_n);
  pullup   (flash_hold_n);
  pulldown (hram_rwds);

  // The image folder comes as a define, because Icarus cannot pass a
  // string parameter on from another parameter. A netlist has the image
  // built in and no parameter.
  trigger_top
`ifdef TB_IMAGE_FOLDER
    #(.IMAGE_FOLDER(`TB_IMAGE_FOLDER))
`endif
    dut (
    .clk40, .lane_rx, .lane_tx, .osc125,
    .eth_rxc, .eth_rxd, .eth_rx_ctl, .eth_txc, .eth_txd, .eth_tx_ctl,
    .eth_mdc, .eth_mdio, .eth_reset_n,
    .hram_ck, .hram_cs_n, .hram_rwds, .hram_dq, .hram_reset_n,
    .flash_cs_n, .flash_mosi, .flash_miso, .flash_wp_n, .flash_hold_n,
    .geo_addr, .programn_drive, .led
  );

  // memories on the card
  hyperram_model hyperram (
    .ck      (hram_ck),
    .cs_n    (hram_cs_n),
    .rwds    (hram_rwds),
    .dq      (hram_dq),
    .reset_n (hram_reset_n)
  );

  // CCLK is a dedicated pin behind USRMCLK and no port of trigger_top, so
  // the flash takes its clock from the pin net of the primitive model.
  wire flash_sck = dut.flash_cells.flash_clock.CCLK;

  // HOLD# low for 1 us in the first command is a bad input that the model
  // must report
  logic flash_hold_low = 1'b0;

  initial if ($test$plusargs("tb_flash_hold_low")) begin
    @(negedge flash_cs_n);
    flash_hold_low = 1'b1;
    #1000000 flash_hold_low = 1'b0;
  end

  spi_flash_model flash_memory (
    .sck    (flash_sck),
    .cs_n   (flash_cs_n),
    .mosi   (flash_mosi),
    .miso   (flash_miso),
    .wp_n   (flash_wp_n),
    .hold_n (flash_hold_n && !flash_hold_low)
  );

  // optional trace of the HyperRAM bursts
  longint burst_start_ps = 0;

  always @(hram_cs_n)
    if ($test$plusargs("tb_trace_hyperram")) begin
      if (hram_cs_n === 1'b0) burst_start_ps = $time;
      else if (hram_cs_n === 1'b1 && burst_start_ps > 0)
        $display("tb_top: HyperRAM burst from %0d ns to %0d ns", burst_start_ps / 1000, $time / 1000);
    end

  // Fill the last page of the fallback slot and the first sector of the
  // primary slot, so that an erase or a stray write shows in a CRC.
  initial if ($test$plusargs("tb_flash_fill")) begin
    for (int index = 0; index < 256; index++)
      flash_memory.poke(FLASH_FALLBACK_PAGE + index, flash_fill_byte(FLASH_FALLBACK_PAGE + index));
    for (int index = 0; index < 4096; index++)
      flash_memory.poke(FLASH_PRIMARY_FIRST + index, flash_fill_byte(FLASH_PRIMARY_FIRST + index));
    $display("tb_top: flash filled at 0x%06x and 0x%06x", FLASH_FALLBACK_PAGE, FLASH_PRIMARY_FIRST);
  end

  tb_hooks hooks ();

  rgmii_host ethernet_host (
    .eth_rxc, .eth_rxd, .eth_rx_ctl, .eth_txc, .eth_txd, .eth_tx_ctl
  );

  string  case_folder;
  string  case_name;
  string  control_path;
  longint stimulus_start_ps = 0;
  logic   started = 1'b0;
  int     errors = 0;
  int     lanes_lines = -1;
  bit     lanes_ended = 1'b0;

  localparam int MAX_RESETS = 4;
  localparam int MAX_ACTIONS = 4096;
  int     action_count = 0;
  int     action_line[MAX_ACTIONS];
  bit     action_wait[MAX_ACTIONS];
  bit     action_write[MAX_ACTIONS];
  int     action_address[MAX_ACTIONS];
  int     action_data[MAX_ACTIONS];
  int     action_status[MAX_ACTIONS];
  int     action_reply[MAX_ACTIONS];
  int     reset_count = 0;
  bit     reset_lane_domain[MAX_RESETS];
  int     reset_first_line[MAX_RESETS];
  int     reset_end_line[MAX_RESETS];
  longint reset_release_shift_ps[MAX_RESETS];

  task automatic report_error(string message);
    errors++;
    if (errors <= 40) $display("ERROR %0t ps: %s", $time, message);
    else if (errors == 41) $display("ERROR further errors are counted but not printed");
  endtask

  task automatic wait_until(longint moment_ps);
    if (moment_ps < $time) begin
      report_error($sformatf("testbench schedule slipped to %0d ps", moment_ps));
      return;
    end
    #(moment_ps - $time);
  endtask

  // read the case arguments, wait for the hooks, then start the lines
  initial if (!$test$plusargs("list_hooks")) start_case();

  task automatic start_case();
    int     position;
    longint earliest_ps;
    if (!$value$plusargs("case=%s", case_folder)) begin
      $display("ERROR no +case=<folder> given");
      $display("TB_RESULT case=none result=FAIL reason=no_case");
      $finish;
    end
    position = case_folder.len() - 1;
    while (position >= 0 && case_folder[position] != "/") position--;
    case_name = case_folder.substr(position + 1, case_folder.len() - 1);
    void'($value$plusargs("stimulus_start_ps=%d", stimulus_start_ps));
    if (!$value$plusargs("control=%s", control_path)) control_path = "";
    read_control();

    wait (hooks.ready === 1'b1);
    earliest_ps = $time + 100000 > stimulus_start_ps ? $time + 100000 : stimulus_start_ps;
    origin_ps = CLK40_PERIOD_PS / 2;
    while (origin_ps < earliest_ps) origin_ps += CLK40_PERIOD_PS;
    $display("tb_top: case %s, lane line 0 at %0d ps", case_name, origin_ps);
    started = 1'b1;
  endtask

  // control file from the runner
  task automatic read_control();
    int     handle;
    string  text;
    string  keyword;
    string  domain;
    int     first_line;
    int     end_line;
    longint shift_ps;
    if (control_path == "") return;
    handle = $fopen(control_path, "r");
    if (handle == 0) begin
      report_error($sformatf("cannot open control file %s", control_path));
      return;
    end
    while ($fgets(text, handle) != 0) begin
      if (text.len() < 2 || text[0] == "#") continue;
      if ($sscanf(text, "%s", keyword) != 1) continue;
      if (keyword == "stop_clock") begin
        if ($sscanf(text, "%s %d %d %d", keyword, first_line, end_line, shift_ps) != 4
            || first_line % 3 != 0 || end_line % 3 != 0 || end_line <= first_line
            || shift_ps < 0 || stop_count == MAX_STOPS)
          report_error($sformatf("bad control line: %s", text));
        else begin
          stop_first_line[stop_count] = first_line;
          stop_end_line[stop_count] = end_line;
          stop_shift_ps[stop_count] = shift_ps;
          stop_count++;
          $display("tb_top: clk40 and lanes stop at line %0d, restart at line %0d, %0d ps late", first_line,
                   end_line, shift_ps);
        end
      end else if (keyword == "reset") begin
        if ($sscanf(text, "%s %s %d %d %d", keyword, domain, first_line, end_line, shift_ps) != 5
            || end_line <= first_line || reset_count == MAX_RESETS || (domain != "proc" && domain != "lane"))
          report_error($sformatf("bad control line: %s", text));
        else begin
          reset_lane_domain[reset_count] = domain == "lane";
          reset_first_line[reset_count] = first_line;
          reset_end_line[reset_count] = end_line;
          reset_release_shift_ps[reset_count] = shift_ps;
          reset_count++;
          $display("tb_top: %s reset from line %0d to line %0d plus %0d ps", domain, first_line, end_line,
                   shift_ps);
        end
      end else if (keyword == "register" || keyword == "register_check" || keyword == "bank_wait") begin
        if (!parse_action(text)) report_error($sformatf("bad control line: %s", text));
      end else if (keyword != "relax")
        report_error($sformatf("unknown control line: %s", text));
    end
    $fclose(handle);
  endtask

  // Register access at a line: "register <line> write|read <address> <data>
  // <status>", or "register_check" with the read data after the status, all
  // numbers but the line in hexadecimal, or "bank_wait <line> <idle state>"
  // to poll BANK_STATUS until the idle bank reaches that state. Line 0 means
  // right after the access before.
  function automatic bit parse_action(string text);
    string keyword;
    string direction;
    int    line;
    int    address;
    int    data;
    int    status;
    int    reply;
    int    fields;
    if (action_count == MAX_ACTIONS) return 1'b0;
    if ($sscanf(text, "%s", keyword) != 1) return 1'b0;
    action_reply[action_count] = -1;
    if (keyword == "bank_wait") begin
      if ($sscanf(text, "%s %d %h", keyword, line, data) != 3) return 1'b0;
      action_wait[action_count] = 1'b1;
      action_data[action_count] = data;
    end else begin
      // The form is taken from the keyword, because $sscanf in the Verilator
      // runtime gives -1 when the text ends before the last field.
      if (keyword == "register_check")
        fields = $sscanf(text, "%s %d %s %h %h %h %h", keyword, line, direction, address, data, status, reply) - 1;
      else
        fields = $sscanf(text, "%s %d %s %h %h %h", keyword, line, direction, address, data, status);
      if (fields != 6 || (direction != "write" && direction != "read")) return 1'b0;
      action_wait[action_count] = 1'b0;
      action_write[action_count] = direction == "write";
      action_address[action_count] = address;
      action_data[action_count] = data;
      action_status[action_count] = status;
      if (keyword == "register_check") action_reply[action_count] = reply;
    end
    if (line != 0 && action_count > 0 && line < action_line[action_count - 1]) return 1'b0;
    action_line[action_count] = line;
    action_count++;
    return 1'b1;
  endfunction

  initial begin
    logic [31:0] read_data;
    logic [2:0]  status;
    wait (started === 1'b1);
    for (int index = 0; index < action_count; index++) begin
      if (action_line[index] == 0)
        ;
      else if ($time <= line_start_ps(action_line[index]))
        #(line_start_ps(action_line[index]) - $time);
      else
        report_error($sformatf("register access of line %0d is late", action_line[index]));
      if (action_wait[index]) begin
        hooks.wait_idle_state(action_data[index][2:0]);
        continue;
      end
      hooks.register_access(action_write[index], action_address[index][15:0], action_data[index], read_data,
                            status);
      hooks.release_bus();
      $display("tb_top: line %0d %s 0x%04x data 0x%08x: status %0d, read data 0x%08x", action_line[index],
               action_write[index] ? "write" : "read", action_address[index], action_data[index], status,
               read_data);
      if (status != 3'(action_status[index]))
        report_error($sformatf("%s of 0x%04x at line %0d returned status %0d, not %0d",
                               action_write[index] ? "write" : "read", action_address[index],
                               action_line[index], status, action_status[index]));
      else if (action_reply[index] >= 0 && read_data != action_reply[index])
        report_error($sformatf("%s of 0x%04x at line %0d returned 0x%08x, not 0x%08x",
                               action_write[index] ? "write" : "read", action_address[index],
                               action_line[index], read_data, action_reply[index]));
    end
  end

  // domain resets through the hooks
  initial begin
    wait (started === 1'b1);
    for (int index = 0; index < reset_count; index++) begin
      wait_until(line_start_ps(reset_first_line[index]));
      hooks.domain_reset(reset_lane_domain[index] ? "lane" : "proc", 1'b1);

      // access the domain while it is held and right after it is released
      wait_until((line_start_ps(reset_first_line[index]) + line_start_ps(reset_end_line[index])) / 2);
      hooks.probe_domain(reset_lane_domain[index] ? "lane" : "proc", 1'b1);
      wait_until(line_start_ps(reset_end_line[index]) + reset_release_shift_ps[index]);
      hooks.domain_reset(reset_lane_domain[index] ? "lane" : "proc", 1'b0);
      hooks.probe_domain(reset_lane_domain[index] ? "lane" : "proc", 1'b0);
    end
  end

  // Run clk40 on the grid of the first rising edge at 12.5 ns until the
  // lines start, then from the line times, which differ only after a stop.
  initial begin
    longint line;
    longint rise_ps;
    rise_ps = CLK40_PERIOD_PS / 2;
    forever begin
      wait_until(rise_ps);
      if (started === 1'b1 && rise_ps >= origin_ps) break;
      clk40 = 1'b1;
      wait_until(rise_ps + CLK40_PERIOD_PS / 2);
      clk40 = 1'b0;
      rise_ps += CLK40_PERIOD_PS;
    end
    for (line = 0; ; line += 3) begin
      if (line_stopped(line)) continue;
      rise_ps = line_start_ps(line);
      wait_until(rise_ps);
      clk40 = 1'b1;
      wait_until(rise_ps + CLK40_PERIOD_PS / 2);
      clk40 = 1'b0;
    end
  end

  // optional waveform of the card's top level
  initial begin
    string  dump_path;
    if ($value$plusargs("tb_dump=%s", dump_path)) begin
      $dumpfile(dump_path);
      $dumpvars(1, tb_top.dut);
    end
  end

  // optional trace of the status lights
  initial if ($test$plusargs("tb_trace_led")) begin
    $display("tb_top: led %b at %0d ps", led, $time);
    forever begin
      @(led);
      $display("tb_top: led %b at %0d ps", led, $time);
    end
  end

  // Local oscillator and PHY clock, 8 ns unless a run makes them drift
  // against clk40. The host can stop the oscillator.
  initial begin
    longint period_ps = 8000;
    void'($value$plusargs("tb_osc125_ps=%d", period_ps));
    forever begin
      #(period_ps / 2) osc125 = !ethernet_host.osc_stopped;
      #(period_ps - period_ps / 2) osc125 = 1'b0;
    end
  end

  // The host can run eth_rxc at another link speed
  initial begin
    longint base_ps = 8000;
    longint period_ps;
    void'($value$plusargs("tb_eth_rxc_ps=%d", base_ps));
    forever begin
      period_ps = ethernet_host.rxc_period_ps != 0 ? ethernet_host.rxc_period_ps : base_ps;
      #(period_ps / 2) eth_rxc = 1'b1;
      #(period_ps - period_ps / 2) eth_rxc = 1'b0;
    end
  end

  // lane bits
  initial begin
    int           handle;
    string        text;
    logic [127:0] word;
    int           digit;
    longint       line;
    wait (started === 1'b1);
    handle = $fopen({case_folder, "/lanes.hex"}, "r");
    if (handle == 0) begin
      report_error($sformatf("cannot open %s/lanes.hex", case_folder));
      lanes_ended = 1'b1;
      lanes_lines = 0;
    end
    for (line = 0; ; line++) begin
      word = '0;

      // fetch the next word line
      while (!lanes_ended) begin
        if ($fgets(text, handle) == 0) begin
          lanes_ended = 1'b1;
          lanes_lines = int'(line);
          $fclose(handle);
          $display("tb_top: lanes.hex ends after %0d lines at %0d ns", line, $time / 1000);
          break;
        end
        while (text.len() > 0 && (text[text.len() - 1] == "\n" || text[text.len() - 1] == "\r"
                                  || text[text.len() - 1] == " "))
          text = text.substr(0, text.len() - 2);
        if (text.len() == 0 || (text.len() >= 2 && text.substr(0, 1) == "//")) continue;
        if (text.len() != 32) begin
          report_error($sformatf("lanes.hex word %0d has %0d characters, not 32", line, text.len()));
          break;
        end
        for (int position = 0; position < 32; position++) begin
          digit = hex_digit(text[position]);
          if (digit < 0) begin
            report_error($sformatf("lanes.hex word %0d is not hexadecimal: %s", line, text));
            digit = 0;
          end
          word[127 - 4 * position -: 4] = digit[3:0];
        end
        break;
      end
      if (line_stopped(line)) word = '0;

      // drive four bit periods
      for (int position = 0; position < LINE_BITS; position++) begin
        wait_until(bit_drive_ps(line, position));
        for (int lane = 0; lane < LANES; lane++)
          lane_rx[lane] = word[127 - 4 * lane - position];
      end
    end
  end

  // output monitor
  wire checker_done;
  wire unknown_check;

  frame_checker monitor (
    .start(started),
    .lane_tx,
    .done(checker_done),
    .unknown_check
  );

  // unknown outputs
  task automatic check_unknown(string where);
    if ($isunknown(lane_tx)) report_error($sformatf("lane_tx is %b (%s)", lane_tx, where));
    if ($isunknown(led)) report_error($sformatf("led is %b (%s)", led, where));
    if ($isunknown(eth_txd)) report_error($sformatf("eth_txd is %b (%s)", eth_txd, where));
    if ($isunknown(eth_tx_ctl)) report_error($sformatf("eth_tx_ctl is %b (%s)", eth_tx_ctl, where));
    if ($isunknown(hram_cs_n)) report_error($sformatf("hram_cs_n is %b (%s)", hram_cs_n, where));
    if ($isunknown(flash_cs_n)) report_error($sformatf("flash_cs_n is %b (%s)", flash_cs_n, where));
  endtask

  always @(posedge unknown_check) check_unknown("check start");
  always @(lane_tx or led or eth_txd or eth_tx_ctl or hram_cs_n or flash_cs_n)
    if (unknown_check) check_unknown("on change");

  // A model reports each protocol violation. A processing reset may cut a
  // HyperRAM write word, and an Ethernet reset may cut a flash opcode, which
  // a run then allows.
  task automatic check_models();
    int hyperram_allowed = 0;
    int flash_allowed = 0;
    void'($value$plusargs("tb_hyperram_errors_allowed=%d", hyperram_allowed));
    void'($value$plusargs("tb_flash_errors_allowed=%d", flash_allowed));
    $display("tb_top: hyperram_model reported %0d errors (%0d allowed), spi_flash_model %0d (%0d allowed)",
             hyperram.error_count, hyperram_allowed, flash_memory.error_count, flash_allowed);
    if (hyperram.error_count > hyperram_allowed)
      report_error($sformatf("hyperram_model reported %0d errors, %0d allowed", hyperram.error_count,
                             hyperram_allowed));
    if (flash_memory.error_count > flash_allowed)
      report_error($sformatf("spi_flash_model reported %0d errors, %0d allowed", flash_memory.error_count,
                             flash_allowed));
  endtask

  // finish and summary
  initial begin
    longint host_wait_us = 0;
    wait (checker_done === 1'b1);

    // let the host finish a long script after the last event
    void'($value$plusargs("tb_host_wait_us=%d", host_wait_us));
    if (!ethernet_host.script_done && host_wait_us > 0) begin
      $display("tb_top: waiting up to %0d us for the host script", host_wait_us);
      fork
        wait (ethernet_host.script_done);
        #(host_wait_us * 1000000);
      join_any
      disable fork;
    end
    check_models();
    if (lanes_lines >= 0 && monitor.events_total > 0
        && lanes_lines <= monitor.capture_line[monitor.events_total - 1])
      report_error($sformatf("lanes.hex ends at line %0d, before the capture line %0d of the last event",
                             lanes_lines, monitor.capture_line[monitor.events_total - 1]));
    if (!ethernet_host.script_done) report_error("the host script has not finished");
    hooks.report_status();
    monitor.summary(case_name, errors + hooks.errors + ethernet_host.errors);
    $finish;
  end

endmodule
