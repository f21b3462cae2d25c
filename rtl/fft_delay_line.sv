// FFT feedback delay
module fft_delay_line #(
  parameter int DELAY = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] in_data,
  output logic [31:0] out_data
);

  generate
    if (DELAY >= 32) begin : macro_delay
      localparam int ADDRESS_WIDTH = (DELAY == 128) ? 7 : ((DELAY == 64) ? 6 : 5);

      logic [31:0]              write_register;
      logic [31:0]              read_data;
      logic [ADDRESS_WIDTH-1:0] write_address;
      logic [ADDRESS_WIDTH-1:0] read_address;

      // Step both pointers
      // The read pointer leads the write pointer by three words, because the write register,
      // the macro read and the read register make up the remaining three cycles of the delay.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          write_address <= '0;
          read_address <= ADDRESS_WIDTH'(3);
        end else begin
          write_address <= write_address + 1'b1;
          read_address <= read_address + 1'b1;
        end
      end

      // Register both sides of the macro
      always_ff @(posedge clk) begin
        write_register <= in_data;
        out_data <= read_data;
      end

      if (DELAY == 128) begin : depth_128
        sram_rf_128x64 memory (
          .clk           (clk),
          .write_enable  (1'b1),
          .write_address (write_address),
          .write_data    (write_register),
          .read_enable   (1'b1),
          .read_address  (read_address),
          .read_data     (read_data)
        );
      end else if (DELAY == 64) begin : depth_64
        sram_rf_64x64 memory (
          .clk           (clk),
          .write_enable  (1'b1),
          .write_address (write_address),
          .write_data    (write_register),
          .read_enable   (1'b1),
          .read_address  (read_address),
          .read_data     (read_data)
        );
      end else begin : depth_32
        sram_rf_32x46 memory (
          .clk           (clk),
          .write_enable  (1'b1),
          .write_address (write_address),
          .write_data    (write_register),
          .read_enable   (1'b1),
          .read_address  (read_address),
          .read_data     (read_data)
        );
      end
    end else begin : flop_delay
      logic [31:0] taps [DELAY];

      // Shift one word a cycle
      always_ff @(posedge clk) begin
        taps[0] <= in_data;
        for (int i = 1; i < DELAY; i++)
          taps[i] <= taps[i-1];
      end

      assign out_data = taps[DELAY-1];
    end
  endgenerate

endmodule
