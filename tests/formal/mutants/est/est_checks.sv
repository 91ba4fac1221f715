// Checks of all 10 and control 96 in the estimator, from the first core reset on

module est_checks (
  input logic        clk,
  input logic        rst,
  input logic        estimator_clk,
  input logic        computing,
  input logic [4:0]  phase,
  input logic        estimator_enable,
  input logic        first_product,
  input logic        second_product,
  input logic [13:0] pooled_count [2],
  input logic [26:0] count_sum_times65 [2],
  input logic [26:0] pooled_count_sum_sum [2],
  input logic [24:0] second_sum [2]
);
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) reset_seen <= reset_seen | rst;

  // Phase counter
  always @* begin
    if (reset_seen) begin
      if (!computing) assert (phase == 5'd0 || phase == 5'd28);
      if (computing) assert (phase <= 5'd27);
      if (computing) assert (estimator_enable);
    end
  end

  // all 10: the mutated first_product, 1'b1 && phase == 5'd7, equals the release's
  always @* begin
    if (reset_seen) assert ((phase == 5'd7) == first_product);
  end

  // control 96: a shadow of the mutant's second_sum, loaded in every computing phase but 3
  for (genvar q = 0; q < 2; q++) begin : g_previous
    logic [24:0] second_sum_next;
    logic [24:0] second_sum_mutant;

    assign second_sum_next = 25'({4'd0, pooled_count[q], 10'd0} - {1'b0, count_sum_times65[q]}
                                 + {pooled_count_sum_sum[q], 1'b0});

    always_ff @(posedge estimator_clk) begin
      if (computing && !(phase == 5'd3)) begin
        second_sum_mutant <= second_sum_next;
      end
    end

    always @* begin
      if (reset_seen) begin
        if (computing && phase >= 5'd4) assert (second_sum[q] == second_sum_next);
        if (computing && phase >= 5'd5) assert (second_sum_mutant == second_sum_next);
        if (second_product) assert (second_sum_mutant == second_sum[q]);
      end
    end
  end
endmodule

bind est est_checks u_est_checks (
  .clk (clk), .rst (rst), .estimator_clk (estimator_clk), .computing (computing), .phase (phase),
  .estimator_enable (estimator_enable), .first_product (first_product),
  .second_product (second_product),
  .pooled_count ('{g_previous[0].pooled_count, g_previous[1].pooled_count}),
  .count_sum_times65 ('{g_previous[0].count_sum_times65, g_previous[1].count_sum_times65}),
  .pooled_count_sum_sum ('{g_previous[0].pooled_count_sum_sum, g_previous[1].pooled_count_sum_sum}),
  .second_sum ('{g_previous[0].second_sum, g_previous[1].second_sum})
);
