// Clock gate left open while idle
module power_case (
  input  clk,
  input  enable,
  input  scan_en,
  input  [3:0] data,
  output [3:0] result,
  output parity
);
  wire gated_clock;
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clock));
  DFFHQNx1_ASAP7_75t_R hold_0 (.CLK(gated_clock), .D(data[0]), .QN(result[0]));
  DFFHQNx1_ASAP7_75t_R hold_1 (.CLK(gated_clock), .D(data[1]), .QN(result[1]));
  DFFHQNx1_ASAP7_75t_R hold_2 (.CLK(gated_clock), .D(data[2]), .QN(result[2]));
  DFFHQNx1_ASAP7_75t_R hold_3 (.CLK(gated_clock), .D(data[3]), .QN(result[3]));
  XOR2xp5_ASAP7_75t_R check (.A(result[0]), .B(result[1]), .Y(parity));
endmodule
