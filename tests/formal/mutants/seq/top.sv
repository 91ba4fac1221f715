// Sequencer, coefficient store, estimator and BIST controller as gusset_llr wires them, with
// every input that no other block drives left unconnected and free
module top;
  logic clk;
  formal_clock u_clock (.clk (clk));

  // Free inputs shared by the blocks
  logic         rst, cmd_valid;
  logic [1:0]   cmd_op;
  logic [16:1]  bist_fail_other;

  logic         stage_req, staged_ready, staged_valid, wb_req, inv_start, inv_done;
  logic [26:0]  staged_taps;
  logic [7:0]   stage_onu, wb_onu, hold_onu0, hold_onu1, burst_llr_gain;
  logic [1:0]   hold_onu_valid;
  logic         core_ready, clear_start, keep, clear_done, sweep_busy, sweep_en;
  logic [5:0]   sweep_addr;
  logic         bist_busy, run_done, idle, bist_sel, bist_we, bist_re, bist_data, bist_expect;
  logic [7:0]   bist_addr;
  logic [16:0]  bist_inject, bist_fail;
  logic         seed_cmd_valid, bist_start;

  assign seed_cmd_valid = cmd_valid & ~cmd_op[1];
  assign bist_start = cmd_valid & cmd_op[1];

  burst_seq u_burst_seq (
    .clk, .rst, .clear_start, .keep, .burst_llr_gain, .clear_done, .sweep_busy,
    .stage_req, .stage_onu, .staged_ready, .staged_valid, .staged_taps, .wb_req, .wb_onu,
    .inv_start, .inv_done, .hold_onu_valid, .hold_onu0, .hold_onu1, .core_ready,
    .bist_busy, .run_done, .idle
  );

  coef_store u_coef (
    .clk, .rst, .stage_req, .stage_onu, .staged_ready, .staged_valid, .staged_taps,
    .wb_req, .wb_onu, .inv_start, .inv_done, .cmd_valid (seed_cmd_valid), .cmd_op (cmd_op[0]),
    .hold_onu_valid, .hold_onu0, .hold_onu1, .core_ready,
    .bist_sel, .bist_we, .bist_re, .bist_addr, .bist_data, .bist_expect,
    .bist_inject (bist_inject[0]), .bist_fail (bist_fail[0])
  );
  assign bist_fail[16:1] = bist_fail_other;

  est u_est (
    .clk, .rst, .scan_en (1'b0), .clear_start, .keep, .cfg_llr_gain (burst_llr_gain),
    .sweep_en, .sweep_addr, .sweep_busy, .clear_done
  );

  mbist_ctrl u_mbist_ctrl (
    .clk, .rst, .scan_en (1'b0), .start (bist_start), .idle, .bist_fail,
    .bist_sel, .bist_we, .bist_re, .bist_addr, .bist_data, .bist_expect, .bist_inject,
    .bist_busy, .run_done
  );

  // Internal state named by the checks
  localparam logic [1:0] CLEAR_START = 2'd0, CLEAR_WAIT = 2'd1, CONFIG_WAIT = 2'd2, READY = 2'd3;
  logic [1:0] phase;
  logic       est_cleared, seeds_cleared, seeds_mutant, bist_run, bist_busy_q, busy_seen;
  logic       sweep_compute, inv_active;
  logic [7:0] inv_addr;

  assign phase = u_burst_seq.phase;
  assign est_cleared = u_burst_seq.est_cleared;
  assign seeds_cleared = u_burst_seq.seeds_cleared;
  assign seeds_mutant = u_burst_seq.u_seeds_shadow.seeds_mutant;
  assign bist_run = u_burst_seq.bist_run;
  assign bist_busy_q = u_burst_seq.bist_busy_q;
  assign busy_seen = u_mbist_ctrl.busy_seen;
  assign sweep_compute = u_est.sweep_compute;
  assign inv_active = u_coef.inv_active;
  assign inv_addr = u_coef.inv_addr;

  // all 11: in CLEAR_WAIT the exit condition is the same with either seeds_cleared
  logic reset_seen = 1'b0;
  logic waiting, est_done, clear_sweep;
  always_ff @(posedge clk) reset_seen <= reset_seen | rst;
  assign waiting = (phase == CLEAR_WAIT);
  assign est_done = est_cleared | clear_done;
  assign clear_sweep = sweep_busy & ~sweep_compute;

  always @* begin
    if (reset_seen && waiting) begin
      assert ((est_done & (seeds_cleared | inv_done)) == (est_done & (seeds_mutant | inv_done)));
    end
  end
endmodule
