// Sweep tree and moment accumulators. The twelve lane words of each swept bin are summed
// per pattern in three registered levels (groups of three neighbouring lanes, the two groups
// of a macro row, both rows), and the count and count * v are accumulated. Bins arrive in
// order, so instead of a second multiply we keep the running sum B of the running count and
// the running sum C of B, which give S2 = 1024 * N - 65 * B + 2 * C.

module est_moments (
  input  logic              clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [767:0]      sweep_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              first_level,
  input  logic [2:0]        accumulate,
  input  logic [2:0]        accumulate_first,
  output logic [3:0][13:0]  count,
  output logic [3:0][19:0]  first_moment,
  output logic [3:0][19:0]  count_sum,
  output logic [3:0][25:0]  count_sum_sum
);

  logic signed [5:0] level;
  logic signed [5:0] level_next;

  // Bins arrive in order, so the level counts up from -32.
  assign level_next = first_level ? -6'sd32 : level + 6'sd1;

  always_ff @(posedge clk) begin
    level <= level_next;
  end

  // Lane counts never exceed 1023 and a bin's total stays below 12 * 1023, so 14 bits
  // of every sum are exact.
  for (genvar p = 0; p < 4; p++) begin : g_pattern
    logic [3:0][13:0] group_sum;
    logic [1:0][13:0] row_sum;
    logic [13:0]      bin_count;
    logic [13:0]      product_count;
    logic [19:0]      product_first;

    for (genvar g = 0; g < 4; g++) begin : g_group
      always_ff @(posedge clk) begin
        group_sum[g] <= sweep_rdata[64*(3*g) + 16*p +: 14]
                        + sweep_rdata[64*(3*g+1) + 16*p +: 14]
                        + sweep_rdata[64*(3*g+2) + 16*p +: 14];
      end
    end

    always_ff @(posedge clk) begin
      row_sum[0] <= group_sum[0] + group_sum[1];
      row_sum[1] <= group_sum[2] + group_sum[3];
      bin_count <= row_sum[0] + row_sum[1];
    end

    // Products
    always_ff @(posedge clk) begin
      product_count <= bin_count;
      product_first <= 20'($signed({1'b0, bin_count}) * level);
    end

    // Count and first moment
    always_ff @(posedge clk) begin
      if (accumulate[0] & accumulate_first[0]) begin
        count[p] <= product_count;
        first_moment[p] <= product_first;
      end else if (accumulate[0]) begin
        count[p] <= count[p] + product_count;
        first_moment[p] <= first_moment[p] + product_first;
      end
    end

    // Running sums B and C, one and two cycles behind the count
    always_ff @(posedge clk) begin
      if (accumulate[1] & accumulate_first[1]) begin
        count_sum[p] <= {6'd0, count[p]};
      end else if (accumulate[1]) begin
        count_sum[p] <= count_sum[p] + {6'd0, count[p]};
      end
      if (accumulate[2] & accumulate_first[2]) begin
        count_sum_sum[p] <= {6'd0, count_sum[p]};
      end else if (accumulate[2]) begin
        count_sum_sum[p] <= count_sum_sum[p] + {6'd0, count_sum[p]};
      end
    end
  end

endmodule
