// Feed-forward equalizer of the twelve lanes. Samples are registered at the west edge and
// held for three cycles, so that each lane can reach into the previous and the next cycle
// and a burst's first cycle meets the seed taps, which load with the tag of that cycle.
// A lane multiplies, sums and rounds in three registered stages, and the tag travels
// beside the samples to leave with the equalized symbols six cycles after the west pins.

module ffe
  import gusset_pkg::*;
#(
  parameter int FFE_TAPS = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [71:0]           rx_sample,
  input  logic                  rx_start,
  output logic                  start_q,

  input  burst_tag_t            tag_in,
  input  logic                  seed_load,
  input  logic [9*FFE_TAPS-1:0] seed_taps,
  input  logic [2:0]            cfg_mu,
  input  logic [2:0]            cfg_mu_dc,
  input  logic [7:0]            cfg_ref_level,
  input  logic                  cfg_adapt,

  output logic [107:0]          y,
  output burst_tag_t            tag_out,
  output logic [9*FFE_TAPS-1:0] final_taps,
  output logic                  taps_final,
  output logic                  last_pre_bit
);

  localparam int CENTER = (FFE_TAPS - 1) / 2;
  localparam int WINDOW = 12 + 2 * CENTER;

  logic [71:0]                 samples_in;
  logic [71:0]                 samples_next;
  logic [71:0]                 samples_current;
  logic [6*CENTER-1:0]         samples_previous;
  logic [6*WINDOW-1:0]         window;
  logic [WINDOW-1:0]           window_negative;
  burst_tag_t                  tag_multiply;
  burst_tag_t                  tag_product;
  burst_tag_t                  tag_sum;
  logic [2:0][9*FFE_TAPS-1:0]  group_taps;
  logic [2:0][11*FFE_TAPS-1:0] group_triples;
  logic [2:0][8:0]             group_dc;

  // West input registers
  always_ff @(posedge clk) begin
    samples_in <= rx_sample;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
    end else begin
      start_q <= rx_start;
    end
  end

  // Sample window of the multiply stage: the last CENTER lanes of the previous cycle,
  // the current cycle and the first CENTER lanes of the next one
  always_ff @(posedge clk) begin
    samples_next <= samples_in;
    samples_current <= samples_next;
    samples_previous <= samples_current[71 -: 6*CENTER];
  end

  assign window = {samples_next[6*CENTER-1:0], samples_current, samples_previous};

  for (genvar p = 0; p < WINDOW; p++) begin : g_sign
    assign window_negative[p] = window[6*p+5];
  end

  // Tag pipeline, level with the lane stages
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_multiply <= '0;
      tag_product <= '0;
      tag_sum <= '0;
      tag_out <= '0;
    end else begin
      tag_multiply <= tag_in;
      tag_product <= tag_multiply;
      tag_sum <= tag_product;
      tag_out <= tag_sum;
    end
  end

  // Lanes. Tap k of lane i weighs window position i + 2 * CENTER - k.
  for (genvar i = 0; i < 12; i++) begin : g_lane
    logic [6*FFE_TAPS-1:0] lane_samples;

    for (genvar k = 0; k < FFE_TAPS; k++) begin : g_tap
      assign lane_samples[6*k +: 6] = window[6*(i + 2*CENTER - k) +: 6];
    end

    ffe_lane #(.FFE_TAPS(FFE_TAPS)) u_lane (
      .clk     (clk),
      .samples (lane_samples),
      .taps    (group_taps[i/4]),
      .triples (group_triples[i/4]),
      .dc      (group_dc[i/4]),
      .y       (y[9*i +: 9])
    );
  end

  ffe_trainer #(.FFE_TAPS(FFE_TAPS)) u_trainer (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start_q         (start_q),
    .seed_load       (seed_load),
    .seed_taps       (seed_taps),
    .cfg_mu          (cfg_mu),
    .cfg_mu_dc       (cfg_mu_dc),
    .cfg_ref_level   (cfg_ref_level),
    .cfg_adapt       (cfg_adapt),
    .window_negative (window_negative),
    .y               (y),
    .pre             (tag_out.pre),
    .last_pre        (tag_out.last_pre),
    .ref_bits        (tag_out.ref_bits),
    .group_taps      (group_taps),
    .group_triples   (group_triples),
    .group_dc        (group_dc),
    .final_taps      (final_taps),
    .taps_final      (taps_final)
  );

  // Pattern bit of the last preamble symbol
  always_ff @(posedge clk) begin
    if (rst) begin
      last_pre_bit <= 1'b0;
    end else if (tag_out.last_pre) begin
      last_pre_bit <= ~y[107];
    end
  end

endmodule
