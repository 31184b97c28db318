deliberate test bug: the register file sends the clears one edge after it takes the write
diff -ruN a/rtl/bfe_regs.sv b/rtl/bfe_regs.sv
--- a/rtl/bfe_regs.sv
+++ b/rtl/bfe_regs.sv
@@ -101,8 +101,10 @@
   assign idle = !(eig_busy || eig_done || imager_busy);
 
   // statistics cleared by any write
-  assign clear_drops = write_enable && word == ADDR_DROPS;
-  assign clear_max_pivot = write_enable && word == ADDR_MAX_PIVOT;
+  always_ff @(posedge clk) begin
+    clear_drops <= write_enable && word == ADDR_DROPS;
+    clear_max_pivot <= write_enable && word == ADDR_MAX_PIVOT;
+  end
 
   // control registers
   always_ff @(posedge clk) begin
