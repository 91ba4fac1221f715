// Symbol buffer of 256 payload words, two macros wide and two deep. The write side
// registers each word once at mid-die together with the bank write enables, so the
// macro pins are driven straight from flops. Read data follows a read request by
// three cycles.

module symbuf (
  input  logic         clk,
  input  logic         rst,

  input  logic         wr_valid,
  input  logic [107:0] wr_symbols,
  input  logic         wr_first_burst,
  input  logic         wr_first_cw,
  input  logic         wr_last_pre_bit,

  input  logic         rd_en,
  output logic [127:0] rd_data,
  output logic         empty,

  input  logic         bist_sel,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_expect,
  input  logic [3:0]   bist_inject,
  output logic [3:0]   bist_fail
);

  logic [8:0]   write_count;
  logic [8:0]   read_count;
  logic [3:0]   bank_we;
  logic [6:0]   write_addr;
  logic [122:0] write_word;
  logic [127:0] bank_word;
  logic [3:0]   bank_re;
  logic [6:0]   read_addr;
  logic [2:0]   upper_half;
  logic [63:0]  bank_rdata [4];
  logic [122:0] word;

  // Word layout: lane i holds y in bits 10i+8:10i and its pattern bit in 10i+9
  for (genvar i = 0; i < 12; i++) begin : g_lane
    assign word[10 * i +: 10] = {~wr_symbols[9 * i + 8], wr_symbols[9 * i +: 9]};
  end
  assign word[122:120] = {wr_last_pre_bit, wr_first_cw, wr_first_burst};

  // Mid-die write stage
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_we <= '0;
      write_count <= '0;
    end else begin
      bank_we <= {{2{wr_valid & write_count[7]}}, {2{wr_valid & ~write_count[7]}}};
      if (wr_valid) begin
        write_count <= write_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      write_addr <= write_count[6:0];
      write_word <= word;
    end
  end

  // Read side
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_re <= '0;
      read_count <= '0;
    end else begin
      bank_re <= {{2{rd_en & read_count[7]}}, {2{rd_en & ~read_count[7]}}};
      if (rd_en) begin
        read_count <= read_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      read_addr <= read_count[6:0];
    end
    upper_half <= {upper_half[1:0], read_count[7]};
  end

  // A word counts as stored once its write enable is in the port register
  assign empty = (write_count == read_count);

  // Bits 127:123 of a word are always zero, so they need no flops
  assign bank_word = {5'b0, write_word};

  assign rd_data = upper_half[2] ? {bank_rdata[3], bank_rdata[2]} : {bank_rdata[1], bank_rdata[0]};

  for (genvar b = 0; b < 4; b++) begin : g_bank
    mem_regfile #(.ADDR_WIDTH(7)) u_mem (
      .clk         (clk),
      .rst         (rst),
      .re          (bank_re[b]),
      .raddr       (read_addr),
      .rdata       (bank_rdata[b]),
      .we          (bank_we[b]),
      .waddr       (write_addr),
      .wdata       (bank_word[64 * (b % 2) +: 64]),
      .bist_sel    (bist_sel),
      .bist_we     (bist_we),
      .bist_re     (bist_re),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_expect (bist_expect),
      .bist_inject (bist_inject[b]),
      .bist_fail   (bist_fail[b])
    );
  end

endmodule
