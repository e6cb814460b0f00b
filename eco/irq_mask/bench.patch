--- a/tb/rld_tb.sv
+++ b/tb/rld_tb.sv
@@ -28,6 +28,11 @@
   localparam int CYCLE_LIMIT = 2000000;
   localparam int FAIL_LIMIT = 20;
 
+  // the configuration run goes on with the interrupt mask's cases, each after a reset of its own. a case
+  // stops after a few failures so that every later case still runs.
+  localparam int MASK_CASES = 6;
+  localparam int CASE_FAIL_LIMIT = 3;
+
   typedef enum int {
     READY_ALWAYS,
     READY_LIGHT,
@@ -41,6 +46,7 @@
     logic error_enable;
     logic done_interrupt;
     logic error_interrupt;
+    logic irq_mask;
   } status_t;
 
   // design ports
@@ -111,6 +117,8 @@
 
   // case files
   string test_name;
+  string case_name;
+  string run_label;
   int in_count;
   int out_count;
   int event_count;
@@ -125,6 +133,17 @@
   int first_in [STREAMS];
   bit trailing_config [STREAMS];
 
+  function automatic string mask_case(int index);
+    case (index)
+      0: return "irq_mask/masked_end";
+      1: return "irq_mask/unmask_pending";
+      2: return "irq_mask/clear_unmask";
+      3: return "irq_mask/clear_masked";
+      4: return "irq_mask/other_stream";
+      default: return "irq_mask/random_bytes";
+    endcase
+  endfunction
+
   function automatic int in_gap(int i);
     return int'(case_in[i][299:292]);
   endfunction
@@ -186,18 +205,27 @@
   int cycle = 0;
   int failures = 0;
   int irq_checks = 0;
+  int case_failures = 0;
+  bit case_limited = 1'b0;
+  bit case_stopped = 1'b0;
 
   function automatic void fail(string message);
+    if (case_stopped) return;
     failures++;
-    $display("BENCH FAIL test=%s cycle %0d: %s", test_name, cycle, message);
+    case_failures++;
+    $display("BENCH FAIL test=%s cycle %0d: %s", run_label, cycle, message);
     if (failures >= FAIL_LIMIT) begin
-      $display("BENCH FAIL test=%s: stopped after %0d failures", test_name, failures);
+      $display("BENCH FAIL test=%s: stopped after %0d failures", run_label, failures);
       $finish;
     end
+    if (case_limited && case_failures >= CASE_FAIL_LIMIT) begin
+      $display("BENCH FAIL test=%s: case stopped after %0d failures", run_label, case_failures);
+      case_stopped = 1'b1;
+    end
   endfunction
 
   function automatic void give_up(string message);
-    $display("BENCH FAIL test=%s cycle %0d: %s", test_name, cycle, message);
+    $display("BENCH FAIL test=%s cycle %0d: %s", run_label, cycle, message);
     $finish;
   endfunction
 
@@ -213,7 +241,7 @@
 
   // case loading and its own consistency
   task automatic load_case();
-    string base = {"tests/cases/", test_name};
+    string base = {"tests/cases/", case_name};
     int packets [STREAMS][$];
     int values;
     bit open [STREAMS];
@@ -334,6 +362,9 @@
   int done_low [STREAMS];
   int error_low [STREAMS];
   int irq_high_checks = 0;
+  int irq_cycles = 0;
+  int irq_masked_checks = 0;
+  int irq_masked_high_checks = 0;
 
   function automatic void skip_configs(int s);
     while (event_next[s] < event_list[s].size() && event_kind(event_list[s][event_next[s]]) == 2) event_next[s]++;
@@ -400,6 +431,7 @@
     end else begin
       next.done_enable = config_byte[1];
       next.error_enable = config_byte[2];
+      next.irq_mask = config_byte[5];
       if (config_byte[3]) begin
         next.done = 1'b0;
         next.done_interrupt = 1'b0;
@@ -426,10 +458,14 @@
     end
   endfunction
 
-  function automatic logic interrupt_of(status_t status);
+  function automatic logic pending_of(status_t status);
     return status.done_interrupt | status.error_interrupt;
   endfunction
 
+  function automatic logic interrupt_of(status_t status);
+    return pending_of(status) & ~status.irq_mask;
+  endfunction
+
   // a packet end may show from the cycle after its TLAST transfer. a configuration may show
   // once its first beat is accepted and the stream's previous packet end has been sent.
   function automatic int event_earliest(int s, int p);
@@ -468,9 +504,9 @@
   endfunction
 
   function automatic string status_text(status_t status);
-    return $sformatf("done %0d error %0d, interrupts done %0d error %0d, enables done %0d error %0d",
+    return $sformatf("done %0d error %0d, interrupts done %0d error %0d, enables done %0d error %0d, mask %0d",
                      status.done, status.error, status.done_interrupt, status.error_interrupt,
-                     status.done_enable, status.error_enable);
+                     status.done_enable, status.error_enable, status.irq_mask);
   endfunction
 
   function automatic string shown_text(int s);
@@ -479,11 +515,11 @@
     return text;
   endfunction
 
-  // the packet end that left the interrupt stream s holds now
+  // the packet end that left the interrupt stream s holds now, though a later unmask may have raised it
   function automatic string interrupt_origin(int s);
     int k = shown_low[s];
     int packet = 0;
-    while (k > 1 && interrupt_of(stream_states[s][k - 1])) k--;
+    while (k > 1 && pending_of(stream_states[s][k - 1])) k--;
     for (int p = 0; p < k - 1; p++) begin
       if (event_kind(event_list[s][p]) == 1) packet++;
     end
@@ -759,19 +795,26 @@
   function automatic void check_irq();
     bit must_be_one = 1'b0;
     bit may_be_one = 1'b0;
+    bit masked = 1'b0;
     int holder = -1;
     string states = "";
     for (int s = 0; s < STREAMS; s++) begin
       bit always_one = 1'b1;
+      bit always_masked = 1'b1;
       for (int k = shown_low[s]; k <= shown_high[s]; k++) begin
         if (interrupt_of(stream_states[s][k])) may_be_one = 1'b1;
         else always_one = 1'b0;
+        if (!(pending_of(stream_states[s][k]) && stream_states[s][k].irq_mask)) always_masked = 1'b0;
       end
       if (always_one && holder < 0) holder = s;
+      if (always_masked) masked = 1'b1;
     end
     must_be_one = holder >= 0;
+    irq_cycles++;
     if (must_be_one) irq_high_checks++;
     if (must_be_one || !may_be_one) irq_checks++;
+    if (!may_be_one && masked) irq_masked_checks++;
+    if (must_be_one && masked) irq_masked_high_checks++;
     if (irq_reported) return;
     if (must_be_one && irq !== 1'b1) begin
       irq_reported = 1'b1;
@@ -780,7 +823,7 @@
     end else if (!may_be_one && irq !== 1'b0) begin
       irq_reported = 1'b1;
       for (int s = 0; s < STREAMS; s++) states = {states, $sformatf("; stream %0d %s", s, shown_text(s))};
-      fail($sformatf("irq %b, expected 0: no stream holds an interrupt%s", irq, states));
+      fail($sformatf("irq %b, expected 0: no stream holds an interrupt without its mask%s", irq, states));
     end
   endfunction
 
@@ -963,10 +1006,11 @@
     request_reset(2, 3);
   endtask
 
-  task automatic finish_run();
+  task automatic finish_case();
     int end_cycle;
     string figure = "";
-    while (!run_complete) @(negedge clk);
+    while (!run_complete && !case_stopped) @(negedge clk);
+    if (case_stopped) return;
     end_cycle = last_transfer + 64;
     for (int s = 0; s < STREAMS; s++) begin
       int count = event_list[s].size();
@@ -1004,6 +1048,53 @@
     if (ready_mode == READY_HEAVY) $display("egress stalls: %0d, the longest %0d cycles", stall_count, stall_longest);
     $display("checked %0d egress beats after the last reset, irq at %0d cycles where it is determined (%0d of them high)",
              received, irq_checks, irq_high_checks);
+  endtask
+
+  // the interrupt mask's cases in the configuration run
+  task automatic run_mask_cases();
+    int resets;
+    for (int index = 0; index < MASK_CASES; index++) begin
+      $display("case %s: %0d failures", case_name, case_failures);
+
+      // the next case is loaded while rst_n is low, after the old one's run state has been cleared
+      resets = resets_seen;
+      reset_request = 2;
+      while (resets_seen == resets) @(negedge clk);
+      case_name = mask_case(index);
+      run_label = {test_name, " case ", case_name};
+      load_case();
+      clear_run_state();
+      case_failures = 0;
+      case_limited = 1'b1;
+      case_stopped = 1'b0;
+      final_request = 1'b0;
+      final_done = 1'b0;
+      irq_checks = 0;
+      irq_high_checks = 0;
+      irq_cycles = 0;
+      irq_masked_checks = 0;
+      irq_masked_high_checks = 0;
+      wait_reset_done();
+      finish_case();
+      if (case_stopped) continue;
+
+      $display("irq low at %0d cycles and high at %0d under a masked interrupt, determined at %0d of %0d cycles",
+               irq_masked_checks, irq_masked_high_checks, irq_checks, irq_cycles);
+      if (irq_masked_checks == 0) fail("irq was never checked low under a masked interrupt");
+      if (case_name == "irq_mask/other_stream" && irq_masked_high_checks == 0) begin
+        fail("irq was never checked high from one stream while another held a masked interrupt");
+      end
+
+      // clear_unmask never leaves an interrupt pending without the mask, so irq is known on every cycle of it
+      if (case_name == "irq_mask/clear_unmask" && irq_checks != irq_cycles) begin
+        fail($sformatf("irq undetermined at %0d cycles, though no interrupt is ever pending without the mask",
+                       irq_cycles - irq_checks));
+      end
+    end
+    $display("case %s: %0d failures", case_name, case_failures);
+  endtask
+
+  task automatic finish_run();
     $display("FIGURE cycles %0d", cycle);
     if (failures == 0) $display("BENCH PASS");
     else $display("BENCH FAIL test=%s: %0d failures", test_name, failures);
@@ -1013,6 +1104,8 @@
   initial begin : sequencer
     int seed;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    case_name = test_name;
+    run_label = test_name;
     if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ seed;
     load_case();
     case (test_name)
@@ -1023,6 +1116,8 @@
     reset_request = 5;
     wait_reset_done();
     if (test_name == "reset") reset_sequence();
+    finish_case();
+    if (test_name == "config") run_mask_cases();
     finish_run();
   end
 
