--- a/tb/replica_subtractor_tb.sv
+++ b/tb/replica_subtractor_tb.sv
@@ -16,11 +16,15 @@
   localparam int INTAKE_SEGMENTS = 4;
   localparam int WAIT_LIMIT = 200000;
   localparam int CFG_WAIT_LIMIT = 4000;
-  localparam int DEFAULT_BLOCK_TIMEOUT = 9216;
-  localparam int DEFAULT_PAUSE_LIMIT = 64;
+  localparam int DEFAULT_BLOCK_TIMEOUT = RESET_BLOCK_TIMEOUT;
+  localparam int DEFAULT_PAUSE_LIMIT = RESET_PAUSE_LIMIT;
   localparam int ACROSS_TIMEOUT = 1000;
   localparam int ACROSS_GAP = 400;
   localparam int PAUSE_END_LAG = 7;
+  localparam int LATE_SEGMENT_DELAY = 9728;
+  localparam int SHORT_PAUSE = 68;
+  localparam int WRITTEN_BLOCK_TIMEOUT = 16'h2C00;
+  localparam int WRITTEN_PAUSE_LIMIT = 16'h0050;
   localparam real PI = 3.14159265358979323846;
 
   typedef struct {
@@ -163,6 +167,7 @@
   int rx_next;
   int rx_allowed;
   int rx_mode;
+  int sample_interval;
   int rx_gap_percent;
   longint rx_last_offer;
   bit rx_taken;
@@ -291,6 +296,11 @@
       rx_source.push_back(random.word(amplitude));
   endfunction
 
+  function automatic void queue_rx_windows(int windows);
+    if (rx_source.size() < samples_for(windows))
+      queue_rx_random(samples_for(windows) - rx_source.size(), 2047);
+  endfunction
+
   function automatic int queue_desc(descriptor_t desc, int on_time_for, int after_rep_block, int after_rep_job);
     desc_job_t job;
     job.id = desc_next_id;
@@ -431,7 +441,7 @@
 
   function automatic bit rx_rate_ready();
     case (rx_mode)
-      RATE_NOMINAL: return cycle >= rx_last_offer + NOMINAL_INTERVAL;
+      RATE_NOMINAL: return cycle >= rx_last_offer + sample_interval;
       RATE_RANDOM: return random.range(0, 99) >= rx_gap_percent;
       default: return 1'b1;
     endcase
@@ -1078,7 +1088,10 @@
     tables_ready = 1'b1;
 
     // Start the packet two windows ahead
+    // Samples are queued for each phase as it starts, because table loading is timed on cfg_clk and the
+    // windows that pass during it depend on the core period.
     first = window_done.size() + 2;
+    queue_rx_windows(first + 2);
     rx_allowed = samples_for(first + 2);
     id = queue_desc(random.descriptor(0, first, first + 1), first, -1, -1);
     void'(queue_segment(0, POINTS, id));
@@ -1092,6 +1105,7 @@
     // A burst at full rate follows the last sample of a window, so the skid buffer fills while the RX
     // pass reads that window. The port monitors judge the samples taken when rx_tready falls.
     window = window_done.size();
+    queue_rx_windows(window + 2);
     rx_allowed = 128 * window + 255;
     id = queue_desc(random.descriptor(1, window, window + 1), window, -1, -1);
     job = queue_segment(1, POINTS, id);
@@ -2318,6 +2332,160 @@
     end
   endtask
 
+  // Run on the reset values of BLOCK_TIMEOUT and PAUSE_LIMIT, which no write changes
+  // Windows complete with the FFT idle, so the RX pass is granted five cycles after the last sample of the
+  // window and the REP pass four cycles after the first beat of a segment of another entry.
+  task automatic test_reset_values();
+    int window;
+    int id;
+    int late_job;
+    int edge_job;
+    int paused_job;
+    longint rx_granted;
+    longint target;
+    rx_mode = RATE_NOMINAL;
+
+    // Read each register in the first core cycle after a core reset
+    $display("[%0.1f ns] core reset with a read of BLOCK_TIMEOUT waiting", $realtime);
+    reset_cycles_left = 20;
+    wait (in_core_reset);
+    fork
+      cfg_expect(16'h0001, 32'(DEFAULT_BLOCK_TIMEOUT), "BLOCK_TIMEOUT in the first core cycle after a core reset");
+    join_none
+    wait (!in_core_reset);
+    wait (cfg_finished == cfg_issued);
+    $display("[%0.1f ns] core reset with a read of PAUSE_LIMIT waiting", $realtime);
+    reset_cycles_left = 20;
+    wait (in_core_reset);
+    fork
+      cfg_expect(16'h0002, 32'(DEFAULT_PAUSE_LIMIT), "PAUSE_LIMIT in the first core cycle after a core reset");
+    join_none
+    wait (!in_core_reset);
+    wait (cfg_finished == cfg_issued);
+
+    // Queue a late segment, a segment at the timeout and a paused segment, one block each
+    // A core reset keeps the tables, so a run that has loaded them goes on without loading them again.
+    queue_rx_random(samples_for(2), 2047);
+    if (!tables_ready) begin
+      queue_rx_random(samples_for(14), 2047);
+      load_tables();
+      tables_ready = 1'b1;
+    end
+    window = window_done.size() + 1;
+    queue_rx_windows(window + 4);
+    id = queue_desc(random.descriptor(2, window, window), window, -1, -1);
+    late_job = queue_segment(2, POINTS, id);
+    id = queue_desc(random.descriptor(5, window + 1, window + 1), window + 1, -1, -1);
+    edge_job = queue_segment(5, POINTS, id);
+    id = queue_desc(random.descriptor(4, window + 2, window + 2), window + 2, -1, -1);
+    paused_job = queue_segment(4, POINTS, id);
+    rep_jobs[paused_job].pause_after = 100;
+    rep_jobs[paused_job].pause_cycles = SHORT_PAUSE;
+    rep_jobs[paused_job].pause_ends = 0;
+    rep_limit = late_job;
+    while (window_done.size() <= window)
+      @(posedge clk);
+    rx_granted = window_done[window] + 4;
+    $display("[%0.1f ns] block %0d open, its segment of entry 2 due %0d cycles after its RX grant", $realtime,
+             window, LATE_SEGMENT_DELAY);
+
+    // Reset the configuration side while the block waits
+    while (cycle < rx_granted + 2000)
+      @(posedge clk);
+    $display("[%0.1f ns] cfg reset with block %0d open", $realtime, window);
+    cfg_reset_now(4);
+    cfg_expect(16'h0001, 32'(DEFAULT_BLOCK_TIMEOUT), "BLOCK_TIMEOUT in the first cfg cycle after a cfg reset");
+    cfg_expect(16'h0002, 32'(DEFAULT_PAUSE_LIMIT), "PAUSE_LIMIT after a cfg reset");
+
+    // Send the late segment, which its block must still take
+    target = rx_granted + LATE_SEGMENT_DELAY - 4;
+    while (cycle < target - 3)
+      @(posedge clk);
+    rep_limit = late_job + 1;
+    while (segment_beats == 0)
+      @(posedge clk);
+    if (cycle != target)
+      fail($sformatf("first beat taken in cycle %0d, the case needs cycle %0d", cycle, target));
+    while (!rep_job_done.exists(late_job))
+      @(posedge clk);
+    cfg_expect(16'h0017, 32'd0, $sformatf("BLOCK_TIMEOUTS with a REP grant %0d cycles after the RX grant",
+                                         LATE_SEGMENT_DELAY));
+    cfg_expect(16'h0012, 32'd0, "RETIRED after the late segment");
+    cfg_expect(16'h0010, 32'd0, "SEG_UNKNOWN after the late segment");
+
+    // Send the next block's segment so that its REP pass is granted BLOCK_TIMEOUT cycles after its RX grant
+    // Window b + 2 completes in the same cycle at 40 cycles a sample, and its RX pass waits for INV(b).
+    rx_granted = window_done[window + 1] + 4;
+    target = rx_granted + DEFAULT_BLOCK_TIMEOUT - 4;
+    $display("[%0.1f ns] block %0d open, its segment of entry 5 due %0d cycles after its RX grant", $realtime,
+             window + 1, DEFAULT_BLOCK_TIMEOUT);
+    while (cycle < target - 3)
+      @(posedge clk);
+    rep_limit = edge_job + 1;
+    while (segment_beats == 0)
+      @(posedge clk);
+    if (cycle != target)
+      fail($sformatf("first beat taken in cycle %0d, the case needs cycle %0d", cycle, target));
+    while (!rep_job_done.exists(edge_job))
+      @(posedge clk);
+    cfg_expect(16'h0017, 32'd0, $sformatf("BLOCK_TIMEOUTS with a REP grant %0d cycles after the RX grant",
+                                         DEFAULT_BLOCK_TIMEOUT));
+    cfg_expect(16'h0012, 32'd0, "RETIRED after the segment at the timeout");
+
+    // Pause twice in the last segment, the second time with one beat left in the intake buffer
+    rep_limit = paused_job + 1;
+    while (rep_index < paused_job || rep_beat < 180)
+      @(posedge clk);
+    rep_pause_left = SHORT_PAUSE;
+    $display("[%0.1f ns] second pause of %0d cycles in the segment of entry 4 for block %0d", $realtime,
+             SHORT_PAUSE, window + 2);
+    while (!rep_job_done.exists(paused_job))
+      @(posedge clk);
+    wait_cycles(20);
+    cfg_expect(16'h0014, 32'd0, $sformatf("PAUSES after two pauses of %0d cycles", SHORT_PAUSE));
+    cfg_expect(16'h0012, 32'd0, "RETIRED after two pauses");
+  endtask
+
+  // Note whether a request rises inside a core reset
+  bit cfg_request_in_reset;
+
+  always @(posedge cfg_req)
+    cfg_request_in_reset = rst_n === 1'b0 && reset_edges >= 3;
+
+  // Post a write while rst_n is low, so that it waits through the core reset
+  // The written register must keep the value, and the other one its reset value.
+  task automatic write_through_core_reset(input logic [15:0] address, input int value, input string name,
+                                          input logic [15:0] other_address, input int other_value,
+                                          input string other_name);
+    logic [31:0] data;
+    bit completed;
+    $display("[%0.1f ns] core reset with a write of %0d to %s waiting", $realtime, value, name);
+    reset_cycles_left = 20;
+    wait (in_core_reset);
+    cfg_access(1'b1, address, 32'(value), data, completed);
+    if (!cfg_request_in_reset)
+      fail($sformatf("write to %s requested outside the core reset, the case needs it inside", name));
+    if (!completed)
+      fail($sformatf("write to %s waiting through a core reset not acknowledged", name));
+    else if (data !== 32'h0)
+      fail($sformatf("cfg_rdata reads %h with the acknowledge of a write to %s, expected 0", data, name));
+    if (address == 16'h0001)
+      block_timeout_value = value;
+    else
+      pause_limit_value = value;
+
+    // Read back both registers
+    cfg_expect(address, 32'(value), $sformatf("%s written through a core reset", name));
+    cfg_expect(other_address, 32'(other_value), $sformatf("%s not written since the core reset", other_name));
+  endtask
+
+  task automatic test_reset_writes();
+    write_through_core_reset(16'h0001, WRITTEN_BLOCK_TIMEOUT, "BLOCK_TIMEOUT", 16'h0002, DEFAULT_PAUSE_LIMIT,
+                             "PAUSE_LIMIT");
+    write_through_core_reset(16'h0002, WRITTEN_PAUSE_LIMIT, "PAUSE_LIMIT", 16'h0001, DEFAULT_BLOCK_TIMEOUT,
+                             "BLOCK_TIMEOUT");
+  endtask
+
   // Clocks
 
   initial begin
@@ -2456,7 +2624,9 @@
       seed = 1;
     verbose = $test$plusargs("verbose");
     if (!$value$plusargs("period_ns=%f", period_ns))
-      period_ns = 0.904;
+      period_ns = 0.8138;  // the speed grade's core period
+    if (!$value$plusargs("sample_interval=%d", sample_interval))
+      sample_interval = NOMINAL_INTERVAL;
     cfg_period_ns = 10.0;
     random = new(seed * 32'h9E37_79B9 + 32'(test_name.len()) * 32'h85EB_CA6B);
     foreach (test_name[i])
@@ -2508,7 +2678,8 @@
     out_tready = 1'b0;
     scan_en = 1'b0;
     scan_in = '0;
-    $display("[0 ns] run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
+    $display("[0 ns] run %s, seed %0d, clk period %0.3f ns, nominal sample interval %0d cycles", test_name, seed,
+             period_ns, sample_interval);
     started = 1'b1;
 
     // Reset both domains
@@ -2543,6 +2714,7 @@
       "span": test_index = 9;
       "burst": test_index = 10;
       "random": test_index = 11;
+      "reset_values": test_index = 12;
       default: abort_run($sformatf("unknown test %s", test_name));
     endcase
     run_ready = 1'b1;
@@ -2558,6 +2730,14 @@
   initial begin
     wait (run_ready && test_index == 1);
     test_latency();
+    if ($test$plusargs("reset_values")) begin
+      wait_drained();
+      check_counters();
+      test_reset_values();
+      wait_drained();
+      check_counters();
+      test_reset_writes();
+    end
     finish_run();
   end
 
@@ -2621,4 +2801,13 @@
     finish_run();
   end
 
+  initial begin
+    wait (run_ready && test_index == 12);
+    test_reset_values();
+    wait_drained();
+    check_counters();
+    test_reset_writes();
+    finish_run();
+  end
+
 endmodule
