--- a/rtl/wcb.sv
+++ b/rtl/wcb.sv
@@ -303,7 +303,7 @@
   logic             drain_read;
   logic [4:0]       drain_slot;
   logic [4:0]       drain_beat;
-  logic [3:0][63:0] bank_capture;
+  logic [1:0][63:0] bank_capture;
   logic [31:0]      map_capture;
 
   wcb_linebuf u_linebuf (
--- a/rtl/wcb_drain.sv
+++ b/rtl/wcb_drain.sv
@@ -1,5 +1,8 @@
+// the two-cycle bank read of the 512-word macros: one more read stage, so W trails AW by one more
+// cycle, and seven credits for the seven-cycle loop from a read to its credit's return (specification,
+// section Derivative with 512-word macros)
 module wcb_drain #(
-  parameter int W_CREDITS = 6
+  parameter int W_CREDITS = 7
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -16,7 +19,7 @@
   output logic             drain_read,
   output logic [4:0]       drain_slot,
   output logic [4:0]       drain_beat,
-  input  logic [3:0][63:0] bank_capture,
+  input  logic [1:0][63:0] bank_capture,
   input  logic [31:0]      map_capture,
 
   output logic             slot_free,
@@ -116,15 +119,18 @@
   assign drain_slot = current_slot;
   assign drain_beat = current_beat;
 
-  // read pipeline, stage 2 port registers to stage 4 select
+  // read pipeline, stage 2 port registers, stage 3 bank read, stage 3b second read cycle, stage 4 select
   logic        stage2_valid;
   logic [4:0]  stage2_beat;
   logic [4:0]  stage2_slot;
   logic        stage3_valid;
   logic [4:0]  stage3_beat;
   logic [4:0]  stage3_slot;
+  logic        stage3b_valid;
+  logic [4:0]  stage3b_beat;
+  logic [4:0]  stage3b_slot;
   logic        stage4_valid;
-  logic [1:0]  stage4_bank;
+  logic [1:0]  stage4_lane;
   logic        stage4_last;
   logic        select_valid;
   logic [63:0] select_data;
@@ -140,8 +146,11 @@
       stage3_valid <= 1'b0;
       stage3_beat <= 5'd0;
       stage3_slot <= 5'd0;
+      stage3b_valid <= 1'b0;
+      stage3b_beat <= 5'd0;
+      stage3b_slot <= 5'd0;
       stage4_valid <= 1'b0;
-      stage4_bank <= 2'd0;
+      stage4_lane <= 2'd0;
       stage4_last <= 1'b0;
       select_valid <= 1'b0;
       slot_free <= 1'b0;
@@ -153,12 +162,16 @@
       stage3_valid <= stage2_valid;
       stage3_beat <= stage2_beat;
       stage3_slot <= stage2_slot;
-      stage4_valid <= stage3_valid;
-      stage4_bank <= stage3_beat[1:0];
-      stage4_last <= (stage3_beat == 5'd31);
+      stage3b_valid <= stage3_valid;
+      stage3b_beat <= stage3_beat;
+      stage3b_slot <= stage3_slot;
+      stage4_valid <= stage3b_valid;
+      stage4_lane <= stage3b_beat[1:0];
+      stage4_last <= (stage3b_beat == 5'd31);
       select_valid <= stage4_valid;
-      slot_free <= stage3_valid & (stage3_beat == 5'd31);
-      slot_free_index <= stage3_slot;
+      // freed on the edge that captures its beat 31
+      slot_free <= stage3b_valid & (stage3b_beat == 5'd31);
+      slot_free_index <= stage3b_slot;
     end
   end
 
@@ -174,14 +187,14 @@
   logic [7:0]  stage4_strobe;
   logic [63:0] stage4_mask;
 
-  assign stage4_strobe = map_capture[8 * stage4_bank +: 8];
+  assign stage4_strobe = map_capture[8 * stage4_lane +: 8];
 
   for (genvar i = 0; i < 8; i++) begin : g_mask
     assign stage4_mask[8 * i +: 8] = {8{stage4_strobe[i]}};
   end
 
   always_ff @(posedge select_clk) begin
-    select_data <= bank_capture[stage4_bank] & stage4_mask;
+    select_data <= bank_capture[stage4_lane[0]] & stage4_mask;
     select_strobe <= stage4_strobe;
     select_last <= stage4_last;
   end
@@ -224,7 +237,7 @@
     .out_data  ({axi_wlast, axi_wstrb, axi_wdata})
   );
 
-  assign busy = queue_valid | current_valid | stage2_valid | stage3_valid | stage4_valid | select_valid
+  assign busy = queue_valid | current_valid | stage2_valid | stage3_valid | stage3b_valid | stage4_valid | select_valid
               | (buffer_count != '0) | axi_wvalid | axi_awvalid;
 
 endmodule
--- a/rtl/wcb_linebuf.sv
+++ b/rtl/wcb_linebuf.sv
@@ -1,3 +1,7 @@
+// two banks of 64 bits, each a low and a high 512x32 macro: beat bit 0 selects the bank and the bank
+// word is {slot, beat[4:1]}. A bank read takes two cycles, its capture loads on the second edge after
+// the read, and the map strobes are registered once more to meet the bank data (specification,
+// section Derivative with 512-word macros)
 module wcb_linebuf (
   input  logic             clk,
   input  logic             rst_n,
@@ -14,7 +18,7 @@
   input  logic             drain_read,
   input  logic [4:0]       drain_slot,
   input  logic [4:0]       drain_beat,
-  output logic [3:0][63:0] bank_capture,
+  output logic [1:0][63:0] bank_capture,
   output logic [31:0]      map_capture,
 
   output logic             map_clear_done
@@ -39,8 +43,8 @@
   end
 
   // port a registers, merges
-  logic [3:0]  bank_a_en;
-  logic [7:0]  a_addr;
+  logic [1:0]  bank_a_en;
+  logic [8:0]  a_addr;
   logic [63:0] a_data;
   logic [7:0]  a_be;
   logic [63:0] a_mask;
@@ -58,17 +62,17 @@
 
   always_ff @(posedge a_clk or negedge rst_n) begin
     if (!rst_n) begin
-      a_addr <= 8'd0;
+      a_addr <= 9'd0;
       a_data <= 64'd0;
       a_be <= 8'd0;
       map_a_set <= 1'b0;
       map_a_mask <= 32'd0;
     end else if (clearing) begin
-      a_addr <= {clear_index, 1'b0};
+      a_addr <= {clear_index, 2'b00};
       map_a_set <= 1'b0;
       map_a_mask <= 32'hffff_ffff;
     end else begin
-      a_addr <= {merge_slot, merge_beat[4:2]};
+      a_addr <= {merge_slot, merge_beat[4:1]};
       a_data <= merge_data;
       a_be <= merge_be;
       map_a_set <= 1'b1;
@@ -78,10 +82,10 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      bank_a_en <= 4'd0;
+      bank_a_en <= 2'd0;
       map_a_en <= 1'b0;
     end else begin
-      bank_a_en <= (merge_valid & ~clearing) ? (4'd1 << merge_beat[1:0]) : 4'd0;
+      bank_a_en <= (merge_valid & ~clearing) ? (2'd1 << merge_beat[0]) : 2'd0;
       map_a_en <= merge_valid | clearing;
     end
   end
@@ -91,12 +95,14 @@
   end
 
   // port b registers, drain reads and map clears
-  logic [3:0]  bank_b_en;
-  logic [7:0]  b_addr;
+  logic [1:0]  bank_b_en;
+  logic [8:0]  b_addr;
   logic        map_b_en;
   logic        map_b_we;
-  logic [3:0]  bank_read;
+  logic [1:0]  bank_read;
+  logic [1:0]  bank_capture_en;
   logic        map_read;
+  logic        map_align;
   logic        b_clk;
 
   wcb_clock_gate u_port_b_gate (
@@ -108,40 +114,47 @@
 
   always_ff @(posedge b_clk or negedge rst_n) begin
     if (!rst_n) begin
-      b_addr <= 8'd0;
+      b_addr <= 9'd0;
     end else if (clearing) begin
-      b_addr <= {clear_index, 1'b1};
+      b_addr <= {clear_index, 2'b10};
     end else begin
-      b_addr <= {drain_slot, drain_beat[4:2]};
+      b_addr <= {drain_slot, drain_beat[4:1]};
     end
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      bank_b_en <= 4'd0;
+      bank_b_en <= 2'd0;
       map_b_en <= 1'b0;
       map_b_we <= 1'b0;
-      bank_read <= 4'd0;
+      bank_read <= 2'd0;
+      bank_capture_en <= 2'd0;
       map_read <= 1'b0;
+      map_align <= 1'b0;
     end else begin
-      bank_b_en <= (drain_read & ~clearing) ? (4'd1 << drain_beat[1:0]) : 4'd0;
+      bank_b_en <= (drain_read & ~clearing) ? (2'd1 << drain_beat[0]) : 2'd0;
       map_b_en <= clearing | (drain_read & (drain_beat[1:1] == 1'b0));
       map_b_we <= clearing | (drain_read & (drain_beat[1:0] == 2'd1));
       bank_read <= bank_b_en;
+      bank_capture_en <= bank_read;
       map_read <= map_b_en & ~map_b_we;
+      map_align <= map_read;
     end
   end
 
   // capture beside the macros
-  logic [3:0][63:0] bank_rdata;
+  logic [1:0][63:0] bank_rdata;
   logic [31:0]      map_rdata;
-  logic [3:0]       capture_clk;
+  logic [1:0]       capture_clk;
   logic             map_capture_clk;
+  logic             map_align_clk;
+  logic [31:0]      map_stored;
 
-  for (genvar k = 0; k < 4; k++) begin : g_capture
+  // a bank's capture loads on the second edge after its read, the multicycle of the constraints
+  for (genvar k = 0; k < 2; k++) begin : g_capture
     wcb_clock_gate u_gate (
       .clk         (clk),
-      .enable      (bank_read[k]),
+      .enable      (bank_capture_en[k]),
       .test_enable (scan_en),
       .gated_clk   (capture_clk[k])
     );
@@ -163,11 +176,47 @@
   );
 
   always_ff @(posedge map_capture_clk) begin
-    map_capture <= map_rdata;
+    map_stored <= map_rdata;
+  end
+
+  // the map read stays one cycle, since its word is cleared on port b in the next cycle; its strobes
+  // are registered once more, on the edge that the bank data is captured
+  wcb_clock_gate u_map_align_gate (
+    .clk         (clk),
+    .enable      (map_align),
+    .test_enable (scan_en),
+    .gated_clk   (map_align_clk)
+  );
+
+  always_ff @(posedge map_align_clk) begin
+    map_capture <= map_stored;
+  end
+
+  // the multicycle's condition: no bank is read in the cycle after its own read, and a capture loads
+  // exactly two edges after the read. Armed once reset has been seen low, as the macro wrapper's check
+  logic reset_seen = 1'b0;
+  logic [1:0] read_edge_q = 2'd0;
+  logic [1:0] read_edge_qq = 2'd0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end
+    read_edge_q <= bank_b_en;
+    read_edge_qq <= read_edge_q;
+  end
+
+  for (genvar k = 0; k < 2; k++) begin : g_multicycle
+    bank_read_spacing : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+                                         (bank_read[k] && bank_b_en[k]) !== 1'b1);
+    bank_capture_edge : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+                                         bank_capture_en[k] === read_edge_qq[k]);
   end
 
   // banks
-  wcb_sram_2p u_bank0_low (
+  wcb_sram_2p #(
+    .DEPTH (512)
+  ) u_bank0_low (
     .clk     (clk),
     .rst_n   (rst_n),
     .a_en    (bank_a_en[0]),
@@ -184,7 +233,9 @@
     .b_rdata (bank_rdata[0][31:0])
   );
 
-  wcb_sram_2p u_bank0_high (
+  wcb_sram_2p #(
+    .DEPTH (512)
+  ) u_bank0_high (
     .clk     (clk),
     .rst_n   (rst_n),
     .a_en    (bank_a_en[0]),
@@ -201,7 +252,9 @@
     .b_rdata (bank_rdata[0][63:32])
   );
 
-  wcb_sram_2p u_bank1_low (
+  wcb_sram_2p #(
+    .DEPTH (512)
+  ) u_bank1_low (
     .clk     (clk),
     .rst_n   (rst_n),
     .a_en    (bank_a_en[1]),
@@ -218,7 +271,9 @@
     .b_rdata (bank_rdata[1][31:0])
   );
 
-  wcb_sram_2p u_bank1_high (
+  wcb_sram_2p #(
+    .DEPTH (512)
+  ) u_bank1_high (
     .clk     (clk),
     .rst_n   (rst_n),
     .a_en    (bank_a_en[1]),
@@ -235,87 +290,19 @@
     .b_rdata (bank_rdata[1][63:32])
   );
 
-  wcb_sram_2p u_bank2_low (
-    .clk     (clk),
-    .rst_n   (rst_n),
-    .a_en    (bank_a_en[2]),
-    .a_we    (1'b1),
-    .a_addr  (a_addr),
-    .a_wdata (a_data[31:0]),
-    .a_wmask (a_mask[31:0]),
-    .a_rdata (),
-    .b_en    (bank_b_en[2]),
-    .b_we    (1'b0),
-    .b_addr  (b_addr),
-    .b_wdata (32'd0),
-    .b_wmask (32'd0),
-    .b_rdata (bank_rdata[2][31:0])
-  );
-
-  wcb_sram_2p u_bank2_high (
-    .clk     (clk),
-    .rst_n   (rst_n),
-    .a_en    (bank_a_en[2]),
-    .a_we    (1'b1),
-    .a_addr  (a_addr),
-    .a_wdata (a_data[63:32]),
-    .a_wmask (a_mask[63:32]),
-    .a_rdata (),
-    .b_en    (bank_b_en[2]),
-    .b_we    (1'b0),
-    .b_addr  (b_addr),
-    .b_wdata (32'd0),
-    .b_wmask (32'd0),
-    .b_rdata (bank_rdata[2][63:32])
-  );
-
-  wcb_sram_2p u_bank3_low (
-    .clk     (clk),
-    .rst_n   (rst_n),
-    .a_en    (bank_a_en[3]),
-    .a_we    (1'b1),
-    .a_addr  (a_addr),
-    .a_wdata (a_data[31:0]),
-    .a_wmask (a_mask[31:0]),
-    .a_rdata (),
-    .b_en    (bank_b_en[3]),
-    .b_we    (1'b0),
-    .b_addr  (b_addr),
-    .b_wdata (32'd0),
-    .b_wmask (32'd0),
-    .b_rdata (bank_rdata[3][31:0])
-  );
-
-  wcb_sram_2p u_bank3_high (
-    .clk     (clk),
-    .rst_n   (rst_n),
-    .a_en    (bank_a_en[3]),
-    .a_we    (1'b1),
-    .a_addr  (a_addr),
-    .a_wdata (a_data[63:32]),
-    .a_wmask (a_mask[63:32]),
-    .a_rdata (),
-    .b_en    (bank_b_en[3]),
-    .b_we    (1'b0),
-    .b_addr  (b_addr),
-    .b_wdata (32'd0),
-    .b_wmask (32'd0),
-    .b_rdata (bank_rdata[3][63:32])
-  );
-
   // byte-valid map
   wcb_sram_2p u_map (
     .clk     (clk),
     .rst_n   (rst_n),
     .a_en    (map_a_en),
     .a_we    (1'b1),
-    .a_addr  (a_addr),
+    .a_addr  (a_addr[8:1]),
     .a_wdata ({32{map_a_set}}),
     .a_wmask (map_a_mask),
     .a_rdata (),
     .b_en    (map_b_en),
     .b_we    (map_b_we),
-    .b_addr  (b_addr),
+    .b_addr  (b_addr[8:1]),
     .b_wdata (32'd0),
     .b_wmask (32'hffff_ffff),
     .b_rdata (map_rdata)
--- a/rtl/wcb_sram_2p.sv
+++ b/rtl/wcb_sram_2p.sv
@@ -1,56 +1,100 @@
-module wcb_sram_2p (
+// DEPTH selects the macro: 256 words read in one cycle, 512 words in two (specification, section
+// Derivative with 512-word macros)
+module wcb_sram_2p #(
+  parameter int DEPTH = 256,
+  localparam int AW = $clog2(DEPTH)
+) (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        a_en,
   input  logic        a_we,
-  input  logic [7:0]  a_addr,
+  input  logic [AW-1:0] a_addr,
   input  logic [31:0] a_wdata,
   input  logic [31:0] a_wmask,
   output logic [31:0] a_rdata,
   input  logic        b_en,
   input  logic        b_we,
-  input  logic [7:0]  b_addr,
+  input  logic [AW-1:0] b_addr,
   input  logic [31:0] b_wdata,
   input  logic [31:0] b_wmask,
   output logic [31:0] b_rdata
 );
 
-  RM_IHPSG13_2P_256x32_c2_bm_bist u_mem (
-    .A_CLK       (clk),
-    .A_MEN       (a_en),
-    .A_WEN       (a_en & a_we),
-    .A_REN       (a_en & ~a_we),
-    .A_ADDR      (a_addr),
-    .A_DIN       (a_wdata),
-    .A_DLY       (1'b1),
-    .A_DOUT      (a_rdata),
-    .A_BM        (a_wmask),
-    .A_BIST_CLK  (1'b0),
-    .A_BIST_EN   (1'b0),
-    .A_BIST_MEN  (1'b0),
-    .A_BIST_WEN  (1'b0),
-    .A_BIST_REN  (1'b0),
-    .A_BIST_ADDR (8'd0),
-    .A_BIST_DIN  (32'd0),
-    .A_BIST_BM   (32'd0),
-    .B_CLK       (clk),
-    .B_MEN       (b_en),
-    .B_WEN       (b_en & b_we),
-    .B_REN       (b_en & ~b_we),
-    .B_ADDR      (b_addr),
-    .B_DIN       (b_wdata),
-    .B_DLY       (1'b1),
-    .B_DOUT      (b_rdata),
-    .B_BM        (b_wmask),
-    .B_BIST_CLK  (1'b0),
-    .B_BIST_EN   (1'b0),
-    .B_BIST_MEN  (1'b0),
-    .B_BIST_WEN  (1'b0),
-    .B_BIST_REN  (1'b0),
-    .B_BIST_ADDR (8'd0),
-    .B_BIST_DIN  (32'd0),
-    .B_BIST_BM   (32'd0)
-  );
+  if (DEPTH == 512) begin : g_512
+    RM_IHPSG13_2P_512x32_c2_bm_bist u_mem (
+      .A_CLK       (clk),
+      .A_MEN       (a_en),
+      .A_WEN       (a_en & a_we),
+      .A_REN       (a_en & ~a_we),
+      .A_ADDR      (a_addr),
+      .A_DIN       (a_wdata),
+      .A_DLY       (1'b1),
+      .A_DOUT      (a_rdata),
+      .A_BM        (a_wmask),
+      .A_BIST_CLK  (1'b0),
+      .A_BIST_EN   (1'b0),
+      .A_BIST_MEN  (1'b0),
+      .A_BIST_WEN  (1'b0),
+      .A_BIST_REN  (1'b0),
+      .A_BIST_ADDR (AW'(0)),
+      .A_BIST_DIN  (32'd0),
+      .A_BIST_BM   (32'd0),
+      .B_CLK       (clk),
+      .B_MEN       (b_en),
+      .B_WEN       (b_en & b_we),
+      .B_REN       (b_en & ~b_we),
+      .B_ADDR      (b_addr),
+      .B_DIN       (b_wdata),
+      .B_DLY       (1'b1),
+      .B_DOUT      (b_rdata),
+      .B_BM        (b_wmask),
+      .B_BIST_CLK  (1'b0),
+      .B_BIST_EN   (1'b0),
+      .B_BIST_MEN  (1'b0),
+      .B_BIST_WEN  (1'b0),
+      .B_BIST_REN  (1'b0),
+      .B_BIST_ADDR (AW'(0)),
+      .B_BIST_DIN  (32'd0),
+      .B_BIST_BM   (32'd0)
+    );
+  end else begin : g_256
+    RM_IHPSG13_2P_256x32_c2_bm_bist u_mem (
+      .A_CLK       (clk),
+      .A_MEN       (a_en),
+      .A_WEN       (a_en & a_we),
+      .A_REN       (a_en & ~a_we),
+      .A_ADDR      (a_addr),
+      .A_DIN       (a_wdata),
+      .A_DLY       (1'b1),
+      .A_DOUT      (a_rdata),
+      .A_BM        (a_wmask),
+      .A_BIST_CLK  (1'b0),
+      .A_BIST_EN   (1'b0),
+      .A_BIST_MEN  (1'b0),
+      .A_BIST_WEN  (1'b0),
+      .A_BIST_REN  (1'b0),
+      .A_BIST_ADDR (AW'(0)),
+      .A_BIST_DIN  (32'd0),
+      .A_BIST_BM   (32'd0),
+      .B_CLK       (clk),
+      .B_MEN       (b_en),
+      .B_WEN       (b_en & b_we),
+      .B_REN       (b_en & ~b_we),
+      .B_ADDR      (b_addr),
+      .B_DIN       (b_wdata),
+      .B_DLY       (1'b1),
+      .B_DOUT      (b_rdata),
+      .B_BM        (b_wmask),
+      .B_BIST_CLK  (1'b0),
+      .B_BIST_EN   (1'b0),
+      .B_BIST_MEN  (1'b0),
+      .B_BIST_WEN  (1'b0),
+      .B_BIST_REN  (1'b0),
+      .B_BIST_ADDR (AW'(0)),
+      .B_BIST_DIN  (32'd0),
+      .B_BIST_BM   (32'd0)
+    );
+  end
 
   // collision check, armed once reset has been seen low
   // the flag exists for the check alone and has no load in the netlist. it starts at 0 so that a start from all
@@ -67,4 +111,24 @@
   port_collision : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                                     (a_en && b_en && (a_we || b_we) && a_addr == b_addr) !== 1'b1);
 
+  // a 512-word read takes two cycles: no word is written on one port in the cycle after the other
+  // port read it
+  if (DEPTH == 512) begin : g_read_hold
+    logic          a_read_q = 1'b0;
+    logic          b_read_q = 1'b0;
+    logic [AW-1:0] a_addr_q;
+    logic [AW-1:0] b_addr_q;
+
+    always_ff @(posedge clk) begin
+      a_read_q <= a_en & ~a_we;
+      b_read_q <= b_en & ~b_we;
+      a_addr_q <= a_addr;
+      b_addr_q <= b_addr;
+    end
+
+    read_hold_collision : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+                                           ((b_read_q && a_en && a_we && a_addr == b_addr_q)
+                                            || (a_read_q && b_en && b_we && b_addr == a_addr_q)) !== 1'b1);
+  end
+
 endmodule
