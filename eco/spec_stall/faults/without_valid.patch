deliberate test bug: SPEC_STALL is set while both buffers are full, whether or not a word is offered
--- a/rtl/spec_input.sv
+++ b/rtl/spec_input.sv
@@ -135,6 +135,6 @@
   // A word offered while ready is low is a stall. The ready flop is cleared at reset, so in the
   // first cycle after the release ready is low with both buffers empty, and that cycle is not
   // counted. Otherwise ready is low only while the buffer being filled is full.
-  assign evt_spec_stall = spec_valid & ~spec_ready & (full[0] | full[1]);
+  assign evt_spec_stall = ~spec_ready & (full[0] | full[1]);
 
 endmodule
