module frs (clk, ring_clk, desc_valid, desc_data, desc_ready, dec_ready, dec_valid, dec_data,
    ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, pt_in, pt_out);
 input clk;
 input ring_clk;
 input desc_valid;
 input [1:0] desc_data;
 output desc_ready;
 input dec_ready;
 output dec_valid;
 output [1:0] dec_data;
 input ring_in_valid;
 input [0:0] ring_in_data;
 output ring_out_valid;
 output [0:0] ring_out_data;
 input [1:0] pt_in;
 output [1:0] pt_out;

 wire desc_and, desc_inv, ready_buf;
 wire q_desc_0, q_desc_1, q_ready;
 wire pt_in_0, pt_in_1, q_pt_a_0, q_pt_a_1, pt_mid_0, pt_mid_1;
 wire ring_in_0, q_ring_0, q_ring_1;

 AND2x2_ASAP7_75t_R desc_gate (.A(desc_valid), .B(desc_data[0]), .Y(desc_and));
 INVx1_ASAP7_75t_R desc_invert (.A(desc_data[1]), .Y(desc_inv));
 DFFHQNx1_ASAP7_75t_R desc_reg_0 (.CLK(clk), .D(desc_and), .QN(q_desc_0));
 DFFHQNx1_ASAP7_75t_R desc_reg_1 (.CLK(clk), .D(desc_inv), .QN(q_desc_1));
 DFFHQNx1_ASAP7_75t_R dec_reg_0 (.CLK(clk), .D(q_desc_0), .QN(dec_data[0]));
 DFFHQNx1_ASAP7_75t_R dec_reg_1 (.CLK(clk), .D(q_desc_1), .QN(dec_data[1]));
 DFFHQNx1_ASAP7_75t_R dec_valid_reg (.CLK(clk), .D(q_ready), .QN(dec_valid));

 BUFx2_ASAP7_75t_R ready_buffer (.A(dec_ready), .Y(ready_buf));
 DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(clk), .D(ready_buf), .QN(q_ready));
 DFFHQNx1_ASAP7_75t_R desc_ready_reg (.CLK(clk), .D(q_ready), .QN(desc_ready));

 BUFx2_ASAP7_75t_R ring_buffer (.A(ring_in_data[0]), .Y(ring_in_0));
 DFFHQNx1_ASAP7_75t_R ring_reg_0 (.CLK(ring_clk), .D(ring_in_0), .QN(q_ring_0));
 DFFHQNx1_ASAP7_75t_R ring_reg_1 (.CLK(ring_clk), .D(ring_in_valid), .QN(q_ring_1));
 DFFHQNx1_ASAP7_75t_R ring_out_reg_0 (.CLK(ring_clk), .D(q_ring_0), .QN(ring_out_data[0]));
 DFFHQNx1_ASAP7_75t_R ring_out_reg_1 (.CLK(ring_clk), .D(q_ring_1), .QN(ring_out_valid));

 BUFx2_ASAP7_75t_R pt_in_buffer_0 (.A(pt_in[0]), .Y(pt_in_0));
 BUFx2_ASAP7_75t_R pt_in_buffer_1 (.A(pt_in[1]), .Y(pt_in_1));
 DFFHQNx1_ASAP7_75t_R pt_a_reg_0 (.CLK(clk), .D(pt_in_0), .QN(q_pt_a_0));
 DFFHQNx1_ASAP7_75t_R pt_a_reg_1 (.CLK(clk), .D(pt_in_1), .QN(q_pt_a_1));
 BUFx2_ASAP7_75t_R pt_mid_buffer_0 (.A(q_pt_a_0), .Y(pt_mid_0));
 INVx1_ASAP7_75t_R pt_mid_invert_1 (.A(q_pt_a_1), .Y(pt_mid_1));
 DFFHQNx1_ASAP7_75t_R pt_b_reg_0 (.CLK(clk), .D(pt_mid_0), .QN(pt_out[0]));
 DFFHQNx1_ASAP7_75t_R pt_b_reg_1 (.CLK(clk), .D(pt_mid_1), .QN(pt_out[1]));
endmodule
