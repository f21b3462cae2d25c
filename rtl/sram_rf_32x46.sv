// Register file SRAM, 32 x 46
module sram_rf_32x46 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [31:0] read_data
);

  logic [45:0] macro_read_data;

  // Write zeros to the unused upper bits
  fakeregfile_32x46 ram (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  ({14'd0, write_data}),
    .wmask_in  ({46{1'b1}}),
    .rdata_out (macro_read_data)
  );

  assign read_data = macro_read_data[31:0];

endmodule
