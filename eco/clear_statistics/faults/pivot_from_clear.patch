deliberate test bug: a pivot in flight at a clear is measured from the clear
diff -ruN a/rtl/eig_seq.sv b/rtl/eig_seq.sv
--- a/rtl/eig_seq.sv
+++ b/rtl/eig_seq.sv
@@ -466,9 +466,10 @@
 
   // step through sweeps and pivots
   logic [7:0] pivot_length;
+  logic [6:0] clear_step;
 
   assign pivot_end = state == SOLVE && step >= 7'(END_STEP) && queues_empty == 4'hf;
-  assign pivot_length = 8'(last_write_step) + 8'd1;
+  assign pivot_length = 8'(last_write_step) + 8'd1 - 8'(clear_step);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -480,6 +481,7 @@
       finish_count <= 4'd0;
       eig_done <= 1'b0;
       max_pivot <= 8'd0;
+      clear_step <= 7'd0;
     end else begin
       case (state)
         IDLE: begin
@@ -504,6 +506,7 @@
           if (pivot_end) begin
             step <= 7'd0;
             last_write_step <= 7'd0;
+            clear_step <= 7'd0;
             pivot_index <= next_index;
             if (pivot_length > max_pivot) begin
               max_pivot <= pivot_length;
@@ -539,6 +542,7 @@
       // A clear wins over a new maximum at the same edge.
       if (clear_max_pivot) begin
         max_pivot <= 8'd0;
+        clear_step <= step;
       end
     end
   end
