// Quarter-wave phasor lookup
module phasor_table (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,
  input  logic        read_valid,
  input  logic [9:0]  read_index,
  output logic [15:0] phasor_re,
  output logic [15:0] phasor_im,
  input  logic        table_write_request,
  input  logic [7:0]  table_write_address,
  input  logic [31:0] table_write_data,
  output logic        table_write_done
);

  logic        write_now;
  logic [31:0] read_data;
  logic [1:0]  quadrant_read;
  logic [1:0]  quadrant_word;
  logic [15:0] cosine;
  logic [15:0] sine;

  // Negate with saturation
  function automatic logic [15:0] negate(input logic [15:0] value);
    if (value == 16'h8000)
      return 16'h7fff;
    else
      return -value;
  endfunction

  // Write only in a cycle without a read
  // The done pulse blocks a second write while the requester still holds its request.
  assign write_now = table_write_request & ~read_valid & ~table_write_done;

  always_ff @(posedge clk) begin
    if (!rst_n)
      table_write_done <= 1'b0;
    else
      table_write_done <= write_now;
  end

  sram_1rw_256x32 memory (
    .clk         (clk),
    .test_enable (test_enable),
    .enable     (read_valid | write_now),
    .write      (write_now),
    .address    (write_now ? table_write_address : read_index[7:0]),
    .write_data (table_write_data),
    .read_data  (read_data)
  );

  // Capture the word the cycle after the read
  always_ff @(posedge clk) begin
    quadrant_read <= read_index[9:8];
    quadrant_word <= quadrant_read;
    cosine <= read_data[15:0];
    sine <= read_data[31:16];
  end

  // Map the quadrant
  always_ff @(posedge clk) begin
    case (quadrant_word)
      2'd0: begin
        phasor_re <= cosine;
        phasor_im <= sine;
      end
      2'd1: begin
        phasor_re <= negate(sine);
        phasor_im <= cosine;
      end
      2'd2: begin
        phasor_re <= negate(cosine);
        phasor_im <= negate(sine);
      end
      default: begin
        phasor_re <= sine;
        phasor_im <= negate(cosine);
      end
    endcase
  end

endmodule
