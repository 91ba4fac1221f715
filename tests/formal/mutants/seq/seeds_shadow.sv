// Shadow of the all 11 mutant's seeds_cleared, which is cleared in every phase but
// CLEAR_START and collects inv_done only in CLEAR_START
module seeds_shadow (
  input logic       clk,
  input logic       rst,
  input logic [1:0] phase,
  input logic       inv_done
);
  localparam logic [1:0] CLEAR_START = 2'd0;
  logic seeds_mutant;

  always_ff @(posedge clk) begin
    if (rst) begin
      seeds_mutant <= 1'b0;
    end else if (!(phase == CLEAR_START)) begin
      seeds_mutant <= 1'b0;
    end else begin
      seeds_mutant <= seeds_mutant | inv_done;
    end
  end
endmodule

bind burst_seq seeds_shadow u_seeds_shadow (.clk (clk), .rst (rst), .phase (phase), .inv_done (inv_done));
