// Eight chains of two flops and a spare flop whose data pin is on a port
module replica_subtractor (clk, rst_n, cfg_clk, cfg_rst_n, rx_tdata, rx_tvalid, rx_tready,
  rep_tdata, rep_tuser, rep_tlast, rep_tvalid, rep_tready, desc_data, desc_valid, desc_ready,
  out_tdata, out_tlast, out_tvalid, out_tready, cfg_req, cfg_we, cfg_addr, cfg_wdata, cfg_ack,
  cfg_rdata, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input cfg_clk;
  input cfg_rst_n;
  input [31:0] rx_tdata;
  input rx_tvalid;
  output rx_tready;
  input [31:0] rep_tdata;
  input [3:0] rep_tuser;
  input rep_tlast;
  input rep_tvalid;
  output rep_tready;
  input [95:0] desc_data;
  input desc_valid;
  output desc_ready;
  output [31:0] out_tdata;
  output out_tlast;
  output out_tvalid;
  input out_tready;
  input cfg_req;
  input cfg_we;
  input [15:0] cfg_addr;
  input [31:0] cfg_wdata;
  output cfg_ack;
  output [31:0] cfg_rdata;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire [7:0] first;
  wire scan_in_3_buffered;
  wire spare_tie;

  SDFHx1_ASAP7_75t_R chain_0_0 (.CLK(clk), .D(rx_tdata[0]), .SE(scan_en), .SI(scan_in[0]), .QN(first[0]));
  SDFHx1_ASAP7_75t_R chain_0_1 (.CLK(clk), .D(rx_tdata[1]), .SE(scan_en), .SI(first[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R chain_1_0 (.CLK(clk), .D(rx_tdata[2]), .SE(scan_en), .SI(scan_in[1]), .QN(first[1]));
  SDFHx1_ASAP7_75t_R chain_1_1 (.CLK(clk), .D(rx_tdata[3]), .SE(scan_en), .SI(first[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R chain_2_0 (.CLK(clk), .D(rx_tdata[4]), .SE(scan_en), .SI(scan_in[2]), .QN(first[2]));
  SDFHx1_ASAP7_75t_R chain_2_1 (.CLK(clk), .D(rx_tdata[5]), .SE(scan_en), .SI(first[2]), .QN(scan_out[2]));
  BUFx2_ASAP7_75t_R scan_in_3_buffer (.A(scan_in[3]), .Y(scan_in_3_buffered));
  SDFHx1_ASAP7_75t_R chain_3_0 (.CLK(clk), .D(rx_tdata[6]), .SE(scan_en), .SI(scan_in_3_buffered), .QN(first[3]));
  SDFHx1_ASAP7_75t_R chain_3_1 (.CLK(clk), .D(rx_tdata[7]), .SE(scan_en), .SI(first[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R chain_4_0 (.CLK(clk), .D(rx_tdata[8]), .SE(scan_en), .SI(scan_in[4]), .QN(first[4]));
  SDFHx1_ASAP7_75t_R chain_4_1 (.CLK(clk), .D(rx_tdata[9]), .SE(scan_en), .SI(first[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_R chain_5_0 (.CLK(clk), .D(rx_tdata[10]), .SE(scan_en), .SI(scan_in[5]), .QN(first[5]));
  SDFHx1_ASAP7_75t_R chain_5_1 (.CLK(clk), .D(rx_tdata[11]), .SE(scan_en), .SI(first[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_R chain_6_0 (.CLK(clk), .D(rx_tdata[12]), .SE(scan_en), .SI(scan_in[6]), .QN(first[6]));
  SDFHx1_ASAP7_75t_R chain_6_1 (.CLK(clk), .D(rx_tdata[13]), .SE(scan_en), .SI(first[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_R chain_7_0 (.CLK(cfg_clk), .D(cfg_wdata[0]), .SE(scan_en), .SI(scan_in[7]), .QN(first[7]));
  SDFHx1_ASAP7_75t_R chain_7_1 (.CLK(cfg_clk), .D(cfg_wdata[1]), .SE(scan_en), .SI(first[7]), .QN(scan_out[7]));
  TIELOx1_ASAP7_75t_R spare_c000_tie_0 (.L(spare_tie));
  SDFHx1_ASAP7_75t_R spare_c000_flop_0 (.CLK(clk), .D(rx_tdata[20]), .SE(spare_tie), .SI(spare_tie));
endmodule
