// Invariants that make the control 91 checks inductive. Names refer to the instances of top.
module control91_helpers;
  localparam logic [1:0] CLEAR_START = 2'd0, CLEAR_WAIT = 2'd1, READY = 2'd3;

  logic quiet, stray_pending, sweep_ahead, clearing_write;

  // No read is under way or can start before the core is ready
  assign quiet = !u_burst_seq.wb_owed && !u_burst_seq.wb_req && !u_burst_seq.held &&
                 !u_burst_seq.stage_req && !u_burst_seq.seeds_cleared &&
                 !u_release.stage_pending && u_release.stage_read == 3'd0 &&
                 u_release.cmd_read == 3'd0 && !u_release.cmd_written &&
                 !u_mbist_ctrl.bist_busy && !u_mbist_ctrl.bist_sel && !u_mbist_ctrl.run_done;

  // The mutant's stray write-back is in its port registers
  assign stray_pending = u_mutant.mem_ce && !u_release.mem_ce;

  // The next write of both stores clears the marked word
  assign clearing_write = u_release.mem_ce && u_release.mem_we && u_release.mem_addr == top.dirty_addr &&
                          u_release.mem_wdata == 64'd0;

  assign sweep_ahead = u_release.inv_active && u_release.inv_addr <= top.dirty_addr;

  always @* begin
    if (top.reset_seen) begin
      // Stores
      assert (u_release.inv_active == u_mutant.inv_active && u_release.inv_addr == u_mutant.inv_addr);
      assert (u_release.inv_done == u_mutant.inv_done);
      assert (u_release.stage_pending == u_mutant.stage_pending && u_release.stage_read == u_mutant.stage_read);
      assert (u_release.cmd_taken == u_mutant.cmd_taken && u_release.cmd_read == u_mutant.cmd_read);
      assert (u_release.cmd_written == u_mutant.cmd_written);
      assert (u_release.u_coef_mem.read_pending == u_mutant.u_coef_mem.read_pending);
      assert (u_release.u_coef_mem.rdata == u_mutant.u_coef_mem.rdata);
      assert (u_release.u_coef_mem.u_collar.read_issued == u_mutant.u_coef_mem.u_collar.read_issued);
      assert (u_release.u_coef_mem.u_collar.read_returned == u_mutant.u_coef_mem.u_collar.read_returned);
      assert (u_release.u_coef_mem.u_collar.expect_issued == u_mutant.u_coef_mem.u_collar.expect_issued);
      assert (u_release.u_coef_mem.u_collar.expect_returned == u_mutant.u_coef_mem.u_collar.expect_returned);
      assert (u_release.u_coef_mem.u_collar.bist_fail == u_mutant.u_coef_mem.u_collar.bist_fail);
      if (u_release.u_coef_mem.read_pending) begin
        assert (u_release.u_coef_mem.u_macro.rd_out == u_mutant.u_coef_mem.u_macro.rd_out);
      end
      assert (u_release.mem_we -> u_release.mem_ce);
      assert (u_mutant.mem_we -> u_mutant.mem_ce);
      if (u_release.mem_ce) begin
        assert (u_mutant.mem_ce && u_release.mem_we == u_mutant.mem_we);
        assert (u_release.mem_addr == u_mutant.mem_addr);
        if (u_release.mem_we) assert (u_release.mem_wdata == u_mutant.mem_wdata);
      end

      // BIST owns the core only in READY
      if (u_mbist_ctrl.bist_sel) assert (u_mbist_ctrl.bist_busy);
      if (u_mbist_ctrl.bist_busy) assert (u_burst_seq.phase == READY);
      if (u_mbist_ctrl.run_done) assert (u_burst_seq.phase == READY && u_burst_seq.bist_run && !u_mbist_ctrl.bist_busy);
      if (u_mbist_ctrl.bist_busy && u_mbist_ctrl.busy_seen) assert (u_burst_seq.bist_run);
      assert (u_mbist_ctrl.busy_seen == u_burst_seq.bist_busy_q);

      // The mutant's wb_req right after a reset edge
      if (top.wb_req_mutant != u_burst_seq.wb_req) begin
        assert (top.wb_req_mutant && u_burst_seq.phase == CLEAR_START && quiet && !top.dirty);
        assert (!u_release.inv_active && !u_release.inv_done && !u_release.mem_ce && !u_mutant.mem_ce);
      end

      // Its write in the first cycle of CLEAR_WAIT
      if (stray_pending) begin
        assert (u_mutant.mem_we && u_burst_seq.phase == CLEAR_WAIT && quiet && !top.dirty && !top.wb_req_mutant);
        assert (u_release.inv_active && u_release.inv_addr == 8'd0 && !u_release.inv_done);
      end

      // The marked word until the sweep has written it
      if (top.dirty) begin
        assert (quiet && !top.wb_req_mutant && !stray_pending);
        assert (u_burst_seq.phase == CLEAR_START ||
                (u_burst_seq.phase == CLEAR_WAIT && (sweep_ahead || clearing_write)));
        if (u_release.inv_done) assert (clearing_write);
      end
    end
  end
endmodule

bind top control91_helpers u_control91_helpers ();
