// Cleaned sample stream
module output_stream #(
  parameter int FIFO_DEPTH = 4
) (
  input  logic            clk,
  input  logic            test_enable,
  input  logic            reset_n,

  input  logic [1:0]      kept_busy,
  input  logic [1:0][8:0] inv_progress,
  output logic [1:0]      kept_released,

  output logic            read_request,
  output logic            read_parity,
  output logic [6:0]      read_index,
  input  logic            read_granted,
  input  logic [31:0]     read_data,
  input  logic            read_data_valid,

  output logic [31:0]     out_tdata,
  output logic            out_tlast,
  output logic            out_tvalid,
  input  logic            out_tready,

  output logic            block_event,
  output logic            output_busy
);

  localparam int POINTER_WIDTH = $clog2(FIFO_DEPTH);
  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH + 1);

  logic [7:0]               sample;
  logic [7:0]               position;
  logic                     sample_stored;
  logic                     read_last;
  logic                     fifo_room;
  logic [32:0]              fifo [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0]    slot_clock;
  logic [POINTER_WIDTH-1:0] fifo_head;
  logic [POINTER_WIDTH-1:0] fifo_tail;
  logic [COUNT_WIDTH-1:0]   fifo_count;
  logic                     fifo_pop;
  logic                     output_load;
  logic                     staged_valid;
  logic [32:0]              staged;

  // Next kept sample
  // Sample n is written when the inverse pass reaches position bitrev8(n).
  // The request is registered and idles for a cycle after each grant, which
  // still reads a block four times faster than blocks arrive.
  assign sample = {1'b0, read_index} + 8'd64;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      position[i] = sample[7 - i];
    end
  end

  assign sample_stored = kept_busy[read_parity] && 9'(position) < inv_progress[read_parity];
  assign fifo_room = (COUNT_WIDTH + 1)'(fifo_count) + (COUNT_WIDTH + 1)'(read_data_valid) + 1'b1
                     < (COUNT_WIDTH + 1)'(FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_request <= 1'b0;
    end else begin
      read_request <= !read_granted && sample_stored && fifo_room;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_parity <= 1'b0;
      read_index <= 7'd0;
    end else if (read_granted) begin
      read_index <= read_index + 7'd1;
      if (read_index == 7'd127) begin
        read_parity <= !read_parity;
      end
    end
  end

  assign kept_released[0] = read_granted && read_index == 7'd127 && !read_parity;
  assign kept_released[1] = read_granted && read_index == 7'd127 && read_parity;

  always_ff @(posedge clk) begin
    if (read_granted) begin
      read_last <= read_index == 7'd127;
    end
  end

  // Sample queue
  // The next sample waits in its own register, which refills only when
  // empty, so the ready from the port steers the output register alone.
  assign output_load = !out_tvalid || out_tready;
  assign fifo_pop = !staged_valid && fifo_count != '0;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : fifo_slot
    clock_gate gate (
      .clk         (clk),
      .enable      (read_data_valid && fifo_tail == POINTER_WIDTH'(i)),
      .test_enable (test_enable),
      .gated_clock (slot_clock[i])
    );

    logic [32:0] word;

    always_ff @(posedge slot_clock[i]) begin
      word <= {read_last, read_data};
    end

    assign fifo[i] = word;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (read_data_valid) begin
        fifo_tail <= fifo_tail + 1'b1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 1'b1;
      end
      fifo_count <= fifo_count + COUNT_WIDTH'(read_data_valid) - COUNT_WIDTH'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staged_valid <= 1'b0;
    end else if (fifo_pop) begin
      staged_valid <= 1'b1;
    end else if (output_load) begin
      staged_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      staged <= fifo[fifo_head];
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_tvalid <= 1'b0;
      out_tlast <= 1'b0;
      out_tdata <= 32'd0;
    end else if (output_load) begin
      out_tvalid <= staged_valid;
      if (staged_valid) begin
        out_tdata <= staged[31:0];
        out_tlast <= staged[32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_event <= 1'b0;
    end else begin
      block_event <= out_tvalid && out_tready && out_tlast;
    end
  end

  assign output_busy = kept_busy != 2'b00 || fifo_count != '0 || staged_valid || out_tvalid || read_data_valid
                       || block_event;

  // Invariants
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(read_data_valid && fifo_count == COUNT_WIDTH'(FIFO_DEPTH)));
      assert (!(read_granted && !read_request));
    end
  end

endmodule
