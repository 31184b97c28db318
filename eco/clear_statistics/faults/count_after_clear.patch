deliberate test bug: a clear at the edge of a count keeps that count (clear, then count)
diff -ruN a/rtl/accumulator.sv b/rtl/accumulator.sv
--- a/rtl/accumulator.sv
+++ b/rtl/accumulator.sv
@@ -293,7 +293,7 @@
       found <= !harvest_last && (|qualified);
       evt_snap_cap <= snapshot_drop;
       if (clear_drops) begin
-        drop_snapshots <= 16'd0;
+        drop_snapshots <= 16'(snapshot_drop);
       end else if (snapshot_drop && (drop_snapshots != 16'hffff)) begin
         drop_snapshots <= drop_snapshots + 16'd1;
       end
diff -ruN a/rtl/eig_seq.sv b/rtl/eig_seq.sv
--- a/rtl/eig_seq.sv
+++ b/rtl/eig_seq.sv
@@ -538,7 +538,7 @@
 
       // A clear wins over a new maximum at the same edge.
       if (clear_max_pivot) begin
-        max_pivot <= 8'd0;
+        max_pivot <= pivot_end ? pivot_length : 8'd0;
       end
     end
   end
diff -ruN a/rtl/spec_input.sv b/rtl/spec_input.sv
--- a/rtl/spec_input.sv
+++ b/rtl/spec_input.sv
@@ -112,7 +112,7 @@
       short_words <= (accept & ~same_bin) ? count : 4'd0;
       // A clear wins over a drop counted at the same edge.
       if (clear_drops) begin
-        drop_words <= 16'd0;
+        drop_words <= 16'(short_words) + 16'(tag15_seen);
       end else begin
         drop_words <= drop_sum[16] ? 16'hffff : drop_sum[15:0];
       end
