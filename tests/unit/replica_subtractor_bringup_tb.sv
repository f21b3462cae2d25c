// Top-level bring-up testbench

module replica_subtractor_bringup_tb;

  localparam int ENTRIES = 14;
  localparam int CORE_PERIOD = 904;
  localparam int CONFIG_PERIOD = 10000;
  localparam int TOLERANCE = 16;
  localparam int MAX_SAMPLES = 8192;
  localparam int MAX_BLOCKS = 64;
  localparam int MODE_IDENTITY = 0;
  localparam int MODE_CANCEL = 1;
  localparam int MODE_UNCHECKED = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [31:0] rx_tdata;
  logic        rx_tvalid;
  logic        rx_tready;
  logic [31:0] rep_tdata;
  logic [3:0]  rep_tuser;
  logic        rep_tlast;
  logic        rep_tvalid;
  logic        rep_tready;
  logic [95:0] desc_data;
  logic        desc_valid;
  logic        desc_ready;
  logic [31:0] out_tdata;
  logic        out_tlast;
  logic        out_tvalid;
  logic        out_tready;
  logic        cfg_req;
  logic        cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0]  scan_out;

  replica_subtractor #(
    .REPLICA_ENTRIES (ENTRIES)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .rx_tdata   (rx_tdata),
    .rx_tvalid  (rx_tvalid),
    .rx_tready  (rx_tready),
    .rep_tdata  (rep_tdata),
    .rep_tuser  (rep_tuser),
    .rep_tlast  (rep_tlast),
    .rep_tvalid (rep_tvalid),
    .rep_tready (rep_tready),
    .desc_data  (desc_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .out_tdata  (out_tdata),
    .out_tlast  (out_tlast),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  always #(CORE_PERIOD / 2) clk = !clk;
  always #(CONFIG_PERIOD / 2) cfg_clk = !cfg_clk;

  longint cycle = 0;
  int     errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Stimulus state
  logic [31:0] received [MAX_SAMPLES];
  int          rx_sent;
  int          rx_limit;
  int          rx_gap;
  int          rx_wait;
  logic [36:0] replica_beats [$];
  int          replica_block [$];
  logic        replica_marks_block [$];
  int          replica_gap [$];
  int          replica_wait;
  logic        ready_random;
  longint      last_replica_cycle [MAX_BLOCKS];
  longint      first_out_cycle [MAX_BLOCKS];
  longint      last_out_cycle [MAX_BLOCKS];
  int          block_mode [MAX_BLOCKS];
  int          out_block;
  int          out_sample;
  int          worst_error [MAX_BLOCKS];

  function automatic int signed_i(logic [31:0] word);
    return int'($signed(word[15:0]));
  endfunction

  function automatic int signed_q(logic [31:0] word);
    return int'($signed(word[31:16]));
  endfunction

  function automatic int absolute(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int round_to_int(real value);
    if (value >= 0.0) begin
      return int'($floor(value + 0.5));
    end
    return -int'($floor(-value + 0.5));
  endfunction

  // Received samples
  always @(posedge clk) begin
    if (!rst_n) begin
      rx_tvalid <= 1'b0;
      rx_wait <= 0;
      rx_sent <= 0;
    end else if (rx_tvalid && rx_tready) begin
      rx_sent <= rx_sent + 1;
      if (rx_gap == 0 && rx_sent + 1 < rx_limit) begin
        rx_tdata <= received[rx_sent + 1];
      end else begin
        rx_tvalid <= 1'b0;
        rx_wait <= rx_gap;
      end
    end else if (!rx_tvalid) begin
      if (rx_wait > 0) begin
        rx_wait <= rx_wait - 1;
      end else if (rx_sent < rx_limit) begin
        rx_tvalid <= 1'b1;
        rx_tdata <= received[rx_sent];
      end
    end
  end

  // Replica segments
  always @(posedge clk) begin
    if (!rst_n) begin
      rep_tvalid <= 1'b0;
      replica_wait = 0;
    end else begin
      if (rep_tvalid && rep_tready) begin
        if (replica_marks_block[0]) begin
          last_replica_cycle[replica_block[0]] = cycle;
        end
        void'(replica_beats.pop_front());
        void'(replica_block.pop_front());
        void'(replica_marks_block.pop_front());
        void'(replica_gap.pop_front());
        replica_wait = 0;
      end
      if (replica_beats.size() != 0 && replica_wait < replica_gap[0]) begin
        replica_wait++;
        rep_tvalid <= 1'b0;
      end else if (replica_beats.size() != 0) begin
        rep_tvalid <= 1'b1;
        rep_tdata <= replica_beats[0][31:0];
        rep_tuser <= replica_beats[0][35:32];
        rep_tlast <= replica_beats[0][36];
      end else begin
        rep_tvalid <= 1'b0;
      end
    end
  end

  // Cleaned samples
  always @(posedge clk) begin
    int expected_i;
    int expected_q;
    int error;
    if (!rst_n) begin
      out_block = 0;
      out_sample = 0;
    end else if (out_tvalid && out_tready) begin
      if (out_sample == 0) begin
        first_out_cycle[out_block] = cycle;
      end
      if (block_mode[out_block] != MODE_IDENTITY) begin
        expected_i = 0;
        expected_q = 0;
      end else begin
        expected_i = signed_i(received[128 * out_block + 64 + out_sample]);
        expected_q = signed_q(received[128 * out_block + 64 + out_sample]);
      end
      error = absolute(signed_i(out_tdata) - expected_i);
      if (absolute(signed_q(out_tdata) - expected_q) > error) begin
        error = absolute(signed_q(out_tdata) - expected_q);
      end
      if (block_mode[out_block] != MODE_UNCHECKED && error > worst_error[out_block]) begin
        worst_error[out_block] = error;
      end
      if (out_tlast != (out_sample == 127)) begin
        $display("ERROR: block %0d sample %0d: tlast %0b", out_block, out_sample, out_tlast);
        errors++;
      end
      if (out_sample == 127) begin
        last_out_cycle[out_block] = cycle;
        $display("[%0d] block %0d out, worst error %0d%s", cycle, out_block, worst_error[out_block],
                 block_mode[out_block] == MODE_CANCEL ? " (replica removed)"
                 : block_mode[out_block] == MODE_UNCHECKED ? " (not checked)" : "");
        if (worst_error[out_block] > TOLERANCE) begin
          $display("ERROR: block %0d error %0d over %0d", out_block, worst_error[out_block], TOLERANCE);
          errors++;
        end
        out_block++;
        out_sample = 0;
      end else begin
        out_sample++;
      end
    end
  end

  // Output backpressure
  always @(posedge clk) begin
    out_tready <= ready_random ? 1'($urandom_range(1)) : 1'b1;
  end

  // Register access
  // Tasks drive and sample on the falling edge to stay clear of the
  // registers that change on the rising one.
  task automatic config_write(input logic [15:0] address, input logic [31:0] data);
    @(negedge cfg_clk);
    cfg_we = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    while (!cfg_ack) @(negedge cfg_clk);
    cfg_req = 1'b0;
    while (cfg_ack) @(negedge cfg_clk);
  endtask

  task automatic config_read(input logic [15:0] address, output logic [31:0] data);
    @(negedge cfg_clk);
    cfg_we = 1'b0;
    cfg_addr = address;
    cfg_req = 1'b1;
    while (!cfg_ack) @(negedge cfg_clk);
    data = cfg_rdata;
    cfg_req = 1'b0;
    while (cfg_ack) @(negedge cfg_clk);
  endtask

  task automatic load_tables();
    logic [15:0] cosine;
    logic [15:0] sine;
    for (int i = 0; i < 256; i++) begin
      cosine = 16'(round_to_int(32767.0 * $cos(2.0 * 3.14159265358979 * i / 1024.0)));
      sine = 16'(round_to_int(32767.0 * $sin(2.0 * 3.14159265358979 * i / 1024.0)));
      config_write(16'h0100 + 16'(i), {sine, cosine});
      config_write(16'h0200 + 16'(i), {sine, cosine});
    end
  endtask

  // Descriptors
  task automatic send_descriptor(input int entry, input int first, input int last, input int gain_i);
    @(negedge clk);
    desc_data = {8'd0, 12'd0, 12'(gain_i), 18'd0, 18'd0, 12'(last), 12'(first), 4'(entry)};
    desc_valid = 1'b1;
    while (!desc_ready) @(negedge clk);
    @(negedge clk);
    desc_valid = 1'b0;
  endtask

  // Queue one segment
  task automatic queue_segment(input int entry, input int block, input logic from_received, input logic marks_block,
                               input int length = 256, input int pause_beat = -1, input int pause = 0);
    for (int n = 0; n < length; n++) begin
      logic [31:0] word;
      word = from_received ? received[128 * block + n] : 32'd0;
      replica_beats.push_back({n == length - 1, 4'(entry), word});
      replica_block.push_back(block);
      replica_marks_block.push_back(marks_block && n == length - 1);
      replica_gap.push_back(n == pause_beat ? pause : 0);
    end
  endtask

  task automatic reset_core();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      worst_error[b] = 0;
      block_mode[b] = MODE_IDENTITY;
      last_replica_cycle[b] = 0;
      first_out_cycle[b] = 0;
    end
  endtask

  task automatic wait_blocks(input int count, input int limit);
    longint start;
    start = cycle;
    while (out_block < count && cycle - start < longint'(limit)) begin
      @(posedge clk);
    end
    if (out_block < count) begin
      $display("ERROR: only %0d of %0d blocks out after %0d cycles", out_block, count, limit);
      errors++;
    end
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    config_read(address, value);
    $display("[%0d] %s = %0d", cycle, name, value);
    if (value !== expected) begin
      $display("ERROR: %s read %h, expected %h", name, value, expected);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] value;
    real interval;
    int latency;

    rx_tvalid = 1'b0;
    rep_tvalid = 1'b0;
    desc_valid = 1'b0;
    out_tready = 1'b1;
    ready_random = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 16'd0;
    cfg_wdata = 32'd0;
    rx_limit = 0;
    rx_gap = 0;
    for (int s = 0; s < MAX_SAMPLES; s++) begin
      received[s] = {16'($urandom_range(4094) - 2047), 16'($urandom_range(4094) - 2047)};
    end

    // Reset both domains
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    reset_core();
    if ($isunknown({rx_tready, rep_tready, desc_ready, out_tvalid, cfg_ack})) begin
      $display("ERROR: control output unknown after reset");
      errors++;
    end
    check_register(16'h0000, {16'h5253, 8'h01, 8'(ENTRIES)}, "ID");
    check_register(16'h0001, 32'd9216, "BLOCK_TIMEOUT");
    $display("[%0d] loading tables", cycle);
    load_tables();

    // Sparse traffic: one replica over blocks 2 and 3
    $display("[%0d] phase 1: nominal rate, replica on blocks 2 and 3", cycle);
    send_descriptor(0, 2, 3, 1024);
    block_mode[2] = MODE_CANCEL;
    block_mode[3] = MODE_CANCEL;
    queue_segment(0, 2, 1'b1, 1'b1);
    queue_segment(0, 3, 1'b1, 1'b1);
    rx_gap = 35;
    rx_limit = 128 * 7 + 128;
    wait_blocks(6, 7 * 4608 + 20000);
    for (int b = 2; b < 4; b++) begin
      latency = int'(first_out_cycle[b] - last_replica_cycle[b]);
      $display("FIGURE latency_cycles_block%0d %0d", b, latency);
      if (latency > 900) begin
        $display("ERROR: latency %0d over 900", latency);
        errors++;
      end
    end
    check_register(16'h0016, 32'd6, "BLOCKS_OUT");
    check_register(16'h0010, 32'd0, "SEG_UNKNOWN");
    check_register(16'h0012, 32'd0, "RETIRED");

    // Full load: every entry on every block
    $display("[%0d] phase 2: core reset, %0d entries at full rate", cycle, ENTRIES);
    rx_limit = 0;
    repeat (100) @(posedge clk);
    reset_core();
    for (int e = 0; e < ENTRIES; e++) begin
      send_descriptor(e, 0, 15, 1024);
    end
    for (int b = 0; b < 16; b++) begin
      block_mode[b] = MODE_CANCEL;
      for (int e = 0; e < ENTRIES; e++) begin
        queue_segment(e, b, e == (b % ENTRIES), e == ENTRIES - 1);
      end
    end
    rx_gap = 0;
    rx_limit = 128 * 16 + 128;
    wait_blocks(16, 16 * 4608 + 20000);
    interval = real'(last_out_cycle[11] - last_out_cycle[3]) / 8.0;
    $display("FIGURE block_interval_cycles %0.1f", interval);
    if (interval > 4608.0) begin
      $display("ERROR: block interval %0.1f over 4608", interval);
      errors++;
    end
    check_register(16'h0016, 32'd16, "BLOCKS_OUT");
    check_register(16'h0011, 32'd0, "SEG_LATE");
    check_register(16'h0013, 32'd0, "SEG_LENGTH");
    check_register(16'h0003, {16'd0, 4'd0, 12'd16}, "STATUS");

    // Faults and backpressure
    $display("[%0d] phase 3: pauses, unknown entry, output backpressure", cycle);
    rx_limit = 0;
    repeat (100) @(posedge clk);
    reset_core();
    ready_random = 1'b1;
    send_descriptor(0, 1, 3, 1024);
    queue_segment(5, 0, 1'b0, 1'b0, 10);
    queue_segment(0, 1, 1'b1, 1'b1, 256, 100, 20);
    queue_segment(0, 2, 1'b1, 1'b1, 256, 50, 200);
    queue_segment(0, 3, 1'b1, 1'b1);
    block_mode[1] = MODE_CANCEL;
    block_mode[2] = MODE_UNCHECKED;
    rx_limit = 128 * 6 + 128;
    wait_blocks(6, 6 * 4608 + 40000);
    ready_random = 1'b0;
    check_register(16'h0016, 32'd6, "BLOCKS_OUT");
    check_register(16'h0010, 32'd2, "SEG_UNKNOWN");
    check_register(16'h0014, 32'd1, "PAUSES");
    check_register(16'h0012, 32'd1, "RETIRED");
    check_register(16'h0013, 32'd0, "SEG_LENGTH");
    config_write(16'h0014, 32'd0);
    check_register(16'h0014, 32'd0, "PAUSES after clear");
    check_register(16'h0003, {16'd0, 4'd0, 12'd6}, "STATUS");

    if (errors == 0) begin
      $display("replica_subtractor_bringup_tb: PASS");
    end else begin
      $fatal(1, "replica_subtractor_bringup_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd400000000);
    $fatal(1, "replica_subtractor_bringup_tb: timeout");
  end

endmodule
