// Two short scan chains, one through a gated clock

module scan_pair (clk_core, clk_ring, rst_core_n, scan_en, data_in, scan_in, scan_out, data_out);
 input clk_core;
 input clk_ring;
 input rst_core_n;
 input scan_en;
 input [1:0] data_in;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output [1:0] data_out;

 wire scan_enable;
 wire ring_clk_gated;
 wire head_0;
 wire head_1;
 wire core_d_0;
 wire core_d_1;
 wire core_d_2;
 wire core_q_0;
 wire core_q_1;
 wire core_q_2;
 wire ring_q_0;
 wire ring_q_1;
 wire ring_q_2;
 wire ring_q_3;

 TAPCELL_ASAP7_75t_R tap_0 ();
 BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en), .Y(scan_enable));
 BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]), .Y(head_0));
 BUFx2_ASAP7_75t_R scan_in_buffer_1 (.A(scan_in[1]), .Y(head_1));

 // Chain 0 on clk_core, three flops
 AND2x2_ASAP7_75t_R core_logic_0 (.A(data_in[0]), .B(rst_core_n), .Y(core_d_0));
 XOR2x2_ASAP7_75t_R core_logic_1 (.A(core_q_0), .B(data_in[1]), .Y(core_d_1));
 INVx1_ASAP7_75t_R core_logic_2 (.A(core_q_1), .Y(core_d_2));
 SDFHx1_ASAP7_75t_R \core_reg[0]  (.CLK(clk_core), .D(core_d_0), .SE(scan_enable), .SI(head_0), .QN(core_q_0));
 SDFHx1_ASAP7_75t_R \core_reg[1]  (.CLK(clk_core), .D(core_d_1), .SE(scan_enable), .SI(core_q_0), .QN(core_q_1));
 SDFHx1_ASAP7_75t_R \core_reg[2]  (.CLK(clk_core), .D(core_d_2), .SE(scan_enable), .SI(core_q_1), .QN(core_q_2));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(core_q_2), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R data_out_buffer_0 (.A(core_q_2), .Y(data_out[0]));

 // Chain 1 on a gated clk_ring, four flops
 ICGx1_ASAP7_75t_R ring_gate (.CLK(clk_ring), .ENA(data_in[1]), .SE(scan_enable), .GCLK(ring_clk_gated));
 SDFHx1_ASAP7_75t_L \ring_reg[0]  (.CLK(ring_clk_gated), .D(ring_q_3), .SE(scan_enable), .SI(head_1), .QN(ring_q_0));
 SDFHx1_ASAP7_75t_L \ring_reg[1]  (.CLK(ring_clk_gated), .D(ring_q_0), .SE(scan_enable), .SI(ring_q_0), .QN(ring_q_1));
 SDFHx1_ASAP7_75t_L \ring_reg[2]  (.CLK(ring_clk_gated), .D(ring_q_1), .SE(scan_enable), .SI(ring_q_1), .QN(ring_q_2));
 SDFHx1_ASAP7_75t_L \ring_reg[3]  (.CLK(ring_clk_gated), .D(ring_q_2), .SE(scan_enable), .SI(ring_q_2), .QN(ring_q_3));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(ring_q_3), .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R data_out_buffer_1 (.A(ring_q_3), .Y(data_out[1]));
endmodule
