// Ports of the block with the abstract's three signal pins

module replica_subtractor (clk, rx_tvalid, out_tvalid);
 input clk;
 input rx_tvalid;
 output out_tvalid;
endmodule
