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
@@ -175,6 +175,7 @@
   longint core_cycle = 0;
   longint fabric_cycle = 0;
   longint watchdog_ns = 2000000;
+  logic [31:0] id_expected = ID_VALUE;
 
   function automatic void fail(string message);
     error_count++;
@@ -755,6 +756,7 @@
   function automatic void record_write(int id);
     logic [63:0] base;
     base = {requests[id].address[63:3], 3'b000};
+    age_open(id);
     for (int k = 0; k < requests[id].beat_count; k++) begin
       beat_t beat;
       beat = beat_store[requests[id].beat_first + k];
@@ -1020,6 +1022,7 @@
     if (axi_arready !== 1'b1)
       last_arready_low = core_cycle;
     check_fast_reads();
+    age_step(s_awvalid === 1'b1 && axi_awready !== 1'b1, s_wvalid === 1'b1 && axi_wready !== 1'b1);
 
     drive_header(hdr_fire);
     drive_payload(pld_fire);
@@ -1247,6 +1250,7 @@
     aw_queue.push_back(s_awaddr);
     aw_log.push_back(s_awaddr);
     aw_cycle_log.push_back(core_cycle);
+    age_drained(s_awaddr);
     last_aw_cycle = core_cycle;
     last_aw_address = s_awaddr;
     outstanding++;
@@ -1495,6 +1499,7 @@
     outstanding = 0;
     w_hold_left = 0;
     w_hold_done = 1'b0;
+    age_lines.delete();
     foreach (touched[j]) begin
       int index;
       index = touched[j];
@@ -1610,6 +1615,8 @@
     end
     if (s_hready === 1'b1) begin
       if (data_owner == 1 && data_phase.trans[1]) begin
+        if (data_phase.write && !ahb_expects_error(data_phase))
+          age_control_write(data_phase.address, data_phase.size, data_phase.data);
         ahb_done[data_phase.id % AHB_SLOTS] = 1'b1;
         ahb_response[data_phase.id % AHB_SLOTS] = s_hresp;
         ahb_rdata[data_phase.id % AHB_SLOTS] = s_hrdata;
@@ -1877,8 +1884,8 @@
     if (value !== 32'(expect_rerr))
       fail($sformatf("CNT_RERR %08x, expected %0d", value, expect_rerr));
     ahb_read(REG_ID, value);
-    if (value !== ID_VALUE)
-      fail($sformatf("ID %08x, expected %08x", value, ID_VALUE));
+    if (value !== id_expected)
+      fail($sformatf("ID %08x, expected %08x", value, id_expected));
   endtask
 
   // drain everything, compare memory and registers, then take traffic again; one process runs it so that the
@@ -1909,6 +1916,7 @@
     $display("FIGURE cycles %0d", core_cycle);
     $display("NOTE %s: %0d requests accepted, %0d bursts, %0d reads completed, %0d uncontended reads timed (worst %0d cycles), peak %0d bursts outstanding",
              test_name, requests_accepted, bursts_committed, reads_completed, fast_reads_checked, fast_reads_worst, outstanding_peak);
+    age_summary();
     if (unrequested_mode)
       $display("NOTE %s: unrequested responses taken: %0d B (%0d with an error response), %0d R (%0d with an error response), a B and an R after each of %0d core reset releases",
                test_name, unrequested_b_taken, unrequested_b_errors, unrequested_r_taken, unrequested_r_errors, unrequested_at_release);
@@ -3348,6 +3356,271 @@
     wait_quiet(8000);
   endtask
 
+  // line age against TIMEOUT
+
+  // a line that a write opened, from the write's acceptance to the next AW of its address. The bench takes the later
+  // of acceptance and the last payload beat as the line's opening, as the idle drain window does
+  typedef struct {
+    logic [39:0] address;
+    int request;
+    longint reference;
+    int timeout;
+    bit judged_late;
+    bit judged_early;
+    bit reported;
+    bit started;
+    longint start;
+    longint aw_base;
+    longint due_early;
+    longint due_late;
+    bit changed;
+  } age_line_t;
+
+  // a TIMEOUT write that changed the value, with its data phase and the last cycle in which it can reach the core
+  typedef struct {
+    longint written;
+    longint effect;
+    int old_value;
+    int new_value;
+  } age_change_t;
+
+  age_line_t age_lines [$];
+  age_change_t age_changes [$];
+  longint age_last_effect = -100000;
+  int age_changed_judged = 0;
+  longint age_aw_count = 0;
+  longint age_w_held_cycle = -100000;
+  longint age_full_cycle = -100000;
+  longint age_control_cycle = -100000;
+  longint age_read_cycle = -100000;
+  longint age_crowd_cycle = -100000;
+  logic [31:0] age_ctrl = 32'h0000_0400;
+  logic [31:0] age_timeout = 32'd256;
+  // the earliest drain is judged only where a test asks for it, because random writes split and merge lines
+  bit age_check_early = 1'b0;
+  int age_judged = 0;
+  int age_early_judged = 0;
+  int age_unjudged = 0;
+  int age_unmatched = 0;
+  longint age_worst_margin = 0;
+  int age_margins = 0;
+  longint age_core_release = 0;
+
+  always @(posedge rst_core_n)
+    age_core_release = core_cycle;
+
+  // the core keeps its last control values through a fabric reset and takes the reset values after it
+  always @(rst_fabric_n) begin
+    age_control_cycle = core_cycle;
+    if (rst_fabric_n === 1'b0) begin
+      age_ctrl = 32'h0000_0400;
+      age_timeout = 32'd256;
+    end
+  end
+
+  function automatic void age_control_write(logic [7:0] address, logic [2:0] size, logic [31:0] data);
+    logic [3:0] lanes;
+    logic [31:0] previous;
+    logic [31:0] previous_ctrl;
+    if (address[7:2] > 6'd1)
+      return;
+    previous = age_timeout;
+    previous_ctrl = age_ctrl;
+    lanes = size == 0 ? (4'b0001 << address[1:0]) : (size == 1 ? (address[1] ? 4'b1100 : 4'b0011) : 4'b1111);
+    for (int lane = 0; lane < 4; lane++)
+      if (lanes[lane]) begin
+        if (address[7:2] == 6'd0)
+          age_ctrl[8 * lane +: 8] = data[8 * lane +: 8];
+        else
+          age_timeout[8 * lane +: 8] = data[8 * lane +: 8];
+      end
+    age_ctrl = age_ctrl & 32'h0000_3F01;
+    age_timeout = age_timeout & 32'h0000_FFFF;
+    // ENABLE changes every line's drain, LOW_WATER only makes lines leave early
+    if (age_ctrl[0] != previous_ctrl[0])
+      age_control_cycle = core_cycle;
+    if (age_ctrl[13:8] != previous_ctrl[13:8])
+      age_crowd_cycle = core_cycle;
+    if (age_timeout != previous)
+      age_changes.push_back('{core_cycle, core_cycle + control_effect_cycles(), int'(previous), int'(age_timeout)});
+  endfunction
+
+  // the rule of a TIMEOUT change for one open line, given the window in which the value can reach the core. The
+  // held AWs and the marked line keep the old value, and they are among the HELD_AWS + 1 oldest open lines, but which
+  // of those the block has chosen cannot be seen here, so such a line may leave by either value
+  function automatic void age_apply_change(int index, age_change_t change);
+    int rank;
+    bit keep;
+    longint new_early;
+    longint new_late;
+    rank = 0;
+    foreach (age_lines[k])
+      if (age_lines[k].reference >= 0 && age_lines[k].reference < age_lines[index].reference)
+        rank++;
+    keep = age_lines[index].due_early <= change.effect && rank <= HELD_AWS;
+    new_early = age_lines[index].reference + change.new_value;
+    new_late = new_early > change.effect ? new_early : change.effect;
+    if (new_early < change.written)
+      new_early = change.written;
+    if (keep && age_lines[index].due_early < new_early)
+      new_early = age_lines[index].due_early;
+    age_lines[index].due_early = new_early;
+    age_lines[index].due_late = new_late;
+    age_lines[index].changed = 1'b1;
+    if (age_lines[index].started && age_lines[index].start < new_late)
+      age_lines[index].started = 1'b0;
+  endfunction
+
+  function automatic void age_open(int id);
+    logic [63:0] base;
+    base = {requests[id].address[63:3], 3'b000};
+    for (int k = 0; k < requests[id].beat_count; k++)
+      if (beat_store[requests[id].beat_first + k].enable != 0) begin
+        logic [63:0] beat_address;
+        bit open;
+        beat_address = base + 64'(8 * k);
+        open = 1'b0;
+        foreach (age_lines[j])
+          if (age_lines[j].address == {beat_address[39:8], 8'h00})
+            open = 1'b1;
+        if (!open) begin
+          age_line_t line;
+          line.address = {beat_address[39:8], 8'h00};
+          line.request = id;
+          line.reference = -1;
+          line.timeout = 0;
+          line.judged_late = 1'b0;
+          line.judged_early = 1'b0;
+          line.reported = 1'b0;
+          line.started = 1'b0;
+          line.start = 0;
+          line.aw_base = 0;
+          line.due_early = 0;
+          line.due_late = 0;
+          line.changed = 1'b0;
+          age_lines.push_back(line);
+        end
+      end
+  endfunction
+
+  // the bound counts the other lines' bursts in between, and a burst whose AW went before the start but whose W beats
+  // are still being sent counts too, because the next AW waits for them
+  function automatic longint age_deadline(age_line_t line);
+    return line.start + 24 + 32 * (age_aw_count - line.aw_base);
+  endfunction
+
+  function automatic void age_late(age_line_t line);
+    string from;
+    from = line.start == line.due_late ? "becoming due" : "the last held AW cycle";
+    fail($sformatf("line %010x opened at cycle %0d under TIMEOUT %0d%s, due at %0d, has no AW %0d cycles after %s at %0d with %0d bursts of other lines in between",
+                   line.address, line.reference, line.timeout, line.changed ? " and a TIMEOUT change" : "", line.due_late,
+                   core_cycle - line.start, from, line.start, age_aw_count - line.aw_base));
+  endfunction
+
+  function automatic void age_drained(logic [39:0] address);
+    int found;
+    age_line_t line;
+    found = -1;
+    foreach (age_lines[j])
+      if (found < 0 && age_lines[j].address == address)
+        found = j;
+    if (found < 0) begin
+      age_unmatched++;
+      age_aw_count++;
+      return;
+    end
+    line = age_lines[found];
+    age_lines.delete(found);
+    if (line.reference >= 0 && line.judged_early) begin
+      age_early_judged++;
+      if (core_cycle < line.due_early)
+        fail($sformatf("line %010x drained %0d cycles after it opened at cycle %0d, under TIMEOUT %0d%s, before cycle %0d and with no other reason to drain",
+                       address, core_cycle - line.reference, line.reference, line.timeout,
+                       line.changed ? " and a TIMEOUT change" : "", line.due_early));
+    end
+    if (line.reference >= 0 && (line.judged_late || line.reported)) begin
+      age_judged++;
+      if (line.changed)
+        age_changed_judged++;
+      if (line.started && !line.reported) begin
+        longint margin;
+        margin = age_deadline(line) - core_cycle;
+        if (age_margins == 0 || margin < age_worst_margin)
+          age_worst_margin = margin;
+        age_margins++;
+        if (margin < 0)
+          age_late(line);
+      end
+    end else
+      age_unjudged++;
+    age_aw_count++;
+  endfunction
+
+  function automatic void age_step(bit held, bit w_held);
+    int settle;
+    longint recovery;
+    settle = int'(400.0 / period_ns) + 8;
+    recovery = 32 * SB_DEPTH + 64;
+    if (w_held)
+      age_w_held_cycle = core_cycle;
+    if (outstanding >= SB_DEPTH)
+      age_full_cycle = core_cycle;
+    if (completion_order.size() > 0)
+      age_read_cycle = core_cycle;
+    if (rst_fabric_n !== 1'b1 || age_ctrl[0] !== 1'b1)
+      age_control_cycle = core_cycle;
+    if (age_lines.size() + 4 >= 32 - int'(age_ctrl[13:8]))
+      age_crowd_cycle = core_cycle;
+    while (age_changes.size() > 0 && age_changes[0].effect <= core_cycle) begin
+      foreach (age_lines[j])
+        if (age_lines[j].reference >= 0)
+          age_apply_change(j, age_changes[0]);
+      age_last_effect = age_changes[0].effect;
+      void'(age_changes.pop_front());
+    end
+    foreach (age_lines[j]) begin
+      if (age_lines[j].reference < 0) begin
+        int id;
+        id = age_lines[j].request;
+        if (requests[id].seq == 0 || (requests[id].payload && requests[id].payload_cycle < 0))
+          continue;
+        // while a change may still be on its way the core holds the value before it
+        age_lines[j].reference = drain_reference(id);
+        age_lines[j].timeout = age_changes.size() > 0 ? age_changes[0].old_value : int'(age_timeout);
+        age_lines[j].due_early = age_lines[j].reference + age_lines[j].timeout;
+        age_lines[j].due_late = age_lines[j].due_early > age_last_effect ? age_lines[j].due_early : age_last_effect;
+        age_lines[j].judged_late = 1'b1;
+        age_lines[j].judged_early = age_check_early;
+      end
+      if (age_control_cycle > age_lines[j].reference - settle) begin
+        age_lines[j].judged_late = 1'b0;
+        age_lines[j].judged_early = 1'b0;
+      end
+      if (age_w_held_cycle > age_lines[j].reference - recovery || age_full_cycle > age_lines[j].reference - recovery)
+        age_lines[j].judged_late = 1'b0;
+      if (age_read_cycle > age_lines[j].reference - settle || age_crowd_cycle > age_lines[j].reference - settle)
+        age_lines[j].judged_early = 1'b0;
+      if (!age_lines[j].judged_late || age_lines[j].reported)
+        continue;
+      if (core_cycle >= age_lines[j].due_late && (!age_lines[j].started || held)) begin
+        age_lines[j].started = 1'b1;
+        age_lines[j].start = core_cycle;
+        age_lines[j].aw_base = age_aw_count - aw_queue.size();
+      end
+      if (age_lines[j].started && core_cycle > age_deadline(age_lines[j])) begin
+        age_late(age_lines[j]);
+        age_lines[j].reported = 1'b1;
+      end
+    end
+  endfunction
+
+  function automatic void age_summary();
+    string margin;
+    margin = age_margins > 0 ? $sformatf(" (least margin %0d cycles)", age_worst_margin) : "";
+    $display("NOTE %s: line age: %0d lines judged against the drain bound, %0d of them drained once due%s, %0d of them open across a TIMEOUT change, %0d against TIMEOUT as the earliest drain, %0d not judged, %0d AWs with no open line in the bench",
+             test_name, age_judged, age_margins, margin, age_changed_judged, age_early_judged, age_unjudged, age_unmatched);
+  endfunction
+
   // drain timeout and low water
 
   task automatic test_timeout();
@@ -3471,6 +3744,35 @@
       random_page_write(random_range(0, LINES - 1), 16);
     wait_quiet(4000);
 
+    // raising LOW_WATER by one frees exactly one more line, so each slot in turn is the oldest open line while far
+    // younger than TIMEOUT and must stay open until the next step
+    note("every slot as the young oldest line");
+    checkpoint();
+    set_timeout(20000);
+    set_control(1'b1, 0);
+    settle_control();
+    for (int i = 0; i < 31; i++)
+      full_write(line_address(96 + i), 2);
+    wait_tlp_sent(2000);
+    expect_no_drain(200, "31 open lines with LOW_WATER 0");
+    for (int slot = 0; slot < 32; slot++) begin
+      seen = aw_log.size();
+      if (slot == 0) begin
+        full_write(line_address(127), 2);
+        wait_tlp_sent(200);
+      end else begin
+        set_control(1'b1, slot);
+        settle_control();
+      end
+      wait_core(200);
+      if (aw_log.size() == seen)
+        fail($sformatf("slot %0d: line %010x not drained at LOW_WATER %0d", slot, line_address(96 + slot), slot));
+      for (int j = seen; j < aw_log.size(); j++)
+        if ({24'h0, aw_log[j]} != line_address(96 + slot))
+          fail($sformatf("slot %0d: line %010x drained at LOW_WATER %0d, where only the oldest line may leave", slot,
+                         aw_log[j], slot));
+    end
+
     checkpoint();
     set_control(1'b1, 4);
     set_timeout(64);
@@ -4046,6 +4348,7 @@
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     unrequested_mode = $test$plusargs("unrequested");
+    void'($value$plusargs("id=%h", id_expected));
     random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'h2545F4914F6CDD1D);
     core_state = core_state ^ (64'(seed) * 64'h9E3779B97F4A7C15);
     fabric_state = fabric_state ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
@@ -4074,7 +4377,8 @@
     wait (period_known);
     $display("NOTE run %s seed %0d period %0.3f ns%s", test_name, seed, period_ns, unrequested_mode ? ", unrequested responses" : "");
     if (!(test_name inside {"workload", "random", "backpressure", "collide", "full", "latency", "errors", "timeout", "ahb", "reset",
-                            "crossing", "timeout_raise"})) begin
+                            "crossing", "timeout_raise", "wrap", "wrap_three", "aw_hold", "aw_hold_long", "timeout_zero",
+                            "timeout_one", "counter_wrap", "reset_held"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_bench();
     end
@@ -4153,4 +4457,235 @@
       test_crossing();
   end
 
+  // line age beyond 16 bits
+
+  longint age_references [$];
+
+  // one single-beat write a line, presented back to back
+  task automatic open_lines(int first, int count);
+    int ids [$];
+    for (int i = 0; i < count; i++)
+      full_write(line_address(first + i), 2);
+    sync_make();
+    for (int i = 0; i < count; i++)
+      ids.push_back(made_ids[made_ids.size() - count + i]);
+    foreach (ids[i])
+      wait_accepted(ids[i], 400);
+    age_references.delete();
+    foreach (ids[i])
+      age_references.push_back(drain_reference(ids[i]));
+    for (int i = 1; i < count; i++)
+      if (age_references[i] != age_references[i - 1] + 1)
+        fail($sformatf("testbench: line %0d opened %0d cycles after the line before it, not 1", first + i,
+                       age_references[i] - age_references[i - 1]));
+  endtask
+
+  function automatic int lines_open(int first, int count);
+    int open;
+    open = 0;
+    foreach (age_lines[j])
+      for (int i = 0; i < count; i++)
+        if ({24'h0, age_lines[j].address} == line_address(first + i))
+          open++;
+    return open;
+  endfunction
+
+  // after a failure the wait ends soon, and the flush at the end of the run drains what is left
+  task automatic wait_lines_drained(int first, int count, int limit);
+    int waited;
+    int errors;
+    waited = 0;
+    errors = error_count;
+    while (lines_open(first, count) > 0) begin
+      wait_core(1);
+      waited++;
+      if (error_count > errors) begin
+        wait_core(100);
+        return;
+      end
+      if (waited > limit) begin
+        fail($sformatf("%0d of lines %0d to %0d still open %0d cycles after the wait began", lines_open(first, count), first,
+                       first + count - 1, limit));
+        return;
+      end
+    end
+  endtask
+
+  task automatic note_aw_log(int from);
+    for (int j = from; j < aw_log.size(); j++)
+      note($sformatf("AW %010x at cycle %0d", aw_log[j], aw_cycle_log[j]));
+  endtask
+
+  task automatic test_wrap();
+    int first;
+    int second;
+    watchdog_ns = 2000000;
+    age_check_early = 1'b1;
+    start_run(65535, 4);
+    full_write(line_address(90), 2);
+    made_id(first);
+    full_write(line_address(91), 2);
+    made_id(second);
+    wait_accepted(second, 200);
+    note($sformatf("references %0d and %0d", drain_reference(first), drain_reference(second)));
+    fork
+      expect_drain(line_address(90), drain_reference(first), 65535, 65535 + 24, "first line");
+      expect_drain(line_address(91), drain_reference(second), 65535, 65535 + 24, "second line");
+    join
+    wait_lines_drained(90, 2, 200);
+    for (int j = 0; j < aw_log.size(); j++)
+      note($sformatf("AW %010x at cycle %0d", aw_log[j], aw_cycle_log[j]));
+    end_run();
+  endtask
+
+  task automatic test_wrap_three();
+    int seen;
+    age_check_early = 1'b1;
+    start_run(65535, 4);
+    seen = aw_log.size();
+    open_lines(92, 3);
+    note($sformatf("lines opened at cycles %0d, %0d and %0d", age_references[0], age_references[1], age_references[2]));
+    fork
+      expect_drain(line_address(92), age_references[0], 65535, 65535 + 24, "first of three lines");
+      expect_drain(line_address(93), age_references[1], 65535, 65535 + 24 + 32, "second of three lines");
+      expect_drain(line_address(94), age_references[2], 65535, 65535 + 24 + 64, "third of three lines");
+    join
+    note_aw_log(seen);
+    end_run();
+  endtask
+
+  // with TIMEOUT 30000 and AW held for more than 65,536 (or 131,072) cycles, the waiting lines are 65,536 to 95,535
+  // (or 131,072 to 161,071) cycles old at the release, where an age kept in 16 (or 17) bits reads below TIMEOUT
+  task automatic test_aw_hold(int minimum);
+    longint reference;
+    longint held_from;
+    longint release_cycle;
+    int seen;
+    age_check_early = 1'b1;
+    start_run(30000, 4);
+    seen = aw_log.size();
+    hold_aw = 1'b1;
+    open_lines(100, 1);
+    reference = age_references[0];
+    while (core_cycle < reference + 10000)
+      wait_core(1);
+    open_lines(101, 2);
+    while (core_cycle < reference + 20000)
+      wait_core(1);
+    open_lines(103, 1);
+    held_from = -1;
+    while (core_cycle < reference + 30000 + minimum + 464) begin
+      wait_core(1);
+      if (held_from < 0 && s_awvalid === 1'b1)
+        held_from = core_cycle;
+    end
+    open_lines(104, 1);
+    if (held_from < 0 || core_cycle - held_from <= minimum)
+      fail($sformatf("testbench: AW held for %0d cycles, not more than %0d", held_from < 0 ? 0 : core_cycle - held_from, minimum));
+    release_cycle = core_cycle;
+    note($sformatf("AW held from cycle %0d to %0d, %0d cycles", held_from, release_cycle, release_cycle - held_from));
+    hold_aw = 1'b0;
+    wait_lines_drained(100, 4, 2000);
+    wait_core(400);
+    if (lines_open(104, 1) != 1)
+      fail("line 104, opened at the release, is no longer open 400 cycles later");
+    note_aw_log(seen);
+    end_run();
+  endtask
+
+  task automatic test_short_timeout(int timeout);
+    age_check_early = 1'b1;
+    start_run(timeout, 4);
+
+    note($sformatf("TIMEOUT %0d: four lines opened one cycle apart with AW free", timeout));
+    open_lines(110, 4);
+    wait_lines_drained(110, 4, 400);
+
+    note($sformatf("TIMEOUT %0d: six lines due behind a held AW", timeout));
+    hold_aw = 1'b1;
+    open_lines(114, 6);
+    wait_core(300);
+    if (s_awvalid !== 1'b1)
+      fail("testbench: no AW was held");
+    hold_aw = 1'b0;
+    wait_lines_drained(114, 6, 800);
+
+    note($sformatf("TIMEOUT %0d: one line a cycle with AW ready 1 cycle in 3", timeout));
+    awready_percent = 33;
+    for (int i = 0; i < 8; i++)
+      open_lines(120 + i, 1);
+    wait_lines_drained(120, 8, 2000);
+    awready_percent = 100;
+    end_run();
+  endtask
+
+  // the allocation time counter starts at 0 with the core reset, so its wrap falls 65,536 cycles after the release
+  task automatic test_counter_wrap();
+    longint wrap_cycle;
+    age_check_early = 1'b1;
+    start_run(300, 4);
+    wrap_cycle = age_core_release + 65536;
+    note($sformatf("core reset released at cycle %0d, lines opened from cycle %0d to %0d", age_core_release, wrap_cycle - 150,
+                   wrap_cycle + 150));
+    for (int i = 0; i < 21; i++) begin
+      while (core_cycle < wrap_cycle - 150 + 15 * i)
+        wait_core(1);
+      open_lines(130 + i, 1);
+    end
+    wait_lines_drained(130, 21, 1000);
+    end_run();
+  endtask
+
+  task automatic test_reset_held();
+    int waited;
+    int seen;
+    age_check_early = 1'b1;
+    start_run(100, 4);
+
+    note("core reset while AW is held with due lines");
+    hold_aw = 1'b1;
+    open_lines(160, 6);
+    wait_core(400);
+    if (s_awvalid !== 1'b1)
+      fail("testbench: no AW was held");
+    core_reset_pulse(100.0);
+    hold_aw = 1'b0;
+    wait_core_ready(600, waited);
+    note($sformatf("tlp_hdr_ready high %0d cycles after the release", waited));
+
+    note("lines opened after the reset, in the slots of the lost ones");
+    seen = aw_log.size();
+    open_lines(166, 6);
+    wait_lines_drained(166, 6, 600);
+
+    note("a held AW after the reset");
+    hold_aw = 1'b1;
+    open_lines(160, 4);
+    wait_core(200);
+    hold_aw = 1'b0;
+    wait_lines_drained(160, 4, 600);
+    note_aw_log(seen);
+
+    // random writes span lines and merge, so the earliest drain is no longer judged
+    note("random traffic after the reset");
+    age_check_early = 1'b0;
+    run_traffic(150, 60, 30, 50);
+    end_run();
+  endtask
+
+  initial begin
+    wait (run_ready);
+    case (test_name)
+      "wrap": test_wrap();
+      "wrap_three": test_wrap_three();
+      "aw_hold": test_aw_hold(65536);
+      "aw_hold_long": test_aw_hold(131072);
+      "timeout_zero": test_short_timeout(0);
+      "timeout_one": test_short_timeout(1);
+      "counter_wrap": test_counter_wrap();
+      "reset_held": test_reset_held();
+      default: ;
+    endcase
+  end
+
 endmodule
