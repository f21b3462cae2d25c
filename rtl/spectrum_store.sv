// Received spectrum and cleaned sample store
module spectrum_store (
  input  logic            engine_clock,
  input  logic            store_clock,
  input  logic            test_enable,
  input  logic            reset_n,
  input  logic            engine_step,
  input  logic            engine_awake,
  input  logic            output_busy,
  output logic            store_enable,

  input  logic            fft_valid,
  input  logic [31:0]     fft_data,
  input  logic [7:0]      fft_position,
  input  logic [15:0]     fft_tag,

  input  logic            subtract_read,
  input  logic            subtract_parity,
  input  logic [6:0]      subtract_word,
  output logic [63:0]     subtract_data,

  input  logic            inv_grant,
  input  logic            inv_parity,
  output logic [1:0]      kept_busy,
  output logic [1:0][8:0] inv_progress,
  output logic [1:0]      spectrum_stored,

  input  logic            output_read,
  input  logic            output_parity,
  input  logic [6:0]      output_index,
  output logic            output_granted,
  output logic [31:0]     output_data,
  output logic            output_data_valid,
  input  logic [1:0]      kept_released
);

  localparam logic [1:0] PASS_RX = 2'd1;
  localparam logic [1:0] PASS_INV = 2'd3;

  logic [7:0]       bin;
  logic [7:0]       sample;
  logic             kept;
  logic [31:0]      lower_bin;

  logic             stage_write;
  logic             stage_parity;
  logic [7:0]       stage_address;
  logic [63:0]      stage_data;
  logic             stage_spectrum_last;
  logic             stage_inverse;
  logic [8:0]       stage_progress;

  logic [1:0]       engine_write;
  logic [1:0]       engine_read;
  logic [1:0]       output_select;
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  logic [1:0][63:0] bank_read_data;

  logic             engine_read_issued;
  logic             engine_read_bank;
  logic [63:0]      engine_hold;
  logic             output_bank;
  logic             bin_clock;
  logic             hold_clock;

  function automatic logic [7:0] reverse(logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = value[7 - i];
    end
    return result;
  endfunction

  // Stage FFT output
  // Bins k and k+128 of a received pass share word k. Of an inverse pass
  // only samples 64 to 191 are kept, one per word from word 128.
  assign bin = reverse(fft_position);
  assign sample = bin;
  assign kept = sample[7] != sample[6];

  clock_gate bin_gate (
    .clk         (engine_clock),
    .enable      (fft_valid && fft_tag[1:0] == PASS_RX && !fft_position[0]),
    .test_enable (test_enable),
    .gated_clock (bin_clock)
  );

  always_ff @(posedge bin_clock) begin
    lower_bin <= fft_data;
  end

  always_ff @(posedge engine_clock) begin
    if (!reset_n) begin
      stage_write <= 1'b0;
      stage_inverse <= 1'b0;
    end else begin
      stage_write <= fft_valid && ((fft_tag[1:0] == PASS_RX && fft_position[0]) || (fft_tag[1:0] == PASS_INV && kept));
      stage_inverse <= fft_valid && fft_tag[1:0] == PASS_INV;
    end
  end

  always_ff @(posedge engine_clock) begin
    stage_parity <= fft_tag[2];
    stage_spectrum_last <= fft_tag[1:0] == PASS_RX && fft_position == 8'd255;
    stage_progress <= 9'(fft_position) + 9'd1;
    if (fft_tag[1:0] == PASS_RX) begin
      stage_address <= {1'b0, bin[6:0]};
      stage_data <= {fft_data, lower_bin};
    end else begin
      stage_address <= sample + 8'd64;
      stage_data <= {32'd0, fft_data[15:0], fft_data[31:16]};
    end
  end

  assign spectrum_stored[0] = stage_write && stage_spectrum_last && !stage_parity && engine_step;
  assign spectrum_stored[1] = stage_write && stage_spectrum_last && stage_parity && engine_step;

  // Inverse progress and kept halves
  always_ff @(posedge store_clock) begin
    for (int p = 0; p < 2; p++) begin
      if (!reset_n) begin
        kept_busy[p] <= 1'b0;
        inv_progress[p] <= 9'd0;
      end else if (inv_grant && inv_parity == 1'(p)) begin
        kept_busy[p] <= 1'b1;
        inv_progress[p] <= 9'd0;
      end else begin
        if (kept_released[p]) begin
          kept_busy[p] <= 1'b0;
        end
        if (stage_inverse && stage_parity == 1'(p) && engine_step) begin
          inv_progress[p] <= stage_progress;
        end
      end
    end
  end

  // Bank arbitration
  // The engine has the port whenever it needs it. Output reads take the
  // other cycles, and also wait while a stalled engine holds an access.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      engine_write[b] = stage_write && stage_parity == 1'(b);
      engine_read[b] = subtract_read && subtract_parity == 1'(b);
      output_select[b] = output_read && output_parity == 1'(b) && !engine_write[b] && !engine_read[b];
      bank_enable[b] = ((engine_write[b] || engine_read[b]) && engine_step) || output_select[b];
      bank_write[b] = engine_write[b];
      if (engine_write[b]) begin
        bank_address[b] = stage_address;
      end else if (engine_read[b]) begin
        bank_address[b] = {1'b0, subtract_word};
      end else begin
        bank_address[b] = {1'b1, output_index};
      end
    end
  end

  assign output_granted = output_select != 2'b00;

  sram_1rw_256x64 received_bank_a (
    .clk         (store_clock),
    .test_enable (test_enable),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (stage_data),
    .read_data  (bank_read_data[0])
  );

  sram_1rw_256x64 received_bank_b (
    .clk         (store_clock),
    .test_enable (test_enable),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (stage_data),
    .read_data  (bank_read_data[1])
  );

  // Hold engine read data
  always_ff @(posedge store_clock) begin
    if (!reset_n) begin
      engine_read_issued <= 1'b0;
      output_data_valid <= 1'b0;
    end else begin
      engine_read_issued <= engine_read != 2'b00 && engine_step;
      output_data_valid <= output_granted;
    end
  end

  always_ff @(posedge store_clock) begin
    engine_read_bank <= subtract_parity;
    output_bank <= output_parity;
  end

  clock_gate hold_gate (
    .clk         (store_clock),
    .enable      (engine_read_issued),
    .test_enable (test_enable),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    engine_hold <= bank_read_data[engine_read_bank];
  end

  assign subtract_data = engine_read_issued ? bank_read_data[engine_read_bank] : engine_hold;
  assign output_data = bank_read_data[output_bank][31:0];

  // Clock enable
  assign store_enable = !reset_n || engine_awake || output_busy || engine_read_issued || output_data_valid;

  // Invariants
  always_ff @(posedge store_clock) begin
    if (reset_n) begin
      assert (!(engine_write[0] && engine_read[0]));
      assert (!(engine_write[1] && engine_read[1]));
    end
  end

  // Read data follows a read
  always_ff @(posedge store_clock) begin
    if (reset_n) begin
      assert (!((engine_read_issued && !engine_read_bank) || (output_data_valid && !output_bank))
              || $past(bank_enable[0] && !bank_write[0]));
      assert (!((engine_read_issued && engine_read_bank) || (output_data_valid && output_bank))
              || $past(bank_enable[1] && !bank_write[1]));
    end
  end

endmodule
