// Burst sequencer. We hold the one descriptor, decide at each rx_start whether a
// burst starts and how it runs, and issue the framing tag of every cycle one cycle
// after its samples cross the west pins. The same block runs the clear after a reset
// or a BIST run, asks the coefficient store for seed reads and write-backs, and keeps
// the status counters. Payload words are counted against the buffer when their tag
// is issued, so a burst is cut at the exact pin cycle that would overfill it.

module burst_seq
  import gusset_pkg::*;
#(
  parameter int FFE_TAPS = 3
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  desc_valid,
  input  logic [31:0]           desc_data,
  output logic                  desc_ready,
  input  logic                  start_q,

  input  logic                  cfg_loaded,
  input  logic [9:0]            cfg_preamble,
  input  logic [11:0]           cfg_cw_len,
  input  logic [2:0]            cfg_mu,
  input  logic [2:0]            cfg_mu_dc,
  input  logic                  cfg_adapt,
  input  logic                  cfg_write_back,
  input  logic [7:0]            cfg_ref_level,
  input  logic [6:0]            cfg_prbs_seed,
  input  logic [7:0]            cfg_llr_gain,
  input  logic [15:0]           cfg_desc_window,

  output burst_tag_t            tag,
  output logic                  seed_load,
  output logic [9*FFE_TAPS-1:0] seed_taps,
  output logic [2:0]            burst_mu,
  output logic [2:0]            burst_mu_dc,
  output logic                  burst_adapt,
  output logic [7:0]            burst_ref_level,
  input  logic                  taps_final,

  output logic                  clear_start,
  output logic                  keep,
  output logic [7:0]            burst_llr_gain,
  input  logic                  clear_done,
  input  logic                  sweep_busy,

  output logic                  stage_req,
  output logic [7:0]            stage_onu,
  input  logic                  staged_ready,
  input  logic                  staged_valid,
  input  logic [9*FFE_TAPS-1:0] staged_taps,
  output logic                  wb_req,
  output logic [7:0]            wb_onu,
  output logic                  inv_start,
  input  logic                  inv_done,
  output logic [1:0]            hold_onu_valid,
  output logic [7:0]            hold_onu0,
  output logic [7:0]            hold_onu1,
  output logic                  core_ready,

  output logic                  q_alloc,
  output logic [7:0]            q_onu,
  output logic [11:0]           q_cw_len,
  input  logic [2:0]            q_count,
  output logic                  burst_done,
  output logic [8:0]            burst_words,
  input  logic                  rd_en,

  input  logic                  bist_busy,
  input  logic                  run_done,
  output logic                  idle,

  output logic [15:0]           count_desc_stale,
  output logic [15:0]           count_desc_late,
  output logic [15:0]           count_no_desc,
  output logic [15:0]           count_rx_ignored,
  output logic [15:0]           count_queue_full,
  output logic [15:0]           count_overflow,
  output logic [15:0]           count_bursts
);

  localparam int CENTRE = (FFE_TAPS - 1) / 2;
  localparam logic [9*FFE_TAPS-1:0] DEFAULT_TAPS = (9 * FFE_TAPS)'(64) << (9 * CENTRE);
  localparam logic [8:0] BUFFER_WORDS = 9'd256;
  localparam logic [6:0] GUARD_CYCLES = 7'd80;
  localparam logic [15:0] MIN_DESC_AGE = 16'd8;

  typedef enum logic [1:0] {
    CLEAR_START,
    CLEAR_WAIT,
    CONFIG_WAIT,
    READY
  } phase_t;

  // Block readiness
  phase_t      phase;
  logic        est_cleared;
  logic        seeds_cleared;
  logic        bist_run;
  logic        bist_busy_q;
  phase_t      phase_next;

  // Descriptor
  logic        held;
  logic [7:0]  held_onu;
  logic [23:0] held_length;
  logic [15:0] held_age;
  logic        stage_needed;
  logic        desc_accept;
  logic        desc_stale;
  logic        held_kept;
  logic        ready_next;
  logic        desc_ready_q;

  // Burst timeline
  logic [9:0]  pre_left;
  logic [23:0] pay_left;
  logic        pay_started;
  logic [11:0] cw_position;
  logic [8:0]  words_issued;
  logic [6:0]  guard_left;
  logic [6:0]  prbs_state;
  logic        burst_full;
  logic [7:0]  burst_onu;
  logic [11:0] burst_cw_len;
  logic        use_stored_seed;
  logic        wb_owed;
  logic [8:0]  occupancy;
  logic [1:0]  sweeps_owed;
  logic        sweep_busy_q;
  logic        sweep_end;

  // Decisions of this cycle
  logic        more_pre;
  logic        pay_due;
  logic        store_full;
  logic        pay_issue;
  logic        cut;
  logic        start_allowed;
  logic        start;
  logic        ignore;
  logic        matched;
  logic        late;
  logic        with_payload;
  logic        queue_full;
  logic        full_burst;
  logic        start_late;
  logic        start_no_desc;
  logic        start_queue_full;
  logic        start_full;
  logic        last_pre;
  logic [6:0]  prbs_from;
  logic [11:0] prbs_bits;
  logic [6:0]  prbs_after;

  // Reference bits, twelve LFSR steps per cycle
  always_comb begin
    logic [6:0] state;
    state = prbs_from;
    for (int i = 0; i < 12; i++) begin
      prbs_bits[i] = state[6] ^ state[5];
      state = {state[5:0], prbs_bits[i]};
    end
    prbs_after = state;
  end

  // Readiness phases
  always_comb begin
    phase_next = phase;
    case (phase)
      CLEAR_START: phase_next = CLEAR_WAIT;
      CLEAR_WAIT: begin
        if ((est_cleared | clear_done) & (seeds_cleared | inv_done)) begin
          phase_next = CONFIG_WAIT;
        end
      end
      CONFIG_WAIT: begin
        if (cfg_loaded) begin
          phase_next = READY;
        end
      end
      READY: phase_next = READY;
      default: phase_next = CLEAR_START;
    endcase
    if (run_done) begin
      phase_next = CLEAR_START;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= CLEAR_START;
      est_cleared <= 1'b0;
      seeds_cleared <= 1'b0;
      bist_run <= 1'b0;
      bist_busy_q <= 1'b0;
    end else begin
      phase <= phase_next;
      if (phase == CLEAR_START) begin
        est_cleared <= 1'b0;
        seeds_cleared <= 1'b0;
      end else begin
        est_cleared <= est_cleared | clear_done;
        seeds_cleared <= seeds_cleared | inv_done;
      end
      bist_busy_q <= bist_busy;
      if (run_done) begin
        bist_run <= 1'b0;
      end else if (bist_busy & ~bist_busy_q) begin
        bist_run <= 1'b1;
      end
    end
  end

  assign clear_start = (phase == CLEAR_START);
  assign inv_start = (phase == CLEAR_START);
  // BIST takes the core at the edge that raises bist_busy, and gives it back
  // only through run_done and the clear that follows.
  assign core_ready = (phase == READY) & ~bist_busy & ~bist_run;

  // Burst start rules
  assign more_pre = (pre_left != 10'd0);
  assign pay_due = ~more_pre & (pay_left != 24'd0);
  assign store_full = (occupancy == BUFFER_WORDS);
  assign pay_issue = pay_due & ~store_full;
  assign cut = pay_due & store_full;
  assign start_allowed = core_ready & ~more_pre & ~pay_issue & (guard_left == 7'd0);
  assign start = start_q & start_allowed;
  assign ignore = start_q & ~start_allowed;

  assign late = held & (held_age < MIN_DESC_AGE);
  assign matched = held & ~late;
  assign with_payload = matched & (held_length != 24'd0);
  assign queue_full = (q_count == 3'd4);
  assign full_burst = with_payload & ~queue_full;
  assign last_pre = start ? (cfg_preamble == 10'd1) : (pre_left == 10'd1);
  assign prbs_from = start ? cfg_prbs_seed : prbs_state;

  // Descriptor register and window
  assign desc_accept = desc_valid & desc_ready;
  assign desc_stale = held & ~start & (held_age >= cfg_desc_window);
  assign held_kept = held & ~start & ~desc_stale;
  assign ready_next = (phase_next == READY) & ~held_kept;

  // Of the registers here, desc_valid reaches only held and desc_ready_q, to keep the
  // south input path short. The age restarts and a seed read is owed in every cycle
  // without a descriptor, so neither needs a load select at acceptance.
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
      held_age <= '0;
      stage_needed <= 1'b0;
      stage_req <= 1'b0;
      desc_ready_q <= 1'b0;
    end else begin
      held <= desc_accept | held_kept;
      if (held) begin
        held_age <= held_age + 16'd1;
      end else begin
        held_age <= '0;
      end
      stage_needed <= ~held | (stage_needed & ~stage_req);
      stage_req <= stage_needed & held & ~wb_owed & ~stage_req;
      desc_ready_q <= ready_next & ~desc_accept;
    end
  end

  // The fields follow the pins until a descriptor is held, then stay
  always_ff @(posedge clk) begin
    if (!held) begin
      held_onu <= desc_data[7:0];
      held_length <= desc_data[31:8];
    end
  end

  assign desc_ready = desc_ready_q & core_ready;
  assign stage_onu = held_onu;

  // Burst timeline
  always_ff @(posedge clk) begin
    if (rst) begin
      pre_left <= '0;
      pay_left <= '0;
      pay_started <= 1'b0;
      cw_position <= '0;
      words_issued <= '0;
      guard_left <= '0;
      burst_full <= 1'b0;
      tag <= '0;
      seed_load <= 1'b0;
      q_alloc <= 1'b0;
      burst_done <= 1'b0;
    end else begin
      seed_load <= start;
      q_alloc <= start_full;
      burst_done <= (pay_issue & (pay_left == 24'd1)) | cut;

      if (start) begin
        pre_left <= cfg_preamble - 10'd1;
      end else if (more_pre) begin
        pre_left <= pre_left - 10'd1;
      end

      if (start) begin
        pay_left <= full_burst ? held_length : 24'd0;
      end else if (cut) begin
        pay_left <= '0;
      end else if (pay_issue) begin
        pay_left <= pay_left - 24'd1;
      end

      if (start) begin
        pay_started <= 1'b0;
        cw_position <= '0;
        words_issued <= '0;
      end else if (pay_issue) begin
        pay_started <= 1'b1;
        words_issued <= words_issued + 9'd1;
        if (cw_position + 12'd1 == burst_cw_len) begin
          cw_position <= '0;
        end else begin
          cw_position <= cw_position + 12'd1;
        end
      end

      if ((start | more_pre) & last_pre) begin
        guard_left <= GUARD_CYCLES;
      end else if (guard_left != 7'd0) begin
        guard_left <= guard_left - 7'd1;
      end

      if (start) begin
        burst_full <= full_burst;
      end

      tag <= '0;
      if (start | more_pre) begin
        tag.pre <= 1'b1;
        tag.first <= start;
        tag.last_pre <= last_pre;
        tag.ref_bits <= prbs_bits;
        tag.ref_prev <= ~start & prbs_state[0];
      end else if (pay_issue) begin
        tag.pay <= 1'b1;
        tag.pay_first <= ~pay_started;
        tag.cw_first <= (cw_position == 12'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start | more_pre) begin
      prbs_state <= prbs_after;
    end
    if ((pay_issue & (pay_left == 24'd1)) | cut) begin
      burst_words <= words_issued + 9'(pay_issue);
    end
  end

  // Per-burst configuration
  always_ff @(posedge clk) begin
    if (start) begin
      burst_onu <= held_onu;
      burst_cw_len <= cfg_cw_len;
      burst_mu <= cfg_mu;
      burst_mu_dc <= cfg_mu_dc;
      burst_adapt <= cfg_adapt;
      burst_ref_level <= cfg_ref_level;
      burst_llr_gain <= cfg_llr_gain;
      use_stored_seed <= with_payload & ~stage_needed & ~stage_req & staged_ready & staged_valid;
    end
  end

  assign keep = burst_full;
  assign q_onu = burst_onu;
  assign q_cw_len = burst_cw_len;
  assign seed_taps = use_stored_seed ? staged_taps : DEFAULT_TAPS;

  // Write-back and the ring holds
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_owed <= 1'b0;
      wb_req <= 1'b0;
    end else begin
      wb_req <= wb_owed & taps_final;
      if (start) begin
        wb_owed <= full_burst & cfg_write_back;
      end else if (taps_final) begin
        wb_owed <= 1'b0;
      end
    end
  end

  assign wb_onu = burst_onu;
  assign hold_onu_valid = {wb_owed, held};
  assign hold_onu0 = held_onu;
  assign hold_onu1 = burst_onu;

  // Buffer occupancy, counted from the tag to the mapper's read
  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 9'(pay_issue) - 9'(rd_en);
    end
  end

  assign sweep_end = sweep_busy_q & ~sweep_busy & (sweeps_owed != 2'd0);

  // A burst stays in flight for BIST until its sweep has cleared the histograms,
  // its taps are written back and its last LLR has left.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweeps_owed <= '0;
      sweep_busy_q <= 1'b0;
    end else begin
      sweep_busy_q <= sweep_busy;
      sweeps_owed <= sweeps_owed + 2'(start) - 2'(sweep_end);
    end
  end

  // A BIST start loses to a descriptor handshake at the same edge
  assign idle = core_ready & ~held & ~desc_valid & ~start_q & ~more_pre & ~pay_due &
                ~wb_owed & ~wb_req & (sweeps_owed == 2'd0) & (q_count == 3'd0);

  // Status counters
  assign start_late = start & late;
  assign start_no_desc = start & ~with_payload;
  assign start_queue_full = start & with_payload & queue_full;
  assign start_full = start & full_burst;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_desc_stale <= '0;
      count_desc_late <= '0;
      count_no_desc <= '0;
      count_rx_ignored <= '0;
      count_queue_full <= '0;
      count_overflow <= '0;
      count_bursts <= '0;
    end else begin
      count_desc_stale <= count_desc_stale + 16'(desc_stale);
      count_desc_late <= count_desc_late + 16'(start_late);
      count_no_desc <= count_no_desc + 16'(start_no_desc);
      count_rx_ignored <= count_rx_ignored + 16'(ignore);
      count_queue_full <= count_queue_full + 16'(start_queue_full);
      count_overflow <= count_overflow + 16'(cut);
      count_bursts <= count_bursts + 16'(start_full);
    end
  end

endmodule
