deliberate test bug: a write to MAX_PIVOT leaves it
diff -ruN a/rtl/eig_seq.sv b/rtl/eig_seq.sv
--- a/rtl/eig_seq.sv
+++ b/rtl/eig_seq.sv
@@ -535,11 +535,6 @@
           state <= IDLE;
         end
       endcase
-
-      // A clear wins over a new maximum at the same edge.
-      if (clear_max_pivot) begin
-        max_pivot <= 8'd0;
-      end
     end
   end
 
