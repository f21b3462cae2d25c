--- a/rtl/segment_intake.sv
+++ b/rtl/segment_intake.sv
@@ -31,6 +31,8 @@
   input  logic [15:0] pause_limit,
   output logic        pause_stall,
 
+  input  logic [15:0] valid_mask,
+
   output logic        rotator_valid,
   output logic        rotator_first,
   output logic [31:0] rotator_data,
@@ -85,8 +87,9 @@
   logic                    feed_end;
   logic                    drop_pop;
   logic [15:0]             pause_count;
-  logic                    pass_last;
+  logic                    pass_released;
   logic [3:0]              pass_entry;
+  logic                    pass_entry_valid;
   logic                    abort;
 
   // Port watch
@@ -236,12 +239,23 @@
   assign abort = pause_stall && pause_count >= pause_limit;
   assign pause_event = abort;
 
-  // Free the entry only while it still holds this packet, because its last
-  // segment freed it at the grant and a new descriptor may have taken it.
-  assign retire_request = abort && !pass_last;
+  // Retire the entry only while it still holds this packet
+  // The last segment frees its entry at the grant, and a block close can retire the entry during the pass.
+  // Once the entry has been free for a cycle the pass is released for good, because a new descriptor can
+  // take the entry a few cycles later.
+  assign pass_entry_valid = valid_mask[pass_entry];
+  assign retire_request = abort && !pass_released && pass_entry_valid;
   assign retire_entry = pass_entry;
 
   always_ff @(posedge intake_clock) begin
+    if (dispatch_use) begin
+      pass_released <= use_last;
+    end else if (!pass_entry_valid) begin
+      pass_released <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge intake_clock) begin
     if (!reset_n) begin
       pause_count <= 16'd0;
     end else if (pause_stall && !abort) begin
@@ -258,7 +272,6 @@
       rotator_doppler <= use_doppler;
       rotator_gain_i <= use_gain_i;
       rotator_gain_q <= use_gain_q;
-      pass_last <= use_last;
       pass_entry <= front_entry;
     end
   end
--- a/rtl/replica_subtractor.sv
+++ b/rtl/replica_subtractor.sv
@@ -315,6 +315,7 @@
     .engine_step     (engine_step),
     .pause_limit     (pause_limit),
     .pause_stall     (pause_stall),
+    .valid_mask      (valid_mask),
     .rotator_valid   (rotator_valid),
     .rotator_first   (rotator_first),
     .rotator_data    (rotator_data),
@@ -350,6 +351,7 @@
     .close_request       (close_request),
     .freed_mask          (freed_mask),
     .valid_mask          (valid_mask),
+    .pause_retire_mask   (pause_retire_mask),
     .spectrum_stored     (spectrum_stored),
     .replica_accumulated (replica_accumulated),
     .block_timeout       (block_timeout),
--- a/rtl/block_tracker.sv
+++ b/rtl/block_tracker.sv
@@ -15,6 +15,7 @@
   input  logic [1:0]       close_request,
   input  logic [15:0]      freed_mask,
   input  logic [15:0]      valid_mask,
+  input  logic [15:0]      pause_retire_mask,
   input  logic [1:0]       spectrum_stored,
   input  logic [1:0]       replica_accumulated,
   input  logic [15:0]      block_timeout,
@@ -91,10 +92,12 @@
     end
   end
 
+  // Count each retired entry once
+  // A pause can retire an entry in the cycle in which a close retires it too, and the pause counts it then.
   always_comb begin
     retire_count = 5'd0;
     for (int i = 0; i < 16; i++) begin
-      retire_count = retire_count + 5'(retire_mask[i]);
+      retire_count = retire_count + 5'(retire_mask[i] && !pause_retire_mask[i]);
     end
   end
 
