// Invariants that make the all 11 check inductive
module seq_helpers (
  input logic       reset_seen,
  input logic [1:0] phase,
  input logic       waiting,
  input logic       est_done,
  input logic       clear_sweep,
  input logic       est_cleared,
  input logic       seeds_cleared,
  input logic       seeds_mutant,
  input logic       inv_done,
  input logic       inv_active,
  input logic [7:0] inv_addr,
  input logic       clear_done,
  input logic       sweep_busy,
  input logic       sweep_en,
  input logic [5:0] sweep_addr,
  input logic       run_done,
  input logic       bist_run,
  input logic       bist_busy,
  input logic       bist_busy_q,
  input logic       busy_seen
);
  localparam logic [1:0] CLEAR_START = 2'd0, CLEAR_WAIT = 2'd1, CONFIG_WAIT = 2'd2, READY = 2'd3;

  always @* begin
    if (reset_seen) begin
      assert (!seeds_mutant);
      if (phase == CLEAR_START) assert (!inv_done);
      if (phase == CONFIG_WAIT || phase == READY) assert (!inv_active && !inv_done && !clear_sweep);
      if (phase == CLEAR_START) assert (!clear_sweep);
      if (run_done) assert (phase == READY && bist_run && !bist_busy);
      if (bist_busy) assert (phase == READY);
      if (bist_busy && busy_seen) assert (bist_run);
      assert (busy_seen == bist_busy_q);
      if (clear_done) assert (!sweep_busy);
      if (sweep_en) assert (sweep_busy);
      if (waiting && clear_sweep) assert (inv_active && inv_addr <= 8'd72 && !est_cleared && !seeds_cleared && !inv_done);
      if (waiting && clear_sweep && sweep_en) assert (inv_addr <= {2'b00, sweep_addr});
      if (waiting && est_done) assert (!clear_sweep);
      if (waiting && seeds_cleared) assert (!est_cleared && !clear_done && !clear_sweep && !inv_active && !inv_done);
    end
  end
endmodule

bind top seq_helpers u_seq_helpers (.*);
