deliberate test bug: the clears decode only the low address bits, so unmapped aliases clear
diff -ruN a/rtl/bfe_regs.sv b/rtl/bfe_regs.sv
--- a/rtl/bfe_regs.sv
+++ b/rtl/bfe_regs.sv
@@ -101,8 +101,8 @@
   assign idle = !(eig_busy || eig_done || imager_busy);
 
   // statistics cleared by any write
-  assign clear_drops = write_enable && word == ADDR_DROPS;
-  assign clear_max_pivot = write_enable && word == ADDR_MAX_PIVOT;
+  assign clear_drops = req && write && word == ADDR_DROPS;
+  assign clear_max_pivot = req && write && word == ADDR_MAX_PIVOT;
 
   // control registers
   always_ff @(posedge clk) begin
