--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -132,8 +132,8 @@
   // Settings
   always_ff @(posedge register_clock) begin
     if (!reset_n) begin
-      block_timeout <= 16'd9216;
-      pause_limit <= 16'd64;
+      block_timeout <= 16'd10240;
+      pause_limit <= 16'd71;
     end else if (register_write) begin
       if (select_timeout) begin
         block_timeout <= access_write_data[15:0];
