// Per-bin delay ramp
module delay_ramp #(
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 test_enable,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [31:0]          in_data,
  input  logic [7:0]           in_position,
  input  logic [7:0]           in_delay,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          out_data,
  output logic [7:0]           out_position,
  output logic [TAG_WIDTH-1:0] out_tag,
  input  logic                 table_write_request,
  input  logic [7:0]           table_write_address,
  input  logic [31:0]          table_write_data,
  output logic                 table_write_done
);

  localparam int STAGES = 7;
  localparam int DATA_STAGES = 4;

  logic signed [7:0]      bin;
  logic signed [8:0]      negated_bin;
  logic signed [16:0]     ramp_phase;
  logic                   round_up;
  logic [9:0]             phasor_index;
  logic [15:0]            phasor_re;
  logic [15:0]            phasor_im;
  logic [31:0]            data_pipe [DATA_STAGES];
  logic [STAGES-1:0]      valid_pipe;
  logic [7:0]             position_pipe [STAGES];
  logic [TAG_WIDTH-1:0]   tag_pipe [STAGES];
  logic signed [15:0]     delayed_re;
  logic signed [15:0]     delayed_im;

  // Take the signed bin index from the bit-reversed position
  always_comb begin
    for (int i = 0; i < 8; i++)
      bin[i] = in_position[7-i];
  end

  assign negated_bin = -9'(bin);

  // Form -k t
  always_ff @(posedge clk) begin
    ramp_phase <= negated_bin * signed'(in_delay);
  end

  // Round to the table index
  assign round_up = ramp_phase[4] & ((|ramp_phase[3:0]) | ramp_phase[5]);
  assign phasor_index = ramp_phase[14:5] + 10'(round_up);

  phasor_table lookup (
    .clk                 (clk),
    .test_enable         (test_enable),
    .rst_n               (rst_n),
    .read_valid          (valid_pipe[0]),
    .read_index          (phasor_index),
    .phasor_re           (phasor_re),
    .phasor_im           (phasor_im),
    .table_write_request (table_write_request),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .table_write_done    (table_write_done)
  );

  // Carry the bin alongside the lookup
  always_ff @(posedge clk) begin
    data_pipe[0] <= in_data;
    for (int i = 1; i < DATA_STAGES; i++)
      data_pipe[i] <= data_pipe[i-1];
  end

  // Carry position and tag to the output
  always_ff @(posedge clk) begin
    position_pipe[0] <= in_position;
    tag_pipe[0] <= in_tag;
    for (int i = 1; i < STAGES; i++) begin
      position_pipe[i] <= position_pipe[i-1];
      tag_pipe[i] <= tag_pipe[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[STAGES-2:0], in_valid};
  end

  // Rotate the bin
  complex_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .SHIFT   (15),
    .STAGES  (3)
  ) multiplier (
    .clk    (clk),
    .a_re   (data_pipe[DATA_STAGES-1][15:0]),
    .a_im   (data_pipe[DATA_STAGES-1][31:16]),
    .b_re   (phasor_re),
    .b_im   (phasor_im),
    .out_re (delayed_re),
    .out_im (delayed_im)
  );

  assign out_valid = valid_pipe[STAGES-1];
  assign out_data = {delayed_im, delayed_re};
  assign out_position = position_pipe[STAGES-1];
  assign out_tag = tag_pipe[STAGES-1];

endmodule
