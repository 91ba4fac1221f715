// Shadow of the control 91 mutant's wb_req, which the core reset no longer clears
module wb_req_shadow (
  input logic clk,
  input logic wb_owed,
  input logic taps_final
);
  logic wb_req_mutant;

  always_ff @(posedge clk) wb_req_mutant <= wb_owed & taps_final;
endmodule

bind burst_seq wb_req_shadow u_wb_req_shadow (.clk (clk), .wb_owed (wb_owed), .taps_final (taps_final));
