// Small block with the port names of gusset_llr: a trunk buffer behind clk_core, one register per port group
module gusset_llr (clk_core, clk_ring, rx_start, desc_valid, desc_ready, llr_valid, dec_cw_strobe,
                   ring_in_valid, ring_out_valid);
  input clk_core;
  input clk_ring;
  input rx_start;
  input desc_valid;
  output desc_ready;
  output llr_valid;
  input dec_cw_strobe;
  input ring_in_valid;
  output ring_out_valid;

  wire core_trunk, core_leaf, ring_leaf;
  wire rx_buffered, desc_buffered, start_d, start_qn, desc_qn, llr_d, llr_qn;
  wire dec_buffered, strobe_qn, ring_buffered, ring_qn;

  BUFx24_ASAP7_75t_L clk_core_trunk (.A(clk_core), .Y(core_trunk));
  BUFx12_ASAP7_75t_L clkbuf_core_leaf (.A(core_trunk), .Y(core_leaf));
  BUFx12_ASAP7_75t_L clkbuf_ring_leaf (.A(clk_ring), .Y(ring_leaf));

  BUFx2_ASAP7_75t_L input_rx (.A(rx_start), .Y(rx_buffered));
  BUFx2_ASAP7_75t_L input_desc (.A(desc_valid), .Y(desc_buffered));
  AND2x2_ASAP7_75t_L start_gate (.A(rx_buffered), .B(desc_buffered), .Y(start_d));
  DFFHQNx1_ASAP7_75t_L start_q (.CLK(core_leaf), .D(start_d), .QN(start_qn));

  DFFHQNx1_ASAP7_75t_L desc_q (.CLK(core_leaf), .D(desc_buffered), .QN(desc_qn));
  BUFx2_ASAP7_75t_L output_desc (.A(desc_qn), .Y(desc_ready));

  INVx1_ASAP7_75t_L llr_inv (.A(start_qn), .Y(llr_d));
  DFFHQNx1_ASAP7_75t_L llr_q (.CLK(core_leaf), .D(llr_d), .QN(llr_qn));
  BUFx2_ASAP7_75t_L output_llr (.A(llr_qn), .Y(llr_valid));

  BUFx2_ASAP7_75t_L input_dec (.A(dec_cw_strobe), .Y(dec_buffered));
  DFFHQNx1_ASAP7_75t_L strobe_q (.CLK(core_leaf), .D(dec_buffered), .QN(strobe_qn));

  BUFx2_ASAP7_75t_L input_ring (.A(ring_in_valid), .Y(ring_buffered));
  DFFHQNx1_ASAP7_75t_L ring_q (.CLK(ring_leaf), .D(ring_buffered), .QN(ring_qn));
  BUFx2_ASAP7_75t_L output_ring (.A(ring_qn), .Y(ring_out_valid));
endmodule
