--- a/tb/wcb_tb.sv
+++ b/tb/wcb_tb.sv
@@ -9,7 +9,7 @@
   // AWs that the block holds while AW is held, the presented one and one behind it
   localparam int HELD_AWS = 2;
   localparam int AHB_SLOTS = 1024;
-  localparam logic [31:0] ID_VALUE = 32'h57CB0100;
+  localparam logic [31:0] ID_VALUE = 32'h57CB0102;
 
   localparam int KIND_WRITE = 0;
   localparam int KIND_READ = 1;
