--- a/rtl/lane/kvq_lane_requant.sv
+++ b/rtl/lane/kvq_lane_requant.sv
@@ -222,10 +222,14 @@
     end
   end
 
-  // residual carried in from the token before
+  // residual carried in from the token before, halved on INT2 pages
   always_comb begin
     for (int c = 0; c < LANE_CHANNELS; c++) begin
-      carried[c] = residual_read[c];
+      if (control[3].format == FMT_INT2) begin
+        carried[c] = {residual_read[c][6], residual_read[c][6:1]};
+      end else begin
+        carried[c] = residual_read[c];
+      end
     end
   end
 
