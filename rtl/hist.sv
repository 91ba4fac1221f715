// Histogram unit: twelve lane histograms of the equalized preamble, each around its own
// macro, and the sweep port through which the estimator reads and clears them. Symbol m of
// a burst goes into bin (y >>> 3) + 32 and into the count of pattern 2 * b[m-1] + b[m].
// The first symbol of a burst has no previous bit and is not counted.

module hist
  import gusset_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [107:0] y,
  input  burst_tag_t   tag,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         sweep_en,
  input  logic [5:0]   sweep_addr,
  output logic [767:0] sweep_rdata,
  output logic         pre_done,

  input  logic         bist_sel,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_expect,
  input  logic [11:0]  bist_inject,
  output logic [11:0]  bist_fail
);

  logic       hist_enable;
  logic       hist_clk;
  logic [3:0] stage_active;
  logic [3:0] stage_last;

  // Stage occupancy (read, wait, modify, write) for the clock gate and the end of the preamble
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_active <= '0;
      stage_last <= '0;
      pre_done <= 1'b0;
      hist_enable <= 1'b0;
    end else begin
      stage_active <= {stage_active[2:0], tag.pre | sweep_en};
      stage_last <= {stage_last[2:0], tag.last_pre};
      pre_done <= stage_last[3];
      hist_enable <= tag.pre | sweep_en | (|stage_active);
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (hist_enable),
    .test_enable (scan_en),
    .gated_clk   (hist_clk)
  );

  for (genvar i = 0; i < 12; i++) begin : g_lane
    logic counted;
    logic previous_bit;

    if (i == 0) begin : g_first
      assign counted = tag.pre & ~tag.first;
      assign previous_bit = tag.ref_prev;
    end else begin : g_other
      assign counted = tag.pre;
      assign previous_bit = tag.ref_bits[i-1];
    end

    logic        read_enable;
    logic [5:0]  read_addr;
    logic        write_enable;
    logic [5:0]  write_addr;
    logic [63:0] write_data;

    hist_lane u_lane (
      .clk          (clk),
      .gated_clk    (hist_clk),
      .rst          (rst),
      .level        (y[9*i+3 +: 6]),
      .counted      (counted),
      .previous_bit (previous_bit),
      .current_bit  (tag.ref_bits[i]),
      .sweep_en     (sweep_en),
      .sweep_addr   (sweep_addr),
      .read_enable  (read_enable),
      .read_addr    (read_addr),
      .rdata        (sweep_rdata[64*i +: 64]),
      .write_enable (write_enable),
      .write_addr   (write_addr),
      .write_data   (write_data)
    );

    mem_regfile #(.ADDR_WIDTH(6)) u_mem (
      .clk         (clk),
      .rst         (rst),
      .re          (read_enable),
      .raddr       (read_addr),
      .rdata       (sweep_rdata[64*i +: 64]),
      .we          (write_enable),
      .waddr       (write_addr),
      .wdata       (write_data),
      .bist_sel    (bist_sel),
      .bist_we     (bist_we),
      .bist_re     (bist_re),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_expect (bist_expect),
      .bist_inject (bist_inject[i]),
      .bist_fail   (bist_fail[i])
    );
  end

endmodule
