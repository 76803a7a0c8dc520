// Energy-weighted time divider

module time_divider
  import builder_pkg::*;
(
  input  logic                          clk,
  input  logic [WINDOW_ENERGY_BITS-1:0] energy,
  input  logic [TIME_SUM_BITS-1:0]      time_sum,
  output logic [TIME_BITS-1:0]          time_weighted
);

  localparam int NUMERATOR_BITS = TIME_SUM_BITS + 4;
  localparam int REMAINDER_BITS = WINDOW_ENERGY_BITS;

  // The quotient is at most 240, so the numerator's upper bits start below
  // the divisor and every step subtracts at REMAINDER_BITS + 1 bits
  if (NUMERATOR_BITS - TIME_BITS > REMAINDER_BITS) begin : width_check
    $error("time_divider: %0d numerator bits leave more than %0d for the first remainder",
           NUMERATOR_BITS, REMAINDER_BITS);
  end

  // Each step keeps the remainder and a shared word of numerator and
  // quotient bits. The numerator bits leave at the top as the quotient bits
  // enter at the bottom, so the word holds the quotient after the last step.
  typedef struct packed {
    logic [REMAINDER_BITS-1:0]     remainder;
    logic [TIME_BITS-1:0]          bits;
    logic [WINDOW_ENERGY_BITS-1:0] divisor;
    logic                          empty;
  } step_t;

  step_t [TIME_BITS:0] steps;

  // Form the numerator, 16 times the sum plus half the energy
  logic [NUMERATOR_BITS-1:0] numerator;

  assign numerator = {time_sum, 4'b0000} + NUMERATOR_BITS'(energy >> 1);

  always_ff @(posedge clk) begin
    steps[0].remainder <= REMAINDER_BITS'(numerator >> TIME_BITS);
    steps[0].bits      <= numerator[TIME_BITS-1:0];
    steps[0].divisor   <= energy;
    steps[0].empty     <= energy == '0;
  end

  // Take one quotient bit per stage
  // A window of zero energy would divide by zero and give all ones, so its
  // quotient bits are held at zero.
  for (genvar stage = 1; stage <= TIME_BITS; stage++) begin : stages
    logic [REMAINDER_BITS:0]   trial;
    logic [REMAINDER_BITS+1:0] difference;
    logic                      fits;

    assign trial      = {steps[stage-1].remainder, steps[stage-1].bits[TIME_BITS-1]};
    assign difference = {1'b0, trial} - (REMAINDER_BITS + 2)'(steps[stage-1].divisor);
    assign fits       = !difference[REMAINDER_BITS+1] && !steps[stage-1].empty;

    always_ff @(posedge clk) begin
      steps[stage].remainder <= fits ? difference[REMAINDER_BITS-1:0] : trial[REMAINDER_BITS-1:0];
      steps[stage].bits      <= {steps[stage-1].bits[TIME_BITS-2:0], fits};
      steps[stage].divisor   <= steps[stage-1].divisor;
      steps[stage].empty     <= steps[stage-1].empty;
    end
  end

  assign time_weighted = steps[TIME_BITS].bits;

endmodule
