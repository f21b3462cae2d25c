diff --git a/tb/replica_subtractor_tb.sv b/tb/replica_subtractor_tb.sv
index 5f04042..f088140 100644
--- a/tb/replica_subtractor_tb.sv
+++ b/tb/replica_subtractor_tb.sv
@@ -18,6 +18,9 @@ module replica_subtractor_tb;
   localparam int CFG_WAIT_LIMIT = 4000;
   localparam int DEFAULT_BLOCK_TIMEOUT = 9216;
   localparam int DEFAULT_PAUSE_LIMIT = 64;
+  localparam int ACROSS_TIMEOUT = 1000;
+  localparam int ACROSS_GAP = 400;
+  localparam int PAUSE_END_LAG = 7;
   localparam real PI = 3.14159265358979323846;
 
   typedef struct {
@@ -1429,6 +1432,109 @@ module replica_subtractor_tb;
       cfg_expect(16'h0010 + 16'(c), 32'(expected[c]), $sformatf("%s %s", names[c], what));
   endtask
 
+  // Retire an entry at a block timeout while a pause holds its segment for the block before
+  // The pause ends that segment lead cycles after the timeout, so the entry meets two retires, and with
+  // reuse set a new descriptor takes the entry between them. The stall cycles are not seen at the ports,
+  // so PAUSE_END_LAG, the cycles beyond PAUSE_LIMIT from the start of the gap to the end of a segment
+  // that waited for its pass, was measured once. A lead of 1 and 0 then gives the cycle after the timeout
+  // and the same cycle. A pause that ends first would close the block by its own rule, so no lead is negative.
+  task automatic pause_across_timeout(int entry, int lead, bit reuse);
+    int window;
+    int id;
+    int job;
+    int fresh;
+    int limit;
+    int expected [COUNTERS];
+    longint rx_granted;
+    longint closes;
+    longint gap_start;
+    logic [31:0] status;
+    limit = ACROSS_TIMEOUT + 1 + lead - ACROSS_GAP - PAUSE_END_LAG;
+    write_block_timeout(ACROSS_TIMEOUT);
+    write_pause_limit(limit);
+    window = window_done.size();
+    $display("[%0.1f ns] entry %0d for blocks %0d and %0d, pause ends its first segment %0d cycles after block %0d times out",
+             $realtime, entry, window, window + 1, lead, window + 1);
+    if (reuse)
+      $display("[%0.1f ns] a new descriptor takes entry %0d between the two retires", $realtime, entry);
+
+    // Queue the packet and hold its first segment
+    queue_rx_random((reuse ? 5 : 2) * 128, 2047);
+    rx_allowed = 128 * window + 255;
+    id = queue_desc(random.descriptor(entry, window, window + 1), window, -1, -1);
+    job = queue_segment(entry, POINTS, id);
+    if (!reuse)
+      void'(queue_segment(entry, POINTS, id));
+    rep_limit = job;
+    wait_cycles(1000);
+    for (int c = 0; c < COUNTERS; c++)
+      expected[c] = status_count[c];
+
+    // Complete both windows, so that RX(window + 1) takes the first frame after its window
+    rx_allowed = 128 * window + 384;
+    while (window_done.size() <= window + 1)
+      @(posedge clk);
+    rx_granted = window_done[window] + 4;
+    while (rx_granted < window_done[window + 1] + 4)
+      rx_granted += POINTS;
+    closes = rx_granted + ACROSS_TIMEOUT + 1;
+    if (rx_granted - window_done[window + 1] < 16)
+      fail($sformatf("window %0d completed within 16 cycles of a frame start", window + 1));
+
+    // Send the segment to wait for its REP pass, the frame after RX(window + 1)
+    while (cycle < rx_granted + 40)
+      @(posedge clk);
+    rep_limit = 1 << 30;
+
+    // Start the gap so that the pause ends the segment lead cycles after the timeout
+    gap_start = rx_granted + ACROSS_GAP;
+    while (cycle < gap_start)
+      @(posedge clk);
+    if (rep_index != job || segment_beats < 20 || segment_beats > 230)
+      fail($sformatf("segment of entry %0d is not in its pass at the gap, %0d beats taken", entry, segment_beats));
+    rep_pause_left = limit + 400;
+
+    // Tell the model of the timeout at the gap
+    // The model takes the end of the pause when the gap passes PAUSE_LIMIT, a few cycles before the block
+    // ends the segment, which with a lead of 1 or 0 is before the timeout. Nothing else reaches the model
+    // in between, and it must see the timeout first.
+    schedule_timeout(window + 1);
+
+    // Check the entry retired once
+    while (cycle < closes + 2)
+      @(posedge clk);
+    if (lead > 100) begin
+      cfg_read(16'h0003, status);
+      if (status[16 + entry] !== 1'b0)
+        fail($sformatf("STATUS reads %h after block %0d timed out, expected entry %0d free", status, window + 1, entry));
+      cfg_expect(16'h0012, 32'(expected[RETIRED] + 1), "RETIRED after the timeout");
+      if (reuse)
+        fresh = queue_desc(random.descriptor(entry, window + 4, window + 4), window + 4, -1, -1);
+    end
+    while (cycle < closes + lead + 40)
+      @(posedge clk);
+    if (segment_paused_after < 0)
+      fail($sformatf("the pause has not ended the segment of entry %0d", entry));
+    cfg_expect(16'h0012, 32'(expected[RETIRED] + 1), "RETIRED after the pause");
+    cfg_expect(16'h0014, 32'(expected[PAUSES] + 1), "PAUSES after the pause");
+    cfg_read(16'h0003, status);
+    if (status[31:16] !== schedule_valid_mask())
+      fail($sformatf("STATUS reads %h after the pause, expected entry mask %h", status, schedule_valid_mask()));
+
+    // Let the new packet run, or the retired entry send its segment for the block that timed out
+    if (reuse)
+      void'(queue_segment(entry, POINTS, fresh));
+    rx_allowed = 1 << 30;
+    wait_drained();
+    expected[RETIRED]++;
+    expected[PAUSES]++;
+    expected[BLOCK_TIMEOUTS]++;
+    expected[SEG_UNKNOWN] += reuse ? 0 : 1;
+    expected[BLOCKS_OUT] += reuse ? 5 : 2;
+    expect_counters(expected, $sformatf("with the pause ending %0d cycles after the timeout", lead));
+    check_counters();
+  endtask
+
   task automatic test_pause();
     int id [2];
     int job;
@@ -1648,7 +1754,14 @@ module replica_subtractor_tb;
       expect_counters(expected, $sformatf("with the REP grant %0d cycles after the RX grant", timeout + k));
       check_counters();
     end
+
+    // Retire at a timeout and by a pause, with the timeout first or in the same cycle
+    pause_across_timeout(0, 300, 1'b0);
+    pause_across_timeout(1, 600, 1'b1);
+    pause_across_timeout(2, 1, 1'b0);
+    pause_across_timeout(4, 0, 1'b0);
     write_block_timeout(DEFAULT_BLOCK_TIMEOUT);
+    write_pause_limit(DEFAULT_PAUSE_LIMIT);
 
     // Time out a block during a pass, and retire the only entry of the next block at a timeout
     timeout_in_pass(13, 12);
