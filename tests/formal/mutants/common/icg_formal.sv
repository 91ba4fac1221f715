// Formal model of ICGx1_ASAP7_75t_R: the enable latch is open while the clock is low
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);
  reg enable_latch;
  always @* if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
