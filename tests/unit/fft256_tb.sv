// FFT unit testbench
module fft256_tb;

  localparam int TAG_WIDTH = 16;
  localparam int EXPECTED_LATENCY = 273;
  localparam int FRAMES = 24;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 in_valid = 1'b0;
  logic [31:0]          in_data = '0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic [7:0]           frame_position;
  logic                 out_valid;
  logic [31:0]          out_data;
  logic [7:0]           out_position;
  logic [TAG_WIDTH-1:0] out_tag;


  int   pass_of_frame [FRAMES];
  int   input_re [][256];
  int   input_im [][256];
  int   expected_re [][256];
  int   expected_im [][256];
  int   pass_count = 0;
  int   checked_passes = 0;
  int   checked_samples = 0;
  int   errors = 0;
  int   frame = -1;
  int   cycle = 0;
  int   first_input_cycle [];
  int   output_pass = -1;
  int   expected_position = 0;

  fft256 #(
    .TAG_WIDTH (TAG_WIDTH)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_tag         (in_tag),
    .frame_position (frame_position),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_position   (out_position),
    .out_tag        (out_tag)
  );

  always #1 clk = ~clk;

  always @(posedge clk)
    cycle++;

  // Reference arithmetic
  function automatic int round_even(int value, int shift);
    int quotient;
    int remainder;
    if (shift == 0)
      return value;
    quotient = value >>> shift;
    remainder = value - quotient * (1 << shift);
    if (remainder > (1 << (shift - 1)) || (remainder == (1 << (shift - 1)) && (quotient & 1) != 0))
      return quotient + 1;
    return quotient;
  endfunction

  function automatic int saturate16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int negate(int value);
    return saturate16(-longint'(value));
  endfunction

  function automatic void twiddle(int exponent, output int re, output int im);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * exponent / 256.0;
    re = int'(32767.0 * $cos(angle));
    im = int'(-32767.0 * $sin(angle));
  endfunction

  // Transform one vector by the radix-2^2 definition
  function automatic void reference_fft(ref int re [256], ref int im [256]);
    int size;
    int a_re;
    int a_im;
    int b_re;
    int b_im;
    int t;
    int w_re;
    int w_im;
    int exponent;
    longint product_re;
    longint product_im;
    for (int block = 1; block <= 4; block++) begin
      size = 256 >> (2 * (block - 1));
      for (int offset = 0; offset < 256; offset += size) begin
        for (int n = 0; n < size / 2; n++) begin
          a_re = re[offset + n];
          a_im = im[offset + n];
          b_re = re[offset + n + size / 2];
          b_im = im[offset + n + size / 2];
          re[offset + n] = saturate16(round_even(a_re + b_re, 1));
          im[offset + n] = saturate16(round_even(a_im + b_im, 1));
          re[offset + n + size / 2] = saturate16(round_even(a_re - b_re, 1));
          im[offset + n + size / 2] = saturate16(round_even(a_im - b_im, 1));
        end
        for (int p = 3 * size / 4; p < size; p++) begin
          t = re[offset + p];
          re[offset + p] = im[offset + p];
          im[offset + p] = negate(t);
        end
        for (int h = 0; h < size; h += size / 2) begin
          for (int n = 0; n < size / 4; n++) begin
            a_re = re[offset + h + n];
            a_im = im[offset + h + n];
            b_re = re[offset + h + n + size / 4];
            b_im = im[offset + h + n + size / 4];
            re[offset + h + n] = saturate16(a_re + b_re);
            im[offset + h + n] = saturate16(a_im + b_im);
            re[offset + h + n + size / 4] = saturate16(a_re - b_re);
            im[offset + h + n + size / 4] = saturate16(a_im - b_im);
          end
        end
        if (block < 4) begin
          for (int k1 = 0; k1 < 2; k1++) begin
            for (int k2 = 0; k2 < 2; k2++) begin
              for (int n3 = 0; n3 < size / 4; n3++) begin
                exponent = n3 * (k1 + 2 * k2) * (256 / size);
                if (exponent != 0) begin
                  t = offset + k1 * size / 2 + k2 * size / 4 + n3;
                  twiddle(exponent, w_re, w_im);
                  product_re = longint'(re[t]) * w_re - longint'(im[t]) * w_im;
                  product_im = longint'(re[t]) * w_im + longint'(im[t]) * w_re;
                  re[t] = saturate16(round_even(int'(product_re), 15));
                  im[t] = saturate16(round_even(int'(product_im), 15));
                end
              end
            end
          end
        end
      end
    end
  endfunction

  function automatic int bit_reverse(int value);
    int result;
    result = 0;
    for (int i = 0; i < 8; i++)
      result |= ((value >> i) & 1) << (7 - i);
    return result;
  endfunction

  function automatic int random16();
    return int'(16'($urandom));
  endfunction

  function automatic int to_signed16(logic [15:0] value);
    return int'(signed'(value));
  endfunction

  // Fill one pass with a chosen pattern
  function automatic void make_pattern(int kind, ref int re [256], ref int im [256]);
    for (int n = 0; n < 256; n++) begin
      case (kind)
        0: begin
          re[n] = 32767;
          im[n] = 32767;
        end
        1: begin
          re[n] = -32768;
          im[n] = -32768;
        end
        2: begin
          re[n] = (n % 2 == 0) ? 32767 : -32768;
          im[n] = (n % 2 == 0) ? -32768 : 32767;
        end
        3: begin
          re[n] = (n == 0) ? -32768 : 0;
          im[n] = (n == 0) ? -32768 : 0;
        end
        4: begin
          re[n] = ($urandom_range(1) == 0) ? -32768 : 32767;
          im[n] = ($urandom_range(1) == 0) ? -32768 : 32767;
        end
        6: begin
          re[n] = int'($urandom_range(2000)) - 1000;
          im[n] = int'($urandom_range(2000)) - 1000;
        end
        5: begin
          re[n] = int'(1500.0 * $cos(2.0 * 3.14159265358979 * 17.0 * n / 256.0));
          im[n] = int'(1500.0 * $sin(2.0 * 3.14159265358979 * 17.0 * n / 256.0));
        end
        default: begin
          re[n] = to_signed16(16'(random16()));
          im[n] = to_signed16(16'(random16()));
        end
      endcase
    end
  endfunction

  // Check a transform against the DFT divided by 16
  task automatic check_against_dft(int pass);
    real sum_re;
    real sum_im;
    real angle;
    real worst;
    int bin;
    worst = 0.0;
    for (int p = 0; p < 256; p++) begin
      bin = bit_reverse(p);
      sum_re = 0.0;
      sum_im = 0.0;
      for (int n = 0; n < 256; n++) begin
        angle = -2.0 * 3.14159265358979323846 * bin * n / 256.0;
        sum_re += input_re[pass][n] * $cos(angle) - input_im[pass][n] * $sin(angle);
        sum_im += input_re[pass][n] * $sin(angle) + input_im[pass][n] * $cos(angle);
      end
      sum_re /= 16.0;
      sum_im /= 16.0;
      if ((sum_re - expected_re[pass][p]) > worst)
        worst = sum_re - expected_re[pass][p];
      if ((expected_re[pass][p] - sum_re) > worst)
        worst = expected_re[pass][p] - sum_re;
      if ((sum_im - expected_im[pass][p]) > worst)
        worst = sum_im - expected_im[pass][p];
      if ((expected_im[pass][p] - sum_im) > worst)
        worst = expected_im[pass][p] - sum_im;
    end
    $display("fft256_tb: pass %0d reference against DFT/16, worst error %0.2f", pass, worst);
    if (worst > 8.0) begin
      $error("fft256_tb: reference differs from DFT/16 by %0.2f", worst);
      errors++;
    end
  endtask

  // Plan the passes
  initial begin
    int plan [FRAMES];
    plan = '{1, 1, 1, 0, 1, 1, 0, 0, 1, 1, 1, 1, 1, 0, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0};
    input_re = new[FRAMES];
    input_im = new[FRAMES];
    expected_re = new[FRAMES];
    expected_im = new[FRAMES];
    first_input_cycle = new[FRAMES];
    for (int f = 0; f < FRAMES; f++) begin
      if (plan[f] != 0) begin
        pass_of_frame[f] = pass_count;
        make_pattern(pass_count, input_re[pass_count], input_im[pass_count]);
        expected_re[pass_count] = input_re[pass_count];
        expected_im[pass_count] = input_im[pass_count];
        reference_fft(expected_re[pass_count], expected_im[pass_count]);
        pass_count++;
      end else begin
        pass_of_frame[f] = -1;
      end
    end
    $display("fft256_tb: %0d passes planned over %0d frames", pass_count, FRAMES);
    check_against_dft(5);
    check_against_dft(6);
  end

  // Reset, then run the frames
  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    wait (frame == FRAMES + 2);
    @(negedge clk);
    if (checked_passes != pass_count) begin
      $error("fft256_tb: %0d of %0d passes came out", checked_passes, pass_count);
      errors++;
    end
    $display("fft256_tb: %0d passes, %0d samples checked, %0d errors", checked_passes, checked_samples, errors);
    if (errors == 0)
      $display("fft256_tb: PASS");
    else
      $error("fft256_tb: FAIL");
    $finish;
  end

  // Drive the input, garbage outside passes, with the tag changing only at frame position 0 as the scheduler does
  always @(negedge clk) begin
    int pass;
    if (rst_n) begin
      if (frame_position == 8'd0)
        frame++;
      pass = (frame >= 0 && frame < FRAMES) ? pass_of_frame[frame] : -1;
      if (pass >= 0) begin
        in_valid <= 1'b1;
        in_data <= {16'(input_im[pass][frame_position]), 16'(input_re[pass][frame_position])};
        in_tag <= TAG_WIDTH'(16'h1000 + pass);
        if (frame_position == 8'd0) begin
          first_input_cycle[pass] = cycle;
          $display("fft256_tb: pass %0d enters in frame %0d", pass, frame);
        end
      end else begin
        in_valid <= 1'b0;
        in_data <= $urandom;
        if (frame_position == 8'd0)
          in_tag <= TAG_WIDTH'($urandom);
      end
    end
  end

  // Compare the output with the reference
  always @(negedge clk) begin
    int pass;
    int position;
    if (rst_n && out_valid) begin
      pass = int'(out_tag) - 16'h1000;
      position = int'(out_position);
      if (position == 0) begin
        if (pass != output_pass + 1) begin
          $error("fft256_tb: pass %0d came out after pass %0d", pass, output_pass);
          errors++;
        end
        output_pass = pass;
        if (pass >= 0 && pass < pass_count && cycle - first_input_cycle[pass] != EXPECTED_LATENCY) begin
          $error("fft256_tb: latency %0d, expected %0d", cycle - first_input_cycle[pass], EXPECTED_LATENCY);
          errors++;
        end
      end
      if (pass != output_pass) begin
        $error("fft256_tb: tag changed inside pass %0d", output_pass);
        errors++;
      end else if (pass >= 0 && pass < pass_count) begin
        if (to_signed16(out_data[15:0]) != expected_re[pass][position] || to_signed16(out_data[31:16]) != expected_im[pass][position]) begin
          if (errors < 10)
            $error("fft256_tb: pass %0d position %0d: got (%0d, %0d), expected (%0d, %0d)", pass, position,
                   to_signed16(out_data[15:0]), to_signed16(out_data[31:16]), expected_re[pass][position], expected_im[pass][position]);
          errors++;
        end
        checked_samples++;
        if (position == 255) begin
          checked_passes++;
          $display("fft256_tb: pass %0d checked", pass);
        end
      end
    end
  end

endmodule
