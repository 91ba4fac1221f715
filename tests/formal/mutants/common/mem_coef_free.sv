// Stand-in for mem_coef with read data and the BIST fail flag free in every solver step
module mem_coef #(
  parameter DEPTH = 256
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_sel,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_inject,
  output logic        bist_fail
);
  (* anyseq *) logic [63:0] free_rdata;
  (* anyseq *) logic        free_fail;

  assign rdata = free_rdata;
  assign bist_fail = free_fail;
endmodule
