// Estimator with scan_en low and every other input free
module top;
  logic clk;
  formal_clock u_clock (.clk (clk));

  est u_est (.clk, .scan_en (1'b0));
endmodule
