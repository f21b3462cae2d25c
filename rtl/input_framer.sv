// Received sample framer
module input_framer #(
  parameter int SKID_DEPTH = 16
) (
  input  logic        clk,
  input  logic        framer_clock,
  input  logic        test_enable,
  input  logic        reset_n,

  input  logic [31:0] rx_tdata,
  input  logic        rx_tvalid,
  output logic        rx_tready,

  output logic        framer_enable,
  output logic        window_ready,
  input  logic        window_granted,

  input  logic        read_window,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        read_done,
  output logic [31:0] read_data
);

  localparam int COUNT_WIDTH = $clog2(SKID_DEPTH + 1);
  localparam int POINTER_WIDTH = $clog2(SKID_DEPTH);

  logic                     valid_seen;
  logic                     ready_seen;
  logic [31:0]              sample;
  logic                     sample_taken;
  logic [31:0]              skid [SKID_DEPTH];
  logic [POINTER_WIDTH-1:0] skid_head;
  logic [POINTER_WIDTH-1:0] skid_tail;
  logic [COUNT_WIDTH-1:0]   skid_count;
  logic                     skid_room;
  logic                     skid_pop;
  logic [7:0]               write_address;
  logic [8:0]               free_slots;
  logic                     first_window_done;
  logic                     window_complete;
  logic [1:0]               windows_pending;
  logic                     ram_enable;
  logic [7:0]               ram_address;
  logic [31:0]              ram_read_data;
  logic                     read_issued;
  logic [31:0]              read_hold;
  logic                     sample_clock;
  logic                     skid_clock;
  logic [SKID_DEPTH-1:0]    slot_clock;
  logic                     hold_clock;

  // Input watch
  // The ready rises only after a valid has been seen, so the sample register
  // and everything behind it can stay gated while the port is quiet.
  assign sample_taken = valid_seen && ready_seen;
  assign skid_room = (COUNT_WIDTH + 2)'(skid_count) + (COUNT_WIDTH + 2)'(sample_taken) + (COUNT_WIDTH + 2)'(rx_tready)
                     < (COUNT_WIDTH + 2)'(SKID_DEPTH);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_seen <= 1'b0;
      ready_seen <= 1'b0;
      rx_tready <= 1'b0;
    end else begin
      valid_seen <= rx_tvalid;
      ready_seen <= rx_tready;
      rx_tready <= valid_seen && skid_room;
    end
  end

  // Capture sample
  clock_gate sample_gate (
    .clk         (framer_clock),
    .enable      (rx_tready),
    .test_enable (test_enable),
    .gated_clock (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    sample <= rx_tdata;
  end

  // Skid buffer
  assign skid_pop = skid_count != '0 && free_slots != 9'd0 && !read_window;

  // Write the tail slot
  // The slot gates hang below a gate that opens only for a taken sample, so they see few edges. Their
  // enables repeat the taken sample anyway, to stay low while the framer is idle.
  clock_gate skid_gate (
    .clk         (framer_clock),
    .enable      (sample_taken),
    .test_enable (test_enable),
    .gated_clock (skid_clock)
  );

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : skid_slot
    clock_gate gate (
      .clk         (skid_clock),
      .enable      (sample_taken && skid_tail == POINTER_WIDTH'(i)),
      .test_enable (test_enable),
      .gated_clock (slot_clock[i])
    );

    logic [31:0] word;

    always_ff @(posedge slot_clock[i]) begin
      word <= sample;
    end

    assign skid[i] = word;
  end

  always_ff @(posedge framer_clock) begin
    if (!reset_n) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
    end else begin
      if (sample_taken) begin
        skid_tail <= skid_tail + 1'b1;
      end
      if (skid_pop) begin
        skid_head <= skid_head + 1'b1;
      end
      skid_count <= skid_count + COUNT_WIDTH'(sample_taken) - COUNT_WIDTH'(skid_pop);
    end
  end

  // Track windows
  assign window_complete = skid_pop && write_address[6:0] == 7'd127 && (first_window_done || write_address[7]);
  assign window_ready = windows_pending != 2'd0;

  always_ff @(posedge framer_clock) begin
    if (!reset_n) begin
      write_address <= 8'd0;
      free_slots <= 9'd256;
      first_window_done <= 1'b0;
      windows_pending <= 2'd0;
    end else begin
      if (skid_pop) begin
        write_address <= write_address + 8'd1;
      end
      if (skid_pop && write_address == 8'd255) begin
        first_window_done <= 1'b1;
      end
      free_slots <= free_slots - 9'(skid_pop) + (read_done ? 9'd128 : 9'd0);
      windows_pending <= windows_pending + 2'(window_complete) - 2'(window_granted);
    end
  end

  // Overlap RAM
  assign ram_enable = read_enable || skid_pop;
  assign ram_address = read_enable ? read_address : write_address;

  sram_1rw_256x32 overlap_ram (
    .clk         (framer_clock),
    .test_enable (test_enable),
    .enable     (ram_enable),
    .write      (skid_pop),
    .address    (ram_address),
    .write_data (skid[skid_head]),
    .read_data  (ram_read_data)
  );

  // Hold read data
  // The engine may stop between a read and its use, so the data is kept here.
  always_ff @(posedge framer_clock) begin
    if (!reset_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_enable;
    end
  end

  clock_gate hold_gate (
    .clk         (framer_clock),
    .enable      (read_issued),
    .test_enable (test_enable),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    read_hold <= ram_read_data;
  end

  assign read_data = read_issued ? ram_read_data : read_hold;

  // Clock enable
  assign framer_enable = !reset_n || rx_tready || sample_taken || skid_count != '0 || read_window || read_issued
                         || window_ready;

  // Invariants
  always_ff @(posedge framer_clock) begin
    if (reset_n) begin
      assert (!(read_enable && skid_pop));
      assert (!(sample_taken && skid_count == COUNT_WIDTH'(SKID_DEPTH)));
      assert (!(window_granted && !window_ready));
    end
  end

  // Read data follows a read
  always_ff @(posedge framer_clock) begin
    if (reset_n) begin
      assert (!read_issued || $past(ram_enable && !skid_pop));
    end
  end

endmodule
