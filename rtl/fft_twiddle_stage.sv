// FFT twiddle multiplier stage
module fft_twiddle_stage #(
  parameter int         BLOCK = 1,
  parameter logic [7:0] START = 8'd0,
  parameter int         TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [31:0]          in_data,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic [31:0]          out_data,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int MULTIPLIER_STAGES = 3;

  logic [7:0]         position;
  logic [7:0]         position_next;
  logic signed [16:0] rom_re;
  logic signed [16:0] rom_im;
  logic signed [16:0] twiddle_re;
  logic signed [16:0] twiddle_im;
  logic signed [15:0] product_re;
  logic signed [15:0] product_im;

  // Count input positions
  assign position_next = rst_n ? position + 8'd1 : START;

  always_ff @(posedge clk) begin
    position <= position_next;
  end

  // Take the pass tag with output position 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= '0;
    end else if (position == 8'(MULTIPLIER_STAGES - 1)) begin
      out_valid <= in_valid;
      out_tag <= in_tag;
    end
  end

  // Look up the twiddle one cycle ahead
  fft_twiddle_rom #(
    .BLOCK (BLOCK)
  ) rom (
    .position   (position_next),
    .twiddle_re (rom_re),
    .twiddle_im (rom_im)
  );

  always_ff @(posedge clk) begin
    twiddle_re <= rom_re;
    twiddle_im <= rom_im;
  end

  // Multiply
  complex_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (17),
    .SHIFT   (15),
    .STAGES  (MULTIPLIER_STAGES)
  ) multiplier (
    .clk    (clk),
    .a_re   (in_data[15:0]),
    .a_im   (in_data[31:16]),
    .b_re   (twiddle_re),
    .b_im   (twiddle_im),
    .out_re (product_re),
    .out_im (product_im)
  );

  assign out_data = {product_im, product_re};

endmodule
