// One equalizer lane: tap products, their sum with the DC term, rounding and saturation.
// Each product is c * d0 + 8 * c * d1 with the radix-8 digits d0 and d1 of the sample, so
// a multiply is two rows chosen from 0, c, 2c, 3c and 4c and one add. The triple 3c comes
// precomputed with the tap, which keeps the stage short behind the long broadcast wires.

module ffe_lane #(
  parameter int FFE_TAPS = 3
) (
  input  logic                   clk,
  input  logic [6*FFE_TAPS-1:0]  samples,
  input  logic [9*FFE_TAPS-1:0]  taps,
  input  logic [11*FFE_TAPS-1:0] triples,
  input  logic [8:0]             dc,
  output logic [8:0]             y
);

  logic signed [14:0] products [FFE_TAPS];
  logic signed [17:0] sum_next;
  logic signed [14:0] sum;

  // Row of one digit, coded by its three bits and the bit below them. The multiple
  // |d| * c is inverted for a negative digit, and the +1 that completes the negation is
  // added with the rows. The magnitude is 2 * upper + middle + lower.
  function automatic logic [11:0] digit_row(logic [3:0] digit, logic [8:0] tap,
                                            logic [10:0] triple);
    logic        negative;
    logic        upper;
    logic        middle;
    logic        lower;
    logic [11:0] single;
    logic [11:0] row;

    negative = digit[3];
    upper = digit[2] ^ negative;
    middle = digit[1] ^ negative;
    lower = digit[0] ^ negative;
    single = {{3{tap[8]}}, tap};
    row = ({12{~upper & (middle ^ lower)}} & single)
        | ({12{(~upper & middle & lower) | (upper & ~middle & ~lower)}} & {single[10:0], 1'b0})
        | ({12{upper & (middle ^ lower)}} & {triple[10], triple})
        | ({12{upper & middle & lower}} & {single[9:0], 2'b00});
    return row ^ {12{negative}};
  endfunction

  // Tap products
  for (genvar k = 0; k < FFE_TAPS; k++) begin : g_tap
    logic [5:0]  sample;
    logic [3:0]  low_digit;
    logic [3:0]  high_digit;
    logic [11:0] low_row;
    logic [11:0] high_row;

    assign sample = samples[6*k +: 6];
    assign low_digit = {sample[2:0], 1'b0};
    assign high_digit = sample[5:2];
    assign low_row = digit_row(low_digit, taps[9*k +: 9], triples[11*k +: 11]);
    assign high_row = digit_row(high_digit, taps[9*k +: 9], triples[11*k +: 11]);

    always_ff @(posedge clk) begin
      products[k] <= $signed({{3{low_row[11]}}, low_row})
                     + $signed({high_row, 3'b000})
                     + $signed({14'd0, low_digit[3]})
                     + $signed({11'd0, high_digit[3], 3'b000});
    end
  end

  // The DC term enters the sum as dc * 8 + 4, which is exact because dc * 8 has no
  // fraction bits, so (s + 4) >>> 3 + dc takes a single carry-propagate add.
  always_comb begin
    sum_next = $signed({{6{dc[8]}}, dc, 3'b100});
    for (int k = 0; k < FFE_TAPS; k++) begin
      sum_next = sum_next + 18'(products[k]);
    end
  end

  always_ff @(posedge clk) begin
    sum <= sum_next[17:3];
  end

  // Saturate to 9 bits
  always_ff @(posedge clk) begin
    if (sum[14:8] == {7{sum[8]}}) begin
      y <= sum[8:0];
    end else if (sum[14]) begin
      y <= 9'h100;
    end else begin
      y <= 9'h0ff;
    end
  end

endmodule
