// One equalizer lane: tap products, their sum with the DC term, rounding and saturation

module ffe_lane #(
  parameter int FFE_TAPS = 5
) (
  input  logic                  clk,
  input  logic [6*FFE_TAPS-1:0] samples,
  input  logic [9*FFE_TAPS-1:0] taps,
  input  logic [8:0]            dc,
  output logic [8:0]            y
);

  logic signed [14:0] products [FFE_TAPS];
  logic signed [17:0] sum_next;
  logic signed [14:0] sum;

  // Tap products
  always_ff @(posedge clk) begin
    for (int k = 0; k < FFE_TAPS; k++) begin
      products[k] <= $signed(taps[9*k +: 9]) * $signed(samples[6*k +: 6]);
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
