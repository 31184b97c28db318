deliberate test bug: an APB reset alone clears DROPS and MAX_PIVOT
diff -ruN a/rtl/bfe_top.sv b/rtl/bfe_top.sv
--- a/rtl/bfe_top.sv
+++ b/rtl/bfe_top.sv
@@ -197,7 +197,7 @@
     .evt_tag15       (evt_tag15),
     .evt_short_burst (evt_short_burst),
     .evt_snap_cap    (evt_snap_cap),
-    .clear_drops     (clear_drops),
+    .clear_drops     (clear_drops || !responder_reset_n),
     .drop_words      (drop_words),
     .drop_snapshots  (drop_snapshots)
   );
@@ -231,7 +231,7 @@
     .vec_rd_addr    (vec_rd_addr),
     .vec_rd_data    (vec_rd_data),
     .eig_release    (eig_release),
-    .clear_max_pivot (clear_max_pivot),
+    .clear_max_pivot (clear_max_pivot || !responder_reset_n),
     .max_pivot      (max_pivot),
     .busy           (eig_busy)
   );
