--- a/tb/wcb_tb.sv
+++ b/tb/wcb_tb.sv
@@ -9,7 +9,7 @@
   // AWs that the block holds while AW is held, the presented one and one behind it
   localparam int HELD_AWS = 2;
   localparam int AHB_SLOTS = 1024;
-  localparam logic [31:0] ID_VALUE = 32'h57CB0100;
+  localparam logic [31:0] ID_VALUE = 32'h57CB0101;
 
   localparam int KIND_WRITE = 0;
   localparam int KIND_READ = 1;
@@ -397,6 +397,7 @@
   int expect_malformed = 0;
   int expect_berr = 0;
   int expect_rerr = 0;
+  bit expect_stray = 1'b0;
 
   // axi slave settings
 
@@ -1316,6 +1317,7 @@
       unrequested_b_taken++;
       unrequested_b_errors += int'(response.response[1]);
       unrequested_b_cycle = core_cycle;
+      expect_stray = 1'b1;
       if (outstanding != 0 || aw_queue.size() != 0 || s_awvalid === 1'b1)
         fail("testbench: an unrequested B was taken while a burst was outstanding or presented");
       return;
@@ -1467,6 +1469,7 @@
   function automatic void take_unrequested_r(logic [1:0] code);
     unrequested_r_taken++;
     unrequested_r_errors += int'(code[1]);
+    expect_stray = 1'b1;
     if (r_owner.size() != 0)
       fail("testbench: an unrequested R beat was taken while a read owed beats");
   endfunction
@@ -1543,6 +1546,7 @@
     expect_malformed = 0;
     expect_berr = 0;
     expect_rerr = 0;
+    expect_stray = 1'b0;
     core_in_init = 1'b1;
     cpl_ready_history = '0;
     core_idle_drive();
@@ -1901,8 +1905,9 @@
     logic [31:0] value;
     wait_fabric(40);
     ahb_read(REG_STATUS, value);
-    if (value !== {28'h0, expect_rerr > 0, expect_berr > 0, 2'b11})
-      fail($sformatf("STATUS %08x, expected IDLE 1 READY 1 BERR %0d RERR %0d", value, expect_berr > 0, expect_rerr > 0));
+    if (value !== {27'h0, expect_stray, expect_rerr > 0, expect_berr > 0, 2'b11})
+      fail($sformatf("STATUS %08x, expected IDLE 1 READY 1 BERR %0d RERR %0d STRAY %0d", value, expect_berr > 0, expect_rerr > 0,
+                     expect_stray));
     ahb_read(REG_UNSUPPORTED, value);
     if (value !== 32'(expect_unsupported))
       fail($sformatf("CNT_UNSUPPORTED %08x, expected %0d", value, expect_unsupported));
@@ -3535,6 +3540,178 @@
     wait_quiet(8000);
   endtask
 
+  // stray responses and STATUS.STRAY
+
+  // edges at which a stray response was taken together with an owed response of the other channel
+  int stray_b_with_r = 0;
+  int stray_r_with_b = 0;
+
+  always @(posedge clk_core) begin
+    if (rst_core_n === 1'b1 && core_started) begin
+      if (axi_bvalid && s_bready === 1'b1 && b_queue.size() > 0 && b_queue[0].unrequested && axi_rvalid && s_rready === 1'b1 &&
+          r_queue.size() > 0 && !r_queue[0].unrequested)
+        stray_b_with_r++;
+      if (axi_rvalid && s_rready === 1'b1 && r_queue.size() > 0 && r_queue[0].unrequested && axi_bvalid && s_bready === 1'b1 &&
+          b_queue.size() > 0 && !b_queue[0].unrequested)
+        stray_r_with_b++;
+    end
+  end
+
+  task automatic check_stray(logic expected, string what);
+    logic [31:0] value;
+    wait_fabric(40);
+    ahb_read(REG_STATUS, value);
+    if (value[4] !== expected)
+      fail($sformatf("%s: STATUS %08x, STRAY expected %0d", what, value, expected));
+  endtask
+
+  task automatic stray_reset(string what);
+    int waited;
+    core_reset_pulse(100.0);
+    wait_core_ready(600, waited);
+    check_stray(1'b0, what);
+  endtask
+
+  task automatic stray_responses();
+    int sent;
+    int count;
+    int waited;
+
+    note("STATUS.STRAY stays 0 through OKAY and error responses");
+    checkpoint();
+    b_error_percent = 30;
+    r_error_percent = 30;
+    for (int i = 0; i < 12; i++) begin
+      random_page_write(20 * i + 3, 16);
+      read_request(line_address(20 * i + 3), 32);
+      read_request(line_address(20 * i + 4), 8);
+    end
+    wait_quiet(6000);
+    b_error_percent = 0;
+    r_error_percent = 0;
+    if (expect_berr == 0 || expect_rerr == 0)
+      fail("testbench: no error B or R response was sent");
+    check_stray(1'b0, "after OKAY and error responses");
+    checkpoint();
+
+    note("a stray B in idle sets STATUS.STRAY");
+    stray_reset("after a core reset");
+    if (!send_unrequested_b(0))
+      fail("testbench: B channel busy in idle");
+    wait_unrequested(40, "stray B in idle");
+    check_stray(1'b1, "stray OKAY B in idle");
+    check_registers();
+
+    note("a stray R beat in idle sets STATUS.STRAY");
+    stray_reset("after a core reset");
+    if (!send_unrequested_r(0, 1))
+      fail("testbench: R channel busy in idle");
+    wait_unrequested(40, "stray R in idle");
+    check_stray(1'b1, "stray OKAY R beat in idle");
+    check_registers();
+
+    note("a stray B while reads complete");
+    stray_reset("after a core reset");
+    for (int i = 0; i < 8; i++)
+      read_request(line_address(20 * i + 3), 64);
+    sync_make();
+    count = reads_completed;
+    sent = 0;
+    while (sent == 0 && tags_in_use() > 0) begin
+      wait_core(1);
+      if (r_owner.size() > 0 && send_unrequested_b(2))
+        sent++;
+    end
+    wait_unrequested(40, "stray B while reads complete");
+    if (sent == 0 || tags_in_use() == 0)
+      fail("testbench: the stray B did not meet the read traffic");
+    wait_quiet(6000);
+    check_stray(1'b1, "stray DECERR B while reads complete");
+    checkpoint();
+
+    note("a stray R beat while writes drain");
+    stray_reset("after a core reset");
+    set_timeout(0);
+    settle_control();
+    for (int i = 0; i < 8; i++)
+      random_page_write(20 * i + 5, 16);
+    sync_make();
+    sent = 0;
+    waited = 0;
+    while (sent == 0 && waited < 4000) begin
+      wait_core(1);
+      waited++;
+      if (outstanding > 0 && send_unrequested_r(1, 1))
+        sent++;
+    end
+    wait_unrequested(40, "stray R while writes drain");
+    if (sent == 0)
+      fail("testbench: the stray R beat did not meet the write traffic");
+    wait_quiet(6000);
+    check_stray(1'b1, "stray SLVERR R beat while writes drain");
+    set_timeout(256);
+    checkpoint();
+
+    // a 64-beat read streams R without a break, so a stray B sent into it is taken with one of its beats
+    note("a stray B in the same cycle as an owed R beat");
+    stray_reset("after a core reset");
+    count = stray_b_with_r;
+    read_request(line_address(20 * 1 + 3), 64);
+    sync_make();
+    while (r_owner.size() == 0 || r_owner_beats < 8)
+      wait_core(1);
+    if (!send_unrequested_b(1))
+      fail("testbench: B channel busy during the read");
+    wait_unrequested(40, "stray B with an R beat");
+    wait_quiet(2000);
+    if (stray_b_with_r == count)
+      fail("testbench: the stray B was not taken with an R beat");
+    check_stray(1'b1, "stray SLVERR B with an owed R beat");
+    check_registers();
+
+    // the owed B is held until the stray R beat is queued in the same step, so both are presented together
+    note("a stray R beat in the same cycle as an owed B");
+    stray_reset("after a core reset");
+    count = stray_r_with_b;
+    set_timeout(0);
+    settle_control();
+    b_credits = 0;
+    full_write(line_address(20 * 2 + 3), 64);
+    while (outstanding == 0 || aw_queue.size() > 0 || w_beat != 0)
+      wait_core(1);
+    wait_core(8);
+    if (!send_unrequested_r(2, 1))
+      fail("testbench: R channel busy at the held B");
+    b_credits = -1;
+    wait_unrequested(40, "stray R with a B");
+    if (stray_r_with_b == count)
+      fail("testbench: the stray R beat was not taken with a B");
+    set_timeout(256);
+    settle_control();
+    check_stray(1'b1, "stray DECERR R beat with an owed B");
+    checkpoint();
+
+    note("a fabric reset alone keeps the core's STRAY, seen again after the next copy");
+    fork
+      fabric_reset_pulse(100.0);
+      begin
+        logic [31:0] value;
+        #(1.0);
+        ahb_read(REG_STATUS, value);
+        note($sformatf("STATUS %08x in the first access after the fabric reset", value));
+      end
+    join
+    check_stray(1'b1, "after a fabric reset alone");
+    set_timeout(ctrl_timeout);
+    set_control(1'b1, ctrl_low_water);
+    settle_control();
+    check_registers();
+
+    note("a core reset clears STATUS.STRAY");
+    stray_reset("after a core reset with STRAY set");
+    check_register(REG_ID, 32'h57CB_0101, 32'hFFFF_FFFF, "ID of the metal revision");
+  endtask
+
   // line age against TIMEOUT
 
   // a line that a write opened, from the write's acceptance to the next AW of its address. The bench takes the later
@@ -4366,6 +4543,7 @@
       wait_accepted(id, 400);
     end
     run_traffic(120, 60, 30, 30);
+    stray_responses();
     end_run();
   endtask
 
