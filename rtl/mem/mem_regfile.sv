// Register-file macro (fakeregfile_64x64 or fakeregfile_128x64) with registered read data and its BIST collar

module mem_regfile #(
  parameter int ADDR_WIDTH = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        re,
  input  logic [ADDR_WIDTH-1:0] raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [ADDR_WIDTH-1:0] waddr,
  input  logic [63:0] wdata,
  input  logic        bist_sel,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_inject,
  output logic        bist_fail
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic        bist_write;
  logic        bist_read;
  logic [63:0] bist_word;
  logic        macro_ren;
  logic [ADDR_WIDTH-1:0] macro_raddr;
  logic        macro_wen;
  logic [ADDR_WIDTH-1:0] macro_waddr;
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
  assign macro_ren = bist_sel ? bist_read : re;
  assign macro_raddr = bist_sel ? bist_addr[ADDR_WIDTH-1:0] : raddr;
  assign macro_wen = bist_sel ? bist_write : we;
  assign macro_waddr = bist_sel ? bist_addr[ADDR_WIDTH-1:0] : waddr;
  assign macro_wdata = bist_sel ? bist_word : wdata;

  // The macro of the depth
  if (ADDR_WIDTH == 6) begin : g_macro
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .ren_in    (macro_ren),
      .raddr_in  (macro_raddr),
      .rdata_out (macro_rdata),
      .wclk      (clk),
      .wen_in    (macro_wen),
      .waddr_in  (macro_waddr),
      .wdata_in  (macro_wdata),
      .wmask_in  ({64{1'b1}})
    );
  end else begin : g_macro
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .ren_in    (macro_ren),
      .raddr_in  (macro_raddr),
      .rdata_out (macro_rdata),
      .wclk      (clk),
      .wen_in    (macro_wen),
      .waddr_in  (macro_waddr),
      .wdata_in  (macro_wdata),
      .wmask_in  ({64{1'b1}})
    );
  end

  // Read register, loaded only by a read so that it holds between reads
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= macro_ren;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
