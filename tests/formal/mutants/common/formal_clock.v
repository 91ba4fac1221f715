// Core clock of the harnesses, toggling in every solver step
// This file goes through the Yosys Verilog reader, because yosys-slang has no $global_clock.
module formal_clock (
  output reg clk
);
  initial clk = 1'b0;
  always @($global_clock) clk <= !clk;
endmodule
