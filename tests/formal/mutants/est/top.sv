// Estimator on free inputs with scan_en low
module top (
  input logic         rst,
  input logic         pre_done,
  input logic         clear_start,
  input logic         keep,
  input logic [7:0]   cfg_llr_gain,
  input logic [767:0] sweep_rdata
);
  logic clk;
  formal_clock u_clock (.clk (clk));

  est u_est (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .pre_done (pre_done), .clear_start (clear_start), .keep (keep), .cfg_llr_gain (cfg_llr_gain),
    .sweep_en (), .sweep_addr (), .sweep_rdata (sweep_rdata), .sweep_busy (), .clear_done (),
    .params_valid (), .offset0 (), .offset1 (), .scale0 (), .scale1 ()
  );
endmodule
