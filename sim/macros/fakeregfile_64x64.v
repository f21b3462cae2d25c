// Register file model, 64 x 64
module fakeregfile_64x64 (
  input  wire           wclk,
  input  wire           rclk,
  input  wire           wen_in,
  input  wire           ren_in,
  input  wire [5:0]     waddr_in,
  input  wire [5:0]     raddr_in,
  input  wire [63:0]    wdata_in,
  input  wire [63:0]    wmask_in,
  output reg  [63:0]    rdata_out
);

  reg [63:0] memory [0:63];

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Drive read data for one cycle after a read, X otherwise
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

endmodule
