// 256-point pipelined FFT
module fft256 #(
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [31:0]          in_data,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic [7:0]           frame_position,
  output logic                 out_valid,
  output logic [31:0]          out_data,
  output logic [7:0]           out_position,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // Cycles from the presentation of a sample to each stage input
  // Every butterfly stage adds its delay plus an output register, and every twiddle stage adds
  // three multiplier registers. The total is 255 + 18 = 273 cycles.
  localparam int OFFSET_STAGE1 = 1;
  localparam int OFFSET_STAGE2 = OFFSET_STAGE1 + 128 + 1;
  localparam int OFFSET_TWIDDLE1 = OFFSET_STAGE2 + 64 + 1;
  localparam int OFFSET_STAGE3 = OFFSET_TWIDDLE1 + 3;
  localparam int OFFSET_STAGE4 = OFFSET_STAGE3 + 32 + 1;
  localparam int OFFSET_TWIDDLE2 = OFFSET_STAGE4 + 16 + 1;
  localparam int OFFSET_STAGE5 = OFFSET_TWIDDLE2 + 3;
  localparam int OFFSET_STAGE6 = OFFSET_STAGE5 + 8 + 1;
  localparam int OFFSET_TWIDDLE3 = OFFSET_STAGE6 + 4 + 1;
  localparam int OFFSET_STAGE7 = OFFSET_TWIDDLE3 + 3;
  localparam int OFFSET_STAGE8 = OFFSET_STAGE7 + 2 + 1;
  localparam int LATENCY = OFFSET_STAGE8 + 1 + 1;

  logic [31:0]          input_data;
  logic                 input_valid;
  logic [TAG_WIDTH-1:0] input_tag;
  logic [31:0]          stage_data [11];
  logic                 stage_valid [11];
  logic [TAG_WIDTH-1:0] stage_tag [11];

  // Step the frame counter
  always_ff @(posedge clk) begin
    if (!rst_n)
      frame_position <= 8'd0;
    else
      frame_position <= frame_position + 8'd1;
  end

  // Register the input, zero outside a pass
  always_ff @(posedge clk) begin
    input_data <= in_valid ? in_data : 32'd0;
  end

  // Take the pass tag at frame position 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_tag <= '0;
    end else if (frame_position == 8'd0) begin
      input_valid <= in_valid;
      input_tag <= in_tag;
    end
  end

  // Radix-4 block 1
  fft_bf2i_stage #(
    .DELAY      (128),
    .SELECT_BIT (7),
    .START      (8'(-OFFSET_STAGE1)),
    .TAG_WIDTH  (TAG_WIDTH),
    .ISOLATE    (1'b1)
  ) stage1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (input_data),
    .in_valid  (input_valid),
    .in_tag    (input_tag),
    .out_data  (stage_data[0]),
    .out_valid (stage_valid[0]),
    .out_tag   (stage_tag[0])
  );

  fft_bf2ii_stage #(
    .DELAY      (64),
    .SELECT_BIT (6),
    .START      (8'(-OFFSET_STAGE2)),
    .TAG_WIDTH  (TAG_WIDTH),
    .ISOLATE    (1'b1)
  ) stage2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (stage_data[0]),
    .in_valid  (stage_valid[0]),
    .in_tag    (stage_tag[0]),
    .out_data  (stage_data[1]),
    .out_valid (stage_valid[1]),
    .out_tag   (stage_tag[1])
  );

  fft_twiddle_stage #(
    .BLOCK     (1),
    .START     (8'(-OFFSET_TWIDDLE1)),
    .TAG_WIDTH (TAG_WIDTH)
  ) twiddle1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (stage_data[1]),
    .in_valid  (stage_valid[1]),
    .in_tag    (stage_tag[1]),
    .out_data  (stage_data[2]),
    .out_valid (stage_valid[2]),
    .out_tag   (stage_tag[2])
  );

  // Radix-4 block 2
  fft_bf2i_stage #(
    .DELAY      (32),
    .SELECT_BIT (5),
    .START      (8'(-OFFSET_STAGE3)),
    .TAG_WIDTH  (TAG_WIDTH),
    .ISOLATE    (1'b1)
  ) stage3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (stage_data[2]),
    .in_valid  (stage_valid[2]),
    .in_tag    (stage_tag[2]),
    .out_data  (stage_data[3]),
    .out_valid (stage_valid[3]),
    .out_tag   (stage_tag[3])
  );

  fft_bf2ii_stage #(
    .DELAY      (16),
    .SELECT_BIT (4),
    .START      (8'(-OFFSET_STAGE4)),
    .TAG_WIDTH  (TAG_WIDTH),
    .ISOLATE    (1'b1)
  ) stage4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (stage_data[3]),
    .in_valid  (stage_valid[3]),
    .in_tag    (stage_tag[3]),
    .out_data  (stage_data[4]),
    .out_valid (stage_valid[4]),
    .out_tag   (stage_tag[4])
  );

  fft_twiddle_stage #(
    .BLOCK     (2),
    .START     (8'(-OFFSET_TWIDDLE2)),
    .TAG_WIDTH (TAG_WIDTH)
  ) twiddle2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (stage_data[4]),
    .in_valid  (stage_valid[4]),
    .in_tag    (stage_tag[4]),
    .out_data  (stage_data[5]),
    .out_valid (stage_valid[5]),
    .out_tag   (stage_tag[5])
  );

  // Radix-4 block 3
  fft_bf2i_stage #(
    .DELAY      (8),
    .SELECT_BIT (3),
    .START      (8'(-OFFSET_STAGE5)),
    .TAG_WIDTH  (TAG_WIDTH)
  ) stage5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (stage_data[5]),
    .in_valid  (stage_valid[5]),
    .in_tag    (stage_tag[5]),
    .out_data  (stage_data[6]),
    .out_valid (stage_valid[6]),
    .out_tag   (stage_tag[6])
  );

  fft_bf2ii_stage #(
    .DELAY      (4),
    .SELECT_BIT (2),
    .START      (8'(-OFFSET_STAGE6)),
    .TAG_WIDTH  (TAG_WIDTH)
  ) stage6 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (stage_data[6]),
    .in_valid  (stage_valid[6]),
    .in_tag    (stage_tag[6]),
    .out_data  (stage_data[7]),
    .out_valid (stage_valid[7]),
    .out_tag   (stage_tag[7])
  );

  fft_twiddle_stage #(
    .BLOCK     (3),
    .START     (8'(-OFFSET_TWIDDLE3)),
    .TAG_WIDTH (TAG_WIDTH)
  ) twiddle3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (stage_data[7]),
    .in_valid  (stage_valid[7]),
    .in_tag    (stage_tag[7]),
    .out_data  (stage_data[8]),
    .out_valid (stage_valid[8]),
    .out_tag   (stage_tag[8])
  );

  // Radix-4 block 4
  fft_bf2i_stage #(
    .DELAY      (2),
    .SELECT_BIT (1),
    .START      (8'(-OFFSET_STAGE7)),
    .TAG_WIDTH  (TAG_WIDTH)
  ) stage7 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (stage_data[8]),
    .in_valid  (stage_valid[8]),
    .in_tag    (stage_tag[8]),
    .out_data  (stage_data[9]),
    .out_valid (stage_valid[9]),
    .out_tag   (stage_tag[9])
  );

  fft_bf2ii_stage #(
    .DELAY      (1),
    .SELECT_BIT (0),
    .START      (8'(-OFFSET_STAGE8)),
    .TAG_WIDTH  (TAG_WIDTH)
  ) stage8 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (stage_data[9]),
    .in_valid  (stage_valid[9]),
    .in_tag    (stage_tag[9]),
    .out_data  (stage_data[10]),
    .out_valid (stage_valid[10]),
    .out_tag   (stage_tag[10])
  );

  // Count output positions
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_position <= 8'(-LATENCY);
    else
      out_position <= out_position + 8'd1;
  end

  assign out_data = stage_data[10];
  assign out_valid = stage_valid[10];
  assign out_tag = stage_tag[10];

  // Check that the pass tag changes only on the step into frame position 0
  // Its delay, first and parity fields stay unknown until a descriptor is written, so the comparison uses case equality.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (frame_position == 8'd0 || in_tag === input_tag);
    end
  end

endmodule
