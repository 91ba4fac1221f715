// Coefficient store. The single port of the seed memory is shared by write-back,
// invalidation, seed staging and ring seed accesses, granted one a cycle in that
// order of priority. A ring write to an ONU named in a hold waits, so it lands after
// that ONU's write-back and the ring's value is the one that stays.

module coef_store #(
  parameter int FFE_TAPS = 3
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    stage_req,
  input  logic [7:0]              stage_onu,
  output logic                    staged_ready,
  output logic                    staged_valid,
  output logic [9*FFE_TAPS-1:0]   staged_taps,

  input  logic                    wb_req,
  input  logic [7:0]              wb_onu,
  input  logic [9*FFE_TAPS-1:0]   wb_taps,

  input  logic                    inv_start,
  output logic                    inv_done,

  input  logic                    cmd_valid,
  input  logic                    cmd_op,
  input  logic [7:0]              cmd_onu,
  input  logic [63:0]             cmd_wdata,
  output logic                    cmd_done,
  output logic [63:0]             cmd_rdata,
  input  logic [1:0]              hold_onu_valid,
  input  logic [7:0]              hold_onu0,
  input  logic [7:0]              hold_onu1,
  input  logic                    core_ready,

  input  logic                    bist_sel,
  input  logic                    bist_we,
  input  logic                    bist_re,
  input  logic [7:0]              bist_addr,
  input  logic                    bist_data,
  input  logic                    bist_expect,
  input  logic                    bist_inject,
  output logic                    bist_fail
);

  localparam logic CMD_WRITE = 1'b0;

  logic        inv_active;
  logic [7:0]  inv_addr;
  logic        stage_pending;
  logic        cmd_taken;
  logic        cmd_held;
  logic        cmd_eligible;
  logic        grant_wb;
  logic        grant_inv;
  logic        grant_stage;
  logic        grant_cmd;

  logic        mem_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;

  logic [2:0]  stage_read;
  logic [2:0]  cmd_read;
  logic        cmd_written;

  // Ring writes to a held ONU wait
  assign cmd_held = (cmd_op == CMD_WRITE) &
                    ((hold_onu_valid[0] & (hold_onu0 == cmd_onu)) |
                     (hold_onu_valid[1] & (hold_onu1 == cmd_onu)));
  assign cmd_eligible = cmd_valid & ~cmd_taken & core_ready & ~cmd_held;

  // Port arbitration
  assign grant_wb = wb_req;
  assign grant_inv = ~wb_req & inv_active;
  assign grant_stage = ~wb_req & ~inv_active & stage_pending;
  assign grant_cmd = ~wb_req & ~inv_active & ~stage_pending & cmd_eligible;

  // Port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= grant_wb | grant_inv | grant_stage | grant_cmd;
      mem_we <= grant_wb | grant_inv | (grant_cmd & (cmd_op == CMD_WRITE));
    end
  end

  always_ff @(posedge clk) begin
    if (grant_wb) begin
      mem_addr <= wb_onu;
      mem_wdata <= {1'b1, {(63 - 9 * FFE_TAPS){1'b0}}, wb_taps};
    end else if (grant_inv) begin
      mem_addr <= inv_addr;
      mem_wdata <= '0;
    end else if (grant_stage) begin
      mem_addr <= stage_onu;
    end else if (grant_cmd) begin
      mem_addr <= cmd_onu;
      mem_wdata <= cmd_wdata;
    end
  end

  // Invalidation sweep
  always_ff @(posedge clk) begin
    if (rst) begin
      inv_active <= 1'b0;
      inv_addr <= '0;
      inv_done <= 1'b0;
    end else begin
      inv_done <= grant_inv & (inv_addr == 8'hff);
      if (inv_start) begin
        inv_active <= 1'b1;
        inv_addr <= '0;
      end else if (grant_inv) begin
        inv_active <= (inv_addr != 8'hff);
        inv_addr <= inv_addr + 8'd1;
      end
    end
  end

  // Seed staging
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_pending <= 1'b0;
      stage_read <= '0;
      staged_ready <= 1'b0;
    end else begin
      stage_pending <= stage_req | (stage_pending & ~grant_stage);
      stage_read <= {stage_read[1:0], grant_stage};
      if (stage_req) begin
        staged_ready <= 1'b0;
      end else if (stage_read[2] & ~stage_pending) begin
        staged_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_read[2]) begin
      staged_valid <= mem_rdata[63];
      staged_taps <= mem_rdata[9*FFE_TAPS-1:0];
    end
  end

  // Ring seed access
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_taken <= 1'b0;
      cmd_read <= '0;
      cmd_written <= 1'b0;
    end else begin
      cmd_read <= {cmd_read[1:0], grant_cmd & (cmd_op != CMD_WRITE)};
      cmd_written <= grant_cmd & (cmd_op == CMD_WRITE);
      if (grant_cmd) begin
        cmd_taken <= 1'b1;
      end else if (~cmd_valid) begin
        cmd_taken <= 1'b0;
      end
    end
  end

  // The ring node takes the read word in the cycle of cmd_done
  assign cmd_done = cmd_written | cmd_read[2];
  assign cmd_rdata = mem_rdata;

  mem_coef u_coef_mem (
    .clk         (clk),
    .rst         (rst),
    .ce          (mem_ce),
    .we          (mem_we),
    .addr        (mem_addr),
    .wdata       (mem_wdata),
    .rdata       (mem_rdata),
    .bist_sel    (bist_sel),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_inject (bist_inject),
    .bist_fail   (bist_fail)
  );

endmodule
