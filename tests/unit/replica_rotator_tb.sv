// Rotator unit testbench
module replica_rotator_tb;

  localparam int EXPECTED_LATENCY = 7;
  localparam int SEGMENTS = 12;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [31:0] in_data = '0;
  logic [23:0] start_phase = '0;
  logic [17:0] doppler = '0;
  logic [11:0] gain_i = '0;
  logic [11:0] gain_q = '0;
  logic        out_valid;
  logic [31:0] out_data;
  logic        table_write_request = 1'b0;
  logic [7:0]  table_write_address = '0;
  logic [31:0] table_write_data = '0;
  logic        table_write_done;

  int          table_copy [256];
  int          expected_queue [$];
  int          input_cycle_queue [$];
  int          cycle = 0;
  int          checked = 0;
  int          errors = 0;
  bit          reads_active = 1'b0;

  replica_rotator dut (
    .clk                 (clk),
    .test_enable         (1'b0),
    .rst_n               (rst_n),
    .in_valid            (in_valid),
    .in_first            (in_first),
    .in_data             (in_data),
    .start_phase         (start_phase),
    .doppler             (doppler),
    .gain_i              (gain_i),
    .gain_q              (gain_q),
    .out_valid           (out_valid),
    .out_data            (out_data),
    .table_write_request (table_write_request),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .table_write_done    (table_write_done)
  );

  always #1 clk = ~clk;

  always @(posedge clk)
    cycle++;

  // Reference arithmetic
  function automatic longint round_even(longint value, int shift);
    longint quotient;
    longint remainder;
    quotient = value >>> shift;
    remainder = value - (quotient << shift);
    if (remainder > (longint'(1) << (shift - 1)) || (remainder == (longint'(1) << (shift - 1)) && quotient[0]))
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

  function automatic void multiply(int a_re, int a_im, int b_re, int b_im, int shift, output int re, output int im);
    re = saturate16(round_even(longint'(a_re) * b_re - longint'(a_im) * b_im, shift));
    im = saturate16(round_even(longint'(a_re) * b_im + longint'(a_im) * b_re, shift));
  endfunction

  function automatic int signed16(int value);
    return int'(signed'(16'(value)));
  endfunction

  function automatic void phasor(int index, output int re, output int im);
    int cosine;
    int sine;
    cosine = signed16(table_copy[index % 256]);
    sine = signed16(table_copy[index % 256] >>> 16);
    case (index / 256)
      0: begin
        re = cosine;
        im = sine;
      end
      1: begin
        re = negate(sine);
        im = cosine;
      end
      2: begin
        re = negate(cosine);
        im = negate(sine);
      end
      default: begin
        re = sine;
        im = negate(cosine);
      end
    endcase
  endfunction

  function automatic int pick16();
    case ($urandom_range(5))
      0: return -32768;
      1: return 32767;
      default: return signed16(int'($urandom));
    endcase
  endfunction

  // Write one table word through the handshake
  task automatic write_table(int address, int word);
    @(negedge clk);
    table_write_request <= 1'b1;
    table_write_address <= 8'(address);
    table_write_data <= 32'(word);
    @(negedge clk);
    while (!table_write_done)
      @(negedge clk);
    if (reads_active) begin
      $error("replica_rotator_tb: table write completed during a segment");
      errors++;
    end
    table_write_request <= 1'b0;
    table_copy[address] = word;
  endtask

  // Run one segment, with optional idle cycles inside
  task automatic run_segment(int segment, bit with_gaps);
    int phase;
    int step;
    int g_re;
    int g_im;
    int x_re;
    int x_im;
    int a_re;
    int a_im;
    int w_re;
    int w_im;
    int y_re;
    int y_im;
    int index;
    phase = int'($urandom) & 24'hffffff;
    case (segment % 4)
      0: step = -131072;
      1: step = 131071;
      default: step = int'(signed'(18'($urandom)));
    endcase
    g_re = (segment == 1) ? -2048 : int'(signed'(12'($urandom)));
    g_im = (segment == 2) ? 2047 : int'(signed'(12'($urandom)));
    if (segment == 3) begin
      g_re = -2048;
      g_im = -2048;
    end
    $display("replica_rotator_tb: segment %0d phase %0d step %0d gain (%0d, %0d)", segment, phase, step, g_re, g_im);
    for (int n = 0; n < 256; n++) begin
      if (with_gaps && $urandom_range(7) == 0) begin
        @(negedge clk);
        in_valid <= 1'b0;
        in_first <= 1'b0;
        in_data <= $urandom;
        start_phase <= $urandom;
        doppler <= $urandom;
        gain_i <= $urandom;
        gain_q <= $urandom;
      end
      @(negedge clk);
      x_re = pick16();
      x_im = pick16();
      in_valid <= 1'b1;
      in_first <= (n == 0);
      in_data <= {16'(x_im), 16'(x_re)};
      start_phase <= (n == 0) ? 24'(phase) : 24'($urandom);
      doppler <= (n == 0) ? 18'(step) : 18'($urandom);
      gain_i <= (n == 0) ? 12'(g_re) : 12'($urandom);
      gain_q <= (n == 0) ? 12'(g_im) : 12'($urandom);
      multiply(x_re, x_im, g_re, g_im, 10, a_re, a_im);
      index = int'(round_even(longint'((phase + n * step) & 24'hffffff), 14)) % 1024;
      phasor(index, w_re, w_im);
      multiply(a_re, a_im, w_re, w_im, 15, y_re, y_im);
      expected_queue.push_back((y_im << 16) | (y_re & 16'hffff));
      input_cycle_queue.push_back(cycle);
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_data <= $urandom;
    end
  endtask

  // Compare outputs in order
  always @(negedge clk) begin
    int expected;
    int latency;
    if (rst_n && out_valid) begin
      if (expected_queue.size() == 0) begin
        $error("replica_rotator_tb: unexpected output");
        errors++;
      end else begin
        expected = expected_queue.pop_front();
        latency = cycle - input_cycle_queue.pop_front();
        if (out_data !== 32'(expected) || latency != EXPECTED_LATENCY) begin
          if (errors < 10)
            $error("replica_rotator_tb: sample %0d got %h after %0d cycles, expected %h after %0d", checked, out_data, latency, 32'(expected), EXPECTED_LATENCY);
          errors++;
        end
        checked++;
      end
    end
  end

  // Stop a hung run
  initial begin
    #200000;
    $error("replica_rotator_tb: watchdog expired");
    $finish;
  end

  // Track when the datapath reads the table
  always @(posedge clk)
    reads_active <= in_valid;

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    $display("replica_rotator_tb: loading the quarter-wave table");
    for (int i = 0; i < 256; i++) begin
      if (i % 17 == 3)
        write_table(i, {16'h8000, 16'h8000});
      else
        write_table(i, int'($urandom));
    end
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      run_segment(segment, segment >= 8);
      if (segment == 5) begin
        $display("replica_rotator_tb: reloading part of the table between segments");
        idle(1);
        for (int i = 0; i < 32; i++)
          write_table(int'($urandom_range(255)), int'($urandom));
      end
      if (segment == 2 || segment == 9)
        idle(300);
    end
    fork
      begin
        repeat (10) @(negedge clk);
        $display("replica_rotator_tb: table write held off by a segment");
        write_table(7, 32'h12345678);
        if (expected_queue.size() > 8) begin
          $error("replica_rotator_tb: table write did not wait for the segment");
          errors++;
        end
      end
      begin
        run_segment(SEGMENTS, 1'b0);
        idle(1);
      end
    join
    idle(20);
    $display("replica_rotator_tb: %0d samples checked, %0d errors", checked, errors);
    if (expected_queue.size() != 0) begin
      $error("replica_rotator_tb: %0d samples never came out", expected_queue.size());
      errors++;
    end
    if (errors == 0)
      $display("replica_rotator_tb: PASS");
    else
      $error("replica_rotator_tb: FAIL");
    $finish;
  end

endmodule
