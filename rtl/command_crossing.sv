// Ring command crossing: a posted seed access or BIST start is held under a four-phase
// handshake until the core has carried it out and returned its read word. The core side
// drives cmd_valid until cmd_done. If the ring drops the request while the core is still
// busy (a ring reset), the core finishes that command without acknowledging it, so that
// a later command never receives an old answer.

module command_crossing (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        post,
  input  logic [1:0]  post_op,
  input  logic [7:0]  post_onu,
  input  logic [63:0] post_wdata,
  input  logic        post_inject,
  input  logic [4:0]  post_inject_index,
  input  logic        complete,
  output logic        busy,
  output logic [1:0]  op,
  output logic        answered,
  output logic [63:0] response,
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        cmd_valid,
  output logic [1:0]  cmd_op,
  output logic [7:0]  cmd_onu,
  output logic [63:0] cmd_wdata,
  output logic        cmd_inject,
  output logic [4:0]  cmd_inject_index,
  input  logic        cmd_done,
  input  logic [63:0] cmd_rdata
);

  logic        request;
  logic        request_seen;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        withdrawn;
  logic [7:0]  onu;
  logic [63:0] wdata;
  logic        inject;
  logic [4:0]  inject_index;
  logic        take;

  // Ring side
  sync_cell u_sync_acknowledge (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign answered = request & acknowledge_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      busy <= 1'b0;
      request <= 1'b0;
    end else begin
      if (post && !busy) begin
        busy <= 1'b1;
      end else if (complete) begin
        busy <= 1'b0;
      end

      if (complete) begin
        request <= 1'b0;
      end else if (busy && !acknowledge_seen) begin
        request <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (post && !busy) begin
      op <= post_op;
      onu <= post_onu;
      wdata <= post_wdata;
      inject <= post_inject;
      inject_index <= post_inject_index;
    end
  end

  // Core side
  sync_cell u_sync_request (
    .clk (core_clk),
    .rst (core_rst),
    .d   (request),
    .q   (request_seen)
  );

  assign take = request_seen & ~cmd_valid & ~acknowledge;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cmd_valid <= 1'b0;
      acknowledge <= 1'b0;
      withdrawn <= 1'b0;
    end else if (take) begin
      cmd_valid <= 1'b1;
      withdrawn <= 1'b0;
    end else if (cmd_valid) begin
      if (cmd_done) begin
        cmd_valid <= 1'b0;
        acknowledge <= request_seen & ~withdrawn;
      end else if (!request_seen) begin
        withdrawn <= 1'b1;
      end
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      cmd_op <= op;
      cmd_onu <= onu;
      cmd_wdata <= wdata;
      cmd_inject <= inject;
      cmd_inject_index <= inject_index;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cmd_valid && cmd_done) begin
      response <= cmd_rdata;
    end
  end

endmodule
