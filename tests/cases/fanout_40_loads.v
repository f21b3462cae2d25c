// One register driving 40 loads
module fanout_case (
  input  clk,
  input  data,
  output [39:0] result
);
  wire mode;
  DFFHQNx1_ASAP7_75t_R mode_reg (.CLK(clk), .D(data), .QN(mode));
  INVx1_ASAP7_75t_R load_0 (.A(mode), .Y(result[0]));
  INVx1_ASAP7_75t_R load_1 (.A(mode), .Y(result[1]));
  INVx1_ASAP7_75t_R load_2 (.A(mode), .Y(result[2]));
  INVx1_ASAP7_75t_R load_3 (.A(mode), .Y(result[3]));
  INVx1_ASAP7_75t_R load_4 (.A(mode), .Y(result[4]));
  INVx1_ASAP7_75t_R load_5 (.A(mode), .Y(result[5]));
  INVx1_ASAP7_75t_R load_6 (.A(mode), .Y(result[6]));
  INVx1_ASAP7_75t_R load_7 (.A(mode), .Y(result[7]));
  INVx1_ASAP7_75t_R load_8 (.A(mode), .Y(result[8]));
  INVx1_ASAP7_75t_R load_9 (.A(mode), .Y(result[9]));
  INVx1_ASAP7_75t_R load_10 (.A(mode), .Y(result[10]));
  INVx1_ASAP7_75t_R load_11 (.A(mode), .Y(result[11]));
  INVx1_ASAP7_75t_R load_12 (.A(mode), .Y(result[12]));
  INVx1_ASAP7_75t_R load_13 (.A(mode), .Y(result[13]));
  INVx1_ASAP7_75t_R load_14 (.A(mode), .Y(result[14]));
  INVx1_ASAP7_75t_R load_15 (.A(mode), .Y(result[15]));
  INVx1_ASAP7_75t_R load_16 (.A(mode), .Y(result[16]));
  INVx1_ASAP7_75t_R load_17 (.A(mode), .Y(result[17]));
  INVx1_ASAP7_75t_R load_18 (.A(mode), .Y(result[18]));
  INVx1_ASAP7_75t_R load_19 (.A(mode), .Y(result[19]));
  INVx1_ASAP7_75t_R load_20 (.A(mode), .Y(result[20]));
  INVx1_ASAP7_75t_R load_21 (.A(mode), .Y(result[21]));
  INVx1_ASAP7_75t_R load_22 (.A(mode), .Y(result[22]));
  INVx1_ASAP7_75t_R load_23 (.A(mode), .Y(result[23]));
  INVx1_ASAP7_75t_R load_24 (.A(mode), .Y(result[24]));
  INVx1_ASAP7_75t_R load_25 (.A(mode), .Y(result[25]));
  INVx1_ASAP7_75t_R load_26 (.A(mode), .Y(result[26]));
  INVx1_ASAP7_75t_R load_27 (.A(mode), .Y(result[27]));
  INVx1_ASAP7_75t_R load_28 (.A(mode), .Y(result[28]));
  INVx1_ASAP7_75t_R load_29 (.A(mode), .Y(result[29]));
  INVx1_ASAP7_75t_R load_30 (.A(mode), .Y(result[30]));
  INVx1_ASAP7_75t_R load_31 (.A(mode), .Y(result[31]));
  INVx1_ASAP7_75t_R load_32 (.A(mode), .Y(result[32]));
  INVx1_ASAP7_75t_R load_33 (.A(mode), .Y(result[33]));
  INVx1_ASAP7_75t_R load_34 (.A(mode), .Y(result[34]));
  INVx1_ASAP7_75t_R load_35 (.A(mode), .Y(result[35]));
  INVx1_ASAP7_75t_R load_36 (.A(mode), .Y(result[36]));
  INVx1_ASAP7_75t_R load_37 (.A(mode), .Y(result[37]));
  INVx1_ASAP7_75t_R load_38 (.A(mode), .Y(result[38]));
  INVx1_ASAP7_75t_R load_39 (.A(mode), .Y(result[39]));
endmodule
