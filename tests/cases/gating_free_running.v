// Two of ten flops behind a clock gate
module gating_case (
  input  clk,
  input  enable,
  input  scan_en,
  input  [9:0] data,
  output [9:0] result
);
  wire gated_clock;
  wire clock_buffered;
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clock));
  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clock_buffered));
  DFFHQNx1_ASAP7_75t_R gated_0 (.CLK(gated_clock), .D(data[0]), .QN(result[0]));
  DFFHQNx1_ASAP7_75t_R gated_1 (.CLK(gated_clock), .D(data[1]), .QN(result[1]));
  DFFHQNx1_ASAP7_75t_R free_2 (.CLK(clock_buffered), .D(data[2]), .QN(result[2]));
  DFFHQNx1_ASAP7_75t_R free_3 (.CLK(clock_buffered), .D(data[3]), .QN(result[3]));
  DFFHQNx1_ASAP7_75t_R free_4 (.CLK(clock_buffered), .D(data[4]), .QN(result[4]));
  DFFHQNx1_ASAP7_75t_R free_5 (.CLK(clock_buffered), .D(data[5]), .QN(result[5]));
  DFFHQNx1_ASAP7_75t_R free_6 (.CLK(clk), .D(data[6]), .QN(result[6]));
  DFFHQNx1_ASAP7_75t_R free_7 (.CLK(clk), .D(data[7]), .QN(result[7]));
  DFFHQNx1_ASAP7_75t_R free_8 (.CLK(clk), .D(data[8]), .QN(result[8]));
  DFFHQNx1_ASAP7_75t_R free_9 (.CLK(clk), .D(data[9]), .QN(result[9]));
endmodule
