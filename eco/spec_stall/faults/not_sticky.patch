deliberate test bug: SPEC_STALL follows the stall term instead of holding
--- a/rtl/bfe_regs.sv
+++ b/rtl/bfe_regs.sv
@@ -162,6 +162,7 @@
       events <= '0;
     end else begin
       events <= (events & ~event_clear) | event_set;
+      events[5] <= evt_spec_stall;
     end
   end
 
