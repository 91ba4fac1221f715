// LLR mapper. A queue of up to four bursts keeps each burst's ONU ID, codeword
// length, calibration and final word count, filled in burst order. We read the
// oldest burst from the symbol buffer once its calibration is in and, at each
// codeword start, a grant is held, and pass its words through offset subtraction, a
// two-stage scale multiply, rounding and saturation into the east output flops. An
// entry is released in the cycle after its last word has been seen at the pins.

module llr_map (
  input  logic         clk,
  input  logic         rst,

  input  logic         q_alloc,
  input  logic [7:0]   q_onu,
  input  logic [11:0]  q_cw_len,
  output logic [2:0]   q_count,

  input  logic         params_valid,
  input  logic [10:0]  offset0,
  input  logic [10:0]  offset1,
  input  logic [11:0]  scale0,
  input  logic [11:0]  scale1,

  input  logic         burst_done,
  input  logic [8:0]   burst_words,

  input  logic         empty,
  output logic         rd_en,
  input  logic [127:0] rd_data,

  input  logic         dec_cw_strobe,

  output logic [71:0]  llr_data,
  output logic         llr_valid,
  output logic         llr_first_burst,
  output logic         llr_first_cw,
  output logic [7:0]   llr_onu_id
);

  // Burst queue
  logic [7:0]  entry_onu [4];
  logic [11:0] entry_cw_len [4];
  logic [10:0] entry_offset [4][2];
  logic [11:0] entry_scale [4][2];
  logic [8:0]  entry_words [4];
  logic [3:0]  entry_has_params;
  logic [3:0]  entry_has_count;
  logic [1:0]  alloc_index;
  logic [1:0]  params_index;
  logic [1:0]  count_index;
  logic [1:0]  read_index;
  logic [1:0]  free_index;
  logic [2:0]  unread;

  // Read control
  logic [8:0]  words_read;
  logic [11:0] cw_position;
  logic [3:0]  grants;
  logic [3:0]  reserved;
  logic        strobe;
  logic        sent_first_cw;
  logic        head_ready;
  logic        head_counted;
  logic        head_finished;
  logic        needs_grant;
  logic        last_word;
  logic        advance;

  // Read pipeline up to the buffer data
  logic [2:0]  slot_valid;
  logic [2:0]  slot_last;
  logic [1:0]  slot_index [2];
  logic [10:0] word_offset [2];
  logic [11:0] word_scale [2];
  logic [7:0]  word_onu;

  // Arithmetic stages
  logic               sub_valid;
  logic               sub_last;
  logic               sub_first_burst;
  logic               sub_first_cw;
  logic [7:0]         sub_onu;
  logic [11:0]        sub_scale [12];
  logic signed [11:0] sub_diff [12];
  logic               prev_pattern;

  logic               mul_valid;
  logic               mul_last;
  logic               mul_first_burst;
  logic               mul_first_cw;
  logic [7:0]         mul_onu;
  logic signed [17:0] mul_low [12];
  logic signed [17:0] mul_high [12];

  logic               sum_valid;
  logic               sum_last;
  logic               sum_first_burst;
  logic               sum_first_cw;
  logic [7:0]         sum_onu;
  logic signed [13:0] sum_llr [12];

  logic        out_last;

  // Queue bookkeeping
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_index <= '0;
      params_index <= '0;
      count_index <= '0;
      free_index <= '0;
      q_count <= '0;
      entry_has_params <= '0;
      entry_has_count <= '0;
    end else begin
      if (q_alloc) begin
        alloc_index <= alloc_index + 2'd1;
      end
      if (params_valid) begin
        params_index <= params_index + 2'd1;
        entry_has_params[params_index] <= 1'b1;
      end
      if (burst_done) begin
        count_index <= count_index + 2'd1;
        entry_has_count[count_index] <= 1'b1;
      end
      if (out_last) begin
        free_index <= free_index + 2'd1;
        entry_has_params[free_index] <= 1'b0;
        entry_has_count[free_index] <= 1'b0;
      end
      q_count <= q_count + 3'(q_alloc) - 3'(out_last);
    end
  end

  always_ff @(posedge clk) begin
    if (q_alloc) begin
      entry_onu[alloc_index] <= q_onu;
      entry_cw_len[alloc_index] <= q_cw_len;
    end
    if (params_valid) begin
      entry_offset[params_index][0] <= offset0;
      entry_offset[params_index][1] <= offset1;
      entry_scale[params_index][0] <= scale0;
      entry_scale[params_index][1] <= scale1;
    end
    if (burst_done) begin
      entry_words[count_index] <= burst_words;
    end
  end

  // Grants are counted as the decoder sees them at the pins, so the sent codeword
  // start is taken one cycle late, level with the registered strobe.
  always_ff @(posedge clk) begin
    if (rst) begin
      strobe <= 1'b0;
      sent_first_cw <= 1'b0;
      grants <= '0;
      reserved <= '0;
    end else begin
      strobe <= dec_cw_strobe;
      sent_first_cw <= llr_valid & llr_first_cw;
      if (grants == 4'd15 && strobe && !sent_first_cw) begin
        grants <= grants;
      end else begin
        grants <= grants + 4'(strobe) - 4'(sent_first_cw);
      end
      reserved <= reserved + 4'(rd_en & needs_grant) - 4'(sent_first_cw);
    end
  end

  // Read decision for the oldest unread burst. Word counts are kept modulo 512,
  // which is exact because no more than 256 words of a burst are ever unread.
  assign head_ready = (unread != 3'd0) & entry_has_params[read_index];
  assign head_counted = entry_has_count[read_index];
  assign head_finished = head_counted & (words_read == entry_words[read_index]);
  assign needs_grant = (cw_position == 12'd0);
  assign rd_en = head_ready & ~head_finished & ~empty & (~needs_grant | (grants > reserved));
  assign last_word = head_counted & (words_read + 9'd1 == entry_words[read_index]);

  // A burst with no word left to read (cut at its first word) still passes a
  // marker down the pipeline, so its entry is released in order.
  assign advance = (rd_en & last_word) | (head_ready & head_finished);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_index <= '0;
      unread <= '0;
      words_read <= '0;
      cw_position <= '0;
    end else begin
      unread <= unread + 3'(q_alloc) - 3'(advance);
      if (advance) begin
        read_index <= read_index + 2'd1;
        words_read <= '0;
        cw_position <= '0;
      end else if (rd_en) begin
        words_read <= words_read + 9'd1;
        if (cw_position + 12'd1 == entry_cw_len[read_index]) begin
          cw_position <= '0;
        end else begin
          cw_position <= cw_position + 12'd1;
        end
      end
    end
  end

  // Slots in flight through the buffer read
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_last <= '0;
    end else begin
      slot_valid <= {slot_valid[1:0], rd_en};
      slot_last <= {slot_last[1:0], advance};
    end
  end

  // The burst's calibration is picked up once per word, a cycle before its data
  always_ff @(posedge clk) begin
    slot_index[0] <= read_index;
    slot_index[1] <= slot_index[0];
    word_offset[0] <= entry_offset[slot_index[1]][0];
    word_offset[1] <= entry_offset[slot_index[1]][1];
    word_scale[0] <= entry_scale[slot_index[1]][0];
    word_scale[1] <= entry_scale[slot_index[1]][1];
    word_onu <= entry_onu[slot_index[1]];
  end

  // Offset subtraction and scale choice, by the pattern bit of the symbol before each lane
  always_ff @(posedge clk) begin
    if (rst) begin
      sub_valid <= 1'b0;
      sub_last <= 1'b0;
    end else begin
      sub_valid <= slot_valid[2];
      sub_last <= slot_last[2];
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid[2]) begin
      prev_pattern <= rd_data[119];
    end
  end

  always_ff @(posedge clk) begin
    logic        pattern;
    logic [10:0] offset;
    sub_first_burst <= rd_data[120];
    sub_first_cw <= rd_data[121];
    sub_onu <= word_onu;
    for (int i = 0; i < 12; i++) begin
      if (i > 0) begin
        pattern = rd_data[10 * i - 1];
      end else if (rd_data[120]) begin
        pattern = rd_data[122];
      end else begin
        pattern = prev_pattern;
      end
      offset = word_offset[pattern];
      sub_scale[i] <= word_scale[pattern];
      sub_diff[i] <= {{2{rd_data[10 * i + 8]}}, rd_data[10 * i +: 9], 1'b0} - {offset[10], offset};
    end
  end

  // Scale multiply, first stage: two 12x6 partial products
  always_ff @(posedge clk) begin
    if (rst) begin
      mul_valid <= 1'b0;
      mul_last <= 1'b0;
    end else begin
      mul_valid <= sub_valid;
      mul_last <= sub_last;
    end
  end

  always_ff @(posedge clk) begin
    mul_first_burst <= sub_first_burst;
    mul_first_cw <= sub_first_cw;
    mul_onu <= sub_onu;
    for (int i = 0; i < 12; i++) begin
      mul_low[i] <= sub_diff[i] * $signed({1'b0, sub_scale[i][5:0]});
      mul_high[i] <= sub_diff[i] * $signed({1'b0, sub_scale[i][11:6]});
    end
  end

  // Scale multiply, second stage: sum with the rounding constant
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_valid <= mul_valid;
      sum_last <= mul_last;
    end
  end

  always_ff @(posedge clk) begin
    logic signed [23:0] product;
    sum_first_burst <= mul_first_burst;
    sum_first_cw <= mul_first_cw;
    sum_onu <= mul_onu;
    for (int i = 0; i < 12; i++) begin
      product = 24'(mul_low[i]) + (24'(mul_high[i]) <<< 6) + 24'sd512;
      sum_llr[i] <= 14'(product >>> 10);
    end
  end

  // East output flops, zero while no word is sent
  always_ff @(posedge clk) begin
    if (rst) begin
      llr_valid <= 1'b0;
      llr_first_burst <= 1'b0;
      llr_first_cw <= 1'b0;
      llr_onu_id <= '0;
      llr_data <= '0;
      out_last <= 1'b0;
    end else begin
      llr_valid <= sum_valid;
      llr_first_burst <= sum_valid & sum_first_burst;
      llr_first_cw <= sum_valid & sum_first_cw;
      llr_onu_id <= sum_valid ? sum_onu : 8'd0;
      out_last <= sum_last;
      for (int i = 0; i < 12; i++) begin
        if (!sum_valid) begin
          llr_data[6 * i +: 6] <= '0;
        end else if (sum_llr[i] > 14'sd31) begin
          llr_data[6 * i +: 6] <= 6'd31;
        end else if (sum_llr[i] < -14'sd32) begin
          llr_data[6 * i +: 6] <= 6'h20;
        end else begin
          llr_data[6 * i +: 6] <= sum_llr[i][5:0];
        end
      end
    end
  end

endmodule
