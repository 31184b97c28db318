deliberate test bug: DROPS and MAX_PIVOT clear one edge after the register file takes the write
diff -ruN a/rtl/accumulator.sv b/rtl/accumulator.sv
--- a/rtl/accumulator.sv
+++ b/rtl/accumulator.sv
@@ -273,6 +273,12 @@
     end
   end
 
+  logic clear_late;
+
+  always_ff @(posedge clk) begin
+    clear_late <= clear_drops;
+  end
+
   // snapshot counts
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -292,7 +298,7 @@
       // clears and would harvest the same bin again.
       found <= !harvest_last && (|qualified);
       evt_snap_cap <= snapshot_drop;
-      if (clear_drops) begin
+      if (clear_late) begin
         drop_snapshots <= 16'd0;
       end else if (snapshot_drop && (drop_snapshots != 16'hffff)) begin
         drop_snapshots <= drop_snapshots + 16'd1;
diff -ruN a/rtl/eig_seq.sv b/rtl/eig_seq.sv
--- a/rtl/eig_seq.sv
+++ b/rtl/eig_seq.sv
@@ -466,6 +466,11 @@
 
   // step through sweeps and pivots
   logic [7:0] pivot_length;
+  logic clear_late;
+
+  always_ff @(posedge clk) begin
+    clear_late <= clear_max_pivot;
+  end
 
   assign pivot_end = state == SOLVE && step >= 7'(END_STEP) && queues_empty == 4'hf;
   assign pivot_length = 8'(last_write_step) + 8'd1;
@@ -537,7 +542,7 @@
       endcase
 
       // A clear wins over a new maximum at the same edge.
-      if (clear_max_pivot) begin
+      if (clear_late) begin
         max_pivot <= 8'd0;
       end
     end
diff -ruN a/rtl/spec_input.sv b/rtl/spec_input.sv
--- a/rtl/spec_input.sv
+++ b/rtl/spec_input.sv
@@ -48,6 +48,11 @@
   logic        ready_kept;
   logic        ready_switched;
   logic [16:0] drop_sum;
+  logic        clear_late;
+
+  always_ff @(posedge clk) begin
+    clear_late <= clear_drops;
+  end
 
   // handshake
   // Gate the ready flop with rst_n so that no word is taken in the first cycle of a reset, before
@@ -111,7 +116,7 @@
       tag15_seen <= accept & invalid_tag;
       short_words <= (accept & ~same_bin) ? count : 4'd0;
       // A clear wins over a drop counted at the same edge.
-      if (clear_drops) begin
+      if (clear_late) begin
         drop_words <= 16'd0;
       end else begin
         drop_words <= drop_sum[16] ? 16'hffff : drop_sum[15:0];
