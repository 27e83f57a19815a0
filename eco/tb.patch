--- a/tb/kvq_tb.sv
+++ b/tb/kvq_tb.sv
@@ -1531,6 +1531,8 @@
     expect_quiet(12);
   endtask
 
+  `include "eco/kvq_tb_eco.svh"
+
   // SEQUENCE
   string revision;
 
@@ -1548,8 +1550,13 @@
     fabric_reset = 1'b1;
     if (!$value$plusargs("test=%s", test)) test = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
-    eco_lane = $test$plusargs("eco_lane") || $test$plusargs("eco");
-    eco_ctrl = $test$plusargs("eco_ctrl") || $test$plusargs("eco");
+    // A plusarg test matches by prefix, so +eco selects both revisions only when neither of the others is given.
+    eco_lane = $test$plusargs("eco_lane");
+    eco_ctrl = $test$plusargs("eco_ctrl");
+    if (!eco_lane && !eco_ctrl && $test$plusargs("eco")) begin
+      eco_lane = 1'b1;
+      eco_ctrl = 1'b1;
+    end
     random_state     = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
     if (random_state == 0) random_state = 1;
     source_base      = 24'h800000 + (seed % 64) * 24'h01_0000 + 24'h00_0100;
@@ -1578,6 +1585,8 @@
       "fabric_reset": run_fabric_reset();
       "both_resets":  run_both_resets();
       "random_start": run_random_start();
+      "eco_residual": run_eco_residual();
+      "eco_tracker":  run_eco_tracker();
       default:        fail($sformatf("unknown run %s", test));
     endcase
 
