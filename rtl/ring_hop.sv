// Ring hop: frames packets, forwards every word one ring cycle later and serves the
// packets addressed to this node. A header addressed here is passed on as an
// acknowledge or a response, and the data word behind it is written into the register
// file or replaced by the register's value.

module ring_hop (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  logic        expect_data;
  logic        header;
  logic [1:0]  header_cmd;
  logic [3:0]  header_hop;
  logic        request;
  logic        here;
  logic [15:0] header_out;
  logic        write_here;
  logic        read_here;
  logic [15:0] word_out;

  // Header fields
  assign header = ring_in_valid & ~expect_data;
  assign header_cmd = ring_in_data[15:14];
  assign header_hop = ring_in_data[13:10];
  assign request = ~header_cmd[1];
  assign here = request & (header_hop == 4'd0);

  // Requests for this node turn into write acknowledges and read responses
  always_comb begin
    header_out = ring_in_data;
    if (here) begin
      header_out[15:14] = {1'b1, header_cmd[0]};
    end else if (request) begin
      header_out[13:10] = header_hop - 4'd1;
    end
  end

  // Packet framing and the action on the data word
  always_ff @(posedge clk) begin
    if (rst) begin
      expect_data <= 1'b0;
      write_here <= 1'b0;
      read_here <= 1'b0;
    end else begin
      expect_data <= header;
      if (header) begin
        write_here <= here & ~header_cmd[0];
        read_here <= here & header_cmd[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      reg_addr <= ring_in_data[7:0];
    end
  end

  assign reg_write = ring_in_valid & expect_data & write_here;
  assign reg_wdata = ring_in_data;

  // Output word
  always_comb begin
    if (header) begin
      word_out = header_out;
    end else if (read_here) begin
      word_out = reg_rdata;
    end else begin
      word_out = ring_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= ring_in_valid ? word_out : 16'd0;
    end
  end

endmodule
