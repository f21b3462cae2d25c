// Single-port RAM model, 256 x 128
module fakeram_256x128 (
  input  wire           clk,
  input  wire           ce_in,
  input  wire           we_in,
  input  wire [7:0]     addr_in,
  input  wire [127:0]   wd_in,
  output reg  [127:0]   rd_out
);

  reg [127:0] memory [0:255];

  // Overwrite the addressed word
  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
  end

  // Drive read data for one cycle after a read, X otherwise
  always @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= {128{1'bx}};
  end

endmodule
