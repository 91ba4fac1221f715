// Properties of the LLR_CLIPPED counter, proved on the patched llr_map with every input free.
// A clipped word adds exactly one, so 65535 is followed by 0, and nothing else moves the count.

module clip_wrap_check (
  input  logic         clk,
  input  logic         rst,
  input  logic         q_alloc,
  input  logic [7:0]   q_onu,
  input  logic [11:0]  q_cw_len,
  input  logic         params_valid,
  input  logic [10:0]  offset0,
  input  logic [10:0]  offset1,
  input  logic [11:0]  scale0,
  input  logic [11:0]  scale1,
  input  logic         burst_done,
  input  logic [8:0]   burst_words,
  input  logic         empty,
  input  logic [127:0] rd_data,
  input  logic         dec_cw_strobe
);

  logic [2:0]  q_count;
  logic        rd_en;
  logic [71:0] llr_data;
  logic        llr_valid;
  logic        llr_first_burst;
  logic        llr_first_cw;
  logic [7:0]  llr_onu_id;
  logic [15:0] count_clipped;
  logic        past_valid = 1'b0;

  llr_map u_llr_map (.*);

  // Inputs of the counter a cycle ago
  logic        last_rst;
  logic        last_clipped;
  logic [15:0] last_count;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    last_rst <= rst;
    last_clipped <= u_llr_map.word_clipped;
    last_count <= count_clipped;
  end

  always_comb begin
    if (past_valid && last_rst) begin
      assert (count_clipped == 16'd0);
    end
    if (past_valid && !last_rst && last_clipped) begin
      assert (count_clipped == 16'(last_count + 16'd1));
    end
    if (past_valid && !last_rst && !last_clipped) begin
      assert (count_clipped == last_count);
    end
    if (past_valid && !last_rst && last_clipped && last_count == 16'hFFFF) begin
      cover (count_clipped == 16'd0);
    end
  end

endmodule
