deliberate test bug: ID keeps release 2.0's value 0x4246_0001
--- a/rtl/bfe_regs.sv
+++ b/rtl/bfe_regs.sv
@@ -40,7 +40,7 @@
   output logic [511:0]        mic_pos
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4246_0002;
+  localparam logic [31:0] ID_VALUE = 32'h4246_0001;
 
   // word addresses
   localparam logic [5:0] ADDR_ID = 6'h00;
