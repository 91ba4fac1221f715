// Behavioural ICGx1_ASAP7_75t_R for zero-delay simulation

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  // Transparent while the clock is low. An unknown clock that meets a changing enable
  // leaves the latch unknown, as the cell would.
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latch = ENA | SE;
    end else if (CLK !== 1'b1 && enable_latch !== (ENA | SE)) begin
      enable_latch = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
