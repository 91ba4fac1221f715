// One bit of llr_onu_id unknown for one cycle after the post-reset clear
`timescale 1ns/1ps

module xcheck_unknown_onu;

  initial begin
    wait (reset_xcheck_tb.core_cycle == 300);
    @(posedge reset_xcheck_tb.clk_core);
    force reset_xcheck_tb.llr_onu_id = 8'b0000_0x00;
    @(posedge reset_xcheck_tb.clk_core);
    release reset_xcheck_tb.llr_onu_id;
  end

endmodule
