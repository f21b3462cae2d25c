--- a/model/replica_model.sv
+++ b/model/replica_model.sv
@@ -38,6 +38,10 @@
   localparam int BLOCK_TIMEOUTS = 7;
   localparam int COUNTERS = 8;
 
+  // Reset values of BLOCK_TIMEOUT and PAUSE_LIMIT, in core cycles of the speed grade
+  localparam int RESET_BLOCK_TIMEOUT = 10240;
+  localparam int RESET_PAUSE_LIMIT = 71;
+
   // Segment outcomes
   localparam int FATE_USED = 0;
   localparam int FATE_LATE = 1;
