--- a/rtl/wcb_regs.sv
+++ b/rtl/wcb_regs.sv
@@ -29,7 +29,7 @@
   input  logic        core_event_rerr
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h57CB_0100;
+  localparam logic [31:0] BLOCK_ID = 32'h57CB_0102;
   localparam logic [5:0] LOW_WATER_RESET = 6'd4;
   localparam logic [15:0] TIMEOUT_RESET = 16'd256;
 
--- a/rtl/wcb_tracker.sv
+++ b/rtl/wcb_tracker.sv
@@ -347,6 +347,7 @@
   // timeout of the oldest open line, three cycles behind, so a line drains late and never early
   logic [SLOTS-1:0] age_onehot_q;
   logic [15:0]      age_q;
+  logic             age_wrapped_q;
   logic [SLOTS-1:0] expired_onehot_q;
   logic             expired_q;
   logic [SLOTS-1:0] timed_out;
@@ -385,19 +386,37 @@
     end
   end
 
+  // set by every wrap of now and cleared at allocation; a second wrap marks the line timed out
+  logic             now_wraps;
+  logic [SLOTS-1:0] wrapped_since;
+  logic             oldest_wrapped;
+
+  assign now_wraps = &now;
+  assign oldest_wrapped = (|(oldest_open_q & wrapped_since)) & (now >= oldest_stamp_q);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      wrapped_since <= '0;
+    end else begin
+      wrapped_since <= (wrapped_since & ~(allocate_fire ? allocate_onehot : '0)) | {SLOTS{now_wraps}};
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       oldest_open_q <= '0;
       oldest_flush_q <= '0;
       oldest_stamp_q <= 16'd0;
       age_q <= 16'd0;
+      age_wrapped_q <= 1'b0;
       expired_q <= 1'b0;
     end else begin
       oldest_open_q <= oldest_open;
       oldest_flush_q <= oldest_flush;
       oldest_stamp_q <= oldest_stamp;
       age_q <= now - oldest_stamp_q;
-      expired_q <= (|age_onehot_q) & (age_q >= core_timeout);
+      age_wrapped_q <= oldest_wrapped;
+      expired_q <= (|age_onehot_q) & (age_wrapped_q | (age_q >= core_timeout));
     end
   end
 
@@ -438,7 +457,7 @@
 
   wcb_clock_gate u_timeout_gate (
     .clk         (clk),
-    .enable      (~rst_n | allocate_fire | (expired_q & (|(expired_onehot_q & ~timed_out)))),
+    .enable      (~rst_n | allocate_fire | now_wraps | (expired_q & (|(expired_onehot_q & ~timed_out)))),
     .test_enable (scan_en),
     .gated_clk   (timeout_clk)
   );
@@ -447,7 +466,8 @@
     if (!rst_n) begin
       timed_out <= '0;
     end else begin
-      timed_out <= (timed_out | (expired_q ? expired_onehot_q : '0)) & ~(allocate_fire ? allocate_onehot : '0);
+      timed_out <= (timed_out | (expired_q ? expired_onehot_q : '0) | (now_wraps ? wrapped_since : '0))
+                   & ~(allocate_fire ? allocate_onehot : '0);
     end
   end
 
