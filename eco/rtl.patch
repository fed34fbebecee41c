--- a/rtl/wcb.sv
+++ b/rtl/wcb.sv
@@ -100,6 +100,8 @@
   logic       event_malformed;
   logic       event_berr;
   logic       event_rerr;
+  logic       stray_response;
+  logic       stray_beat;
 
   wcb_regs u_regs (
     .clk_fabric             (clk_fabric),
@@ -126,7 +128,9 @@
     .core_event_unsupported (event_unsupported),
     .core_event_malformed   (event_malformed),
     .core_event_berr        (event_berr),
-    .core_event_rerr        (event_rerr)
+    .core_event_rerr        (event_rerr),
+    .core_stray_response    (stray_response),
+    .core_stray_beat        (stray_beat)
   );
 
   // ready outputs rise only after the map clear and the first control transfer
@@ -375,7 +379,8 @@
     .axi_bvalid  (axi_bvalid),
     .axi_bready  (axi_bready),
     .axi_bresp   (axi_bresp),
-    .event_berr  (event_berr)
+    .event_berr  (event_berr),
+    .stray_response (stray_response)
   );
 
   // read unit
@@ -419,6 +424,7 @@
     .np_ok            (tlp_np_ok),
     .empty            (read_queue_empty),
     .event_rerr       (event_rerr),
+    .stray_beat       (stray_beat),
     .axi_arvalid      (axi_arvalid),
     .axi_arready      (axi_arready),
     .axi_araddr       (axi_araddr),
--- a/rtl/wcb_read.sv
+++ b/rtl/wcb_read.sv
@@ -47,6 +47,7 @@
   output logic              np_ok,
   output logic              empty,
   output logic              event_rerr,
+  output logic              stray_beat,
 
   output logic              axi_arvalid,
   input  logic              axi_arready,
@@ -278,6 +279,7 @@
   end
 
   assign response_push = axi_rvalid & axi_rready & (beats_owed != 10'd0);
+  assign stray_beat = axi_rvalid & axi_rready & (beats_owed == 10'd0);
   assign response_pop = response_take & response_valid;
   assign response_count_next = response_count + 3'(response_push) - 3'(response_pop);
 
--- a/rtl/wcb_regs.sv
+++ b/rtl/wcb_regs.sv
@@ -26,10 +26,12 @@
   input  logic        core_event_unsupported,
   input  logic        core_event_malformed,
   input  logic        core_event_berr,
-  input  logic        core_event_rerr
+  input  logic        core_event_rerr,
+  input  logic        core_stray_response,
+  input  logic        core_stray_beat
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h57CB_0100;
+  localparam logic [31:0] BLOCK_ID = 32'h57CB_0101;
   localparam logic [5:0] LOW_WATER_RESET = 6'd4;
   localparam logic [15:0] TIMEOUT_RESET = 16'd256;
 
@@ -245,6 +247,7 @@
   logic [15:0] count_rerr;
   logic        flag_berr;
   logic        flag_rerr;
+  logic        flag_stray;
 
   wcb_regs_counter u_count_unsupported (
     .clk       (clk_core),
@@ -282,9 +285,11 @@
     if (!rst_core_n) begin
       flag_berr <= 1'b0;
       flag_rerr <= 1'b0;
+      flag_stray <= 1'b0;
     end else begin
       flag_berr <= flag_berr | core_event_berr;
       flag_rerr <= flag_rerr | core_event_rerr;
+      flag_stray <= flag_stray | core_stray_response | core_stray_beat;
     end
   end
 
@@ -295,7 +300,7 @@
   logic        status_ack_synced;
   logic        status_load;
   logic        status_snapshot_clk;
-  logic [67:0] status_snapshot;
+  logic [68:0] status_snapshot;
 
   wcb_sync u_sync_status_ack (
     .clk   (clk_core),
@@ -325,14 +330,14 @@
 
   // left without reset so that a core reset never changes it while the fabric captures
   always_ff @(posedge status_snapshot_clk) begin
-    status_snapshot <= {count_rerr, count_berr, count_malformed, count_unsupported, flag_rerr, flag_berr, core_map_clear_done & core_ctrl_valid, core_idle};
+    status_snapshot <= {flag_stray, count_rerr, count_berr, count_malformed, count_unsupported, flag_rerr, flag_berr, core_map_clear_done & core_ctrl_valid, core_idle};
   end
 
   // status crossing, fabric side
   logic        status_request_synced;
   logic        status_capture;
   logic        status_mirror_clk;
-  logic [67:0] status_mirror;
+  logic [68:0] status_mirror;
 
   wcb_sync u_sync_status_request (
     .clk   (clk_fabric),
@@ -376,7 +381,7 @@
     case (phase_offset[4:2])
       3'd0: read_value = {18'd0, ctrl_low_water, 7'd0, ctrl_enable};
       3'd1: read_value = {16'd0, timeout_cycles};
-      3'd2: read_value = {28'd0, status_mirror[3:0]};
+      3'd2: read_value = {27'd0, status_mirror[68], status_mirror[3:0]};
       3'd3: read_value = {16'd0, status_mirror[19:4]};
       3'd4: read_value = {16'd0, status_mirror[35:20]};
       3'd5: read_value = {16'd0, status_mirror[51:36]};
--- a/rtl/wcb_scoreboard.sv
+++ b/rtl/wcb_scoreboard.sv
@@ -22,7 +22,8 @@
   output logic         axi_bready,
   input  logic [1:0]   axi_bresp,
 
-  output logic         event_berr
+  output logic         event_berr,
+  output logic         stray_response
 );
 
   logic response_valid;
@@ -45,6 +46,7 @@
   end
 
   assign retire = response_valid & ~empty;
+  assign stray_response = response_valid & empty;
 
   // bursts in issue order
   logic [POINTER_WIDTH-1:0] head;
