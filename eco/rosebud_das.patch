Metal-only ECO trial of the top: REVISION 0x00000106 becomes 0x00000107 in the RTL
and in the bench's expected value. make applies it to copies under build/eco.

--- a/rtl/das_axil_slave.v
+++ b/rtl/das_axil_slave.v
@@ -56,7 +56,7 @@
 
     // Release 1.6
     localparam [7:0]  REVISION_MAJOR = 8'd1;
-    localparam [7:0]  REVISION_MINOR = 8'd6;
+    localparam [7:0]  REVISION_MINOR = 8'd7;
 
     reg  [1:0]  state;
     reg         strobe_full;
--- a/tb/rosebud_das_tb.sv
+++ b/tb/rosebud_das_tb.sv
@@ -27,7 +27,7 @@
   localparam logic [13:0] REPLICA       = 14'h2000;
 
   localparam logic [31:0] ID_VALUE       = 32'h524F_5344;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0106;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0107;
   localparam logic [1:0]  OKAY           = 2'b00;
   localparam logic [1:0]  SLVERR         = 2'b10;
   localparam logic [1:0]  NO_RESPONSE    = 2'b11;
