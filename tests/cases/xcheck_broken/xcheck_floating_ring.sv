// ring_out_valid left floating for one core cycle
`timescale 1ns/1ps

module xcheck_floating_ring;

  initial begin
    wait (reset_xcheck_tb.core_cycle == 400);
    @(posedge reset_xcheck_tb.clk_core);
    force reset_xcheck_tb.ring_out_valid = 1'bz;
    @(posedge reset_xcheck_tb.clk_core);
    release reset_xcheck_tb.ring_out_valid;
  end

endmodule
