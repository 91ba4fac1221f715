// Release and all 21 mutant mem_coef under one BIST controller. The controller inputs that
// no block drives are left unconnected and free.
module top;
  logic clk;
  formal_clock u_clock (.clk (clk));

  // Free inputs shared by the blocks
  logic        rst, ce, we;
  logic [7:0]  addr;
  logic [63:0] wdata;
  logic [16:1] bist_fail_other;

  logic        bist_sel, bist_we, bist_re, bist_data, bist_expect;
  logic [7:0]  bist_addr;
  logic [16:0] bist_inject;
  logic [63:0] rdata_release, rdata_mutant;
  logic        fail_release, fail_mutant;

  mbist_ctrl u_mbist_ctrl (
    .clk, .rst, .scan_en (1'b0), .bist_fail ({bist_fail_other, fail_release}),
    .bist_sel, .bist_we, .bist_re, .bist_addr, .bist_data, .bist_expect, .bist_inject
  );

  mem_coef u_release (.*, .rdata (rdata_release), .bist_inject (bist_inject[0]), .bist_fail (fail_release));
  mem_coef_mutant u_mutant (.*, .rdata (rdata_mutant), .bist_inject (bist_inject[0]), .bist_fail (fail_mutant));

  // Macro pins and state of both copies
  logic        ce_release, we_release, ce_mutant, we_mutant;
  logic [7:0]  addr_release, addr_mutant;
  logic [63:0] wdata_release, wdata_mutant, out_release, out_mutant;
  logic        read_release, read_mutant, write_release, write_mutant;

  assign ce_release = u_release.macro_ce;
  assign we_release = u_release.macro_we;
  assign addr_release = u_release.macro_addr;
  assign wdata_release = u_release.macro_wdata;
  assign out_release = u_release.u_macro.rd_out;
  assign ce_mutant = u_mutant.macro_ce;
  assign we_mutant = u_mutant.macro_we;
  assign addr_mutant = u_mutant.macro_addr;
  assign wdata_mutant = u_mutant.macro_wdata;
  assign out_mutant = u_mutant.u_macro.rd_out;
  assign read_release = ce_release & ~we_release;
  assign read_mutant = ce_mutant & ~we_mutant;
  assign write_release = ce_release & we_release;
  assign write_mutant = ce_mutant & we_mutant;

  // Both copies start from the same power-up state, and the core reset is asserted at the first edge
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) reset_seen <= reset_seen | rst;

  always @* begin
    if (!reset_seen) begin
      assume (rst);
      assume (u_release.rdata == u_mutant.rdata);
      assume (u_release.read_pending == u_mutant.read_pending);
      assume (out_release == out_mutant);
      assume (u_release.u_macro.last_read == u_mutant.u_macro.last_read);
      assume (u_release.u_macro.last_addr == u_mutant.u_macro.last_addr);
      assume (u_release.u_collar.read_issued == u_mutant.u_collar.read_issued);
      assume (u_release.u_collar.read_returned == u_mutant.u_collar.read_returned);
      assume (u_release.u_collar.bist_fail == u_mutant.u_collar.bist_fail);
      assume (u_release.u_collar.expect_issued == u_mutant.u_collar.expect_issued);
      assume (u_release.u_collar.expect_returned == u_mutant.u_collar.expect_returned);
    end
  end

  // The two macros hold the same words as long as their writes are equal, which is checked
  // from the first step on, so equal reads in the same cycle return the same word
  always @* begin
    if (read_release && read_mutant && addr_release == addr_mutant) begin
      assume (u_release.u_macro.read_word == u_mutant.u_macro.read_word);
    end
  end

  always @* begin
    assert (write_release == write_mutant);
    if (write_release) assert (addr_release == addr_mutant && wdata_release == wdata_mutant);
  end

  // all 21: the mutant is equal at the ports of mem_coef
  always @* begin
    if (reset_seen) begin
      assert (rdata_release == rdata_mutant);
      assert (fail_release == fail_mutant);
    end
  end
endmodule
