// Six of ten cells in SLVT
module vt_case (
  input  clk,
  input  [3:0] data,
  output result
);
  wire [7:0] stage;
  DFFHQNx1_ASAP7_75t_R capture_0 (.CLK(clk), .D(data[0]), .QN(stage[0]));
  DFFHQNx1_ASAP7_75t_L capture_1 (.CLK(clk), .D(data[1]), .QN(stage[1]));
  NAND2xp5_ASAP7_75t_SL combine_0 (.A(stage[0]), .B(stage[1]), .Y(stage[2]));
  NAND2xp5_ASAP7_75t_SL combine_1 (.A(data[2]), .B(data[3]), .Y(stage[3]));
  XOR2xp5_ASAP7_75t_SL combine_2 (.A(stage[2]), .B(stage[3]), .Y(stage[4]));
  INVx1_ASAP7_75t_SL invert_0 (.A(stage[4]), .Y(stage[5]));
  INVx1_ASAP7_75t_SL invert_1 (.A(stage[5]), .Y(stage[6]));
  BUFx2_ASAP7_75t_SL buffer_0 (.A(stage[6]), .Y(stage[7]));
  BUFx2_ASAP7_75t_R buffer_1 (.A(stage[7]), .Y(result));
  TIELOx1_ASAP7_75t_L tie_0 ();
endmodule
