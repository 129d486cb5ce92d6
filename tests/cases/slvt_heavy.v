module slvt_heavy (clk, in, out);
  input clk;
  input in;
  output out;

  wire [4:0] stage;

  // six of the ten cells are SLVT
  BUFx2_ASAP7_75t_SL clock_buffer (.A(clk), .Y(stage[0]));
  DFFHQNx1_ASAP7_75t_L first (.CLK(stage[0]), .D(in), .QN(stage[1]));
  INVx1_ASAP7_75t_SL invert_first (.A(stage[1]), .Y(stage[2]));
  BUFx2_ASAP7_75t_SL buffer_first (.A(stage[2]), .Y(stage[3]));
  DFFHQNx1_ASAP7_75t_L second (.CLK(stage[0]), .D(stage[3]), .QN(stage[4]));
  INVx1_ASAP7_75t_SL invert_second (.A(stage[4]), .Y(out_slow));
  BUFx2_ASAP7_75t_R buffer_second (.A(out_slow), .Y(out_mid));
  BUFx2_ASAP7_75t_SL buffer_third (.A(out_mid), .Y(out_fast));
  BUFx2_ASAP7_75t_R buffer_fourth (.A(out_fast), .Y(out_last));
  BUFx2_ASAP7_75t_SL buffer_out (.A(out_last), .Y(out));
endmodule
