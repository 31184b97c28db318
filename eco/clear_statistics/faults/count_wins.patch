deliberate test bug: a count at the edge of a clear wins over it
diff -ruN a/rtl/accumulator.sv b/rtl/accumulator.sv
--- a/rtl/accumulator.sv
+++ b/rtl/accumulator.sv
@@ -292,7 +292,7 @@
       // clears and would harvest the same bin again.
       found <= !harvest_last && (|qualified);
       evt_snap_cap <= snapshot_drop;
-      if (clear_drops) begin
+      if (clear_drops && !snapshot_drop) begin
         drop_snapshots <= 16'd0;
       end else if (snapshot_drop && (drop_snapshots != 16'hffff)) begin
         drop_snapshots <= drop_snapshots + 16'd1;
diff -ruN a/rtl/eig_seq.sv b/rtl/eig_seq.sv
--- a/rtl/eig_seq.sv
+++ b/rtl/eig_seq.sv
@@ -537,7 +537,7 @@
       endcase
 
       // A clear wins over a new maximum at the same edge.
-      if (clear_max_pivot) begin
+      if (clear_max_pivot && !(pivot_end && pivot_length > max_pivot)) begin
         max_pivot <= 8'd0;
       end
     end
diff -ruN a/rtl/spec_input.sv b/rtl/spec_input.sv
--- a/rtl/spec_input.sv
+++ b/rtl/spec_input.sv
@@ -111,7 +111,7 @@
       tag15_seen <= accept & invalid_tag;
       short_words <= (accept & ~same_bin) ? count : 4'd0;
       // A clear wins over a drop counted at the same edge.
-      if (clear_drops) begin
+      if (clear_drops && short_words == 4'd0 && !tag15_seen) begin
         drop_words <= 16'd0;
       end else begin
         drop_words <= drop_sum[16] ? 16'hffff : drop_sum[15:0];
