// Four-phase crossing of a held word from a source to a destination clock domain

module held_crossing #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_DATA = '0
) (
  input  logic             source_clk,
  input  logic             source_rst,
  input  logic             send,
  input  logic [WIDTH-1:0] source_data,
  output logic             ready,
  output logic             sent,
  input  logic             destination_clk,
  input  logic             destination_rst,
  input  logic             destination_clear,
  output logic [WIDTH-1:0] destination_data,
  output logic             loaded
);

  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] held;

  // Source side
  sync_cell u_sync_acknowledge (
    .clk (source_clk),
    .rst (source_rst),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign ready = ~request & ~acknowledge_seen;
  assign sent = request & acknowledge_seen;

  always_ff @(posedge source_clk) begin
    if (source_rst) begin
      request <= 1'b0;
    end else if (send && ready) begin
      request <= 1'b1;
    end else if (sent) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge source_clk) begin
    if (send && ready) begin
      held <= source_data;
    end
  end

  // Destination side
  sync_cell u_sync_request (
    .clk (destination_clk),
    .rst (destination_rst),
    .d   (request),
    .q   (request_seen)
  );

  assign loaded = request_seen & ~acknowledge;

  always_ff @(posedge destination_clk) begin
    if (destination_rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  always_ff @(posedge destination_clk) begin
    if (destination_rst || destination_clear) begin
      destination_data <= RESET_DATA;
    end else if (loaded) begin
      destination_data <= held;
    end
  end

endmodule
