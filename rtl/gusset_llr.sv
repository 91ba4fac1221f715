// Gusset-LLR top level

module gusset_llr
  import gusset_pkg::*;
#(
  parameter int FFE_TAPS = 3
) (
  input  logic        clk_core,
  input  logic [71:0] rx_sample,
  input  logic        rx_start,

  output logic [71:0] llr_data,
  output logic        llr_valid,
  output logic        llr_first_burst,
  output logic        llr_first_cw,
  output logic [7:0]  llr_onu_id,
  input  logic        dec_cw_strobe,

  input  logic        desc_valid,
  input  logic [31:0] desc_data,
  output logic        desc_ready,

  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  input  logic        scan_en,
  // The chains are stitched into the netlist after placement, so the RTL leaves them open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  logic                  rst;
  logic                  rst_ring;

  // Configuration
  logic [9:0]            cfg_preamble;
  logic [11:0]           cfg_cw_len;
  logic [2:0]            cfg_mu;
  logic [2:0]            cfg_mu_dc;
  logic                  cfg_adapt;
  logic                  cfg_write_back;
  logic [7:0]            cfg_ref_level;
  logic [6:0]            cfg_prbs_seed;
  logic [7:0]            cfg_llr_gain;
  logic [15:0]           cfg_desc_window;
  logic                  cfg_loaded;

  // Ring commands
  logic                  cmd_valid;
  logic [1:0]            cmd_op;
  logic [7:0]            cmd_onu;
  logic [63:0]           cmd_wdata;
  logic                  cmd_inject;
  logic [4:0]            cmd_inject_index;
  logic                  cmd_done;
  logic [63:0]           cmd_rdata;
  logic                  seed_cmd_valid;
  logic                  seed_cmd_done;
  logic                  bist_start;
  logic                  bist_start_done;
  logic                  bist_start_refused;

  // Status
  logic [15:0]           count_desc_stale;
  logic [15:0]           count_desc_late;
  logic [15:0]           count_no_desc;
  logic [15:0]           count_rx_ignored;
  logic [15:0]           count_queue_full;
  logic [15:0]           count_overflow;
  logic [15:0]           count_bursts;
  logic                  core_ready;

  // Equalizer
  logic                  start_q;
  burst_tag_t            tag_in;
  burst_tag_t            tag_out;
  logic                  seed_load;
  logic [9*FFE_TAPS-1:0] seed_taps;
  logic [2:0]            burst_mu;
  logic [2:0]            burst_mu_dc;
  logic                  burst_adapt;
  logic [7:0]            burst_ref_level;
  logic [107:0]          y;
  logic [9*FFE_TAPS-1:0] final_taps;
  logic                  taps_final;
  logic                  last_pre_bit;

  // Histograms and estimator
  logic                  pre_done;
  logic                  sweep_en;
  logic [5:0]            sweep_addr;
  logic [767:0]          sweep_rdata;
  logic                  sweep_busy;
  logic                  clear_start;
  logic                  clear_done;
  logic                  keep;
  logic [7:0]            burst_llr_gain;
  logic                  params_valid;
  logic [10:0]           offset0;
  logic [10:0]           offset1;
  logic [11:0]           scale0;
  logic [11:0]           scale1;

  // Coefficient store
  logic                  stage_req;
  logic [7:0]            stage_onu;
  logic                  staged_ready;
  logic                  staged_valid;
  logic [9*FFE_TAPS-1:0] staged_taps;
  logic                  wb_req;
  logic [7:0]            wb_onu;
  logic                  inv_start;
  logic                  inv_done;
  logic [1:0]            hold_onu_valid;
  logic [7:0]            hold_onu0;
  logic [7:0]            hold_onu1;

  // Buffer and mapper
  logic                  q_alloc;
  logic [7:0]            q_onu;
  logic [11:0]           q_cw_len;
  logic [2:0]            q_count;
  logic                  burst_done;
  logic [8:0]            burst_words;
  logic                  rd_en;
  logic [127:0]          rd_data;
  logic                  buffer_empty;

  // BIST
  logic                  bist_sel;
  logic                  bist_we;
  logic                  bist_re;
  logic [7:0]            bist_addr;
  logic                  bist_data;
  logic                  bist_expect;
  logic [16:0]           bist_inject;
  logic [16:0]           bist_fail;
  logic                  bist_busy;
  logic                  bist_done;
  logic                  bist_pass;
  logic [4:0]            bist_fail_index;
  logic                  run_done;
  logic                  idle;

  assign scan_out = '0;

  // Resets
  reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .rst       (rst)
  );

  reset_sync u_reset_ring (
    .clk       (clk_ring),
    .rst_n_pin (rst_ring_n),
    .rst       (rst_ring)
  );

  // Register ring
  ring_node u_ring_node (
    .clk_ring         (clk_ring),
    .rst_ring         (rst_ring),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .clk_core         (clk_core),
    .rst_core         (rst),
    .cfg_preamble     (cfg_preamble),
    .cfg_cw_len       (cfg_cw_len),
    .cfg_mu           (cfg_mu),
    .cfg_mu_dc        (cfg_mu_dc),
    .cfg_adapt        (cfg_adapt),
    .cfg_writeback    (cfg_write_back),
    .cfg_ref_level    (cfg_ref_level),
    .cfg_prbs_seed    (cfg_prbs_seed),
    .cfg_llr_gain     (cfg_llr_gain),
    .cfg_desc_window  (cfg_desc_window),
    .cfg_loaded       (cfg_loaded),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_onu          (cmd_onu),
    .cmd_wdata        (cmd_wdata),
    .cmd_inject       (cmd_inject),
    .cmd_inject_index (cmd_inject_index),
    .cmd_done         (cmd_done),
    .cmd_rdata        (cmd_rdata),
    .cmd_refused      (bist_start_refused),
    .count_desc_stale (count_desc_stale),
    .count_desc_late  (count_desc_late),
    .count_no_desc    (count_no_desc),
    .count_rx_ignored (count_rx_ignored),
    .count_queue_full (count_queue_full),
    .count_overflow   (count_overflow),
    .count_bursts     (count_bursts),
    .core_ready       (core_ready),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .bist_fail_index  (bist_fail_index)
  );

  // Seed accesses go to the coefficient store, BIST starts to the controller
  assign seed_cmd_valid = cmd_valid & ~cmd_op[1];
  assign bist_start = cmd_valid & cmd_op[1];
  assign cmd_done = seed_cmd_done | bist_start_done;

  // Burst sequencer
  burst_seq #(.FFE_TAPS(FFE_TAPS)) u_burst_seq (
    .clk              (clk_core),
    .rst              (rst),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_ready       (desc_ready),
    .start_q          (start_q),
    .cfg_loaded       (cfg_loaded),
    .cfg_preamble     (cfg_preamble),
    .cfg_cw_len       (cfg_cw_len),
    .cfg_mu           (cfg_mu),
    .cfg_mu_dc        (cfg_mu_dc),
    .cfg_adapt        (cfg_adapt),
    .cfg_write_back   (cfg_write_back),
    .cfg_ref_level    (cfg_ref_level),
    .cfg_prbs_seed    (cfg_prbs_seed),
    .cfg_llr_gain     (cfg_llr_gain),
    .cfg_desc_window  (cfg_desc_window),
    .tag              (tag_in),
    .seed_load        (seed_load),
    .seed_taps        (seed_taps),
    .burst_mu         (burst_mu),
    .burst_mu_dc      (burst_mu_dc),
    .burst_adapt      (burst_adapt),
    .burst_ref_level  (burst_ref_level),
    .taps_final       (taps_final),
    .clear_start      (clear_start),
    .keep             (keep),
    .burst_llr_gain   (burst_llr_gain),
    .clear_done       (clear_done),
    .sweep_busy       (sweep_busy),
    .stage_req        (stage_req),
    .stage_onu        (stage_onu),
    .staged_ready     (staged_ready),
    .staged_valid     (staged_valid),
    .staged_taps      (staged_taps),
    .wb_req           (wb_req),
    .wb_onu           (wb_onu),
    .inv_start        (inv_start),
    .inv_done         (inv_done),
    .hold_onu_valid   (hold_onu_valid),
    .hold_onu0        (hold_onu0),
    .hold_onu1        (hold_onu1),
    .core_ready       (core_ready),
    .q_alloc          (q_alloc),
    .q_onu            (q_onu),
    .q_cw_len         (q_cw_len),
    .q_count          (q_count),
    .burst_done       (burst_done),
    .burst_words      (burst_words),
    .rd_en            (rd_en),
    .bist_busy        (bist_busy),
    .run_done         (run_done),
    .idle             (idle),
    .count_desc_stale (count_desc_stale),
    .count_desc_late  (count_desc_late),
    .count_no_desc    (count_no_desc),
    .count_rx_ignored (count_rx_ignored),
    .count_queue_full (count_queue_full),
    .count_overflow   (count_overflow),
    .count_bursts     (count_bursts)
  );

  // Equalizer
  ffe #(.FFE_TAPS(FFE_TAPS)) u_ffe (
    .clk           (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .rx_sample     (rx_sample),
    .rx_start      (rx_start),
    .start_q       (start_q),
    .tag_in        (tag_in),
    .seed_load     (seed_load),
    .seed_taps     (seed_taps),
    .cfg_mu        (burst_mu),
    .cfg_mu_dc     (burst_mu_dc),
    .cfg_ref_level (burst_ref_level),
    .cfg_adapt     (burst_adapt),
    .y             (y),
    .tag_out       (tag_out),
    .final_taps    (final_taps),
    .taps_final    (taps_final),
    .last_pre_bit  (last_pre_bit)
  );

  // Coefficient store
  coef_store #(.FFE_TAPS(FFE_TAPS)) u_coef (
    .clk            (clk_core),
    .rst            (rst),
    .stage_req      (stage_req),
    .stage_onu      (stage_onu),
    .staged_ready   (staged_ready),
    .staged_valid   (staged_valid),
    .staged_taps    (staged_taps),
    .wb_req         (wb_req),
    .wb_onu         (wb_onu),
    .wb_taps        (final_taps),
    .inv_start      (inv_start),
    .inv_done       (inv_done),
    .cmd_valid      (seed_cmd_valid),
    .cmd_op         (cmd_op[0]),
    .cmd_onu        (cmd_onu),
    .cmd_wdata      (cmd_wdata),
    .cmd_done       (seed_cmd_done),
    .cmd_rdata      (cmd_rdata),
    .hold_onu_valid (hold_onu_valid),
    .hold_onu0      (hold_onu0),
    .hold_onu1      (hold_onu1),
    .core_ready     (core_ready),
    .bist_sel       (bist_sel),
    .bist_we        (bist_we),
    .bist_re        (bist_re),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_expect    (bist_expect),
    .bist_inject    (bist_inject[0]),
    .bist_fail      (bist_fail[0])
  );

  // Histograms
  hist u_hist (
    .clk         (clk_core),
    .rst         (rst),
    .scan_en     (scan_en),
    .y           (y),
    .tag         (tag_out),
    .sweep_en    (sweep_en),
    .sweep_addr  (sweep_addr),
    .sweep_rdata (sweep_rdata),
    .pre_done    (pre_done),
    .bist_sel    (bist_sel),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_inject (bist_inject[12:1]),
    .bist_fail   (bist_fail[12:1])
  );

  // Estimator
  est u_est (
    .clk          (clk_core),
    .rst          (rst),
    .scan_en      (scan_en),
    .pre_done     (pre_done),
    .clear_start  (clear_start),
    .keep         (keep),
    .cfg_llr_gain (burst_llr_gain),
    .sweep_en     (sweep_en),
    .sweep_addr   (sweep_addr),
    .sweep_rdata  (sweep_rdata),
    .sweep_busy   (sweep_busy),
    .clear_done   (clear_done),
    .params_valid (params_valid),
    .offset0      (offset0),
    .offset1      (offset1),
    .scale0       (scale0),
    .scale1       (scale1)
  );

  // Symbol buffer
  symbuf u_symbuf (
    .clk             (clk_core),
    .rst             (rst),
    .wr_valid        (tag_out.pay),
    .wr_symbols      (y),
    .wr_first_burst  (tag_out.pay_first),
    .wr_first_cw     (tag_out.cw_first),
    .wr_last_pre_bit (last_pre_bit),
    .rd_en           (rd_en),
    .rd_data         (rd_data),
    .empty           (buffer_empty),
    .bist_sel        (bist_sel),
    .bist_we         (bist_we),
    .bist_re         (bist_re),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_expect     (bist_expect),
    .bist_inject     (bist_inject[16:13]),
    .bist_fail       (bist_fail[16:13])
  );

  // LLR mapper
  llr_map u_llr_map (
    .clk             (clk_core),
    .rst             (rst),
    .q_alloc         (q_alloc),
    .q_onu           (q_onu),
    .q_cw_len        (q_cw_len),
    .q_count         (q_count),
    .params_valid    (params_valid),
    .offset0         (offset0),
    .offset1         (offset1),
    .scale0          (scale0),
    .scale1          (scale1),
    .burst_done      (burst_done),
    .burst_words     (burst_words),
    .empty           (buffer_empty),
    .rd_en           (rd_en),
    .rd_data         (rd_data),
    .dec_cw_strobe   (dec_cw_strobe),
    .llr_data        (llr_data),
    .llr_valid       (llr_valid),
    .llr_first_burst (llr_first_burst),
    .llr_first_cw    (llr_first_cw),
    .llr_onu_id      (llr_onu_id)
  );

  // Memory BIST
  mbist_ctrl u_mbist_ctrl (
    .clk                (clk_core),
    .rst                (rst),
    .scan_en            (scan_en),
    .start              (bist_start),
    .start_inject       (cmd_inject),
    .start_inject_index (cmd_inject_index),
    .idle               (idle),
    .bist_fail          (bist_fail),
    .start_done         (bist_start_done),
    .start_refused      (bist_start_refused),
    .bist_sel           (bist_sel),
    .bist_we            (bist_we),
    .bist_re            (bist_re),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_expect        (bist_expect),
    .bist_inject        (bist_inject),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_pass          (bist_pass),
    .bist_fail_index    (bist_fail_index),
    .run_done           (run_done)
  );

endmodule
