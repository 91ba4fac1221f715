// Histogram logic of one lane: a read-modify-write pipeline around the lane's macro. A symbol
// reads its bin and writes the word back three cycles later with the count of its pattern
// raised by one. The increments of up to three earlier symbols of the same bin, whose writes
// the read could not see, are added as well, so every count is exact at one symbol a cycle.
// A sweep reads a bin through the same port and writes it back as zero.

module hist_lane (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst,

  input  logic [5:0]  level,
  input  logic        counted,
  input  logic        previous_bit,
  input  logic        current_bit,
  input  logic        sweep_en,
  input  logic [5:0]  sweep_addr,

  output logic        read_enable,
  output logic [5:0]  read_addr,
  input  logic [63:0] rdata,
  output logic        write_enable,
  output logic [5:0]  write_addr,
  output logic [63:0] write_data
);

  logic [1:0]  read_pattern;
  logic        read_sweep;
  logic        wait_active;
  logic        wait_sweep;
  logic [5:0]  wait_bin;
  logic [1:0]  wait_pattern;
  logic        modify_active;
  logic        modify_sweep;
  logic [5:0]  modify_bin;
  logic [1:0]  modify_pattern;
  logic        write_counted;
  logic [1:0]  write_pattern;
  logic        done_counted [2];
  logic [5:0]  done_bin [2];
  logic [1:0]  done_pattern [2];
  logic [2:0]  increment [4];
  logic [63:0] modified;

  // Read stage. These registers run on the free clock, because the gate opens only
  // in the cycle after the first symbol arrives.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
      read_sweep <= 1'b0;
    end else begin
      read_enable <= counted | sweep_en;
      read_sweep <= sweep_en;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= sweep_en ? sweep_addr : {~level[5], level[4:0]};
    read_pattern <= {previous_bit, current_bit};
  end

  // Valid bits of the later stages, on the free clock so that a reset always clears them
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_active <= 1'b0;
      wait_sweep <= 1'b0;
      modify_active <= 1'b0;
      modify_sweep <= 1'b0;
      write_enable <= 1'b0;
      write_counted <= 1'b0;
      done_counted[0] <= 1'b0;
      done_counted[1] <= 1'b0;
    end else begin
      wait_active <= read_enable;
      wait_sweep <= read_sweep;
      modify_active <= wait_active;
      modify_sweep <= wait_sweep;
      write_enable <= modify_active;
      write_counted <= modify_active & ~modify_sweep;
      done_counted[0] <= write_counted;
      done_counted[1] <= done_counted[0];
    end
  end

  // Bins and patterns on their way to the write stage and after it
  always_ff @(posedge gated_clk) begin
    wait_bin <= read_addr;
    wait_pattern <= read_pattern;
    modify_bin <= wait_bin;
    modify_pattern <= wait_pattern;
    write_addr <= modify_bin;
    write_pattern <= modify_pattern;
    done_bin[0] <= write_addr;
    done_pattern[0] <= write_pattern;
    done_bin[1] <= done_bin[0];
    done_pattern[1] <= done_pattern[0];
  end

  // Increments per pattern: this symbol and every symbol of the same bin whose write
  // had not reached the macro when this symbol's bin was read
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      increment[p] = {2'b00, modify_pattern == 2'(p)};
      increment[p] = increment[p] + {2'b00, write_counted & write_addr == modify_bin
                                            & write_pattern == 2'(p)};
      for (int d = 0; d < 2; d++) begin
        increment[p] = increment[p] + {2'b00, done_counted[d] & done_bin[d] == modify_bin
                                              & done_pattern[d] == 2'(p)};
      end
    end
  end

  // A lane sees at most P symbols of one burst, fewer than 1024, so a count never wraps.
  for (genvar p = 0; p < 4; p++) begin : g_count
    assign modified[16*p +: 16] = rdata[16*p +: 16] + {13'd0, increment[p]};
  end

  always_ff @(posedge gated_clk) begin
    write_data <= modify_sweep ? 64'd0 : modified;
  end

endmodule
