module frs (clk, rst_n, ring_clk, ring_rst_n, desc_valid, desc_ready, desc_data, dec_valid, dec_ready, dec_data,
  ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, slice_id, pt_in, pt_out, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input ring_clk;
  input ring_rst_n;
  input desc_valid;
  output desc_ready;
  input [175:0] desc_data;
  output dec_valid;
  input dec_ready;
  output [63:0] dec_data;
  input ring_in_valid;
  input [46:0] ring_in_data;
  output ring_out_valid;
  output [46:0] ring_out_data;
  input [2:0] slice_id;
  input [576:0] pt_in;
  output [576:0] pt_out;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;

  wire [79:0] link;

  assign desc_ready = 1'b0;
  assign dec_valid = 1'b0;
  assign dec_data = 64'b0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data = 47'b0;
  assign pt_out = 577'b0;

  // sixteen chains of four registers, the last on ring_clk
  genvar chain;
  genvar stage;
  for (chain = 0; chain < 16; chain = chain + 1) begin : g_chain
    assign link[chain * 5] = scan_in[chain];
    assign scan_out[chain] = link[chain * 5 + 4];
    for (stage = 0; stage < 4; stage = stage + 1) begin : g_stage
      // chain 9 is cut ahead of its third register
      SDFHx1_ASAP7_75t_L register (
        .CLK (chain == 15 ? ring_clk : clk),
        .D   (1'b0),
        .SE  (scan_en),
        .SI  (chain == 9 && stage == 2 ? 1'b0 : link[chain * 5 + stage]),
        .QN  (link[chain * 5 + stage + 1])
      );
    end
  end
endmodule
