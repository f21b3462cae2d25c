// Replica spectrum accumulator
module spectrum_accumulator (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         reset_n,
  input  logic         engine_step,

  input  logic         in_valid,
  input  logic [31:0]  in_data,
  input  logic [7:0]   in_position,
  input  logic [3:0]   in_tag,

  input  logic         subtract_read,
  input  logic         subtract_parity,
  input  logic [6:0]   subtract_word,
  output logic [95:0]  subtract_data,

  output logic [1:0]   accumulated
);

  logic          bin_valid;
  logic [31:0]   bin_data;
  logic [7:0]    bin_position;
  logic          bin_parity;
  logic          bin_first;
  logic          bin_even;
  logic          bin_odd;
  logic [6:0]    bin_word;

  logic [31:0]   lower_bin;
  logic          pair_valid;
  logic [6:0]    pair_word;
  logic          pair_parity;
  logic          pair_first;
  logic          pair_last;
  logic [31:0]   pair_lower;
  logic [31:0]   pair_upper;
  logic [95:0]   pair_old;

  logic          write_valid;
  logic [6:0]    write_word;
  logic          write_parity;
  logic          write_last;
  logic [95:0]   write_sum;

  logic          read_now;
  logic [1:0]    bank_enable;
  logic [1:0]    bank_write;
  logic [1:0][7:0]   bank_address;
  logic [1:0][127:0] bank_read_data;
  logic          subtract_bank;
  logic          even_clock;
  logic          odd_clock;
  logic          sum_clock;

  function automatic logic [23:0] add_bin(logic [23:0] total, logic [15:0] term, logic first);
    logic signed [24:0] wide;
    if (first) begin
      return 24'($signed(term));
    end
    wide = 25'($signed(total)) + 25'($signed(term));
    if (wide > 25'sd8388607) begin
      return 24'h7fffff;
    end
    if (wide < -25'sd8388608) begin
      return 24'h800000;
    end
    return wide[23:0];
  endfunction

  function automatic logic [6:0] word_of(logic [7:0] position);
    logic [6:0] word;
    for (int i = 0; i < 7; i++) begin
      word[i] = position[7 - i];
    end
    return word;
  endfunction

  // Register ramp output
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= in_valid && in_tag[1:0] == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    bin_data <= in_data;
    bin_position <= in_position;
    bin_parity <= in_tag[2];
    bin_first <= in_tag[3];
  end

  assign bin_even = bin_valid && !bin_position[0];
  assign bin_odd = bin_valid && bin_position[0];
  assign bin_word = word_of(bin_position);

  // Read the old word
  // Bins k and k+128 leave the FFT on consecutive cycles, so the word is
  // read with the first and written back three steps later.
  assign read_now = bin_even && !bin_first;

  clock_gate even_gate (
    .clk         (clk),
    .enable      (bin_even),
    .test_enable (test_enable),
    .gated_clock (even_clock)
  );

  always_ff @(posedge even_clock) begin
    lower_bin <= bin_data;
    pair_word <= bin_word;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= bin_odd;
    end
  end

  // Take the pair with its odd bin
  // The pair registers load one cycle ahead of pair_valid, so their gate follows bin_odd.
  clock_gate odd_gate (
    .clk         (clk),
    .enable      (bin_odd),
    .test_enable (test_enable),
    .gated_clock (odd_clock)
  );

  always_ff @(posedge odd_clock) begin
    pair_lower <= lower_bin;
    pair_upper <= bin_data;
    pair_old <= bank_read_data[bin_parity][95:0];
    pair_parity <= bin_parity;
    pair_first <= bin_first;
    pair_last <= bin_position == 8'd255;
  end

  // Add
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= pair_valid;
    end
  end

  clock_gate sum_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (test_enable),
    .gated_clock (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    write_word <= pair_word;
    write_parity <= pair_parity;
    write_last <= pair_last;
    write_sum[23:0] <= add_bin(pair_old[23:0], pair_lower[15:0], pair_first);
    write_sum[47:24] <= add_bin(pair_old[47:24], pair_lower[31:16], pair_first);
    write_sum[71:48] <= add_bin(pair_old[71:48], pair_upper[15:0], pair_first);
    write_sum[95:72] <= add_bin(pair_old[95:72], pair_upper[31:16], pair_first);
  end

  assign accumulated[0] = write_valid && write_last && !write_parity && engine_step;
  assign accumulated[1] = write_valid && write_last && write_parity && engine_step;

  // Replica banks
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_enable[b] = (read_now && bin_parity == 1'(b)) || (write_valid && write_parity == 1'(b))
                       || (subtract_read && subtract_parity == 1'(b));
      bank_write[b] = write_valid && write_parity == 1'(b);
      if (write_valid && write_parity == 1'(b)) begin
        bank_address[b] = {1'b0, write_word};
      end else if (read_now && bin_parity == 1'(b)) begin
        bank_address[b] = {1'b0, bin_word};
      end else begin
        bank_address[b] = {1'b0, subtract_word};
      end
    end
  end

  sram_1rw_256x128 replica_bank_a (
    .clk         (clk),
    .test_enable (test_enable),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data ({32'd0, write_sum}),
    .read_data  (bank_read_data[0])
  );

  sram_1rw_256x128 replica_bank_b (
    .clk         (clk),
    .test_enable (test_enable),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data ({32'd0, write_sum}),
    .read_data  (bank_read_data[1])
  );

  // Subtract read data
  always_ff @(posedge clk) begin
    subtract_bank <= subtract_parity;
  end

  assign subtract_data = bank_read_data[subtract_bank][95:0];

  // Invariants
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(read_now && write_valid && bin_parity == write_parity));
      assert (!(subtract_read && read_now && subtract_parity == bin_parity));
      assert (!(subtract_read && write_valid && subtract_parity == write_parity));
    end
  end

  // Read data follows a read
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(bin_odd && !bin_first && !bin_parity) || $past(bank_enable[0] && !bank_write[0]));
      assert (!(bin_odd && !bin_first && bin_parity) || $past(bank_enable[1] && !bank_write[1]));
    end
  end

endmodule
