// fakeram_256x64 with registered read data and its BIST collar

module mem_coef #(
  parameter int DEPTH = 256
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

  logic        bist_write;
  logic        bist_read;
  logic [63:0] bist_word;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;
  logic        read_pending;

  mbist_collar #(.DEPTH(DEPTH)) u_collar (
    .clk         (clk),
    .rst         (rst),
    .bist_sel    (bist_sel),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_inject (bist_inject),
    .rdata       (rdata),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_word   (bist_word),
    .bist_fail   (bist_fail)
  );

  // Collar muxes, the only logic in front of the macro
  assign macro_ce = bist_sel ? (bist_write | bist_read) : ce;
  assign macro_we = bist_sel ? bist_write : we;
  assign macro_addr = bist_sel ? bist_addr : addr;
  assign macro_wdata = bist_sel ? bist_word : wdata;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // Read register, loaded only by a read, so a write leaves it as it was
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= macro_ce & ~macro_we;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
