# ---------------------------------------------------------------------------
# rpe_capture_bench.patch    Capture bench: runs that end at an odd count
# ---------------------------------------------------------------------------

Applied with patch -p1 after the capture RTL patch, to the 1.3 and 3.1
copies of tb/ that make mend-source builds.

--- a/tb/rpe_tb.sv
+++ b/tb/rpe_tb.sv
@@ -36,6 +36,8 @@
   // Options
   // =========================================================================
   string       test_name      = "workload";
+  string       test_list      = "workload";
+  string       test_names     [$];
   string       case_root      = "tests/cases";
   int          seed           = 1;
   real         period_ns      = 1.0;
@@ -189,7 +191,7 @@
     if (errors == 0)
       $display("BENCH PASS");
     else
-      $display("BENCH FAIL %s: %0d errors", test_name, errors);
+      $display("BENCH FAIL %s: %0d errors", test_list, errors);
     $finish;
   endtask
 
@@ -263,10 +265,43 @@
   // =========================================================================
   // Run selection
   // =========================================================================
+  // +test takes one run name, or several joined by commas that are played
+  // in order, so that the sign-off list of twelve runs can hold more.
+  function automatic void split_test_list();
+    int first;
+    first = 0;
+    test_names.delete();
+    for (int index = 0; index <= test_list.len(); index++)
+      if (index == test_list.len() || test_list[index] == ",") begin
+        test_names.push_back(test_list.substr(first, index - 1));
+        first = index + 1;
+      end
+  endfunction
+
+  task automatic run_test(input string name);
+    case (name)
+      "workload":            run_workload();
+      "first_slot":          run_first_slot();
+      "average":             run_plain_case("average", 1, 3, 1'b0);
+      "gain_track":          run_plain_case("gain_track", 0, 4, 1'b1);
+      "window":              run_plain_case("window", 2, 2, 1'b0);
+      "capture":             run_capture();
+      "capture_timeout_odd": run_capture_timeout_odd();
+      "capture_restart_odd": run_capture_restart_odd();
+      "skip":                run_skip();
+      "weight_load":         run_weight_load();
+      "backpressure":        run_backpressure();
+      "core_reset":          run_core_reset();
+      "ring":                run_ring();
+      "resets":              run_resets();
+      default:               fail($sformatf("unknown run name %s", name));
+    endcase
+  endtask
+
   initial begin : main
     string text;
     if ($value$plusargs("test=%s", text))
-      test_name = text;
+      test_list = text;
     if ($value$plusargs("cases=%s", text))
       case_root = text;
     if (!$value$plusargs("seed=%d", seed))
@@ -279,29 +314,22 @@
       period_ns = 1.0;
     if ($value$plusargs("trace_from=%f", trace_from_ns) && !$value$plusargs("trace_to=%f", trace_to_ns))
       trace_to_ns = trace_from_ns + 200.0;
+    split_test_list();
+    test_name = test_names[0];
     seed_streams(seed);
     options_ready = 1'b1;
-    $display("NOTE run %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
+    $display("NOTE run %s seed %0d clk period %0.3f ns", test_list, seed, period_ns);
     fork
       watchdog();
       over_probe();
       force_server();
     join_none
-    case (test_name)
-      "workload":     run_workload();
-      "first_slot":   run_first_slot();
-      "average":      run_plain_case("average", 1, 3, 1'b0);
-      "gain_track":   run_plain_case("gain_track", 0, 4, 1'b1);
-      "window":       run_plain_case("window", 2, 2, 1'b0);
-      "capture":      run_capture();
-      "skip":         run_skip();
-      "weight_load":  run_weight_load();
-      "backpressure": run_backpressure();
-      "core_reset":   run_core_reset();
-      "ring":         run_ring();
-      "resets":       run_resets();
-      default:        fail($sformatf("unknown run name %s", test_name));
-    endcase
+    foreach (test_names[index]) begin
+      test_name = test_names[index];
+      if (index > 0)
+        note($sformatf("run %s follows", test_name));
+      run_test(test_name);
+    end
     finish_run();
   end
 
--- a/tb/rpe_tb_core.svh
+++ b/tb/rpe_tb_core.svh
@@ -143,9 +143,13 @@
   // =========================================================================
   // Memory images
   // =========================================================================
+  function automatic int capture_word(input int stream, input int sample);
+    return (2 * stream + sample / 512) * 256 + (sample / 2) % 256;
+  endfunction
+
   task automatic capture_store(input int stream, input int sample, input logic [31:0] value);
     int word;
-    word = (2 * stream + sample / 512) * 256 + (sample / 2) % 256;
+    word = capture_word(stream, sample);
     if (sample % 2 == 0) begin
       capture_image[word][31:0] = value;
       capture_mask[word][31:0]  = 32'hFFFFFFFF;
@@ -155,6 +159,18 @@
     end
   endtask
 
+  // A run that ends at an odd count has its last word written whole, and
+  // the half of the sample that it never reached is then undefined.
+  task automatic capture_run_end(input int path, input int count);
+    int word;
+    if (count % 2 == 0)
+      return;
+    for (int stream = 2 * path; stream < 2 * path + 2; stream++) begin
+      word = capture_word(stream, count);
+      capture_mask[word][63:32] = 32'd0;
+    end
+  endtask
+
   // Replays one path's samples of the armed slot against the capture rules
   // and writes what the capture SRAMs must then hold into the image.
   task automatic predict_capture(input int path, input int gap, input int timeout,
@@ -175,6 +191,7 @@
       if (offset > timeout)
         break;
       if (int'(word[69:64]) != chain) begin
+        capture_run_end(path, count);
         chain = int'(word[69:64]);
         count = 0;
       end
@@ -187,6 +204,8 @@
         break;
       end
     end
+    if (!complete)
+      capture_run_end(path, count);
   endtask
 
   task automatic dpd_expected(input logic [11:0] address, output logic [63:0] data, output logic [63:0] mask);
--- a/tb/rpe_tb_drive.svh
+++ b/tb/rpe_tb_drive.svh
@@ -434,24 +434,32 @@
   // =========================================================================
   // Watchdog
   // =========================================================================
+  function automatic real watchdog_limit(input string name);
+    case (name)
+      "workload":            return 600.0;
+      "first_slot":          return 600.0;
+      "average":             return 1500.0;
+      "gain_track":          return 1300.0;
+      "window":              return 1200.0;
+      "capture":             return 900.0;
+      "capture_timeout_odd": return 100.0;
+      "capture_restart_odd": return 100.0;
+      "skip":                return 900.0;
+      "weight_load":         return 1600.0;
+      "backpressure":        return 1300.0;
+      "core_reset":          return 900.0;
+      "ring":                return 700.0;
+      "resets":              return 2000.0;
+      default:               return 100.0;
+    endcase
+  endfunction
+
   task automatic watchdog();
     real limit_us;
-    case (test_name)
-      "workload":     limit_us = 600.0;
-      "first_slot":   limit_us = 600.0;
-      "average":      limit_us = 1500.0;
-      "gain_track":   limit_us = 1300.0;
-      "window":       limit_us = 1200.0;
-      "capture":      limit_us = 900.0;
-      "skip":         limit_us = 900.0;
-      "weight_load":  limit_us = 1600.0;
-      "backpressure": limit_us = 1300.0;
-      "core_reset":   limit_us = 900.0;
-      "ring":         limit_us = 700.0;
-      "resets":       limit_us = 2000.0;
-      default:        limit_us = 100.0;
-    endcase
+    limit_us = 0.0;
+    foreach (test_names[index])
+      limit_us += watchdog_limit(test_names[index]);
     #(limit_us * 1000.0 * period_ns);
-    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us * period_ns));
+    fail($sformatf("watchdog: run %s still going after %0.0f us", test_list, limit_us * period_ns));
     finish_run();
   endtask
--- a/tb/rpe_tb_runs.svh
+++ b/tb/rpe_tb_runs.svh
@@ -985,3 +985,173 @@
     quiet_check();
     force_run(0);
   endtask
+
+  // =========================================================================
+  // capture_timeout_odd and capture_restart_odd
+  // =========================================================================
+  int          listed_samples [0:1];
+
+  task automatic sample_list_clear();
+    foreach (case_samples0[index]) begin
+      case_samples0[index] = {1'b1, 71'd0};
+      case_samples1[index] = {1'b1, 71'd0};
+    end
+    listed_samples[0] = 0;
+    listed_samples[1] = 0;
+  endtask
+
+  task automatic sample_list_add(input int path, input int chain, input int count);
+    logic [71:0] word;
+    for (int index = 0; index < count; index++) begin
+      word = {2'b00, 6'(chain), random64(random_data)};
+      if (path == 0)
+        case_samples0[listed_samples[0]] = word;
+      else
+        case_samples1[listed_samples[1]] = word;
+      listed_samples[path]++;
+    end
+  endtask
+
+  // Capture words are written with known data first, so that a sample that
+  // is never stored reads back as a mismatch.
+  task automatic capture_fill(input int first, input int last);
+    for (int address = first; address <= last; address++)
+      dpd_write(12'(address), random64(random_data));
+  endtask
+
+  task automatic capture_fill_near(input int path, input int sample);
+    int word;
+    for (int stream = 2 * path; stream < 2 * path + 2; stream++) begin
+      word = capture_word(stream, sample);
+      capture_fill(word - 4, word + 4);
+    end
+  endtask
+
+  // Called at a falling edge. No weights are loaded, so the records are zero.
+  task automatic start_listed_slot(input int gap);
+    arm_zero_pass(0);
+    samples_loaded     = 1'b1;
+    slot_gap           = gap;
+    slot_intended_skip = 0;
+    slot_start         = 1'b1;
+    @(negedge clk);
+    slot_start = 1'b0;
+    if (last_start_cc != clock_count)
+      fail($sformatf("bench set-up: slot_start at edge %0d not accepted", core_edge));
+    fork
+      drive_path(0, gap);
+      drive_path(1, gap);
+    join_none
+  endtask
+
+  task automatic read_last_sample(input int path, input int count);
+    int sample;
+    int words [0:1];
+    sample = count - 1;
+    for (int stream = 0; stream < 2; stream++) begin
+      words[stream] = capture_word(2 * path + stream, sample);
+      dpd_read(12'(words[stream]));
+    end
+    note($sformatf("path %0d sample %0d, the last of its run, read from words %03h and %03h",
+                   path, sample, words[0], words[1]));
+  endtask
+
+  // The request is raised while the capture runs and the reads wait for the
+  // grant, so the first read comes as soon after the capture's last write as
+  // the grant allows. Every capture word is then read against the image.
+  task automatic read_capture_back();
+    read_capture_all();
+    dpd_acquire(20000);
+    dpd_release();
+  endtask
+
+  // Starts a slot once CAPTURE_TIMEOUT and every capture word are written
+  task automatic listed_slot(input int timeout, input int gap);
+    until_core_edge(INIT_EDGE);
+    reg_write(REG_TIMEOUT, timeout);
+    dpd_acquire(20000);
+    capture_fill(0, 2047);
+    dpd_release();
+    start_listed_slot(gap);
+    core_cycles(200);
+  endtask
+
+  task automatic run_capture_timeout_odd();
+    ready_percent = 100;
+    power_up();
+
+    note("timeout after 697 samples on path 0 and 689 on path 1, slot_start at edge 445");
+    sample_list_clear();
+    sample_list_add(0, 17, 697);
+    sample_list_add(1, 48, 689);
+    fork
+      reg_write(REG_TIMEOUT, 32'd1100);
+      begin
+        dpd_acquire(20000);
+        capture_fill_near(0, 696);
+        capture_fill_near(1, 688);
+        dpd_release();
+      end
+    join
+    until_core_edge(445);
+    if (core_edge != 444)
+      fail($sformatf("bench set-up: slot_start driven for edge %0d instead of 445", core_edge + 1));
+    start_listed_slot(1);
+    core_cycles(200);
+    read_last_sample(0, 697);
+    read_last_sample(1, 689);
+    read_capture_back();
+    reg_expect(REG_TIMEOUTS, 32'h0001_0001);
+
+    // The first sample after the window comes in the cycle of the timeout,
+    // on path 1 with a new chain.
+    note("timeout at the full input rate after 1,023 samples on path 0, and on path 1 after 423 samples of a second chain");
+    core_reset_pulse(0);
+    sample_list_clear();
+    sample_list_add(0, 17, 1030);
+    sample_list_add(1, 48, 600);
+    sample_list_add(1, 9, 423);
+    sample_list_add(1, 11, 10);
+    listed_slot(2046, 2);
+    read_last_sample(0, 1023);
+    read_last_sample(1, 423);
+    read_capture_back();
+    reg_expect(REG_TIMEOUTS, 32'h0001_0001);
+  endtask
+
+  task automatic run_capture_restart_odd();
+    ready_percent = 100;
+    power_up();
+
+    note("restarts at the full input rate after 333 samples on path 0, and after 777 and 45 on path 1");
+    sample_list_clear();
+    sample_list_add(0, 17, 333);
+    sample_list_add(0, 30, 120);
+    sample_list_add(1, 48, 777);
+    sample_list_add(1, 3, 45);
+    sample_list_add(1, 60, 20);
+    listed_slot(2000, 2);
+    read_last_sample(0, 333);
+    read_last_sample(1, 777);
+    read_last_sample(1, 45);
+    read_capture_back();
+    reg_expect(REG_TIMEOUTS, 32'h0001_0001);
+
+    // On path 1 the last restart comes at the last edge of the window, so
+    // its write and that of the timeout after one sample follow each other.
+    note("restarts with a sample in every cycle after 513 samples on path 0, and after 599 and 423 on path 1");
+    core_reset_pulse(0);
+    sample_list_clear();
+    sample_list_add(0, 17, 513);
+    sample_list_add(0, 21, 300);
+    sample_list_add(1, 48, 599);
+    sample_list_add(1, 9, 423);
+    sample_list_add(1, 11, 11);
+    listed_slot(1023, 1);
+    read_last_sample(0, 513);
+    read_last_sample(1, 599);
+    read_last_sample(1, 423);
+    read_last_sample(1, 1);
+    read_capture_back();
+    reg_expect(REG_TIMEOUTS, 32'h0001_0001);
+  endtask
