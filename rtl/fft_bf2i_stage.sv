// FFT first butterfly stage
module fft_bf2i_stage #(
  parameter int             DELAY = 128,
  parameter int             SELECT_BIT = 7,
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
  logic [3:0]         operand_enable;
  logic [31:0]        feedback_in;
  logic [31:0]        feedback_out;
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;
  logic               difference_re_top;
  logic               difference_im_top;
  logic [15:0]        half_sum_re;
  logic [15:0]        half_sum_im;
  logic [15:0]        half_difference_re;
  logic [15:0]        half_difference_im;

  // Count input positions
  // The select copies load from the next position so that each drives one 16-bit half.
  assign position_next = rst_n ? position + 8'd1 : START;

  always_ff @(posedge clk) begin
    position <= position_next;
    select <= {4{position_next[SELECT_BIT]}};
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

  // Delay the first half
  fft_delay_line #(
    .DELAY (DELAY)
  ) feedback (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (feedback_in),
    .out_data (feedback_out)
  );

  // Add and subtract, halving with round half to even
  // With ISOLATE the operands are held at zero while the stage passes its feedback, whose sums are
  // not used, so the adders stay still.
  assign a_re = feedback_out[15:0] & {16{operand_enable[0]}};
  assign a_im = feedback_out[31:16] & {16{operand_enable[1]}};
  assign b_re = in_data[15:0] & {16{operand_enable[2]}};
  assign b_im = in_data[31:16] & {16{operand_enable[3]}};

  assign sum_re = a_re + b_re;
  assign sum_im = a_im + b_im;
  assign difference_re = a_re - b_re;
  assign difference_im = a_im - b_im;

  assign half_sum_re = sum_re[16:1] + 16'(sum_re[1] & sum_re[0]);
  assign half_sum_im = sum_im[16:1] + 16'(sum_im[1] & sum_im[0]);
  // Hold 32767 - (-32768) at 32767
  // Half of 65535 rounds to the even 32768, which is the only result that overflows, so its
  // rounding step is dropped.
  assign difference_re_top = (difference_re[16:1] == 16'h7fff);
  assign difference_im_top = (difference_im[16:1] == 16'h7fff);
  assign half_difference_re = difference_re[16:1] + 16'(difference_re[1] & difference_re[0] & ~difference_re_top);
  assign half_difference_im = difference_im[16:1] + 16'(difference_im[1] & difference_im[0] & ~difference_im_top);

  // Route the butterfly
  assign feedback_in[15:0] = select[0] ? half_difference_re : in_data[15:0];
  assign feedback_in[31:16] = select[1] ? half_difference_im : in_data[31:16];

  always_ff @(posedge clk) begin
    out_data[15:0] <= select[2] ? half_sum_re : feedback_out[15:0];
    out_data[31:16] <= select[3] ? half_sum_im : feedback_out[31:16];
  end

endmodule
