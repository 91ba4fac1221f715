// Radix-4 restoring divider that takes two quotient bits a cycle. The load cycle takes the
// dividend into the partial remainder and the pending bits without a step, so the operand
// mux stays off the step's path, and each step cycle after it takes two more quotient bits.
// The caller holds the divisor and its triple steady through the steps and makes sure that
// the dividend shifted right by QUOTIENT_WIDTH is below the divisor, so the quotient fits.

module divider #(
  parameter int DIVIDEND_WIDTH = 24,
  parameter int DIVISOR_WIDTH = 14,
  parameter int QUOTIENT_WIDTH = 10
) (
  input  logic                      clk,
  input  logic                      load,
  input  logic                      step,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  input  logic [DIVISOR_WIDTH+1:0]  divisor_triple,
  output logic [QUOTIENT_WIDTH-1:0] quotient,
  output logic [DIVISOR_WIDTH-1:0]  remainder
);

  localparam int TRIAL_WIDTH = DIVISOR_WIDTH + 2;

  logic [QUOTIENT_WIDTH-1:0] pending;
  logic [TRIAL_WIDTH-1:0]    trial;
  logic [TRIAL_WIDTH:0]      less_one;
  logic [TRIAL_WIDTH:0]      less_two;
  logic [TRIAL_WIDTH:0]      less_three;
  logic [1:0]                digit;
  logic [DIVISOR_WIDTH-1:0]  partial_next;

  assign trial = {remainder, pending[QUOTIENT_WIDTH-1 -: 2]};

  // Trial subtractions of one, two and three divisors
  assign less_one = {1'b0, trial} - {3'b000, divisor};
  assign less_two = {1'b0, trial} - {2'b00, divisor, 1'b0};
  assign less_three = {1'b0, trial} - {1'b0, divisor_triple};

  assign digit = !less_three[TRIAL_WIDTH] ? 2'd3
               : !less_two[TRIAL_WIDTH] ? 2'd2
               : !less_one[TRIAL_WIDTH] ? 2'd1
               : 2'd0;

  assign partial_next = !less_three[TRIAL_WIDTH] ? less_three[DIVISOR_WIDTH-1:0]
                      : !less_two[TRIAL_WIDTH] ? less_two[DIVISOR_WIDTH-1:0]
                      : !less_one[TRIAL_WIDTH] ? less_one[DIVISOR_WIDTH-1:0]
                      : trial[DIVISOR_WIDTH-1:0];

  // The quotient needs no load, since QUOTIENT_WIDTH / 2 steps shift all of it in.
  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= DIVISOR_WIDTH'(dividend >> QUOTIENT_WIDTH);
      pending <= dividend[QUOTIENT_WIDTH-1:0];
    end else if (step) begin
      remainder <= partial_next;
      quotient <= {quotient[QUOTIENT_WIDTH-3:0], digit};
      pending <= {pending[QUOTIENT_WIDTH-3:0], 2'b00};
    end
  end

endmodule
