// Estimator: sweeps the twelve histograms, which clears them, and derives the burst's LLR
// offsets and scales. A sweep reads bins 0 to 63 in order, one a cycle, while the histogram
// unit writes each bin back as zero. Once the last bin is accumulated a phase counter runs
// the divisions for the four means, the pooled sums of squares, the divisions for the two
// variances and those for the two scales.

module est (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pre_done,
  input  logic         clear_start,
  input  logic         keep,
  input  logic [7:0]   cfg_llr_gain,

  output logic         sweep_en,
  output logic [5:0]   sweep_addr,
  input  logic [767:0] sweep_rdata,
  output logic         sweep_busy,
  output logic         clear_done,

  output logic         params_valid,
  output logic [10:0]  offset0,
  output logic [10:0]  offset1,
  output logic [11:0]  scale0,
  output logic [11:0]  scale1
);

  localparam int LAST_PHASE = 27;

  logic             start;
  logic             sweep_compute;
  logic             keep_latched;
  logic             deliver;
  logic [7:0]       gain;
  logic [9:1]       sweep_stage;
  logic [9:1]       first_stage;
  logic             sweep_active_next;
  logic             moments_done;
  logic             computing;
  logic             computing_next;
  logic [4:0]       phase;
  logic             estimator_enable;
  logic             estimator_clk;

  logic [3:0][13:0] count;
  logic [3:0][19:0] first_moment;
  logic [3:0][19:0] count_sum;
  logic [3:0][25:0] count_sum_sum;

  logic             mean_load;
  logic             mean_step;
  logic             count_sum_ready;
  logic             count_sum_sum_ready;
  logic             moments_combine;
  logic             means_ready;
  logic             first_product;
  logic             second_product;
  logic             squares_ready;
  logic             variance_step;
  logic             variance_ready;
  logic             scale_step;
  logic             scale_ready;
  logic [3:0][9:0]  mean_quotient;
  logic [3:0][10:0] mean;
  logic [3:0][9:0]  magnitude_mean;
  logic [3:0][22:0] spread;
  logic [1:0][10:0] offset;
  logic [1:0][11:0] scale;

  // Sweep sequencer. A start waits while a sweep is still busy.
  assign start = (pre_done | clear_start) & ~sweep_busy;
  assign sweep_active_next = start | sweep_en | (|sweep_stage[3:1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_en <= 1'b0;
      sweep_addr <= '0;
      sweep_busy <= 1'b0;
      sweep_compute <= 1'b0;
      clear_done <= 1'b0;
      sweep_stage <= '0;
      first_stage <= '0;
    end else begin
      if (start) begin
        sweep_en <= 1'b1;
        sweep_addr <= '0;
        sweep_compute <= pre_done;
      end else if (sweep_en) begin
        sweep_en <= (sweep_addr != 6'd63);
        sweep_addr <= sweep_addr + 6'd1;
      end
      sweep_busy <= sweep_active_next;
      clear_done <= sweep_busy & ~sweep_active_next & ~sweep_compute;
      sweep_stage <= {sweep_stage[8:1], sweep_en};
      first_stage <= {first_stage[8:1], sweep_en & (sweep_addr == 6'd0)};
    end
  end

  // The next burst may change the gain and the keep flag before the parameters are ready,
  // so both are latched at the start of the sweep. The keep flag moves on once the moments
  // are complete, because the next sweep may start before the parameters leave.
  always_ff @(posedge clk) begin
    if (start & pre_done) begin
      keep_latched <= keep;
      gain <= cfg_llr_gain;
    end
  end

  // Compute sequencer: phase 0 is the first cycle with the final moments
  assign moments_done = sweep_stage[7] & ~sweep_stage[6] & sweep_compute;
  assign computing_next = moments_done | (computing & (phase != 5'(LAST_PHASE)));

  always_ff @(posedge clk) begin
    if (moments_done) begin
      deliver <= keep_latched;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      computing <= 1'b0;
      phase <= '0;
      estimator_enable <= 1'b0;
    end else begin
      computing <= computing_next;
      if (moments_done) begin
        phase <= '0;
      end else if (computing) begin
        phase <= phase + 5'd1;
      end
      estimator_enable <= ((|sweep_stage[8:2]) & sweep_compute) | computing_next;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (estimator_enable),
    .test_enable (scan_en),
    .gated_clk   (estimator_clk)
  );

  // Tree and moments. Sweep data arrive three cycles after sweep_en, and the
  // accumulators take bin k in the cycle that sweep_stage[7] marks.
  est_moments u_moments (
    .clk              (estimator_clk),
    .sweep_rdata      (sweep_rdata),
    .first_level      (first_stage[5]),
    .accumulate       (sweep_stage[9:7]),
    .accumulate_first (first_stage[9:7]),
    .count            (count),
    .first_moment     (first_moment),
    .count_sum        (count_sum),
    .count_sum_sum    (count_sum_sum)
  );

  // Phases of the computation. Each divider loads its operands one cycle ahead of its
  // steps, so that the phase decode and the operand mux stay off the step's path.
  assign mean_load = computing && phase == 5'd0;
  assign mean_step = computing && phase >= 5'd1 && phase <= 5'd5;
  assign count_sum_ready = computing && phase == 5'd1;
  assign count_sum_sum_ready = computing && phase == 5'd2;
  assign moments_combine = computing && phase == 5'd3;
  assign means_ready = computing && phase == 5'd6;
  assign first_product = computing && phase == 5'd7;
  assign second_product = computing && phase == 5'd8;
  assign squares_ready = computing && phase == 5'd9;
  assign variance_step = computing && phase >= 5'd10 && phase <= 5'd19;
  assign variance_ready = computing && phase == 5'd20;
  assign scale_step = computing && phase >= 5'd21 && phase <= 5'd26;
  assign scale_ready = computing && phase == 5'(LAST_PHASE);

  // Means: trunc(16 * S1 / N) as a division of magnitudes. With mean * N = 16 * S1 - rem,
  // one pattern's part of R is 256 * S2 - 32 * mean * S1 + mean * mean * N
  // = 256 * S2 - |mean| * (|16 * S1| + |rem|), which takes a single multiply. Both
  // factors are zero for a pattern without counts.
  for (genvar p = 0; p < 4; p++) begin : g_pattern
    logic        present;
    logic        negative;
    logic [19:0] magnitude;
    logic [23:0] dividend;
    logic [15:0] count_triple;
    logic [13:0] remainder;

    assign negative = first_moment[p][19];
    assign magnitude = negative ? -first_moment[p] : first_moment[p];
    assign dividend = {magnitude, 4'h0};

    always_ff @(posedge estimator_clk) begin
      if (mean_load) begin
        count_triple <= {2'b00, count[p]} + {1'b0, count[p], 1'b0};
      end
    end

    divider #(
      .DIVIDEND_WIDTH (24),
      .DIVISOR_WIDTH  (14),
      .QUOTIENT_WIDTH (10)
    ) u_mean (
      .clk            (estimator_clk),
      .load           (mean_load),
      .step           (mean_step),
      .dividend       (dividend),
      .divisor        (count[p]),
      .divisor_triple (count_triple),
      .quotient       (mean_quotient[p]),
      .remainder      (remainder)
    );

    // The moments hold until the next sweep accumulates, which the 80-cycle gap between
    // preambles puts well after the means are taken.
    assign present = (count[p] != '0);
    assign magnitude_mean[p] = present ? mean_quotient[p] : '0;
    assign spread[p] = present ? dividend[22:0] + {9'd0, remainder} : '0;

    always_ff @(posedge estimator_clk) begin
      if (means_ready) begin
        mean[p] <= negative ? -{1'b0, magnitude_mean[p]} : {1'b0, magnitude_mean[p]};
      end
    end
  end

  // Per previous bit q: pooled sum of squares, variance, offset and scale
  for (genvar q = 0; q < 2; q++) begin : g_previous
    logic [20:0] pooled_count_sum;
    logic [26:0] pooled_count_sum_sum;
    logic [26:0] count_sum_times65;
    logic [24:0] second_sum;
    logic [13:0] pooled_count;
    logic [15:0] pooled_triple;
    logic [9:0]  factor_mean;
    logic [22:0] factor_spread;
    logic [9:0]  next_mean;
    logic [22:0] next_spread;
    logic [27:0] product_high;
    logic [27:0] product_low;
    logic [34:0] squares;
    logic [34:0] sum_of_squares;
    logic [11:0] mean_zero;
    logic [11:0] mean_one;
    logic [11:0] delta;
    logic        delta_positive;
    logic [23:0] scale_dividend;
    logic [19:0] variance_quotient;
    logic [19:0] variance;
    logic [21:0] variance_triple;
    logic        saturated;
    logic [11:0] scale_quotient;

    assign mean_zero = {mean[2*q][10], mean[2*q]};
    assign mean_one = {mean[2*q+1][10], mean[2*q+1]};

    always_ff @(posedge estimator_clk) begin
      if (mean_load) begin
        pooled_count <= count[2*q] + count[2*q+1];
      end
      if (mean_step) begin
        pooled_triple <= {2'b00, pooled_count} + {1'b0, pooled_count, 1'b0};
      end
    end

    // S2[2q] + S2[2q+1] = 1024 * (N0 + N1) - 65 * (B0 + B1) + 2 * (C0 + C1). The sum is
    // below 2 ** 25, so the low bits of the modular result are exact.
    always_ff @(posedge estimator_clk) begin
      if (count_sum_ready) begin
        pooled_count_sum <= {1'b0, count_sum[2*q]} + {1'b0, count_sum[2*q+1]};
      end
      if (count_sum_sum_ready) begin
        pooled_count_sum_sum <= {1'b0, count_sum_sum[2*q]} + {1'b0, count_sum_sum[2*q+1]};
        count_sum_times65 <= {pooled_count_sum, 6'd0} + {6'd0, pooled_count_sum};
      end
      if (moments_combine) begin
        second_sum <= 25'({4'd0, pooled_count, 10'd0} - {1'b0, count_sum_times65}
                          + {pooled_count_sum_sum, 1'b0});
      end
    end

    // Sum of squares over phases 7 to 9. The 10 x 23 multiply is split into two halves of
    // the mean, added in the next cycle, to fit the period. The multipliers run from
    // registers every cycle, and pattern 2q + 1 moves into the factor registers after
    // the products of pattern 2q. Its products come off as the variance divider loads.
    always_ff @(posedge estimator_clk) begin
      if (means_ready) begin
        factor_mean <= magnitude_mean[2*q];
        factor_spread <= spread[2*q];
        next_mean <= magnitude_mean[2*q+1];
        next_spread <= spread[2*q+1];
      end
      if (first_product) begin
        factor_mean <= next_mean;
        factor_spread <= next_spread;
      end
      product_high <= factor_mean[9:5] * factor_spread;
      product_low <= factor_mean[4:0] * factor_spread;
      if (second_product) begin
        squares <= {2'b00, second_sum, 8'h00} - {2'b00, product_high, 5'd0} - {7'd0, product_low};
      end
    end

    assign sum_of_squares = squares - {2'b00, product_high, 5'd0} - {7'd0, product_low};

    // Offset, and delta * G * 64 for a positive delta
    always_ff @(posedge estimator_clk) begin
      if (first_product) begin
        offset[q] <= 11'(($signed(mean_zero) + $signed(mean_one)) >>> 1);
        delta <= mean_one - mean_zero;
      end
      if (second_product) begin
        delta_positive <= ~delta[11] & (delta != '0);
        scale_dividend <= {18'(delta[9:0] * gain), 6'd0};
      end
    end

    // The variance is below 2 ** 20 because no symbol lies farther than 1008 from a mean.
    divider #(
      .DIVIDEND_WIDTH (35),
      .DIVISOR_WIDTH  (14),
      .QUOTIENT_WIDTH (20)
    ) u_variance (
      .clk            (estimator_clk),
      .load           (squares_ready),
      .step           (variance_step),
      .dividend       (sum_of_squares),
      .divisor        (pooled_count),
      .divisor_triple (pooled_triple),
      .quotient       (variance_quotient),
      /* verilator lint_off PINCONNECTEMPTY */
      .remainder      ()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    assign variance = (pooled_count == '0) ? '0 : variance_quotient;

    // A zero variance counts as saturated too, since (delta * G * 64) >> 12 >= 0. The scale
    // divider takes the raw quotient to keep the zero-count mux off its step. Without counts
    // the variance is zero, so the scale saturates and that quotient is never used.
    always_ff @(posedge estimator_clk) begin
      if (variance_ready) begin
        variance_triple <= {2'b00, variance_quotient} + {1'b0, variance_quotient, 1'b0};
        saturated <= {8'd0, scale_dividend[23:12]} >= variance;
      end
    end

    divider #(
      .DIVIDEND_WIDTH (24),
      .DIVISOR_WIDTH  (20),
      .QUOTIENT_WIDTH (12)
    ) u_scale (
      .clk            (estimator_clk),
      .load           (variance_ready),
      .step           (scale_step),
      .dividend       (scale_dividend),
      .divisor        (variance_quotient),
      .divisor_triple (variance_triple),
      .quotient       (scale_quotient),
      /* verilator lint_off PINCONNECTEMPTY */
      .remainder      ()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    assign scale[q] = !delta_positive ? '0 : saturated ? 12'hfff : scale_quotient;
  end

  // Parameters
  always_ff @(posedge clk) begin
    if (rst) begin
      params_valid <= 1'b0;
    end else begin
      params_valid <= scale_ready && deliver;
    end
  end

  always_ff @(posedge clk) begin
    if (scale_ready) begin
      offset0 <= offset[0];
      offset1 <= offset[1];
      scale0 <= scale[0];
      scale1 <= scale[1];
    end
  end

endmodule
