// Pipelined complex multiplier
module complex_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int SHIFT = 15,
  parameter int STAGES = 3
) (
  input  logic                      clk,
  input  logic signed [A_WIDTH-1:0] a_re,
  input  logic signed [A_WIDTH-1:0] a_im,
  input  logic signed [B_WIDTH-1:0] b_re,
  input  logic signed [B_WIDTH-1:0] b_im,
  output logic signed [15:0]        out_re,
  output logic signed [15:0]        out_im
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int LOW_PRODUCT_WIDTH = A_WIDTH + LOW_WIDTH + 1;
  localparam int HIGH_PRODUCT_WIDTH = A_WIDTH + HIGH_WIDTH;
  localparam int SUM_WIDTH = A_WIDTH + B_WIDTH + 1;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - SHIFT + 1;
  localparam logic [SUM_WIDTH-1:0] LOW_MASK = (SUM_WIDTH'(1) << (SHIFT - 1)) - 1'b1;

  logic signed [LOW_WIDTH:0]            b_re_low;
  logic signed [LOW_WIDTH:0]            b_im_low;
  logic signed [HIGH_WIDTH-1:0]         b_re_high;
  logic signed [HIGH_WIDTH-1:0]         b_im_high;
  logic signed [LOW_PRODUCT_WIDTH-1:0]  low_rr;
  logic signed [LOW_PRODUCT_WIDTH-1:0]  low_ii;
  logic signed [LOW_PRODUCT_WIDTH-1:0]  low_ri;
  logic signed [LOW_PRODUCT_WIDTH-1:0]  low_ir;
  logic signed [HIGH_PRODUCT_WIDTH-1:0] high_rr;
  logic signed [HIGH_PRODUCT_WIDTH-1:0] high_ii;
  logic signed [HIGH_PRODUCT_WIDTH-1:0] high_ri;
  logic signed [HIGH_PRODUCT_WIDTH-1:0] high_ir;
  logic signed [SUM_WIDTH-1:0]          sum_re;
  logic signed [SUM_WIDTH-1:0]          sum_im;
  logic signed [SUM_WIDTH-1:0]          sum_re_q;
  logic signed [SUM_WIDTH-1:0]          sum_im_q;

  // Round half to even
  function automatic logic signed [ROUNDED_WIDTH-1:0] round_even(input logic signed [SUM_WIDTH-1:0] value);
    logic signed [ROUNDED_WIDTH-1:0] quotient;
    logic                            round_up;
    quotient = ROUNDED_WIDTH'(value >>> SHIFT);
    round_up = value[SHIFT-1] & ((|(value & LOW_MASK)) | value[SHIFT]);
    return quotient + ROUNDED_WIDTH'(round_up);
  endfunction

  // Clamp to 16 bits
  function automatic logic signed [15:0] saturate(input logic signed [ROUNDED_WIDTH-1:0] value);
    if (value > ROUNDED_WIDTH'(32767))
      return 16'sh7fff;
    else if (value < -ROUNDED_WIDTH'(32768))
      return -16'sh8000;
    else
      return 16'(value);
  endfunction

  // Split b into a signed upper and an unsigned lower part
  // Each product is formed as two half products in the first stage, because a whole 16 x 17
  // product does not fit one cycle.
  assign b_re_low = signed'({1'b0, b_re[LOW_WIDTH-1:0]});
  assign b_im_low = signed'({1'b0, b_im[LOW_WIDTH-1:0]});
  assign b_re_high = b_re[B_WIDTH-1:LOW_WIDTH];
  assign b_im_high = b_im[B_WIDTH-1:LOW_WIDTH];

  // Form the half products
  always_ff @(posedge clk) begin
    low_rr <= a_re * b_re_low;
    low_ii <= a_im * b_im_low;
    low_ri <= a_re * b_im_low;
    low_ir <= a_im * b_re_low;
    high_rr <= a_re * b_re_high;
    high_ii <= a_im * b_im_high;
    high_ri <= a_re * b_im_high;
    high_ir <= a_im * b_re_high;
  end

  // Add the half products
  assign sum_re = (SUM_WIDTH'(high_rr) <<< LOW_WIDTH) + SUM_WIDTH'(low_rr) - (SUM_WIDTH'(high_ii) <<< LOW_WIDTH) - SUM_WIDTH'(low_ii);
  assign sum_im = (SUM_WIDTH'(high_ri) <<< LOW_WIDTH) + SUM_WIDTH'(low_ri) + (SUM_WIDTH'(high_ir) <<< LOW_WIDTH) + SUM_WIDTH'(low_ir);

  // Round and saturate, with a register before it when three stages are asked for
  generate
    if (STAGES == 3) begin : three_stages
      always_ff @(posedge clk) begin
        sum_re_q <= sum_re;
        sum_im_q <= sum_im;
      end
    end else begin : two_stages
      assign sum_re_q = sum_re;
      assign sum_im_q = sum_im;
    end
  endgenerate

  always_ff @(posedge clk) begin
    out_re <= saturate(round_even(sum_re_q));
    out_im <= saturate(round_even(sum_im_q));
  end

endmodule
