// Delay ramp unit testbench
module delay_ramp_tb;

  localparam int TAG_WIDTH = 16;
  localparam int EXPECTED_LATENCY = 7;
  localparam int FRAMES = 10;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 in_valid = 1'b0;
  logic [31:0]          in_data = '0;
  logic [7:0]           in_position = '0;
  logic [7:0]           in_delay = '0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic                 out_valid;
  logic [31:0]          out_data;
  logic [7:0]           out_position;
  logic [TAG_WIDTH-1:0] out_tag;
  logic                 table_write_request = 1'b0;
  logic [7:0]           table_write_address = '0;
  logic [31:0]          table_write_data = '0;
  logic                 table_write_done;

  typedef struct {
    int data;
    int position;
    int tag;
    int cycle;
  } expected_sample;

  int             table_copy [256];
  expected_sample expected_queue [$];
  int             cycle = 0;
  int             checked = 0;
  int             errors = 0;
  bit             reads_active = 1'b0;

  delay_ramp #(
    .TAG_WIDTH (TAG_WIDTH)
  ) dut (
    .clk                 (clk),
    .test_enable         (1'b0),
    .rst_n               (rst_n),
    .in_valid            (in_valid),
    .in_data             (in_data),
    .in_position         (in_position),
    .in_delay            (in_delay),
    .in_tag              (in_tag),
    .out_valid           (out_valid),
    .out_data            (out_data),
    .out_position        (out_position),
    .out_tag             (out_tag),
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

  function automatic int signed16(int value);
    return int'(signed'(16'(value)));
  endfunction

  function automatic int bit_reverse(int value);
    int result;
    result = 0;
    for (int i = 0; i < 8; i++)
      result |= ((value >> i) & 1) << (7 - i);
    return result;
  endfunction

  function automatic int expected_output(int data, int position, int delay);
    int bin;
    int index;
    int cosine;
    int sine;
    int w_re;
    int w_im;
    int x_re;
    int x_im;
    int y_re;
    int y_im;
    bin = bit_reverse(position);
    if (bin >= 128)
      bin -= 256;
    index = int'(round_even(longint'(-bin * delay), 5)) & 1023;
    cosine = signed16(table_copy[index % 256]);
    sine = signed16(table_copy[index % 256] >>> 16);
    case (index / 256)
      0: begin
        w_re = cosine;
        w_im = sine;
      end
      1: begin
        w_re = negate(sine);
        w_im = cosine;
      end
      2: begin
        w_re = negate(cosine);
        w_im = negate(sine);
      end
      default: begin
        w_re = sine;
        w_im = negate(cosine);
      end
    endcase
    x_re = signed16(data);
    x_im = signed16(data >>> 16);
    y_re = saturate16(round_even(longint'(x_re) * w_re - longint'(x_im) * w_im, 15));
    y_im = saturate16(round_even(longint'(x_re) * w_im + longint'(x_im) * w_re, 15));
    return (y_im << 16) | (y_re & 16'hffff);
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
      $error("delay_ramp_tb: table write completed during a pass");
      errors++;
    end
    table_write_request <= 1'b0;
    table_copy[address] = word;
  endtask

  // Stream one frame of positions, valid only for a replica pass
  task automatic run_frame(int frame, bit replica);
    int delay;
    int tag;
    int data;
    expected_sample entry;
    case (frame % 4)
      0: delay = -128;
      1: delay = 127;
      2: delay = 64;
      default: delay = int'(signed'(8'($urandom)));
    endcase
    tag = int'(16'($urandom));
    $display("delay_ramp_tb: frame %0d replica %0d delay %0d tag %h", frame, replica, delay, 16'(tag));
    for (int p = 0; p < 256; p++) begin
      @(negedge clk);
      data = (pick16() << 16) | (pick16() & 16'hffff);
      in_valid <= replica;
      in_data <= 32'(data);
      in_position <= 8'(p);
      in_delay <= replica ? 8'(delay) : 8'($urandom);
      in_tag <= TAG_WIDTH'(tag);
      if (replica) begin
        entry.data = expected_output(data, p, delay);
        entry.position = p;
        entry.tag = tag;
        entry.cycle = cycle;
        expected_queue.push_back(entry);
      end
    end
  endtask

  // Compare outputs in order
  always @(negedge clk) begin
    expected_sample entry;
    if (rst_n && out_valid) begin
      if (expected_queue.size() == 0) begin
        $error("delay_ramp_tb: unexpected output");
        errors++;
      end else begin
        entry = expected_queue.pop_front();
        if (out_data !== 32'(entry.data) || out_position !== 8'(entry.position) || out_tag !== TAG_WIDTH'(entry.tag)
            || cycle - entry.cycle != EXPECTED_LATENCY) begin
          if (errors < 10)
            $error("delay_ramp_tb: position %0d got %h tag %h after %0d cycles, expected %h tag %h after %0d",
                   entry.position, out_data, out_tag, cycle - entry.cycle, 32'(entry.data), 16'(entry.tag), EXPECTED_LATENCY);
          errors++;
        end
        checked++;
      end
    end
  end

  // Stop a hung run
  initial begin
    #200000;
    $error("delay_ramp_tb: watchdog expired");
    $finish;
  end

  // Track when the datapath reads the table
  always @(posedge clk)
    reads_active <= in_valid;

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    $display("delay_ramp_tb: loading the delay table");
    for (int i = 0; i < 256; i++) begin
      if (i % 13 == 5)
        write_table(i, {16'h8000, 16'h8000});
      else
        write_table(i, int'($urandom));
    end
    for (int frame = 0; frame < FRAMES; frame++)
      run_frame(frame, frame != 3 && frame != 7);
    fork
      begin
        repeat (20) @(negedge clk);
        $display("delay_ramp_tb: table write held off by a pass");
        write_table(9, 32'h7fff8000);
        if (expected_queue.size() > 8) begin
          $error("delay_ramp_tb: table write did not wait for the pass");
          errors++;
        end
      end
      begin
        run_frame(FRAMES, 1'b1);
        @(negedge clk);
        in_valid <= 1'b0;
      end
    join
    for (int frame = FRAMES + 1; frame < FRAMES + 3; frame++)
      run_frame(frame, 1'b1);
    @(negedge clk);
    in_valid <= 1'b0;
    repeat (20) @(negedge clk);
    $display("delay_ramp_tb: %0d samples checked, %0d errors", checked, errors);
    if (expected_queue.size() != 0) begin
      $error("delay_ramp_tb: %0d samples never came out", expected_queue.size());
      errors++;
    end
    if (errors == 0)
      $display("delay_ramp_tb: PASS");
    else
      $error("delay_ramp_tb: FAIL");
    $finish;
  end

endmodule
