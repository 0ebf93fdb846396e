--- a/rtl/bbf_slot_update.sv
+++ b/rtl/bbf_slot_update.sv
@@ -28,8 +28,8 @@
     logic [7:0] clamp_count_next;
     logic       alarm;
 
-    // Blanking start
-    assign reload = flag & (countdown == 9'd0);
+    // Blanking start, restarted by a re-injection
+    assign reload = flag;
 
     // Countdown and step
     always_comb begin
