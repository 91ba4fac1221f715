// Invariants that make the all 21 checks inductive. Names refer to the instances of top.
module all21_helpers;
  logic sequencer, draining;

  assign sequencer = u_mbist_ctrl.bist_sel && u_mbist_ctrl.issuing;
  assign draining = u_mbist_ctrl.bist_sel && !u_mbist_ctrl.issuing;

  always @* begin
    if (top.reset_seen) begin
      // Controller
      assert (u_mbist_ctrl.bist_sel == (u_mbist_ctrl.bist_busy && u_mbist_ctrl.busy_seen));
      if (sequencer) begin
        assert (u_mbist_ctrl.element <= 3'd5 && u_mbist_ctrl.drain == 2'd0);
        assert (u_mbist_ctrl.bist_we == (u_mbist_ctrl.element == 3'd0 || u_mbist_ctrl.phase));
        assert (u_mbist_ctrl.bist_re == !u_mbist_ctrl.bist_we);
        if (u_mbist_ctrl.element == 3'd0 || u_mbist_ctrl.element == 3'd5) assert (!u_mbist_ctrl.phase);
      end

      // Drain
      if (draining) begin
        assert (u_mbist_ctrl.element == 3'd5 && u_mbist_ctrl.bist_addr == 8'd255 && u_mbist_ctrl.drain <= 2'd2);
        assert (!u_mbist_ctrl.bist_we && !u_mbist_ctrl.bist_re);
        assert (u_mutant.u_macro.last_read && u_mutant.u_macro.last_addr == 8'd255);
        assert (top.out_release == top.out_mutant);
        if (!u_release.read_pending) assert (u_release.rdata == top.out_release);
      end

      // Read registers and collars
      if (u_release.read_pending) assert (u_mutant.read_pending && top.out_release == top.out_mutant);
      if (u_mutant.read_pending && !u_release.read_pending) assert (top.out_mutant == u_release.rdata);
      assert (u_release.u_collar.read_issued == u_mutant.u_collar.read_issued);
      assert (u_release.u_collar.read_returned == u_mutant.u_collar.read_returned);
      assert (u_release.u_collar.expect_issued == u_mutant.u_collar.expect_issued);
      assert (u_release.u_collar.expect_returned == u_mutant.u_collar.expect_returned);
      assert (u_release.u_collar.bist_fail == u_mutant.u_collar.bist_fail);
    end
  end
endmodule

bind top all21_helpers u_all21_helpers ();
