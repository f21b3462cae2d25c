// Single-port RAM model, 256 x 32
module fakeram7_256x32 (
  input  wire           clk,
  input  wire           ce_in,
  input  wire           we_in,
  input  wire [7:0]     addr_in,
  input  wire [31:0]    wd_in,
  output reg  [31:0]    rd_out
);

  reg [31:0] memory [0:255];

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
      rd_out <= {32{1'bx}};
  end

endmodule
