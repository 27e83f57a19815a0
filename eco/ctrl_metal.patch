--- a/rtl/ctrl/kvq_core_regs.sv
+++ b/rtl/ctrl/kvq_core_regs.sv
@@ -157,7 +157,8 @@
   end
 
   // SETTINGS
-  logic irq_enable;
+  // IRQ_ENABLE[1] (third revision) enables the interrupt for ERR_STATUS[1] as bit 0 does for ERR_STATUS[0].
+  logic [1:0] irq_enable;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -165,14 +166,14 @@
       now             <= '0;
       int4_age        <= '1;
       int2_age        <= '1;
-      irq_enable      <= 1'b0;
+      irq_enable      <= 2'b00;
     end else if (access_write) begin
       case (cross_index)
         INDEX_CONTROL:    schedule_enable <= cross_write_data[0];
         INDEX_NOW:        now             <= cross_write_data[STAMP_W-1:0];
         INDEX_INT4_AGE:   int4_age        <= cross_write_data[STAMP_W-1:0];
         INDEX_INT2_AGE:   int2_age        <= cross_write_data[STAMP_W-1:0];
-        INDEX_IRQ_ENABLE: irq_enable      <= cross_write_data[0];
+        INDEX_IRQ_ENABLE: irq_enable      <= cross_write_data[1:0];
         default:          ;
       endcase
     end
@@ -223,7 +224,7 @@
     if (!rst_n) begin
       core_irq <= 1'b0;
     end else begin
-      core_irq <= err_status[0] && irq_enable;
+      core_irq <= (err_status[0] && irq_enable[0]) || (err_status[1] && irq_enable[1]);
     end
   end
 
