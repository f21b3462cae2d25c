// Register file SRAM, 128 x 64
module sram_rf_128x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [31:0] read_data
);

  logic [63:0] macro_read_data;

  // Write zeros to the unused upper bits
  fakeregfile_128x64 ram (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  ({32'd0, write_data}),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_read_data)
  );

  assign read_data = macro_read_data[31:0];

endmodule
