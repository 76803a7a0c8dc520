// HyperRAM bus controller

module hyperram_controller
  import capture_pkg::*;
#(
  parameter int POWER_UP_CYCLES = 15000,
  parameter int RESET_CYCLES = 32
)(
  input  logic        clk,
  input  logic        rst,

  // Transactions
  output logic        ready,
  output logic        idle,
  input  logic        start,
  input  logic        start_read,
  input  logic [21:0] start_address,
  output logic        done,
  output logic        read_error,

  // Write data, valid in the third cycle after its request
  output logic        word_request,
  input  logic [31:0] word_data,

  // Read data
  output logic        word_valid,
  output logic [31:0] word_out,

  // I/O cells
  output logic        clock_enable,
  output logic        select,
  output logic        dq_drive,
  output logic        rwds_drive,
  output logic [7:0]  dq_rise,
  output logic [7:0]  dq_fall,
  input  logic [7:0]  dq_in_rise,
  input  logic [7:0]  dq_in_fall,
  input  logic        rwds_in_rise,
  input  logic        rwds_in_fall,
  output logic        delay_load_n,
  output logic        delay_move,
  output logic        memory_reset_n,

  // Read training result
  output logic        training_failed,
  output logic [6:0]  read_tap
);

  typedef enum logic [3:0] {
    RESET, POWER_UP, IDLE, SELECT, COMMAND, LATENCY, DATA, HOLD, GAP, TRAIN, PLACE_LOAD, PLACE
  } state_t;

  localparam int GAP_CYCLES = 4;
  localparam int HOLD_LIMIT = 8;
  localparam int GATE_DELAY = 4;
  localparam int MOVE_SPACING = 4;

  // Wrapped bursts on the training group, so a read never leaves it
  localparam logic [47:0] TRAINING_WRITE = {3'b000, 10'd0, TRAINING_ADDRESS[21:3], 13'd0, TRAINING_ADDRESS[2:0]};
  localparam logic [47:0] TRAINING_READ = {3'b100, 10'd0, TRAINING_ADDRESS[21:3], 13'd0, TRAINING_ADDRESS[2:0]};

  state_t state = RESET;
  logic [15:0] wait_count = '0;
  logic [8:0] step = '0;
  logic [47:0] command = '0;
  logic reading = 1'b0;
  logic configuring = 1'b0;
  logic configured = 1'b0;
  logic long_latency = 1'b0;
  logic last_latency;
  logic writing;
  logic fetching;
  logic [8:0] burst_end;

  // The device is reset once after configuration only, because a processing
  // reset must leave the captured records in the memory.
  logic device_was_reset = 1'b0;

  // Write words
  logic [31:0] current = '0;
  logic [31:0] next_word = '0;
  logic word_arriving = 1'b0;
  logic word_ready = 1'b0;
  logic first_arrival = 1'b0;

  // Read capture
  logic [7:0] early_dq = '0, late_dq = '0, previous_dq = '0;
  logic early_rwds = 1'b0, late_rwds = 1'b0, previous_rwds = 1'b0;
  logic receiving = 1'b0;
  logic [8:0] received = '0;
  logic [15:0] upper = '0;
  logic [15:0] halfword;
  logic halfword_valid;

  // Read training
  logic training = 1'b0;
  logic [6:0] tap = '0;
  logic [6:0] run_start = '0;
  logic [7:0] run_length = '0;
  logic [6:0] best_start = '0;
  logic [7:0] best_length = '0;
  logic [6:0] moves_left = '0;
  logic halfword_wrong = 1'b0;
  logic mismatch = 1'b0;
  logic tap_good;
  logic load_pulse = 1'b0;
  logic move_pulse = 1'b0;

  assign writing = !reading && !configuring;
  assign fetching = writing && !training;
  assign burst_end = training ? 9'(TRAINING_HALFWORDS) : 9'(BURST_HALFWORDS);
  assign tap_good = received == 9'(TRAINING_HALFWORDS) && !mismatch;
  assign last_latency = step == 9'(long_latency ? 2 * LATENCY_CLOCKS - 2 : LATENCY_CLOCKS - 2);

  // Hold a reset off until the command and address are out
  // The reset ends a burst with chip select high at the next word boundary,
  // but the memory takes a cut inside the six command-address edges as a
  // protocol error, so the command clocks always finish first.
  logic cut;

  assign cut = rst && state != COMMAND;

  // Register the input samples
  always_ff @(posedge clk) begin
    early_dq <= dq_in_rise;
    late_dq <= dq_in_fall;
    previous_dq <= late_dq;
    early_rwds <= rwds_in_rise;
    late_rwds <= rwds_in_fall;
    previous_rwds <= late_rwds;
  end

  // Find halfwords by RWDS, high with the upper byte and low with the lower
  always_comb begin
    halfword_valid = 1'b0;
    halfword = {early_dq, late_dq};
    if (early_rwds && !late_rwds)
      halfword_valid = receiving;
    else if (previous_rwds && !early_rwds) begin
      halfword_valid = receiving;
      halfword = {previous_dq, early_dq};
    end
  end

  // Sequence the bus
  always_ff @(posedge clk) begin
    done <= 1'b0;
    read_error <= 1'b0;
    word_valid <= 1'b0;
    word_request <= 1'b0;
    load_pulse <= 1'b0;
    move_pulse <= 1'b0;
    word_arriving <= word_request;
    word_ready <= word_arriving;

    // Keep the first write word in current and the second in next_word
    if (word_ready && state != DATA) begin
      first_arrival <= 1'b0;
      if (first_arrival)
        current <= word_data;
      else
        next_word <= word_data;
    end

    // Pair read halfwords into words
    if (halfword_valid && received != burst_end) begin
      received <= received + 9'd1;
      upper <= halfword;
      if (received[0]) begin
        word_valid <= !training;
        word_out <= {upper, halfword};
      end
    end

    // Compare training halfwords a cycle later
    halfword_wrong <= halfword_valid && halfword != TRAINING_PATTERN;
    if (halfword_wrong)
      mismatch <= 1'b1;

    case (state)
      RESET: begin
        wait_count <= wait_count + 16'd1;
        if (device_was_reset || wait_count == 16'(RESET_CYCLES - 1)) begin
          device_was_reset <= 1'b1;
          wait_count <= '0;
          state <= POWER_UP;
        end
      end

      POWER_UP: begin
        wait_count <= wait_count + 16'd1;
        if (wait_count == 16'(POWER_UP_CYCLES - 1)) begin
          command <= CR0_COMMAND;
          current <= {CR0_VALUE, 16'd0};
          reading <= 1'b0;
          configuring <= 1'b1;
          state <= SELECT;
        end
      end

      IDLE:
        if (start) begin
          command <= {start_read, 1'b0, 1'b1, 10'd0, start_address[21:3], 13'd0, start_address[2:0]};
          reading <= start_read;
          first_arrival <= 1'b1;
          state <= SELECT;
        end

      SELECT: begin
        step <= '0;
        state <= COMMAND;
      end

      // Fetch the first two write words during the command
      COMMAND: begin
        step <= step + 9'd1;
        command <= {command[31:0], 16'd0};
        word_request <= fetching && step != 9'd2;
        if (step == 9'd2) begin
          step <= '0;
          long_latency <= 1'b0;
          received <= '0;
          mismatch <= 1'b0;
          state <= configuring ? DATA : LATENCY;
        end
      end

      // Sample the latency flag while the inputs still show the command's
      // RWDS level. A high level asks for twice the latency.
      LATENCY: begin
        step <= step + 9'd1;
        if (step == 9'd1)
          long_latency <= rwds_in_rise || rwds_in_fall;
        if (last_latency) begin
          step <= '0;
          state <= DATA;
        end
      end

      // Request word j at step 2j - 4, so it arrives as step 2j - 1 ends
      DATA: begin
        step <= step + 9'd1;
        word_request <= fetching && !step[0] && step < 9'(2 * BURST_WORDS - 4);
        if (step[0])
          current <= word_ready ? word_data : next_word;
        if (configuring || step == burst_end - 9'd1) begin
          step <= '0;
          state <= HOLD;
        end
      end

      HOLD: begin
        step <= step + 9'd1;
        if (!reading || received == burst_end || step == 9'(HOLD_LIMIT - 1)) begin
          step <= '0;
          read_error <= reading && !training && received != burst_end;
          done <= !configuring && !training;
          state <= GAP;
        end
      end

      // Write the training pattern after CR0, from tap 0
      GAP: begin
        step <= step + 9'd1;
        if (step == 9'(GAP_CYCLES - 1)) begin
          configuring <= 1'b0;
          state <= training ? TRAIN : IDLE;
          if (configuring) begin
            command <= TRAINING_WRITE;
            training <= 1'b1;
            load_pulse <= 1'b1;
            tap <= '0;
            run_start <= '0;
            run_length <= '0;
            best_length <= '0;
            state <= SELECT;
          end
        end
      end

      // Keep the longest run of good taps, then read at the next tap
      TRAIN: begin
        if (reading) begin
          if (tap_good) begin
            run_length <= run_length + 8'd1;
            if (run_length >= best_length) begin
              best_start <= run_start;
              best_length <= run_length + 8'd1;
            end
          end else begin
            run_length <= '0;
            run_start <= tap + 7'd1;
          end
        end
        if (reading && tap == 7'(DELAY_TAPS - 1))
          state <= PLACE_LOAD;
        else begin
          if (reading) begin
            tap <= tap + 7'd1;
            move_pulse <= 1'b1;
          end
          command <= TRAINING_READ;
          reading <= 1'b1;
          state <= SELECT;
        end
      end

      // Without a good tap the sweep ends on the last tap and capture stays off
      PLACE_LOAD: begin
        step <= '0;
        if (best_length == '0) begin
          training <= 1'b0;
          training_failed <= 1'b1;
          state <= IDLE;
        end else begin
          load_pulse <= 1'b1;
          tap <= '0;
          moves_left <= best_start + 7'((best_length - 8'd1) >> 1);
          state <= PLACE;
        end
      end

      // Step up to the middle of the run, one move every few cycles
      PLACE: begin
        step <= step + 9'd1;
        if (step == 9'(MOVE_SPACING - 1)) begin
          step <= '0;
          if (moves_left == '0) begin
            training <= 1'b0;
            configured <= 1'b1;
            state <= IDLE;
          end else begin
            moves_left <= moves_left - 7'd1;
            tap <= tap + 7'd1;
            move_pulse <= 1'b1;
          end
        end
      end

      default:
        state <= RESET;
    endcase

    // Open the read window once the command's RWDS level has passed
    if (state == DATA && step == 9'(GATE_DELAY - 1) && reading)
      receiving <= 1'b1;
    if (state == GAP)
      receiving <= 1'b0;

    if (cut) begin
      state <= RESET;
      wait_count <= '0;
      step <= '0;
      configured <= 1'b0;
      configuring <= 1'b0;
      training <= 1'b0;
      training_failed <= 1'b0;
      receiving <= 1'b0;
      done <= 1'b0;
      read_error <= 1'b0;
      word_valid <= 1'b0;
      word_request <= 1'b0;
      word_arriving <= 1'b0;
      word_ready <= 1'b0;
    end
  end

  assign ready = configured;
  assign idle = state == IDLE;
  assign read_tap = tap;

  // Drive the I/O cells one register after the state
  always_ff @(posedge clk) begin
    select <= state inside {SELECT, COMMAND, LATENCY, DATA, HOLD};
    clock_enable <= state inside {COMMAND, LATENCY, DATA};
    dq_drive <= state == COMMAND || state == DATA && !reading;
    rwds_drive <= writing && (state == DATA || state == LATENCY && last_latency);
    dq_rise <= '0;
    dq_fall <= '0;
    if (state == COMMAND) begin
      dq_rise <= command[47:40];
      dq_fall <= command[39:32];
    end else if (state == DATA && training) begin
      dq_rise <= TRAINING_PATTERN[15:8];
      dq_fall <= TRAINING_PATTERN[7:0];
    end else if (state == DATA) begin
      dq_rise <= step[0] ? current[15:8] : current[31:24];
      dq_fall <= step[0] ? current[7:0] : current[23:16];
    end
    memory_reset_n <= !(state == RESET && !device_was_reset);
    delay_load_n <= !load_pulse;
    delay_move <= move_pulse;
    if (cut) begin
      select <= 1'b0;
      clock_enable <= 1'b0;
      dq_drive <= 1'b0;
      rwds_drive <= 1'b0;
    end
  end

endmodule
