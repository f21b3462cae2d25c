// Replica gain and Doppler rotator
module replica_rotator (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] in_data,
  input  logic [23:0] start_phase,
  input  logic [17:0] doppler,
  input  logic [11:0] gain_i,
  input  logic [11:0] gain_q,
  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        table_write_request,
  input  logic [7:0]  table_write_address,
  input  logic [31:0] table_write_data,
  output logic        table_write_done
);

  localparam int VALID_STAGES = 6;

  logic [31:0]             sample;
  logic                    sample_valid;
  logic [23:0]             phase;
  logic [23:0]             phase_step;
  logic signed [11:0]      gain_re;
  logic signed [11:0]      gain_im;
  logic                    round_up;
  logic [9:0]              phasor_index;
  logic [15:0]             phasor_re;
  logic [15:0]             phasor_im;
  logic signed [15:0]      scaled_re;
  logic signed [15:0]      scaled_im;
  logic signed [15:0]      rotated_re;
  logic signed [15:0]      rotated_im;
  logic [VALID_STAGES-1:0] valid_pipe;
  logic                    segment_clock;

  // Register the sample and its segment settings
  always_ff @(posedge clk) begin
    sample <= in_data;
  end

  clock_gate segment_gate (
    .clk         (clk),
    .enable      (in_valid && in_first),
    .test_enable (test_enable),
    .gated_clock (segment_clock)
  );

  always_ff @(posedge segment_clock) begin
    phase_step <= {{6{doppler[17]}}, doppler};
    gain_re <= gain_i;
    gain_im <= gain_q;
  end

  // Step the oscillator
  always_ff @(posedge clk) begin
    if (in_valid && in_first)
      phase <= start_phase;
    else if (in_valid)
      phase <= phase + phase_step;
  end

  // Track valid samples
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      valid_pipe <= '0;
    end else begin
      sample_valid <= in_valid;
      valid_pipe <= {valid_pipe[VALID_STAGES-2:0], sample_valid};
    end
  end

  assign out_valid = valid_pipe[VALID_STAGES-1];

  // Round the phase to the table index
  assign round_up = phase[13] & ((|phase[12:0]) | phase[14]);
  assign phasor_index = phase[23:14] + 10'(round_up);

  phasor_table lookup (
    .clk                 (clk),
    .test_enable         (test_enable),
    .rst_n               (rst_n),
    .read_valid          (sample_valid),
    .read_index          (phasor_index),
    .phasor_re           (phasor_re),
    .phasor_im           (phasor_im),
    .table_write_request (table_write_request),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .table_write_done    (table_write_done)
  );

  // Apply the gain
  complex_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (12),
    .SHIFT   (10),
    .STAGES  (3)
  ) gain_multiplier (
    .clk    (clk),
    .a_re   (sample[15:0]),
    .a_im   (sample[31:16]),
    .b_re   (gain_re),
    .b_im   (gain_im),
    .out_re (scaled_re),
    .out_im (scaled_im)
  );

  // Apply the phasor
  complex_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .SHIFT   (15),
    .STAGES  (3)
  ) phasor_multiplier (
    .clk    (clk),
    .a_re   (scaled_re),
    .a_im   (scaled_im),
    .b_re   (phasor_re),
    .b_im   (phasor_im),
    .out_re (rotated_re),
    .out_im (rotated_im)
  );

  assign out_data = {rotated_im, rotated_re};

endmodule
