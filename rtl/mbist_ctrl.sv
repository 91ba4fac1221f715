// Memory BIST controller. An accepted start runs March C- over addresses 0 to 255 on all
// 17 collars at once, one read or write a cycle, and each collar drops the addresses
// beyond its macro. The sequencer runs on a gated clock that is on only during a run. Its
// registers are loaded at the first gated edge of every run, so they need no reset.

module mbist_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic        start_inject,
  input  logic [4:0]  start_inject_index,
  input  logic        idle,
  input  logic [16:0] bist_fail,
  output logic        start_done,
  output logic        start_refused,
  output logic        bist_sel,
  output logic        bist_we,
  output logic        bist_re,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_expect,
  output logic [16:0] bist_inject,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_pass,
  output logic [4:0]  bist_fail_index,
  output logic        run_done
);

  logic        gated_clk;
  logic        start_new;
  logic        accept;
  logic        busy_seen;
  logic        loading;
  logic        finish;
  logic        result_done;
  logic        result_pass;
  logic [4:0]  result_index;
  logic        fail_seen;
  logic        fail_now;
  logic [4:0]  fail_first;
  logic [2:0]  element;
  logic        phase;
  logic        issuing;
  logic [1:0]  drain;
  logic        single;
  logic        down;
  logic        pass_end;
  logic        last_op;
  logic [2:0]  next_element;
  logic        next_phase;
  logic [7:0]  next_addr;

  // Start handshake
  assign start_new = start & ~start_done;
  assign accept = start_new & idle & ~bist_busy;

  // idle carries desc_valid from the south pin, so accept drives bist_busy alone. The
  // other run registers load in the following cycle, while loading is high.
  assign loading = bist_busy & ~busy_seen;
  assign start_refused = start_done & ~loading;

  // Lowest failing collar of this cycle
  always_comb begin
    fail_first = 5'd0;
    for (int index = 16; index >= 0; index--) begin
      if (bist_fail[index]) begin
        fail_first = 5'(index);
      end
    end
  end

  // The last read reaches bist_fail three cycles after it was issued, so the run ends
  // when the drain count reaches two and takes that cycle's bist_fail into the result.
  assign fail_now = |bist_fail;
  assign finish = bist_busy & ~loading & ~issuing & (drain == 2'd2);

  // Run control and result
  always_ff @(posedge clk) begin
    if (rst) begin
      start_done <= 1'b0;
      bist_busy <= 1'b0;
      busy_seen <= 1'b0;
      bist_sel <= 1'b0;
      bist_inject <= 17'd0;
      result_done <= 1'b0;
      result_pass <= 1'b0;
      result_index <= 5'd0;
      fail_seen <= 1'b0;
      run_done <= 1'b0;
    end else begin
      start_done <= start_new;
      busy_seen <= bist_busy;
      run_done <= finish;

      if (accept) begin
        bist_busy <= 1'b1;
      end else if (finish) begin
        bist_busy <= 1'b0;
      end

      if (finish) begin
        result_done <= 1'b1;
        result_pass <= ~(fail_seen | fail_now);
      end

      if (loading) begin
        bist_inject <= start_inject ? (17'd1 << start_inject_index) : 17'd0;
        result_index <= 5'd0;
        fail_seen <= 1'b0;
      end else if (bist_busy && fail_now && !fail_seen) begin
        fail_seen <= 1'b1;
        result_index <= fail_first;
      end

      if (loading) begin
        bist_sel <= 1'b1;
      end else if (finish) begin
        bist_sel <= 1'b0;
      end
    end
  end

  // Status outputs. The last result is masked from the accepting edge on, exactly as if
  // it had been cleared there.
  assign bist_done = result_done & ~bist_busy;
  assign bist_pass = result_pass & ~bist_busy;
  assign bist_fail_index = loading ? 5'd0 : result_index;

  // Sequencer clock, on from the cycle after an accepted start to the end of the run
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (bist_busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // March C- elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign single = (element == 3'd0) | (element == 3'd5);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign pass_end = down ? (bist_addr == 8'd0) : (bist_addr == 8'd255);
  assign last_op = (element == 3'd5) & pass_end;

  always_comb begin
    next_element = element;
    next_phase = 1'b0;
    next_addr = bist_addr;
    if (!single && !phase) begin
      next_phase = 1'b1;
    end else if (pass_end) begin
      next_element = element + 3'd1;
      next_addr = (next_element == 3'd3 || next_element == 3'd4) ? 8'd255 : 8'd0;
    end else if (down) begin
      next_addr = bist_addr - 8'd1;
    end else begin
      next_addr = bist_addr + 8'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (loading) begin
      element <= 3'd0;
      phase <= 1'b0;
      issuing <= 1'b1;
      drain <= 2'd0;
      bist_addr <= 8'd0;
      bist_we <= 1'b1;
      bist_re <= 1'b0;
      bist_data <= 1'b0;
      bist_expect <= 1'b0;
    end else if (issuing && last_op) begin
      issuing <= 1'b0;
      bist_we <= 1'b0;
      bist_re <= 1'b0;
    end else if (issuing) begin
      element <= next_element;
      phase <= next_phase;
      bist_addr <= next_addr;
      bist_we <= (next_element == 3'd0) | next_phase;
      bist_re <= (next_element != 3'd0) & ~next_phase;
      bist_data <= (next_element == 3'd1) | (next_element == 3'd3);
      bist_expect <= (next_element == 3'd2) | (next_element == 3'd4);
    end else if (drain != 2'd3) begin
      drain <= drain + 2'd1;
    end
  end

endmodule
