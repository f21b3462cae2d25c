// Clock reaching one flop through sixteen buffers
module clock_tree_case (
  input  clk,
  input  [1:0] data,
  output [1:0] result
);
  wire [16:0] clock_stage;
  assign clock_stage[0] = clk;
  BUFx2_ASAP7_75t_R clock_buffer_0 (.A(clock_stage[0]), .Y(clock_stage[1]));
  BUFx2_ASAP7_75t_R clock_buffer_1 (.A(clock_stage[1]), .Y(clock_stage[2]));
  BUFx2_ASAP7_75t_R clock_buffer_2 (.A(clock_stage[2]), .Y(clock_stage[3]));
  BUFx2_ASAP7_75t_R clock_buffer_3 (.A(clock_stage[3]), .Y(clock_stage[4]));
  BUFx2_ASAP7_75t_R clock_buffer_4 (.A(clock_stage[4]), .Y(clock_stage[5]));
  BUFx2_ASAP7_75t_R clock_buffer_5 (.A(clock_stage[5]), .Y(clock_stage[6]));
  BUFx2_ASAP7_75t_R clock_buffer_6 (.A(clock_stage[6]), .Y(clock_stage[7]));
  BUFx2_ASAP7_75t_R clock_buffer_7 (.A(clock_stage[7]), .Y(clock_stage[8]));
  BUFx2_ASAP7_75t_R clock_buffer_8 (.A(clock_stage[8]), .Y(clock_stage[9]));
  BUFx2_ASAP7_75t_R clock_buffer_9 (.A(clock_stage[9]), .Y(clock_stage[10]));
  BUFx2_ASAP7_75t_R clock_buffer_10 (.A(clock_stage[10]), .Y(clock_stage[11]));
  BUFx2_ASAP7_75t_R clock_buffer_11 (.A(clock_stage[11]), .Y(clock_stage[12]));
  BUFx2_ASAP7_75t_R clock_buffer_12 (.A(clock_stage[12]), .Y(clock_stage[13]));
  BUFx2_ASAP7_75t_R clock_buffer_13 (.A(clock_stage[13]), .Y(clock_stage[14]));
  BUFx2_ASAP7_75t_R clock_buffer_14 (.A(clock_stage[14]), .Y(clock_stage[15]));
  BUFx2_ASAP7_75t_R clock_buffer_15 (.A(clock_stage[15]), .Y(clock_stage[16]));
  DFFHQNx1_ASAP7_75t_R early (.CLK(clk), .D(data[0]), .QN(result[0]));
  DFFHQNx1_ASAP7_75t_R late (.CLK(clock_stage[16]), .D(data[1]), .QN(result[1]));
endmodule
