--- a/tb/kvq_tb.sv
+++ b/tb/kvq_tb.sv
@@ -1693,6 +1693,8 @@
     expect_quiet(12);
   endtask
 
+  `include "eco/kvq_tb_eco.svh"
+
   // SEQUENCE
   string revision;
 
@@ -1745,6 +1747,8 @@
       "fabric_reset": run_fabric_reset();
       "both_resets":  run_both_resets();
       "random_start": run_random_start();
+      "eco_residual": run_eco_residual();
+      "eco_tracker":  run_eco_tracker();
       default:        fail($sformatf("unknown run %s", test));
     endcase
 
