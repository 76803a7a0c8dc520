// Flash updater and reload

// Keep the unit out of the flattened logic, so its logic is mapped no deeper
// than its own slowest path. Flattened, the answer logic was deepened to the
// depth of the slowest path of the whole design.
(* keep_hierarchy *)
module flash_unit
  import flash_pkg::*;
#(
  parameter bit FALLBACK_IMAGE = 1'b0,
  parameter int RELOAD_DELAY   = 1 << 20,
  parameter int RELOAD_PULSE   = 1250
)(
  input  logic        clk_eth,
  input  logic        rst_eth,

  // Register window 0xA000-0xAFFF
  input  logic        window_request,
  input  logic        window_write,
  input  logic [11:0] window_address,
  input  logic [31:0] window_write_data,
  output logic        window_done,
  output logic [31:0] window_read_data,
  output logic [2:0]  window_status,

  // Flash pins, through flash_io
  output logic        flash_clock,
  output logic        flash_select,
  output logic [3:0]  flash_data_out,
  output logic [3:0]  flash_data_drive,
  input  logic [3:0]  flash_data_in,

  // Open drain, low reloads the device
  output logic        programn_drive
);

  localparam logic [2:0] STATUS_DONE    = 3'd0;
  localparam logic [2:0] STATUS_UNKNOWN = 3'd5;
  localparam logic [2:0] STATUS_REFUSED = 3'd6;

  // Transfer states and the step of a command
  typedef enum logic [1:0] {IDLE, SELECT, SHIFT, DESELECT} state_t;
  typedef enum logic [1:0] {STEP_ENABLE, STEP_MAIN, STEP_POLL} step_t;

  state_t state;
  step_t step;
  logic busy;

  // Settings from the host
  logic [23:0] address_setting;
  logic [24:0] length_setting;
  logic [3:0] command;
  logic [23:0] jedec_id;
  logic [7:0] flash_status;
  logic [31:0] crc_state;
  logic [2:0] refusal;

  // Reload sequence
  // It starts from its initial values at configuration and is left out of
  // rst_eth, because a reload answered with status 0 must still happen.
  typedef enum logic [1:0] {RELOAD_IDLE, RELOAD_WAIT, RELOAD_LOW} reload_t;
  reload_t reload_state = RELOAD_IDLE;
  logic [$clog2(RELOAD_DELAY + RELOAD_PULSE + 1)-1:0] reload_count = '0;
  logic reload_start;

  // Counter end flags, kept beside reload_count and equal to its compares
  localparam logic WAIT_FROM_ZERO = RELOAD_DELAY == 1;
  localparam logic PULSE_FROM_ZERO = RELOAD_PULSE == 1;
  logic wait_last = WAIT_FROM_ZERO, pulse_last = PULSE_FROM_ZERO;

  // Transfer engine state
  logic [1:0] phase;
  logic [2:0] bit_count;
  logic [2:0] header_left;
  logic [24:0] data_left;
  logic [2:0] position;
  logic [7:0] shifter, received_byte;
  logic [6:0] receiver;
  logic [7:0] opcode;
  logic [23:0] operation_address;
  logic [4:0] wait_count;
  logic send_data, receive_data, byte_done, last_byte;
  logic [7:0] next_byte, send_byte;
  logic miso_sample, bit_taken, data_taken;

  // Request as taken from the window port
  // The window signals come from the control unit across the die, so they
  // end in these registers and the unit decodes its own copy a cycle later.
  // The control unit loads the address and data with the request and holds
  // them until the answer, and the flags are first used in the settled
  // cycle, two cycles after the copy holds the request. The answer logic
  // starts from flags instead of the 32-bit compares.
  logic request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic is_buffer, is_status, is_address, is_length, is_command, is_id, is_crc, is_refusal, is_reload;
  logic key_match;
  logic command_info, command_erase, command_program, command_read, command_checksum;
  logic command_id, command_status;

  always_ff @(posedge clk_eth) begin
    request_write <= window_write;
    request_address <= window_address;
    request_data <= window_write_data;

    // Decode the register
    is_buffer  <= request_address[11:6] == FLASH_BUFFER[11:6];
    is_status  <= request_address == FLASH_STATUS;
    is_address <= request_address == FLASH_ADDRESS;
    is_length  <= request_address == FLASH_LENGTH;
    is_command <= request_address == FLASH_COMMAND;
    is_id      <= request_address == FLASH_ID;
    is_crc     <= request_address == FLASH_CRC;
    is_refusal <= request_address == FLASH_REFUSAL;
    is_reload  <= request_address == FLASH_RELOAD;

    // Decode the data as a reload key and as a command code
    key_match <= request_data == RELOAD_KEY;
    command_info <= request_data[3:0] == COMMAND_READ_ID || request_data[3:0] == COMMAND_READ_STATUS;
    command_id <= request_data[3:0] == COMMAND_READ_ID;
    command_status <= request_data[3:0] == COMMAND_READ_STATUS;
    command_erase <= request_data[3:0] == COMMAND_ERASE_SECTOR
                  || request_data[3:0] == COMMAND_ERASE_BLOCK;
    command_program <= request_data[3:0] == COMMAND_PROGRAM;
    command_read <= request_data[3:0] == COMMAND_READ;
    command_checksum <= request_data[3:0] == COMMAND_CRC;
  end

  // Page buffer, one port shared by the bus and the transfer engine
  logic [31:0] buffer [BUFFER_WORDS];
  logic [31:0] buffer_word, buffer_out;
  logic [7:0] data_index;
  logic [5:0] buffer_index;
  logic [3:0] buffer_lanes;
  logic [31:0] buffer_data;
  logic engine_write, bus_buffer_write;

  assign buffer_index = busy ? data_index[7:2] : request_address[5:0];

  always_comb begin
    buffer_lanes = '0;
    buffer_data = request_data;
    if (engine_write) begin
      buffer_lanes[data_index[1:0]] = 1'b1;
      buffer_data = {4{received_byte}};
    end else if (bus_buffer_write)
      buffer_lanes = '1;
  end

  always_ff @(posedge clk_eth) begin
    for (int lane = 0; lane < 4; lane++)
      if (buffer_lanes[lane]) buffer[buffer_index][8 * lane +: 8] <= buffer_data[8 * lane +: 8];
    buffer_word <= buffer[buffer_index];
    buffer_out <= buffer_word;
  end

  // Bus side
  typedef struct packed {
    logic [2:0] status;
    logic [2:0] reason;
    logic read_buffer, read_status, read_address, read_length, read_id, read_crc, read_refusal;
    logic write_buffer, write_address, write_length, start, reload;
  } answer_t;

  answer_t answer;
  logic entered, active, settled, busy_at_accept, reload_at_accept, held_at_accept;
  logic command_start;
  logic [2:0] command_refusal;

  assign bus_buffer_write = settled && answer.write_buffer;

  // Check the settings against the layout ahead of any command
  // The checks are registered in two stages, which is always in time because
  // a command write is answered at least four cycles after a settings write.
  logic [24:0] span_end;
  logic [25:0] writable_margin, region_margin, read_margin, length_less_one;
  logic start_writable, span_writable, page_fits, read_fits, region_fits, length_zero;

  // Compare the span end by subtraction, which maps to one carry chain
  // instead of a LUT tree five levels deep
  assign writable_margin = 26'(PRIMARY_LAST) + 26'd1 - 26'(span_end);
  assign region_margin = 26'(FLASH_BYTES) - 26'(span_end);
  assign read_margin = 26'd256 - 26'(length_setting);
  assign length_less_one = 26'(length_setting) - 26'd1;

  always_ff @(posedge clk_eth) begin
    span_end <= 25'(address_setting) + length_setting;
    start_writable <= address_setting >= PRIMARY_FIRST && address_setting <= PRIMARY_LAST;
    length_zero <= length_less_one[25];
    page_fits <= 25'(address_setting[7:0]) + length_setting <= 25'd256;
    span_writable <= !writable_margin[25];
    region_fits <= !region_margin[25];
    read_fits <= !read_margin[25];
  end

  always_comb begin
    command_refusal = '0;
    if (command_erase) begin
      if (!start_writable) command_refusal = REFUSAL_PROTECTED;
    end else if (command_program) begin
      if (length_zero || !page_fits)
        command_refusal = REFUSAL_LENGTH;
      else if (!start_writable || !span_writable)
        command_refusal = REFUSAL_PROTECTED;
    end else if (command_read) begin
      if (length_zero || !read_fits || !region_fits)
        command_refusal = REFUSAL_LENGTH;
    end else if (command_checksum) begin
      if (length_zero || !region_fits)
        command_refusal = REFUSAL_LENGTH;
    end else if (!command_info)
      command_refusal = REFUSAL_COMMAND;
    if (held_at_accept) command_refusal = REFUSAL_BUSY;
  end

  // Decide the answer from the flags
  function automatic answer_t decide(input logic [2:0] command_refusal);
    answer_t result;
    result = '0;
    result.status = STATUS_DONE;
    if (!request_write) begin
      if (is_buffer && held_at_accept) result.reason = REFUSAL_BUSY;
      else if (is_buffer)              result.read_buffer = 1'b1;
      else if (is_status)              result.read_status = 1'b1;
      else if (is_address)             result.read_address = 1'b1;
      else if (is_length)              result.read_length = 1'b1;
      else if (is_id)                  result.read_id = 1'b1;
      else if (is_crc)                 result.read_crc = 1'b1;
      else if (is_refusal)             result.read_refusal = 1'b1;
      else                             result.status = STATUS_UNKNOWN;
    end else if (is_buffer) begin
      if (held_at_accept) result.reason = REFUSAL_BUSY;
      else                result.write_buffer = 1'b1;
    end else if (is_address)
      result.write_address = 1'b1;
    else if (is_length)
      result.write_length = 1'b1;
    else if (is_command) begin
      if (command_refusal != '0) result.reason = command_refusal;
      else                       result.start = 1'b1;
    end else if (is_reload) begin
      // A reload while the flash is busy would load a half-erased slot
      if (!key_match)          result.reason = REFUSAL_KEY;
      else if (held_at_accept) result.reason = REFUSAL_BUSY;
      else                     result.reload = 1'b1;
    end else
      result.status = STATUS_UNKNOWN;
    if (result.reason != '0) result.status = STATUS_REFUSED;
    return result;
  endfunction

  // Register the decision in the active cycle
  // The flags and the layout checks already hold their settled values there,
  // because the window holds the request and a command comes at least four
  // cycles after a settings write.
  always_ff @(posedge clk_eth)
    if (active) answer <= decide(command_refusal);

`ifndef SYNTHESIS
  always_ff @(posedge clk_eth)
    if (!rst_eth && settled && answer !== decide(command_refusal))
      $error("flash_unit: answer %h decided ahead, %h at the answer", answer, decide(command_refusal));
`endif

  // Answer every request in its fourth cycle, after the buffer's output register
  always_ff @(posedge clk_eth)
    if (rst_eth) begin
      entered <= 1'b0;
      active <= 1'b0;
      settled <= 1'b0;
      busy_at_accept <= 1'b0;
      reload_at_accept <= 1'b0;
      held_at_accept <= 1'b0;
      window_done <= 1'b0;
      window_read_data <= '0;
      window_status <= STATUS_DONE;
      address_setting <= '0;
      length_setting <= '0;
      refusal <= '0;
      command_start <= 1'b0;
    end else begin
      window_done <= 1'b0;
      command_start <= 1'b0;

      if (window_request && !window_done && !entered && !active && !settled)
        entered <= 1'b1;

      // Take the busy and reload state with the request
      // reload_state lies with the PROGRAMN logic, so its decode is
      // registered here instead of feeding the refusal logic. A reload
      // starts only at the answer of a request, so it cannot start between
      // this cycle and the answer.
      if (entered) begin
        entered <= 1'b0;
        active <= 1'b1;
        busy_at_accept <= busy;
        reload_at_accept <= reload_state != RELOAD_IDLE;
        held_at_accept <= busy || reload_state != RELOAD_IDLE;
      end

      if (active) begin
        active <= 1'b0;
        settled <= 1'b1;
      end

      if (settled) begin
        settled <= 1'b0;
        window_done <= 1'b1;
        window_status <= answer.status;
        command_start <= answer.start;
        if (answer.reason != '0) refusal <= answer.reason;

        // Merge the selected read word with the refusal reason
        window_read_data <= ({32{answer.read_buffer}} & buffer_out)
                          | ({32{answer.read_status}} & {12'd0, command, flash_status, 5'd0, FALLBACK_IMAGE,
                                                         reload_at_accept, busy_at_accept})
                          | ({32{answer.read_address}} & 32'(address_setting))
                          | ({32{answer.read_length}} & 32'(length_setting))
                          | ({32{answer.read_id}} & 32'(jedec_id))
                          | ({32{answer.read_crc}} & ~crc_state)
                          | ({32{answer.read_refusal}} & 32'(refusal))
                          | 32'(answer.reason);

        if (answer.write_address) address_setting <= request_data[23:0];
        if (answer.write_length) length_setting <= request_data[24:0];
      end
    end

  assign reload_start = !rst_eth && settled && answer.reload;

  // Wait for the reply to leave the card, then pull PROGRAMN low
  // Both counts hold while rst_eth is high, so a reset in the wait delays
  // the reload by its own length and never shortens the wait or the pulse.
  // Load the end flags with the count, so each is set in exactly the cycle
  // in which the count reaches its last value
  always_ff @(posedge clk_eth)
    if (!rst_eth)
      case (reload_state)
        RELOAD_IDLE:
          if (reload_start) begin
            reload_state <= RELOAD_WAIT;
            reload_count <= '0;
            wait_last <= WAIT_FROM_ZERO;
            pulse_last <= PULSE_FROM_ZERO;
          end
        RELOAD_WAIT: begin
          reload_count <= reload_count + 1'b1;
          wait_last <= reload_count == $bits(reload_count)'(RELOAD_DELAY - 2);
          pulse_last <= reload_count == $bits(reload_count)'(RELOAD_PULSE - 2);
          if (wait_last) begin
            reload_state <= RELOAD_LOW;
            reload_count <= '0;
            wait_last <= WAIT_FROM_ZERO;
            pulse_last <= PULSE_FROM_ZERO;
          end
        end
        RELOAD_LOW: begin
          reload_count <= reload_count + 1'b1;
          wait_last <= reload_count == $bits(reload_count)'(RELOAD_DELAY - 2);
          pulse_last <= reload_count == $bits(reload_count)'(RELOAD_PULSE - 2);
          if (pulse_last) reload_state <= RELOAD_IDLE;
        end
        default: reload_state <= RELOAD_IDLE;
      endcase

`ifndef SYNTHESIS
  always_ff @(posedge clk_eth)
    if (wait_last !== (reload_count == $bits(reload_count)'(RELOAD_DELAY - 1))
        || pulse_last !== (reload_count == $bits(reload_count)'(RELOAD_PULSE - 1)))
      $error("flash_unit: reload end flags %b %b with count %0d", wait_last, pulse_last, reload_count);
`endif

  // Start released, because a low level out of configuration would reload the device at once
  logic release_programn = 1'b1;

  always_ff @(posedge clk_eth)
    release_programn <= reload_state != RELOAD_LOW;

  assign programn_drive = release_programn;

  // Transfer engine: SPI mode 0, four clk_eth cycles per bit

  assign received_byte = {receiver, miso_sample};

  // Registered decodes of the engine state
  // Each is set a cycle ahead from the value that the state, phase, bit
  // count or wait count steps to, so it equals the compare it replaces.
  logic select_last, deselect_last, bit_end;

  always_ff @(posedge clk_eth) begin
    select_last <= !rst_eth && state == SELECT && wait_count == 5'd2;
    deselect_last <= !rst_eth && state == DESELECT && wait_count == 5'd14;
    bit_end <= !rst_eth && state == SHIFT && phase == 2'd2;
    byte_done <= !rst_eth && state == SHIFT && phase == 2'd2 && bit_count == 3'd7;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk_eth)
    if (!$isunknown(state) && (select_last !== (state == SELECT && wait_count == 5'd3)
                     || deselect_last !== (state == DESELECT && wait_count == 5'd15)
                     || bit_end !== (state == SHIFT && phase == 2'd3)
                     || byte_done !== (state == SHIFT && phase == 2'd3 && bit_count == 3'd7)))
      $error("flash_unit: engine decodes %b%b%b%b in state %0d, wait %0d, phase %0d, bit %0d", select_last,
             deselect_last, bit_end, byte_done, state, wait_count, phase, bit_count);
`endif

  // The counts change only at a byte's end or at the start of a transfer,
  // and a byte takes 32 cycles, so their zero flags are registered a cycle
  // after them and are exact wherever byte_done uses them
  logic header_zero = 1'b1, data_zero = 1'b1;

  always_ff @(posedge clk_eth) begin
    header_zero <= header_left == '0;
    data_zero <= data_left == '0;
  end

  assign last_byte = header_zero && data_zero;

`ifndef SYNTHESIS
  always_ff @(posedge clk_eth)
    if (byte_done && (header_zero !== (header_left == '0) || data_zero !== (data_left == '0)))
      $error("flash_unit: zero flags %b %b with header_left %0d, data_left %0d",
             header_zero, data_zero, header_left, data_left);
`endif

  // Decode the step and command a cycle late
  // Both are set only in IDLE or DESELECT, and the decodes are used only in
  // SHIFT and in the cycle after it, at least four cycles later. A reset
  // loads the decodes of its own step and command at once.
  logic main_read, take_status, take_id, take_crc, take_index;

  always_ff @(posedge clk_eth)
    if (rst_eth) begin
      send_data <= 1'b0;
      receive_data <= 1'b1;
      main_read <= 1'b0;
      take_status <= 1'b1;
      take_id <= 1'b0;
      take_crc <= 1'b0;
      take_index <= 1'b0;
    end else begin
      send_data <= step == STEP_MAIN && command == COMMAND_PROGRAM;
      receive_data <= step == STEP_POLL
                   || (step == STEP_MAIN && command inside {COMMAND_READ_ID, COMMAND_READ_STATUS,
                                                            COMMAND_READ, COMMAND_CRC});
      main_read <= step == STEP_MAIN && command == COMMAND_READ;
      take_status <= step == STEP_POLL || command == COMMAND_READ_STATUS;
      take_id <= step != STEP_POLL && command == COMMAND_READ_ID;
      take_crc <= step != STEP_POLL && command == COMMAND_CRC;
      take_index <= step != STEP_POLL
                 && !(command inside {COMMAND_READ_ID, COMMAND_READ_STATUS, COMMAND_CRC});
    end

  // Plan the end of DESELECT from the step, command and flash status
  // They hold through DESELECT after its first cycle, and the plan is used
  // in its twelfth, so the registered plan is exact there.
  logic plan_main, plan_poll;

  always_ff @(posedge clk_eth) begin
    plan_main <= step == STEP_ENABLE;
    plan_poll <= (step == STEP_MAIN
                  && command inside {COMMAND_ERASE_SECTOR, COMMAND_ERASE_BLOCK, COMMAND_PROGRAM})
              || (step != STEP_ENABLE && step != STEP_MAIN && flash_status[0]);
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk_eth)
    if (!rst_eth && state == DESELECT && deselect_last
        && (plan_main !== (step == STEP_ENABLE)
            || plan_poll !== ((step == STEP_MAIN
                               && command inside {COMMAND_ERASE_SECTOR, COMMAND_ERASE_BLOCK, COMMAND_PROGRAM})
                              || (step != STEP_ENABLE && step != STEP_MAIN && flash_status[0]))))
      $error("flash_unit: DESELECT plan %b%b with step %0d, command %0d", plan_main, plan_poll, step, command);
`endif

  assign engine_write = data_taken && main_read;

`ifndef SYNTHESIS
  always_ff @(posedge clk_eth)
    if (!$isunknown(state) && (state == SHIFT || data_taken)
        && (send_data !== (step == STEP_MAIN && command == COMMAND_PROGRAM)
            || main_read !== (step == STEP_MAIN && command == COMMAND_READ)
            || take_status !== (step == STEP_POLL || command == COMMAND_READ_STATUS)
            || take_id !== (step != STEP_POLL && command == COMMAND_READ_ID)
            || take_crc !== (step != STEP_POLL && command == COMMAND_CRC)
            || receive_data !== (step == STEP_POLL
                                 || (step == STEP_MAIN && command inside {COMMAND_READ_ID, COMMAND_READ_STATUS,
                                                                          COMMAND_READ, COMMAND_CRC}))))
      $error("flash_unit: step decodes %b%b%b with step %0d, command %0d", send_data, receive_data, main_read,
             step, command);
`endif

  // Take MISO at the edge that ends each bit and use it a cycle later
  // The flash drives the bit after the falling edge that began it, so the
  // sample sees four clk_eth periods of clock-to-output time. The register
  // keeps the pin out of the CRC and buffer logic.
  always_ff @(posedge clk_eth) begin
    miso_sample <= flash_data_in[1];
    bit_taken <= bit_end;
    data_taken <= byte_done && position == 3'd4 && receive_data;
    send_byte <= buffer_out[8 * data_index[1:0] +: 8];
  end

  // Advance the CRC by the first seven bits of a byte ahead of its last bit
  // The CRC is linear, so the last bit adds a constant or nothing. The
  // receiver and crc_state hold from the byte's last phase to data_taken.
  localparam logic [31:0] CRC_LAST_BIT = crc32_byte(32'h0, 8'h01);
  logic [31:0] crc_ahead;

  always_ff @(posedge clk_eth)
    crc_ahead <= crc32_byte(crc_state, {receiver, 1'b0});

`ifndef SYNTHESIS
  always_ff @(posedge clk_eth)
    if (!rst_eth && data_taken && step != STEP_POLL && command == COMMAND_CRC
        && (crc_ahead ^ (miso_sample ? CRC_LAST_BIT : 32'h0)) !== crc32_byte(crc_state, received_byte))
      $error("flash_unit: CRC ahead 0x%08h, crc_state 0x%08h", crc_ahead, crc_state);
`endif

  // Pick the byte after the one in the shifter
  always_comb
    case (position)
      3'd0:    next_byte = operation_address[23:16];
      3'd1:    next_byte = operation_address[15:8];
      3'd2:    next_byte = operation_address[7:0];
      default: next_byte = send_data ? send_byte : 8'h00;
    endcase

  // Pick the next byte and the data index step a cycle before the byte end
  // Position, the counts and their zero flags change only at a byte end or
  // a transfer start, and the buffer is not written while a page is sent.
  logic [7:0] byte_ahead;
  logic index_ahead;

  always_ff @(posedge clk_eth) begin
    byte_ahead <= !header_zero ? next_byte : send_data ? send_byte : 8'h00;
    index_ahead <= header_zero && send_data;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk_eth)
    if (!rst_eth && byte_done && !last_byte
        && (byte_ahead !== (!header_zero ? next_byte : send_data ? send_byte : 8'h00)
            || index_ahead !== (header_zero && send_data)))
      $error("flash_unit: byte 0x%02h and index step %b picked ahead", byte_ahead, index_ahead);
`endif

  // Start one transfer of the present step
  task automatic begin_transfer(input step_t next_step, input logic [3:0] code);
    step <= next_step;
    state <= SELECT;
    wait_count <= '0;
    case (next_step)
      STEP_ENABLE: begin
        opcode <= SPI_WRITE_ENABLE;
        header_left <= 3'd0;
        data_left <= '0;
      end
      STEP_POLL: begin
        opcode <= SPI_READ_STATUS;
        header_left <= 3'd0;
        data_left <= 25'd1;
      end
      default: begin
        header_left <= 3'd3;
        data_left <= length_setting;
        case (code)
          COMMAND_READ_ID: begin
            opcode <= SPI_READ_ID;
            header_left <= 3'd0;
            data_left <= 25'd3;
          end
          COMMAND_READ_STATUS: begin
            opcode <= SPI_READ_STATUS;
            header_left <= 3'd0;
            data_left <= 25'd1;
          end
          COMMAND_ERASE_SECTOR: begin
            opcode <= SPI_ERASE_SECTOR;
            data_left <= '0;
          end
          COMMAND_ERASE_BLOCK: begin
            opcode <= SPI_ERASE_BLOCK;
            data_left <= '0;
          end
          COMMAND_PROGRAM: opcode <= SPI_PROGRAM;
          default:         opcode <= SPI_READ;
        endcase
      end
    endcase
  endtask

  // After a reset the flash may still be erasing or programming, so the
  // engine starts by polling its status until it reports done.
  always_ff @(posedge clk_eth)
    if (rst_eth) begin
      state <= DESELECT;
      busy <= 1'b1;
      step <= STEP_POLL;
      wait_count <= '0;
      flash_status <= 8'h01;
      jedec_id <= '0;
      crc_state <= '1;
      flash_clock <= 1'b0;
      flash_select <= 1'b0;
      command <= '0;
      phase <= '0;
      bit_count <= '0;
      data_index <= '0;
    end else begin
      // Take a received bit, and a whole data byte
      if (bit_taken) receiver <= received_byte[6:0];
      if (data_taken) begin
        if (take_status) flash_status <= received_byte;
        if (take_id) jedec_id <= {jedec_id[15:0], received_byte};
        if (take_crc) crc_state <= crc_ahead ^ (miso_sample ? CRC_LAST_BIT : 32'h0);
        if (take_index) data_index <= data_index + 1'b1;
      end

      case (state)
        IDLE:
          if (command_start) begin
            busy <= 1'b1;
            command <= request_data[3:0];
            operation_address <= address_setting;
            data_index <= '0;
            if (command_checksum) crc_state <= '1;
            if (command_erase || command_program)
              begin_transfer(STEP_ENABLE, request_data[3:0]);
            else begin
              // Set up the main step from the decoded flags, because only
              // the read and check codes start here
              step <= STEP_MAIN;
              state <= SELECT;
              wait_count <= '0;
              opcode <= command_id ? SPI_READ_ID : command_status ? SPI_READ_STATUS : SPI_READ;
              header_left <= command_info ? 3'd0 : 3'd3;
              data_left <= command_id ? 25'd3 : command_status ? 25'd1 : length_setting;
            end
          end

        // Chip select low for one bit time before the first clock
        SELECT: begin
          flash_select <= 1'b1;
          wait_count <= wait_count + 1'b1;
          if (select_last) begin
            state <= SHIFT;
            shifter <= opcode;
            position <= 3'd0;
            phase <= 2'd0;
            bit_count <= 3'd0;
          end
        end

        // Clock high in phases 2 and 3, data in at the end of phase 3
        SHIFT: begin
          phase <= phase + 1'b1;
          if (phase == 2'd1) flash_clock <= 1'b1;
          if (bit_end) begin
            flash_clock <= 1'b0;
            bit_count <= bit_count + 1'b1;
            shifter <= {shifter[6:0], 1'b0};
          end

          if (byte_done) begin
            // Load the next byte, or end the transfer
            if (last_byte)
              state <= DESELECT;
            else begin
              shifter <= byte_ahead;
              if (index_ahead) data_index <= data_index + 1'b1;
              if (!header_zero) begin
                header_left <= header_left - 1'b1;
                position <= position + 1'b1;
              end else begin
                data_left <= data_left - 1'b1;
                position <= 3'd4;
              end
            end
          end
        end

        // Chip select high for at least 12 cycles between transfers
        DESELECT: begin
          flash_select <= 1'b0;
          flash_clock <= 1'b0;
          wait_count <= wait_count + 1'b1;
          if (deselect_last) begin
            wait_count <= '0;
            if (plan_main)
              begin_transfer(STEP_MAIN, command);
            else if (plan_poll)
              begin_transfer(STEP_POLL, command);
            else begin
              state <= IDLE;
              busy <= 1'b0;
            end
          end
        end

        default: begin
          state <= IDLE;
          busy <= 1'b0;
        end
      endcase
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk_eth)
    if (!$isunknown(state) && busy !== (state != IDLE)) $error("flash_unit: busy %b in state %0d", busy, state);
`endif

  // Drive MOSI, release MISO, hold WP# and HOLD# high
  assign flash_data_out = {2'b11, 1'b0, shifter[7]};
  assign flash_data_drive = 4'b1101;

endmodule
