diff -ruN a/rtl/accumulator.sv b/rtl/accumulator.sv
--- a/rtl/accumulator.sv
+++ b/rtl/accumulator.sv
@@ -25,6 +25,7 @@
 
   output logic                      busy,
   output logic                      evt_snap_cap,
+  input  logic                      clear_drops,
   output logic [15:0]               drop_snapshots
 );
 
@@ -291,7 +292,9 @@
       // clears and would harvest the same bin again.
       found <= !harvest_last && (|qualified);
       evt_snap_cap <= snapshot_drop;
-      if (snapshot_drop && (drop_snapshots != 16'hffff)) begin
+      if (clear_drops) begin
+        drop_snapshots <= 16'd0;
+      end else if (snapshot_drop && (drop_snapshots != 16'hffff)) begin
         drop_snapshots <= drop_snapshots + 16'd1;
       end
     end
diff -ruN a/rtl/bfe_regs.sv b/rtl/bfe_regs.sv
--- a/rtl/bfe_regs.sv
+++ b/rtl/bfe_regs.sv
@@ -22,6 +22,8 @@
   input  logic [7:0]          max_pivot,
   input  logic                imager_busy,
   input  logic                map_done,
+  output logic                clear_drops,
+  output logic                clear_max_pivot,
 
   output logic                cfg_hold,
   output logic [9:0]          cfg_snapshots,
@@ -98,6 +100,10 @@
   assign eig_capture = eig_done && !eig_done_last;
   assign idle = !(eig_busy || eig_done || imager_busy);
 
+  // statistics cleared by any write
+  assign clear_drops = write_enable && word == ADDR_DROPS;
+  assign clear_max_pivot = write_enable && word == ADDR_MAX_PIVOT;
+
   // control registers
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/bfe_top.sv b/rtl/bfe_top.sv
--- a/rtl/bfe_top.sv
+++ b/rtl/bfe_top.sv
@@ -81,6 +81,8 @@
   logic [63:0] vec_rd_data;
   logic eig_release;
   logic [7:0] max_pivot;
+  logic clear_drops;
+  logic clear_max_pivot;
   logic eig_busy;
 
   logic map_valid;
@@ -156,6 +158,8 @@
     .max_pivot       (max_pivot),
     .imager_busy     (imager_busy),
     .map_done        (map_done),
+    .clear_drops     (clear_drops),
+    .clear_max_pivot (clear_max_pivot),
     .cfg_hold        (cfg_hold),
     .cfg_snapshots   (cfg_snapshots),
     .cfg_sweeps      (cfg_sweeps),
@@ -193,6 +197,7 @@
     .evt_tag15       (evt_tag15),
     .evt_short_burst (evt_short_burst),
     .evt_snap_cap    (evt_snap_cap),
+    .clear_drops     (clear_drops),
     .drop_words      (drop_words),
     .drop_snapshots  (drop_snapshots)
   );
@@ -226,6 +231,7 @@
     .vec_rd_addr    (vec_rd_addr),
     .vec_rd_data    (vec_rd_data),
     .eig_release    (eig_release),
+    .clear_max_pivot (clear_max_pivot),
     .max_pivot      (max_pivot),
     .busy           (eig_busy)
   );
diff -ruN a/rtl/eig_seq.sv b/rtl/eig_seq.sv
--- a/rtl/eig_seq.sv
+++ b/rtl/eig_seq.sv
@@ -11,6 +11,7 @@
   output logic                 eig_done,
   output logic                 publish,
   output logic [16*28-1:0]     eig_values,
+  input  logic                 clear_max_pivot,
   output logic [7:0]           max_pivot,
   input  logic [1:0]           harvest_write,
   input  logic [1:0][6:0]      harvest_addr,
@@ -534,6 +535,11 @@
           state <= IDLE;
         end
       endcase
+
+      // A clear wins over a new maximum at the same edge.
+      if (clear_max_pivot) begin
+        max_pivot <= 8'd0;
+      end
     end
   end
 
diff -ruN a/rtl/eigensolver.sv b/rtl/eigensolver.sv
--- a/rtl/eigensolver.sv
+++ b/rtl/eigensolver.sv
@@ -18,6 +18,7 @@
   input  logic [7:0]            vec_rd_addr,
   output logic [63:0]           vec_rd_data,
   input  logic                  eig_release,
+  input  logic                  clear_max_pivot,
   output logic [7:0]            max_pivot,
   output logic                  busy,
   input  logic [3:0]            cfg_sweeps,
@@ -150,6 +151,7 @@
     .eig_done          (eig_done),
     .publish           (publish),
     .eig_values        (eig_values),
+    .clear_max_pivot   (clear_max_pivot),
     .max_pivot         (max_pivot),
     .harvest_write     (harvest_write),
     .harvest_addr      (harvest_addr),
diff -ruN a/rtl/front_end.sv b/rtl/front_end.sv
--- a/rtl/front_end.sv
+++ b/rtl/front_end.sv
@@ -27,6 +27,7 @@
   output logic         evt_tag15,
   output logic         evt_short_burst,
   output logic         evt_snap_cap,
+  input  logic         clear_drops,
   output logic [15:0]  drop_words,
   output logic [15:0]  drop_snapshots
 );
@@ -49,6 +50,7 @@
     .snap_release    (snap_release),
     .evt_tag15       (evt_tag15),
     .evt_short_burst (evt_short_burst),
+    .clear_drops     (clear_drops),
     .drop_words      (drop_words)
   );
 
@@ -72,6 +74,7 @@
     .eig_idle       (eig_idle),
     .busy           (busy),
     .evt_snap_cap   (evt_snap_cap),
+    .clear_drops    (clear_drops),
     .drop_snapshots (drop_snapshots)
   );
 
diff -ruN a/rtl/spec_input.sv b/rtl/spec_input.sv
--- a/rtl/spec_input.sv
+++ b/rtl/spec_input.sv
@@ -17,6 +17,7 @@
 
   output logic                      evt_tag15,
   output logic                      evt_short_burst,
+  input  logic                      clear_drops,
   output logic [15:0]               drop_words
 );
 
@@ -109,7 +110,12 @@
       end
       tag15_seen <= accept & invalid_tag;
       short_words <= (accept & ~same_bin) ? count : 4'd0;
-      drop_words <= drop_sum[16] ? 16'hffff : drop_sum[15:0];
+      // A clear wins over a drop counted at the same edge.
+      if (clear_drops) begin
+        drop_words <= 16'd0;
+      end else begin
+        drop_words <= drop_sum[16] ? 16'hffff : drop_sum[15:0];
+      end
     end
   end
 
