// Flat netlist whose flops all run on the free clock
module power_case (clk,
    scan_en,
    in_bit,
    out_bit);
 input clk;
 input scan_en;
 input in_bit;
 output out_bit;

 wire clock_leaf;
 wire first_qn;
 wire second_d;
 wire second_qn;

 BUFx4_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clock_leaf));
 SDFHx1_ASAP7_75t_R \stage.first$_DFF_P_  (.CLK(clock_leaf),
    .QN(first_qn),
    .D(in_bit),
    .SE(scan_en),
    .SI(in_bit));
 INVx1_ASAP7_75t_R invert (.A(first_qn),
    .Y(second_d));
 SDFHx1_ASAP7_75t_R \stage.second$_DFF_P_  (.CLK(clock_leaf),
    .QN(second_qn),
    .D(second_d),
    .SE(scan_en),
    .SI(first_qn));
 INVx1_ASAP7_75t_R drive (.A(second_qn),
    .Y(out_bit));
endmodule
