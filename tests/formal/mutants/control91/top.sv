// Sequencer with a shadow of the control 91 wb_req, driving one coefficient store with each
// wb_req, under one BIST controller. Every input that no other block drives is left
// unconnected and free.
module top;
  logic clk;
  formal_clock u_clock (.clk (clk));

  // Free inputs shared by the blocks
  logic         rst, cmd_valid;
  logic [1:0]   cmd_op;
  logic [7:0]   cmd_onu;
  logic [63:0]  cmd_wdata;
  logic [26:0]  final_taps;
  logic [16:1]  bist_fail_other;

  logic         stage_req, wb_req, wb_req_mutant, inv_start, core_ready, idle;
  logic [7:0]   stage_onu, wb_onu, hold_onu0, hold_onu1;
  logic [1:0]   hold_onu_valid;
  logic         bist_busy, run_done, bist_sel, bist_we, bist_re, bist_data, bist_expect;
  logic [7:0]   bist_addr;
  logic [16:0]  bist_inject;
  logic         seed_cmd_valid, bist_start;

  logic         staged_ready_release, staged_valid_release, inv_done_release, cmd_done_release;
  logic         fail_release;
  logic [26:0]  staged_taps_release;
  logic [63:0]  cmd_rdata_release;
  logic         staged_ready_mutant, staged_valid_mutant, inv_done_mutant, cmd_done_mutant;
  logic         fail_mutant;
  logic [26:0]  staged_taps_mutant;
  logic [63:0]  cmd_rdata_mutant;

  assign seed_cmd_valid = cmd_valid & ~cmd_op[1];
  assign bist_start = cmd_valid & cmd_op[1];

  burst_seq u_burst_seq (
    .clk, .rst, .stage_req, .stage_onu, .staged_ready (staged_ready_release),
    .staged_valid (staged_valid_release), .staged_taps (staged_taps_release), .wb_req, .wb_onu,
    .inv_start, .inv_done (inv_done_release), .hold_onu_valid, .hold_onu0, .hold_onu1, .core_ready,
    .bist_busy, .run_done, .idle
  );
  assign wb_req_mutant = u_burst_seq.u_wb_req_shadow.wb_req_mutant;

  coef_store u_release (
    .clk, .rst, .stage_req, .stage_onu, .staged_ready (staged_ready_release),
    .staged_valid (staged_valid_release), .staged_taps (staged_taps_release),
    .wb_req, .wb_onu, .wb_taps (final_taps), .inv_start, .inv_done (inv_done_release),
    .cmd_valid (seed_cmd_valid), .cmd_op (cmd_op[0]), .cmd_onu, .cmd_wdata,
    .cmd_done (cmd_done_release), .cmd_rdata (cmd_rdata_release),
    .hold_onu_valid, .hold_onu0, .hold_onu1, .core_ready,
    .bist_sel, .bist_we, .bist_re, .bist_addr, .bist_data, .bist_expect,
    .bist_inject (bist_inject[0]), .bist_fail (fail_release)
  );

  coef_store u_mutant (
    .clk, .rst, .stage_req, .stage_onu, .staged_ready (staged_ready_mutant),
    .staged_valid (staged_valid_mutant), .staged_taps (staged_taps_mutant),
    .wb_req (wb_req_mutant), .wb_onu, .wb_taps (final_taps), .inv_start, .inv_done (inv_done_mutant),
    .cmd_valid (seed_cmd_valid), .cmd_op (cmd_op[0]), .cmd_onu, .cmd_wdata,
    .cmd_done (cmd_done_mutant), .cmd_rdata (cmd_rdata_mutant),
    .hold_onu_valid, .hold_onu0, .hold_onu1, .core_ready,
    .bist_sel, .bist_we, .bist_re, .bist_addr, .bist_data, .bist_expect,
    .bist_inject (bist_inject[0]), .bist_fail (fail_mutant)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk, .rst, .scan_en (1'b0), .start (bist_start), .idle, .bist_fail ({bist_fail_other, fail_release}),
    .bist_sel, .bist_we, .bist_re, .bist_addr, .bist_data, .bist_expect, .bist_inject,
    .bist_busy, .run_done
  );

  // Macro pins of both stores
  logic        read_release, read_mutant, write_release, write_mutant;
  logic [7:0]  addr_release, addr_mutant;
  logic [63:0] wdata_release, wdata_mutant;

  assign read_release = u_release.u_coef_mem.macro_ce & ~u_release.u_coef_mem.macro_we;
  assign write_release = u_release.u_coef_mem.macro_ce & u_release.u_coef_mem.macro_we;
  assign addr_release = u_release.u_coef_mem.macro_addr;
  assign wdata_release = u_release.u_coef_mem.macro_wdata;
  assign read_mutant = u_mutant.u_coef_mem.macro_ce & ~u_mutant.u_coef_mem.macro_we;
  assign write_mutant = u_mutant.u_coef_mem.macro_ce & u_mutant.u_coef_mem.macro_we;
  assign addr_mutant = u_mutant.u_coef_mem.macro_addr;
  assign wdata_mutant = u_mutant.u_coef_mem.macro_wdata;

  // The word at dirty_addr may differ between the two macros. A write that only the mutant
  // makes marks its word, and equal writes to the word clear the mark.
  logic       dirty = 1'b0;
  logic [7:0] dirty_addr;
  logic       writes_differ, dirty_cleared;

  assign writes_differ = (write_release != write_mutant) ||
                         (write_release && (addr_release != addr_mutant || wdata_release != wdata_mutant));
  assign dirty_cleared = write_release && write_mutant && addr_release == dirty_addr &&
                         addr_mutant == dirty_addr && wdata_release == wdata_mutant;

  always_ff @(posedge clk) begin
    if (writes_differ) begin
      dirty <= 1'b1;
      dirty_addr <= addr_mutant;
    end else if (dirty_cleared) begin
      dirty <= 1'b0;
    end
  end

  // Both stores start from the same power-up state, and the core reset is asserted at the first edge
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) reset_seen <= reset_seen | rst;

  always @* begin
    if (!reset_seen) begin
      assume (rst);
      assume (wb_req == wb_req_mutant);
      assume (u_release.mem_ce == u_mutant.mem_ce && u_release.mem_we == u_mutant.mem_we);
      assume (u_release.mem_addr == u_mutant.mem_addr && u_release.mem_wdata == u_mutant.mem_wdata);
      assume (u_release.inv_active == u_mutant.inv_active && u_release.inv_addr == u_mutant.inv_addr);
      assume (u_release.inv_done == u_mutant.inv_done);
      assume (u_release.stage_pending == u_mutant.stage_pending && u_release.stage_read == u_mutant.stage_read);
      assume (u_release.staged_ready == u_mutant.staged_ready && u_release.staged_valid == u_mutant.staged_valid);
      assume (u_release.staged_taps == u_mutant.staged_taps);
      assume (u_release.cmd_taken == u_mutant.cmd_taken && u_release.cmd_read == u_mutant.cmd_read);
      assume (u_release.cmd_written == u_mutant.cmd_written);
      assume (u_release.u_coef_mem.read_pending == u_mutant.u_coef_mem.read_pending);
      assume (u_release.u_coef_mem.rdata == u_mutant.u_coef_mem.rdata);
      assume (u_release.u_coef_mem.u_collar.read_issued == u_mutant.u_coef_mem.u_collar.read_issued);
      assume (u_release.u_coef_mem.u_collar.read_returned == u_mutant.u_coef_mem.u_collar.read_returned);
      assume (u_release.u_coef_mem.u_collar.expect_issued == u_mutant.u_coef_mem.u_collar.expect_issued);
      assume (u_release.u_coef_mem.u_collar.expect_returned == u_mutant.u_coef_mem.u_collar.expect_returned);
      assume (u_release.u_coef_mem.u_collar.bist_fail == u_mutant.u_coef_mem.u_collar.bist_fail);
      assume (u_release.u_coef_mem.u_macro.rd_out == u_mutant.u_coef_mem.u_macro.rd_out);
      assume (u_release.u_coef_mem.u_macro.last_read == u_mutant.u_coef_mem.u_macro.last_read);
      assume (u_release.u_coef_mem.u_macro.last_addr == u_mutant.u_coef_mem.u_macro.last_addr);
    end
  end

  // Away from the marked word the two macros hold the same words, so equal reads in the
  // same cycle return the same word
  always @* begin
    if (read_release && read_mutant && addr_release == addr_mutant && !(dirty && addr_release == dirty_addr)) begin
      assume (u_release.u_coef_mem.u_macro.read_word == u_mutant.u_coef_mem.u_macro.read_word);
    end
  end

  // The macros differ in one word at most, and no read reaches it
  always @* begin
    if (writes_differ) assert (!write_release && write_mutant && (!dirty || dirty_addr == addr_mutant));
    assert (read_release == read_mutant);
    if (read_release) assert (addr_release == addr_mutant && !(dirty && addr_release == dirty_addr));
  end

  // control 91: the coefficient stores are equal at their outputs, and the mutant's wb_req
  // differs only while the core is not ready, so idle is the same
  always @* begin
    if (reset_seen) begin
      assert (staged_ready_release == staged_ready_mutant);
      assert (staged_valid_release == staged_valid_mutant);
      assert (staged_taps_release == staged_taps_mutant);
      assert (inv_done_release == inv_done_mutant);
      assert (cmd_done_release == cmd_done_mutant);
      assert (cmd_rdata_release == cmd_rdata_mutant);
      assert (fail_release == fail_mutant);
      if (wb_req != wb_req_mutant) assert (!core_ready);
    end
  end
endmodule
