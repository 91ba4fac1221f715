// Sequencer, coefficient store, estimator and BIST controller as gusset_llr wires them, on free inputs
module top (
  input logic         rst,
  input logic         desc_valid,
  input logic [31:0]  desc_data,
  input logic         start_q,
  input logic         cfg_loaded,
  input logic [9:0]   cfg_preamble,
  input logic [11:0]  cfg_cw_len,
  input logic [2:0]   cfg_mu,
  input logic [2:0]   cfg_mu_dc,
  input logic         cfg_adapt,
  input logic         cfg_write_back,
  input logic [7:0]   cfg_ref_level,
  input logic [6:0]   cfg_prbs_seed,
  input logic [7:0]   cfg_llr_gain,
  input logic [15:0]  cfg_desc_window,
  input logic         taps_final,
  input logic [26:0]  final_taps,
  input logic [2:0]   q_count,
  input logic         rd_en,
  input logic         pre_done,
  input logic [767:0] sweep_rdata,
  input logic         cmd_valid,
  input logic [1:0]   cmd_op,
  input logic [7:0]   cmd_onu,
  input logic [63:0]  cmd_wdata,
  input logic         cmd_inject,
  input logic [4:0]   cmd_inject_index,
  input logic [16:1]  bist_fail_other
);
  logic clk;
  formal_clock u_clock (.clk (clk));

  logic         seed_load, stage_req, staged_ready, staged_valid, wb_req, inv_start, inv_done;
  logic [26:0]  seed_taps, staged_taps;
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
    .clk (clk), .rst (rst),
    .desc_valid (desc_valid), .desc_data (desc_data), .desc_ready (), .start_q (start_q),
    .cfg_loaded (cfg_loaded), .cfg_preamble (cfg_preamble), .cfg_cw_len (cfg_cw_len),
    .cfg_mu (cfg_mu), .cfg_mu_dc (cfg_mu_dc), .cfg_adapt (cfg_adapt),
    .cfg_write_back (cfg_write_back), .cfg_ref_level (cfg_ref_level),
    .cfg_prbs_seed (cfg_prbs_seed), .cfg_llr_gain (cfg_llr_gain), .cfg_desc_window (cfg_desc_window),
    .tag (), .seed_load (seed_load), .seed_taps (seed_taps), .burst_mu (), .burst_mu_dc (),
    .burst_adapt (), .burst_ref_level (), .taps_final (taps_final),
    .clear_start (clear_start), .keep (keep), .burst_llr_gain (burst_llr_gain),
    .clear_done (clear_done), .sweep_busy (sweep_busy),
    .stage_req (stage_req), .stage_onu (stage_onu), .staged_ready (staged_ready),
    .staged_valid (staged_valid), .staged_taps (staged_taps), .wb_req (wb_req), .wb_onu (wb_onu),
    .inv_start (inv_start), .inv_done (inv_done), .hold_onu_valid (hold_onu_valid),
    .hold_onu0 (hold_onu0), .hold_onu1 (hold_onu1), .core_ready (core_ready),
    .q_alloc (), .q_onu (), .q_cw_len (), .q_count (q_count), .burst_done (), .burst_words (),
    .rd_en (rd_en), .bist_busy (bist_busy), .run_done (run_done), .idle (idle),
    .count_desc_stale (), .count_desc_late (), .count_no_desc (), .count_rx_ignored (),
    .count_queue_full (), .count_overflow (), .count_bursts ()
  );

  coef_store u_coef (
    .clk (clk), .rst (rst),
    .stage_req (stage_req), .stage_onu (stage_onu), .staged_ready (staged_ready),
    .staged_valid (staged_valid), .staged_taps (staged_taps),
    .wb_req (wb_req), .wb_onu (wb_onu), .wb_taps (final_taps),
    .inv_start (inv_start), .inv_done (inv_done),
    .cmd_valid (seed_cmd_valid), .cmd_op (cmd_op[0]), .cmd_onu (cmd_onu), .cmd_wdata (cmd_wdata),
    .cmd_done (), .cmd_rdata (), .hold_onu_valid (hold_onu_valid), .hold_onu0 (hold_onu0),
    .hold_onu1 (hold_onu1), .core_ready (core_ready),
    .bist_sel (bist_sel), .bist_we (bist_we), .bist_re (bist_re), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_expect (bist_expect), .bist_inject (bist_inject[0]),
    .bist_fail (bist_fail[0])
  );
  assign bist_fail[16:1] = bist_fail_other;

  est u_est (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .pre_done (pre_done), .clear_start (clear_start), .keep (keep), .cfg_llr_gain (burst_llr_gain),
    .sweep_en (sweep_en), .sweep_addr (sweep_addr), .sweep_rdata (sweep_rdata),
    .sweep_busy (sweep_busy), .clear_done (clear_done),
    .params_valid (), .offset0 (), .offset1 (), .scale0 (), .scale1 ()
  );

  mbist_ctrl u_mbist_ctrl (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .start (bist_start), .start_inject (cmd_inject), .start_inject_index (cmd_inject_index),
    .idle (idle), .bist_fail (bist_fail), .start_done (), .start_refused (),
    .bist_sel (bist_sel), .bist_we (bist_we), .bist_re (bist_re), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_expect (bist_expect), .bist_inject (bist_inject),
    .bist_busy (bist_busy), .bist_done (), .bist_pass (), .bist_fail_index (), .run_done (run_done)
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
