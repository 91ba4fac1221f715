// Four-state reset check of the control outputs
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_HALF_NS = 0.48225;
  localparam real RING_HALF_NS = 5.0;
  localparam int  RESET_CYCLES = 10;
  localparam int  SETTLE_CYCLES = 5;
  localparam int  CHECK_CYCLES = 1000;

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [71:0] rx_sample = '0;
  logic        rx_start = 1'b0;
  wire  [71:0] llr_data;
  wire         llr_valid;
  wire         llr_first_burst;
  wire         llr_first_cw;
  wire  [7:0]  llr_onu_id;
  logic        dec_cw_strobe = 1'b0;
  logic        desc_valid = 1'b0;
  logic [31:0] desc_data = '0;
  wire         desc_ready;
  logic [15:0] ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  wire  [15:0] ring_out_data;
  wire         ring_out_valid;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  gusset_llr dut (
    .clk_core        (clk_core),
    .rx_sample       (rx_sample),
    .rx_start        (rx_start),
    .llr_data        (llr_data),
    .llr_valid       (llr_valid),
    .llr_first_burst (llr_first_burst),
    .llr_first_cw    (llr_first_cw),
    .llr_onu_id      (llr_onu_id),
    .dec_cw_strobe   (dec_cw_strobe),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .desc_ready      (desc_ready),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Clocks
  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #(RING_HALF_NS) clk_ring = ~clk_ring;

  // Resets, each released on a falling edge of its own clock
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
  end

  // Cycle counts from each release
  int core_cycle = -1;
  int ring_cycle = -1;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      core_cycle <= core_cycle + 1;
    end
  end

  always @(posedge clk_ring) begin
    if (rst_ring_n) begin
      ring_cycle <= ring_cycle + 1;
    end
  end

  // Unknown-value checks
  int errors = 0;
  bit [8:0] reported = '0;
  int ready_cycle = -1;

  // Narrower outputs are zero-extended into value, and a Z bit makes the reduction X.
  task automatic check(input int index, input string name, input logic [71:0] value,
                       input int cycle);
    if (^value === 1'bx) begin
      errors = errors + 1;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("reset_xcheck: %s unknown (%0h) at core cycle %0d after release, %0.3f ns",
                 name, value, cycle, $realtime);
      end
    end
  endtask

  // Sampling on the falling core edge keeps clear of both clocks' rising edges.
  always @(negedge clk_core) begin
    if (core_cycle >= SETTLE_CYCLES) begin
      check(0, "desc_ready",      desc_ready,      core_cycle);
      check(1, "llr_valid",       llr_valid,       core_cycle);
      check(2, "llr_first_burst", llr_first_burst, core_cycle);
      check(3, "llr_first_cw",    llr_first_cw,    core_cycle);
      check(4, "llr_data",        llr_data,        core_cycle);
      check(5, "llr_onu_id",      llr_onu_id,      core_cycle);
      check(6, "scan_out",        scan_out,        core_cycle);
      if (desc_ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = core_cycle;
      end
    end
    if (ring_cycle >= SETTLE_CYCLES) begin
      check(7, "ring_out_valid",  ring_out_valid,  core_cycle);
      check(8, "ring_out_data",   ring_out_data,   core_cycle);
    end
  end

  // Verdict
  initial begin
    wait (core_cycle == SETTLE_CYCLES + CHECK_CYCLES);
    @(negedge clk_core);

    // A window that ends before desc_ready rises has not seen the post-reset clear finish.
    if (ready_cycle < 0) begin
      $display("reset_xcheck: desc_ready never rose within %0d core cycles", CHECK_CYCLES);
      errors = errors + 1;
    end else begin
      $display("reset_xcheck: desc_ready rose at core cycle %0d after release", ready_cycle);
    end

    if (errors == 0) begin
      $display("RESET XCHECK PASS: no unknown output over %0d core cycles from cycle %0d",
               CHECK_CYCLES, SETTLE_CYCLES);
      $finish;
    end
    $display("RESET XCHECK FAIL: %0d unknown samples or missing ready", errors);
    $fatal(1, "reset_xcheck failed");
  end

endmodule
