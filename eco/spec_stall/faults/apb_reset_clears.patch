deliberate test bug: an APB reset alone clears SPEC_STALL
--- a/rtl/bfe_regs.sv
+++ b/rtl/bfe_regs.sv
@@ -2,6 +2,7 @@
 module bfe_regs (
   input  logic                clk,
   input  logic                rst_n,
+  input  logic                apb_side_rst_n,
 
   input  logic                req,
   input  logic [9:0]          addr,
@@ -162,6 +163,9 @@
       events <= '0;
     end else begin
       events <= (events & ~event_clear) | event_set;
+      if (!apb_side_rst_n) begin
+        events[5] <= 1'b0;
+      end
     end
   end
 
--- a/rtl/bfe_top.sv
+++ b/rtl/bfe_top.sv
@@ -141,6 +141,7 @@
   bfe_regs u_regs (
     .clk             (core_clk),
     .rst_n           (core_reset_n),
+    .apb_side_rst_n  (responder_reset_n),
     .req             (reg_req),
     .addr            (reg_addr),
     .write           (reg_write),
