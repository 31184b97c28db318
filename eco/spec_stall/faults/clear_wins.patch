deliberate test bug: a clear of SPEC_STALL wins over a stall at the same edge
--- a/rtl/bfe_regs.sv
+++ b/rtl/bfe_regs.sv
@@ -162,6 +162,9 @@
       events <= '0;
     end else begin
       events <= (events & ~event_clear) | event_set;
+      if (event_clear[5]) begin
+        events[5] <= 1'b0;
+      end
     end
   end
 
