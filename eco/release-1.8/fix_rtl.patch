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
@@ -61,6 +61,8 @@
   logic [SLOTS-1:0] flush_request;
   logic [5:0]       unopened_count;
   logic [15:0]      now;
+  logic             epoch;
+  logic [SLOTS-1:0] stamp_epoch;
 
   // drain choice registers
   logic             pick_valid;
@@ -241,6 +243,7 @@
   for (genvar i = 0; i < SLOTS; i++) begin : g_entry
     logic [39:8] stored_tag;
     logic [15:0] stored_stamp;
+    logic        stored_epoch;
 
     wcb_clock_gate u_gate (
       .clk         (clk),
@@ -252,10 +255,12 @@
     always_ff @(posedge entry_clk[i]) begin
       stored_tag <= stage6_line;
       stored_stamp <= now;
+      stored_epoch <= epoch;
     end
 
     assign tag[i] = stored_tag;
     assign stamp[i] = stored_stamp;
+    assign stamp_epoch[i] = stored_epoch;
     assign freed[i] = slot_free & (slot_free_index == 5'(i));
   end
 
@@ -347,6 +352,7 @@
   // timeout of the oldest open line, three cycles behind, so a line drains late and never early
   logic [SLOTS-1:0] age_onehot_q;
   logic [15:0]      age_q;
+  logic             age_wrapped_q;
   logic [SLOTS-1:0] expired_onehot_q;
   logic             expired_q;
   logic [SLOTS-1:0] timed_out;
@@ -385,19 +391,29 @@
     end
   end
 
+  // epoch flips at each wrap of now. a line stamped in the epoch before is at least 65,536 cycles
+  // old once now is back at its stamp, and the next wrap marks it timed out
+  logic now_wraps;
+  logic oldest_wrapped;
+
+  assign now_wraps = &now;
+  assign oldest_wrapped = ((|(oldest_open_q & stamp_epoch)) ^ epoch) & (now >= oldest_stamp_q);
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
 
@@ -438,7 +454,7 @@
 
   wcb_clock_gate u_timeout_gate (
     .clk         (clk),
-    .enable      (~rst_n | allocate_fire | (expired_q & (|(expired_onehot_q & ~timed_out)))),
+    .enable      (~rst_n | allocate_fire | now_wraps | (expired_q & (|(expired_onehot_q & ~timed_out)))),
     .test_enable (scan_en),
     .gated_clk   (timeout_clk)
   );
@@ -447,7 +463,9 @@
     if (!rst_n) begin
       timed_out <= '0;
     end else begin
-      timed_out <= (timed_out | (expired_q ? expired_onehot_q : '0)) & ~(allocate_fire ? allocate_onehot : '0);
+      timed_out <= (timed_out | (expired_q ? expired_onehot_q : '0)
+                    | (now_wraps ? (stamp_epoch ^ {SLOTS{epoch}}) & ~slot_is_free : '0))
+                   & ~(allocate_fire ? allocate_onehot : '0);
     end
   end
 
@@ -522,12 +540,14 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       now <= 16'd0;
+      epoch <= 1'b0;
       pick_valid <= 1'b0;
       pick_onehot <= '0;
       pick_slot <= 5'd0;
       pick_line <= '0;
     end else begin
       now <= now + 16'd1;
+      epoch <= epoch ^ now_wraps;
       pick_valid <= |pick_next;
       pick_onehot <= pick_next;
       pick_slot <= pick_slot_next;
