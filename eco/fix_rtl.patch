--- a/rtl/wcb_regs.sv
+++ b/rtl/wcb_regs.sv
@@ -29,7 +29,7 @@
   input  logic        core_event_rerr
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h57CB_0100;
+  localparam logic [31:0] BLOCK_ID = 32'h57CB_0102;
   localparam logic [5:0] LOW_WATER_RESET = 6'd4;
   localparam logic [15:0] TIMEOUT_RESET = 16'd256;
 
