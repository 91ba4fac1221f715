// Sign-sign LMS trainer of the taps and the DC term, with the coefficient broadcast registers.
// Each preamble cycle's update takes three stages after the lane outputs (error signs,
// agreement counts, scaled steps) and then enters 17-bit accumulators with eight fraction
// bits, which feed one broadcast register per group of four lanes. Five cycles from the
// lane output register to the broadcast register and three from there back to the lane
// output make the loop delay of exactly eight cycles.

module ffe_trainer #(
  parameter int FFE_TAPS = 3
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic                         start_q,
  input  logic                         seed_load,
  input  logic [9*FFE_TAPS-1:0]        seed_taps,
  input  logic [2:0]                   cfg_mu,
  input  logic [2:0]                   cfg_mu_dc,
  input  logic [7:0]                   cfg_ref_level,
  input  logic                         cfg_adapt,

  input  logic [FFE_TAPS+10:0]         window_negative,
  input  logic [107:0]                 y,
  input  logic                         pre,
  input  logic                         last_pre,
  input  logic [11:0]                  ref_bits,

  output logic [2:0][9*FFE_TAPS-1:0]   group_taps,
  output logic [2:0][11*FFE_TAPS-1:0]  group_triples,
  output logic [2:0][8:0]              group_dc,
  output logic [9*FFE_TAPS-1:0]        final_taps,
  output logic                         taps_final
);

  localparam int CENTER = (FFE_TAPS - 1) / 2;
  localparam int WINDOW = 12 + 2 * CENTER;

  logic                       trainer_enable;
  logic                       trainer_clk;
  logic                       training;
  logic                       training_next;
  logic                       flush;
  logic [3:1]                 update_valid;
  logic [3:1]                 update_last;

  logic [WINDOW-1:0]          sample_negative [4];
  logic [11:0]                error_negative;
  logic                       agree;
  logic [FFE_TAPS-1:0][3:0]   agree_count_next;
  logic [FFE_TAPS-1:0][3:0]   agree_count;
  logic [3:0]                 positive_count;
  logic signed [11:0]         tap_step [FFE_TAPS];
  logic signed [11:0]         dc_step;
  logic signed [16:0]         tap_accumulator [FFE_TAPS];
  logic signed [16:0]         dc_accumulator;
  logic [2:0][8:0]            broadcast_dc;
  logic [9*FFE_TAPS-1:0]      current_taps;
  logic [9*FFE_TAPS-1:0]      broadcast_taps;
  logic [11*FFE_TAPS-1:0]     broadcast_triples;

  // Update control and clock enable. The gate opens in the cycle after rx_start so that
  // the seed load finds it open, and closes once the last update has reached the DC
  // register of every group.
  assign training_next = seed_load | (training & ~flush);

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= '0;
      update_last <= '0;
      taps_final <= 1'b0;
      flush <= 1'b0;
      training <= 1'b0;
      trainer_enable <= 1'b0;
    end else begin
      update_valid <= {update_valid[2:1], pre & cfg_adapt};
      update_last <= {update_last[2:1], last_pre};
      taps_final <= update_last[3];
      flush <= taps_final;
      training <= training_next;
      trainer_enable <= start_q | training_next;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (trainer_enable),
    .test_enable (scan_en),
    .gated_clk   (trainer_clk)
  );

  // Sample signs, delayed from the multiply stage to the agreement stage
  always_ff @(posedge trainer_clk) begin
    sample_negative[0] <= window_negative;
    for (int s = 1; s < 4; s++) begin
      sample_negative[s] <= sample_negative[s-1];
    end
  end

  // Error signs against the reference level
  always_ff @(posedge trainer_clk) begin
    for (int i = 0; i < 12; i++) begin
      error_negative[i] <= $signed({y[9*i+8], y[9*i +: 9]}) < reference_level(ref_bits[i]);
    end
  end

  function automatic logic signed [9:0] reference_level(logic bit_value);
    logic signed [9:0] level;
    level = $signed({2'b00, cfg_ref_level});
    return bit_value ? level : -level;
  endfunction

  // Agreement counts of error and sample signs, one per tap, and the count of
  // non-negative errors for the DC term
  always_comb begin
    for (int k = 0; k < FFE_TAPS; k++) begin
      agree_count_next[k] = '0;
      for (int i = 0; i < 12; i++) begin
        agree = error_negative[i] ~^ sample_negative[3][i + 2*CENTER - k];
        agree_count_next[k] = agree_count_next[k] + {3'b000, agree};
      end
    end
  end

  always_ff @(posedge trainer_clk) begin
    agree_count <= agree_count_next;
    positive_count <= 4'(12 - $countones(error_negative));
  end

  // Steps: -(2 ** mu) * (2 * count - 12) = (6 - count) * 2 ** (mu + 1)
  always_ff @(posedge trainer_clk) begin
    for (int k = 0; k < FFE_TAPS; k++) begin
      tap_step[k] <= 12'(5'sd6 - $signed({1'b0, agree_count[k]})) <<< ({1'b0, cfg_mu} + 4'd1);
    end
    dc_step <= 12'(5'sd6 - $signed({1'b0, positive_count})) <<< ({1'b0, cfg_mu_dc} + 4'd1);
  end

  // Accumulators, loaded with the seed at the burst's first cycle
  always_ff @(posedge trainer_clk) begin
    if (seed_load) begin
      for (int k = 0; k < FFE_TAPS; k++) begin
        tap_accumulator[k] <= {seed_taps[9*k +: 9], 8'h00};
      end
      dc_accumulator <= '0;
    end else if (update_valid[3]) begin
      for (int k = 0; k < FFE_TAPS; k++) begin
        tap_accumulator[k] <= saturate17(tap_accumulator[k], tap_step[k]);
      end
      dc_accumulator <= saturate17(dc_accumulator, dc_step);
    end
  end

  function automatic logic signed [16:0] saturate17(logic signed [16:0] value,
                                                    logic signed [11:0] step);
    logic signed [17:0] sum;
    sum = 18'(value) + 18'(step);
    if (sum[17] == sum[16]) begin
      return sum[16:0];
    end
    return sum[17] ? 17'sh10000 : 17'sh0ffff;
  endfunction

  for (genvar k = 0; k < FFE_TAPS; k++) begin : g_tap
    assign current_taps[9*k +: 9] = tap_accumulator[k][16:8];
  end

  assign final_taps = current_taps;

  // Broadcast registers, one set per group of four lanes. Each tap goes out with its
  // triple, which the lanes' radix-8 multipliers need. The lanes add the DC term a
  // stage after they multiply, so it passes one more register to keep the same delay.
  assign broadcast_taps = seed_load ? seed_taps : current_taps;

  for (genvar k = 0; k < FFE_TAPS; k++) begin : g_triple
    logic [10:0] tap;

    assign tap = {{2{broadcast_taps[9*k+8]}}, broadcast_taps[9*k +: 9]};
    assign broadcast_triples[11*k +: 11] = tap + {tap[9:0], 1'b0};
  end

  always_ff @(posedge trainer_clk) begin
    for (int g = 0; g < 3; g++) begin
      group_taps[g] <= broadcast_taps;
      group_triples[g] <= broadcast_triples;
      broadcast_dc[g] <= seed_load ? 9'd0 : dc_accumulator[16:8];
      group_dc[g] <= broadcast_dc[g];
    end
  end

endmodule
