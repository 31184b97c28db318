--- a/rtl/bfe_regs.sv
+++ b/rtl/bfe_regs.sv
@@ -12,6 +12,7 @@
 
   input  logic                evt_tag15,
   input  logic                evt_short_burst,
+  input  logic                evt_spec_stall,
   input  logic                evt_snap_cap,
   input  logic [15:0]         drop_words,
   input  logic [15:0]         drop_snapshots,
@@ -39,7 +40,7 @@
   output logic [511:0]        mic_pos
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4246_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4246_0002;
 
   // word addresses
   localparam logic [5:0] ADDR_ID = 6'h00;
@@ -67,7 +68,7 @@
   localparam logic [7:0] MAX_HEIGHT = 8'(bfe_pkg::MAX_HEIGHT);
 
   logic hold;
-  logic [4:0] events;
+  logic [5:0] events;
   logic [9:0] snapshots;
   logic [3:0] sweeps;
   logic [7:0] nu;
@@ -89,8 +90,8 @@
   logic write_enable;
   logic eig_capture;
   logic idle;
-  logic [4:0] event_set;
-  logic [4:0] event_clear;
+  logic [5:0] event_set;
+  logic [5:0] event_clear;
   logic [31:0] read_value;
 
   // decode, leaving 0x038, 0x03C, 0x07C and 0x100 upwards unmapped
@@ -153,8 +154,8 @@
 
   // sticky events
   // A clear written in the cycle of a new event leaves the event set, so no event is lost.
-  assign event_set = {map_done, eig_capture, evt_snap_cap, evt_short_burst, evt_tag15};
-  assign event_clear = (write_enable && word == ADDR_EVENTS) ? wdata[4:0] : 5'b0;
+  assign event_set = {evt_spec_stall, map_done, eig_capture, evt_snap_cap, evt_short_burst, evt_tag15};
+  assign event_clear = (write_enable && word == ADDR_EVENTS) ? wdata[5:0] : 6'b0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -203,7 +204,7 @@
       ADDR_ID: read_value = ID_VALUE;
       ADDR_CTRL: read_value[0] = hold;
       ADDR_STATUS: read_value[1:0] = {hold && idle, idle};
-      ADDR_EVENTS: read_value[4:0] = events;
+      ADDR_EVENTS: read_value[5:0] = events;
       ADDR_SNAPSHOTS: read_value[9:0] = snapshots;
       ADDR_SWEEPS: read_value[3:0] = sweeps;
       ADDR_NU: read_value[7:0] = nu;
--- a/rtl/bfe_top.sv
+++ b/rtl/bfe_top.sv
@@ -69,6 +69,7 @@
 
   logic evt_tag15;
   logic evt_short_burst;
+  logic evt_spec_stall;
   logic evt_snap_cap;
   logic [15:0] drop_words;
   logic [15:0] drop_snapshots;
@@ -148,6 +149,7 @@
     .error           (reg_error),
     .evt_tag15       (evt_tag15),
     .evt_short_burst (evt_short_burst),
+    .evt_spec_stall  (evt_spec_stall),
     .evt_snap_cap    (evt_snap_cap),
     .drop_words      (drop_words),
     .drop_snapshots  (drop_snapshots),
@@ -196,6 +198,7 @@
     .busy            (),
     .evt_tag15       (evt_tag15),
     .evt_short_burst (evt_short_burst),
+    .evt_spec_stall  (evt_spec_stall),
     .evt_snap_cap    (evt_snap_cap),
     .clear_drops     (clear_drops),
     .drop_words      (drop_words),
--- a/rtl/front_end.sv
+++ b/rtl/front_end.sv
@@ -26,6 +26,7 @@
   output logic         busy,
   output logic         evt_tag15,
   output logic         evt_short_burst,
+  output logic         evt_spec_stall,
   output logic         evt_snap_cap,
   input  logic         clear_drops,
   output logic [15:0]  drop_words,
@@ -50,6 +51,7 @@
     .snap_release    (snap_release),
     .evt_tag15       (evt_tag15),
     .evt_short_burst (evt_short_burst),
+    .evt_spec_stall  (evt_spec_stall),
     .clear_drops     (clear_drops),
     .drop_words      (drop_words)
   );
--- a/rtl/spec_input.sv
+++ b/rtl/spec_input.sv
@@ -17,6 +17,7 @@
 
   output logic                      evt_tag15,
   output logic                      evt_short_burst,
+  output logic                      evt_spec_stall,
   input  logic                      clear_drops,
   output logic [15:0]               drop_words
 );
@@ -131,4 +132,9 @@
   assign evt_tag15 = tag15_seen;
   assign evt_short_burst = |short_words;
 
+  // A word offered while ready is low is a stall. The ready flop is cleared at reset, so in the
+  // first cycle after the release ready is low with both buffers empty, and that cycle is not
+  // counted. Otherwise ready is low only while the buffer being filled is full.
+  assign evt_spec_stall = spec_valid & ~spec_ready & (full[0] | full[1]);
+
 endmodule
