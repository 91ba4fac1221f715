// Logic that the LLR_CLIPPED ECO adds to release 1.2's database. Its inputs are the inverted
// outputs (QN) of release 1.2's scan flops, the two resets and the old D nets of the ring output
// flops, and flow/eco_clip.tcl connects it by name. The registers take the names of the patched
// RTL's registers, which equiv and rtl compare one by one. The reset synchronizers hold the
// pin's level, so their QN already is the active-high reset.

module clip_logic (
  input  logic         clk_core,
  input  logic         clk_ring,

  // Mapper: sum_llr and sum_valid of each word, and the core reset
  input  logic [167:0] sum_llr_qn,
  input  logic         sum_valid_qn,
  input  logic         rst_core,

  // Status crossing, core side
  input  logic         request_qn,
  input  logic         acknowledge_seen_qn,

  // Status crossing, ring side, and the ring reset
  input  logic         request_seen_qn,
  input  logic         acknowledge_qn,
  input  logic         core_loaded_qn,
  input  logic         rst_ring,

  // Ring hop: the data word of a read addressed to this node
  input  logic         ring_in_valid,
  input  logic         expect_data_qn,
  input  logic         read_here_qn,
  input  logic [7:0]   reg_addr_qn,
  input  logic [15:0]  ring_out_d_old,
  output logic [15:0]  ring_out_d
);

  logic        sum_clipped;
  logic        word_clipped;
  logic [15:0] count_clipped;
  logic [15:0] held;
  logic [15:0] destination_data;
  logic        ready;
  logic        loaded;
  logic        read_clipped;

  // Clip flag, as llr_map takes it from sum_llr
  always_comb begin
    logic signed [13:0] value;
    sum_clipped = 1'b0;
    for (int i = 0; i < 12; i++) begin
      value = ~sum_llr_qn[14 * i +: 14];
      if (value > 14'sd31 || value < -14'sd32) begin
        sum_clipped = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      word_clipped <= 1'b0;
    end else begin
      word_clipped <= ~sum_valid_qn & sum_clipped;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      count_clipped <= '0;
    end else if (word_clipped) begin
      count_clipped <= count_clipped + 16'd1;
    end
  end

  // Bits 137:122 of the status crossing's held word and destination word
  assign ready = request_qn & acknowledge_seen_qn;
  assign loaded = ~request_seen_qn & acknowledge_qn;

  always_ff @(posedge clk_core) begin
    if (ready) begin
      held <= count_clipped;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (rst_ring || core_loaded_qn) begin
      destination_data <= '0;
    end else if (loaded) begin
      destination_data <= held;
    end
  end

  // A read of 0x28 finds zero in the old read mux, so its word is ORed into the D inputs
  assign read_clipped = ~rst_ring & ring_in_valid & ~expect_data_qn & ~read_here_qn & (~reg_addr_qn == 8'h28);
  assign ring_out_d = ring_out_d_old | ({16{read_clipped}} & destination_data);

endmodule
