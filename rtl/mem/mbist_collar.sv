// BIST collar: address range, background word and read compare of one macro

module mbist_collar #(
  parameter int DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        bist_sel,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_inject,
  input  logic [63:0] rdata,
  output logic        bist_write,
  output logic        bist_read,
  output logic [63:0] bist_word,
  output logic        bist_fail
);

  logic in_range;
  logic read_issued;
  logic read_returned;
  logic expect_issued;
  logic expect_returned;
  logic mismatch;

  // Operations at or above the macro depth are dropped
  assign in_range = (9'(bist_addr) < 9'(DEPTH));
  assign bist_write = bist_we & in_range;
  assign bist_read = bist_re & in_range;

  // An injected fault flips bit 0 of every word written in the run
  assign bist_word = {{63{bist_data}}, bist_data ^ bist_inject};

  // Compare pipeline, aligned with the wrapper's read register
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      read_issued <= bist_sel & bist_read;
      read_returned <= read_issued;
      bist_fail <= mismatch;
    end
  end

  always_ff @(posedge clk) begin
    expect_issued <= bist_expect;
    expect_returned <= expect_issued;
  end

  assign mismatch = read_returned & (rdata != {64{expect_returned}});

endmodule
