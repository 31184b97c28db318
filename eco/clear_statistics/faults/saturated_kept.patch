deliberate test bug: a saturated DROPS.SNAPSHOTS ignores the clear
diff -ruN a/rtl/accumulator.sv b/rtl/accumulator.sv
--- a/rtl/accumulator.sv
+++ b/rtl/accumulator.sv
@@ -292,7 +292,7 @@
       // clears and would harvest the same bin again.
       found <= !harvest_last && (|qualified);
       evt_snap_cap <= snapshot_drop;
-      if (clear_drops) begin
+      if (clear_drops && drop_snapshots != 16'hffff) begin
         drop_snapshots <= 16'd0;
       end else if (snapshot_drop && (drop_snapshots != 16'hffff)) begin
         drop_snapshots <= drop_snapshots + 16'd1;
