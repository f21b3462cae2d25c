// FFT second butterfly stage
module fft_bf2ii_stage #(
  parameter int             DELAY = 64,
  parameter int             SELECT_BIT = 6,
  parameter logic [7:0]     START = 8'd0,
  parameter int             TAG_WIDTH = 16,
  parameter bit             ISOLATE = 1'b0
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

  logic [7:0]         position;
  logic [7:0]         position_next;
  logic [3:0]         select;
  logic [1:0]         rotate;
  logic [3:0]         operand_enable;
  logic [31:0]        feedback_in;
  logic [31:0]        feedback_out;
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic               b_re_minimum;
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_sum_im;
  logic signed [15:0] operand_difference_im;
  logic               carry_sum_im;
  logic               carry_difference_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;
  logic [15:0]        clamped_sum_re;
  logic [15:0]        clamped_sum_im;
  logic [15:0]        clamped_difference_re;
  logic [15:0]        clamped_difference_im;

  // Clamp a 17-bit sum to 16 bits
  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value[16] != value[15])
      return value[16] ? 16'h8000 : 16'h7fff;
    else
      return value[15:0];
  endfunction

  // Count input positions
  assign position_next = rst_n ? position + 8'd1 : START;

  always_ff @(posedge clk) begin
    position <= position_next;
    select <= {4{position_next[SELECT_BIT]}};
    rotate <= {2{position_next[SELECT_BIT] & position_next[SELECT_BIT+1]}};
  end

  // Keep a select copy for the operand gates
  // Each bit drives the 16 AND gates of one operand, which the select copies could not take on as well.
  if (ISOLATE) begin : isolation
    always_ff @(posedge clk) begin
      operand_enable <= {4{position_next[SELECT_BIT]}};
    end
  end else begin : no_isolation
    assign operand_enable = 4'hf;
  end

  // Take the pass tag with output position 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= '0;
    end else if (position == 8'(DELAY)) begin
      out_valid <= in_valid;
      out_tag <= in_tag;
    end
  end

  // Delay the first quarter
  fft_delay_line #(
    .DELAY (DELAY)
  ) feedback (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (feedback_in),
    .out_data (feedback_out)
  );

  // Hold the operands at zero while the stage passes its feedback, with ISOLATE
  assign a_re = feedback_out[15:0] & {16{operand_enable[0]}};
  assign a_im = feedback_out[31:16] & {16{operand_enable[1]}};
  assign b_re = in_data[15:0] & {16{operand_enable[2]}};
  assign b_im = in_data[31:16] & {16{operand_enable[3]}};

  // Fold the rotation by -j into the adders
  // The rotated b is (b_im, neg(b_re)), and neg(b_re) = -b_re - 1 when b_re = -32768, so the
  // saturating negation becomes an inverted operand with an adjusted carry in.
  assign b_re_minimum = (b_re == 16'sh8000);
  assign operand_re = rotate[0] ? b_im : b_re;
  assign operand_sum_im = rotate[1] ? ~b_re : b_im;
  assign operand_difference_im = rotate[1] ? b_re : ~b_im;
  assign carry_sum_im = rotate[1] & ~b_re_minimum;
  assign carry_difference_im = rotate[1] ? b_re_minimum : 1'b1;

  // Add and subtract
  assign sum_re = a_re + operand_re;
  assign difference_re = a_re - operand_re;
  assign sum_im = a_im + operand_sum_im + signed'(17'(carry_sum_im));
  assign difference_im = a_im + operand_difference_im + signed'(17'(carry_difference_im));

  assign clamped_sum_re = saturate(sum_re);
  assign clamped_sum_im = saturate(sum_im);
  assign clamped_difference_re = saturate(difference_re);
  assign clamped_difference_im = saturate(difference_im);

  // Route the butterfly
  assign feedback_in[15:0] = select[0] ? clamped_difference_re : in_data[15:0];
  assign feedback_in[31:16] = select[1] ? clamped_difference_im : in_data[31:16];

  always_ff @(posedge clk) begin
    out_data[15:0] <= select[2] ? clamped_sum_re : feedback_out[15:0];
    out_data[31:16] <= select[3] ? clamped_sum_im : feedback_out[31:16];
  end

endmodule
