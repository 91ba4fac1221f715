// Stand-in for est_moments with every output free in every solver step
module est_moments (
  input  logic             clk,
  input  logic [767:0]     sweep_rdata,
  input  logic             first_level,
  input  logic [2:0]       accumulate,
  input  logic [2:0]       accumulate_first,
  output logic [3:0][13:0] count,
  output logic [3:0][19:0] first_moment,
  output logic [3:0][19:0] count_sum,
  output logic [3:0][25:0] count_sum_sum
);
  (* anyseq *) logic [3:0][13:0] free_count;
  (* anyseq *) logic [3:0][19:0] free_first_moment;
  (* anyseq *) logic [3:0][19:0] free_count_sum;
  (* anyseq *) logic [3:0][25:0] free_count_sum_sum;

  assign count = free_count;
  assign first_moment = free_first_moment;
  assign count_sum = free_count_sum;
  assign count_sum_sum = free_count_sum_sum;
endmodule
