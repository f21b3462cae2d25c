// Inverse pass input
module spectrum_subtractor (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         reset_n,

  input  logic         start,
  input  logic         start_parity,
  input  logic         start_has_replicas,

  output logic         received_read,
  output logic         received_parity,
  output logic [6:0]   received_word,
  input  logic [63:0]  received_data,

  output logic         replica_read,
  output logic         replica_parity,
  output logic [6:0]   replica_word,
  input  logic [95:0]  replica_data,

  output logic [31:0]  feed_data
);

  logic        reading;
  logic [7:0]  bin;
  logic        parity;
  logic        has_replicas;
  logic        fetched;
  logic        fetched_upper;
  logic        fetched_replicas;
  logic        operands_valid;
  logic [15:0] received_i;
  logic [15:0] received_q;
  logic [23:0] replica_i;
  logic [23:0] replica_q;
  logic [15:0] difference_i;
  logic [15:0] difference_q;
  logic        operand_clock;

  function automatic logic [15:0] saturate_difference(logic [15:0] minuend, logic [23:0] subtrahend);
    logic signed [24:0] wide;
    wide = 25'($signed(minuend)) - 25'($signed(subtrahend));
    if (wide > 25'sd32767) begin
      return 16'h7fff;
    end
    if (wide < -25'sd32768) begin
      return 16'h8000;
    end
    return wide[15:0];
  endfunction

  // Walk bins in natural order
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading <= 1'b0;
      bin <= 8'd0;
    end else if (start) begin
      reading <= 1'b1;
      bin <= 8'd0;
      parity <= start_parity;
      has_replicas <= start_has_replicas;
    end else if (reading) begin
      bin <= bin + 8'd1;
      if (bin == 8'd255) begin
        reading <= 1'b0;
      end
    end
  end

  assign received_read = reading;
  assign received_parity = parity;
  assign received_word = bin[6:0];
  assign replica_read = reading && has_replicas;
  assign replica_parity = parity;
  assign replica_word = bin[6:0];

  // Select the bin from each word
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetched <= 1'b0;
      operands_valid <= 1'b0;
    end else begin
      fetched <= reading;
      operands_valid <= fetched;
    end
  end

  always_ff @(posedge clk) begin
    fetched_upper <= bin[7];
    fetched_replicas <= has_replicas;
  end

  clock_gate operand_gate (
    .clk         (clk),
    .enable      (fetched),
    .test_enable (test_enable),
    .gated_clock (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    received_i <= fetched_upper ? received_data[47:32] : received_data[15:0];
    received_q <= fetched_upper ? received_data[63:48] : received_data[31:16];
    if (fetched_replicas) begin
      replica_i <= fetched_upper ? replica_data[71:48] : replica_data[23:0];
      replica_q <= fetched_upper ? replica_data[95:72] : replica_data[47:24];
    end else begin
      replica_i <= 24'd0;
      replica_q <= 24'd0;
    end
  end

  // Subtract and swap
  assign difference_i = saturate_difference(received_i, replica_i);
  assign difference_q = saturate_difference(received_q, replica_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      feed_data <= 32'd0;
    end else if (operands_valid) begin
      feed_data <= {difference_i, difference_q};
    end else begin
      feed_data <= 32'd0;
    end
  end

  // Operands follow their reads
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!fetched || $past(received_read));
      assert (!(fetched && fetched_replicas) || $past(replica_read));
    end
  end

endmodule
