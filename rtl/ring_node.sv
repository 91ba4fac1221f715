// Register ring node. Ring words are forwarded and served in the ring domain, where every
// register lives, so a ring read always answers at once. Configuration, commands and a
// status snapshot cross to and from the core as held words under four-phase handshakes.
// The ring keeps the status snapshot at zero while the core has no configuration, which
// covers a core reset and the time until the core has reloaded its configuration.

module ring_node (
  input  logic        clk_ring,
  input  logic        rst_ring,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  input  logic        clk_core,
  input  logic        rst_core,
  output logic [9:0]  cfg_preamble,
  output logic [11:0] cfg_cw_len,
  output logic [2:0]  cfg_mu,
  output logic [2:0]  cfg_mu_dc,
  output logic        cfg_adapt,
  output logic        cfg_writeback,
  output logic [7:0]  cfg_ref_level,
  output logic [6:0]  cfg_prbs_seed,
  output logic [7:0]  cfg_llr_gain,
  output logic [15:0] cfg_desc_window,
  output logic        cfg_loaded,
  output logic        cmd_valid,
  output logic [1:0]  cmd_op,
  output logic [7:0]  cmd_onu,
  output logic [63:0] cmd_wdata,
  output logic        cmd_inject,
  output logic [4:0]  cmd_inject_index,
  input  logic        cmd_done,
  input  logic [63:0] cmd_rdata,
  input  logic        cmd_refused,
  input  logic [15:0] count_desc_stale,
  input  logic [15:0] count_desc_late,
  input  logic [15:0] count_no_desc,
  input  logic [15:0] count_rx_ignored,
  input  logic [15:0] count_queue_full,
  input  logic [15:0] count_overflow,
  input  logic [15:0] count_bursts,
  input  logic        core_ready,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [4:0]  bist_fail_index
);

  // Register reset values, in the order of config_word
  localparam logic [68:0] CONFIG_RESET = {10'd64, 12'd1440, 3'd2, 3'd4, 1'b1, 1'b1, 8'd128,
                                          7'h7F, 8'd32, 16'd4096};

  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [15:0]  reg_wdata;
  logic [15:0]  reg_rdata;
  logic [68:0]  config_word;
  logic         config_send;
  logic         config_ready;
  logic         config_sent;
  logic [68:0]  config_core;
  logic         config_load;
  logic         core_loaded;
  logic         post;
  logic [1:0]   post_op;
  logic [7:0]   post_onu;
  logic [63:0]  post_wdata;
  logic         post_inject;
  logic [4:0]   post_inject_index;
  logic         complete;
  logic         busy;
  logic [1:0]   op;
  logic         answered;
  logic [63:0]  response;
  logic         bist_refused;
  logic [121:0] status_core;
  logic [121:0] status_word;
  logic         status_loaded;

  ring_hop u_hop (
    .clk            (clk_ring),
    .rst            (rst_ring),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  ring_regs u_regs (
    .clk               (clk_ring),
    .rst               (rst_ring),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .config_word       (config_word),
    .config_send       (config_send),
    .config_ready      (config_ready),
    .config_sent       (config_sent),
    .core_loaded       (core_loaded),
    .post              (post),
    .post_op           (post_op),
    .post_onu          (post_onu),
    .post_wdata        (post_wdata),
    .post_inject       (post_inject),
    .post_inject_index (post_inject_index),
    .complete          (complete),
    .busy              (busy),
    .op                (op),
    .answered          (answered),
    .response          (response),
    .status_word       (status_word),
    .status_loaded     (status_loaded)
  );

  // Configuration, ring to core
  held_crossing #(.WIDTH(69), .RESET_DATA(CONFIG_RESET)) u_config (
    .source_clk        (clk_ring),
    .source_rst        (rst_ring),
    .send              (config_send),
    .source_data       (config_word),
    .ready             (config_ready),
    .sent              (config_sent),
    .destination_clk   (clk_core),
    .destination_rst   (rst_core),
    .destination_clear (1'b0),
    .destination_data  (config_core),
    .loaded            (config_load)
  );

  assign {cfg_preamble, cfg_cw_len, cfg_mu, cfg_mu_dc, cfg_adapt, cfg_writeback, cfg_ref_level,
          cfg_prbs_seed, cfg_llr_gain, cfg_desc_window} = config_core;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      cfg_loaded <= 1'b0;
    end else if (config_load) begin
      cfg_loaded <= 1'b1;
    end
  end

  // The ring sees the core unconfigured from the core reset until the first load. The
  // synchronizer resets high, so that a ring reset alone never resends the configuration.
  sync_cell #(.RESET_VALUE(1'b1)) u_sync_loaded (
    .clk (clk_ring),
    .rst (rst_ring),
    .d   (cfg_loaded),
    .q   (core_loaded)
  );

  // Commands, ring to core and back
  command_crossing u_command (
    .ring_clk          (clk_ring),
    .ring_rst          (rst_ring),
    .post              (post),
    .post_op           (post_op),
    .post_onu          (post_onu),
    .post_wdata        (post_wdata),
    .post_inject       (post_inject),
    .post_inject_index (post_inject_index),
    .complete          (complete),
    .busy              (busy),
    .op                (op),
    .answered          (answered),
    .response          (response),
    .core_clk          (clk_core),
    .core_rst          (rst_core),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_onu           (cmd_onu),
    .cmd_wdata         (cmd_wdata),
    .cmd_inject        (cmd_inject),
    .cmd_inject_index  (cmd_inject_index),
    .cmd_done          (cmd_done),
    .cmd_rdata         (cmd_rdata)
  );

  // BIST refusal flag, part of the core's status
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      bist_refused <= 1'b0;
    end else if (cmd_valid && cmd_done && cmd_op == 2'd2) begin
      bist_refused <= cmd_refused;
    end
  end

  // Status snapshot, core to ring, renewed as soon as the last one has been taken
  assign status_core = {count_desc_stale, count_desc_late, count_no_desc, count_rx_ignored,
                        count_queue_full, count_overflow, count_bursts, bist_refused, bist_pass,
                        bist_done, bist_busy, core_ready, bist_fail_index};

  /* verilator lint_off PINCONNECTEMPTY */
  held_crossing #(.WIDTH(122), .RESET_DATA('0)) u_status (
    .source_clk        (clk_core),
    .source_rst        (rst_core),
    .send              (1'b1),
    .source_data       (status_core),
    .ready             (),
    .sent              (),
    .destination_clk   (clk_ring),
    .destination_rst   (rst_ring),
    .destination_clear (~core_loaded),
    .destination_data  (status_word),
    .loaded            (status_loaded)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
