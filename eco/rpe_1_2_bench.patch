# ---------------------------------------------------------------------------
# rpe_1_2_bench.patch    Release 1.2 bench: over-limit force bit
# ---------------------------------------------------------------------------

Applied with patch -p1 after the release 1.1 patches and the 1.2 RTL patch,
to the 1.2 copy of tb/ that make metal-source builds.

--- a/tb/rpe_tb.sv
+++ b/tb/rpe_tb.sv
@@ -256,6 +256,7 @@
   `include "rpe_tb_core.svh"
   `include "rpe_tb_ring.svh"
   `include "rpe_tb_over.svh"
+  `include "rpe_tb_force.svh"
   `include "rpe_tb_drive.svh"
   `include "rpe_tb_runs.svh"
 
@@ -284,6 +285,7 @@
     fork
       watchdog();
       over_probe();
+      force_server();
     join_none
     case (test_name)
       "workload":     run_workload();
--- a/tb/rpe_tb_core.svh
+++ b/tb/rpe_tb_core.svh
@@ -357,9 +357,9 @@
         pass_end_cc       = clock_count;
         passes_done++;
         over_settle_cc    = clock_count + 1;
-        over_settle_value = pass_flagged || pass_ignored;
+        over_settle_value = pass_flagged || pass_ignored || force_pass_held();
         over_model_check  = pass_model_valid;
-        over_model_value  = pass_model_over || pass_ignored;
+        over_model_value  = pass_model_over || pass_ignored || force_pass_held();
         over_model_slot   = pass_slot;
         over_pass_end();
       end
@@ -382,6 +382,7 @@
       over_expected = over_settle_value;
     if (over_raise_cc == clock_count)
       over_expected = 1'b1;
+    force_over_cycle();
     if (flagged_now) begin
       if (early_rise_cc >= 0 && early_rises == 1)
         note($sformatf("over_limit rose %0d cycles before the first beat of a flagged record was presented",
@@ -570,6 +571,7 @@
     pass_start_cc   = clock_count;
     last_start_cc   = clock_count;
     over_pass_start();
+    force_pass_start();
     start_timeout   = int'(model_timeout[15:0]);
     quiet_cycles    = (start_timeout > QUIET_MIN) ? start_timeout : QUIET_MIN;
     start_load_open = load_open;
@@ -598,6 +600,7 @@
       core_edge = -1;
     else
       core_edge++;
+    force_track(reset_now);
     flagged_now = 1'b0;
     if (core_checks_on && !finishing) begin
       if (reset_prev && reset_prev2)
--- a/tb/rpe_tb_drive.svh
+++ b/tb/rpe_tb_drive.svh
@@ -441,14 +441,14 @@
       "first_slot":   limit_us = 600.0;
       "average":      limit_us = 1500.0;
       "gain_track":   limit_us = 1300.0;
-      "window":       limit_us = 1100.0;
+      "window":       limit_us = 1200.0;
       "capture":      limit_us = 900.0;
       "skip":         limit_us = 900.0;
       "weight_load":  limit_us = 1600.0;
       "backpressure": limit_us = 1300.0;
       "core_reset":   limit_us = 900.0;
-      "ring":         limit_us = 600.0;
-      "resets":       limit_us = 1100.0;
+      "ring":         limit_us = 700.0;
+      "resets":       limit_us = 2000.0;
       default:        limit_us = 100.0;
     endcase
     #(limit_us * 1000.0 * period_ns);
--- a/tb/rpe_tb_force.svh
+++ b/tb/rpe_tb_force.svh
@@ -0,0 +1,373 @@
+// ---------------------------------------------------------------------------
+// rpe_tb_force.svh    Over-limit force bit of CONTROL
+// ---------------------------------------------------------------------------
+
+  // =========================================================================
+  // Bit as the core holds it
+  // =========================================================================
+  localparam int FORCE_BIT = 9;
+
+  // force_cycle is the bit in the cycle that ends with the current edge, and
+  // force_prev the bit one cycle earlier. A write taken at edge w changes the
+  // bit from cycle w + 1 on.
+  bit          force_level       = 1'b0;
+  bit          force_cycle       = 1'b0;
+  bit          force_prev        = 1'b0;
+  bit          pass_forced       = 1'b0;
+  int          force_edges       [$];
+  bit          force_values      [$];
+
+  // core cycles from the edge that samples a request's fourth word to the
+  // edge of its core access, measured once in each run
+  int          force_latency     = -1;
+  bit          force_calibrating = 1'b0;
+  int          force_rise_cc     = -1;
+
+  task automatic force_track(input bit reset_now);
+    force_prev = force_cycle;
+    while (force_edges.size() > 0 && force_edges[0] < clock_count) begin
+      force_cycle = force_values[0];
+      void'(force_edges.pop_front());
+      void'(force_values.pop_front());
+    end
+    if (reset_now) begin
+      force_edges.delete();
+      force_values.delete();
+      force_cycle = 1'b0;
+      force_prev  = 1'b0;
+      force_level = 1'b0;
+    end
+    if (pass_open && force_cycle)
+      pass_forced = 1'b1;
+  endtask
+
+  task automatic force_pass_start();
+    pass_forced = 1'b0;
+  endtask
+
+  function automatic bit force_pass_held();
+    return pass_forced;
+  endfunction
+
+  // The bit sets over_limit at the edge after each cycle in which it is 1.
+  // While the latency is measured, the first rise is taken as the set.
+  task automatic force_over_cycle();
+    if (force_prev)
+      over_expected = 1'b1;
+    if (force_calibrating && force_rise_cc < 0 && now_over === 1'b1 && over_expected === 1'b0) begin
+      force_rise_cc = clock_count;
+      force_cycle   = 1'b1;
+      over_expected = 1'b1;
+    end
+  endtask
+
+  // =========================================================================
+  // Writes of CONTROL
+  // =========================================================================
+  int          force_id        = -1;
+  int          force_access_cc = -1;
+
+  // Waits until no other access is under way and the crossing has closed,
+  // so that the write is done at its first attempt
+  task automatic force_ring_idle();
+    bit busy;
+    busy = 1'b1;
+    while (busy) begin
+      busy = over_lock || probe_busy > 0 || config_writer_busy > 0 || tx_valid_q.size() > 0;
+      foreach (server_busy[index])
+        busy |= server_busy[index];
+      if (busy)
+        @(negedge ring_clk);
+    end
+    ring_cycles(16);
+  endtask
+
+  task automatic force_send(input logic [31:0] data);
+    force_ring_idle();
+    force_id = request_packet(1'b1, REG_CONTROL, data);
+    push_packet_words(force_id, 4);
+    while (packet_fourth_cc[force_id] < 0)
+      @(negedge clk);
+    force_access_cc = -1;
+    if (force_latency >= 0) begin
+      force_access_cc = packet_fourth_cc[force_id] + force_latency;
+      force_edges.push_back(force_access_cc);
+      force_values.push_back(data[FORCE_BIT]);
+    end
+    force_level = data[FORCE_BIT];
+  endtask
+
+  task automatic force_finish(input logic [31:0] data);
+    wait_packet(force_id);
+    if (packet_lost[force_id] || packet_status[force_id] != 4'd0) begin
+      fail($sformatf("bench set-up: CONTROL write %08h answered with status %0d (lost %0d) on an idle ring",
+                     data, packet_status[force_id], packet_lost[force_id]));
+      return;
+    end
+    model_register_write(REG_CONTROL, data);
+  endtask
+
+  task automatic force_write(input logic [31:0] data);
+    if (force_latency < 0)
+      fail("bench set-up: CONTROL force write before the access latency was measured");
+    force_send(data);
+    force_finish(data);
+  endtask
+
+  // With over_limit low and no pass running, a set must raise the flag two
+  // cycles after its core access, which lies after the fourth word and no
+  // later than the response header.
+  task automatic force_calibrate(input logic [31:0] data);
+    int first;
+    int last;
+    int access;
+    if (over_limit !== 1'b0 || pass_open || data[FORCE_BIT] !== 1'b1)
+      fail("bench set-up: latency measured with over_limit high, a pass running or the bit clear");
+    force_rise_cc     = -1;
+    force_calibrating = 1'b1;
+    force_send(data);
+    force_finish(data);
+    first = clock_count;
+    while (force_rise_cc < 0 && clock_count - first < 400)
+      @(negedge clk);
+    force_calibrating = 1'b0;
+    if (force_rise_cc < 0) begin
+      fail($sformatf("CONTROL written %08h with over_limit low: over_limit still low 400 cycles after the response", data));
+      return;
+    end
+    access = force_rise_cc - 2;
+    first  = packet_fourth_cc[force_id] + 1;
+    last   = packet_status_cc[force_id];
+    if (access < first || access > last)
+      fail($sformatf("over_limit rose in cycle %0d after a CONTROL set: its core access would be edge %0d, outside edges %0d to %0d",
+                     force_rise_cc, access, first, last));
+    force_latency = access - packet_fourth_cc[force_id];
+    note($sformatf("FORCE_OVER set with over_limit low: over_limit high from cycle %0d, core access %0d cycles after the fourth word",
+                   force_rise_cc, force_latency));
+  endtask
+
+  function automatic logic [31:0] force_control(input bit value);
+    return {22'd0, value, model_control[8:0]};
+  endfunction
+
+  // =========================================================================
+  // Writes placed at pass edges
+  // =========================================================================
+  task automatic force_slot_start(input int slot);
+    load_slot_files(slot);
+    arm_pass(slot, 1'b1, case_over[0][0]);
+    start_slot(slot, 1'b0, 13'd0, 64'd0);
+  endtask
+
+  task automatic force_slot(input int slot);
+    wait_quiet();
+    write_slot_config(slot);
+    @(negedge clk);
+    force_slot_start(slot);
+  endtask
+
+  // slot_start is sampled at the edge of the write's core access
+  task automatic force_at_accept(input int slot, input bit value);
+    logic [31:0] data;
+    wait_quiet();
+    write_slot_config(slot);
+    data = force_control(value);
+    force_send(data);
+    if (force_access_cc <= clock_count + 1)
+      fail("bench set-up: the core access of the CONTROL write comes too soon for slot_start");
+    while (clock_count < force_access_cc - 1)
+      @(negedge clk);
+    force_slot_start(slot);
+    if (pass_start_cc != force_access_cc)
+      fail($sformatf("bench set-up: slot accepted at edge %0d, CONTROL write taken at edge %0d",
+                     pass_start_cc, force_access_cc));
+    force_finish(data);
+  endtask
+
+  // The last beat is held and then transferred at the edge of the write's
+  // core access
+  task automatic force_at_last_beat(input bit value);
+    logic [31:0] data;
+    while (pass_open && pass_beat < PASS_BEATS - 1) begin
+      @(negedge clk);
+      ready_hold = (res_valid === 1'b1 && pass_beat < PASS_BEATS - 1) ? 1 : 0;
+    end
+    while (pass_open && res_valid !== 1'b1)
+      @(negedge clk);
+    data = force_control(value);
+    force_send(data);
+    if (force_access_cc <= clock_count + 1)
+      fail("bench set-up: the core access of the CONTROL write comes too soon for the last beat");
+    while (clock_count < force_access_cc - 1)
+      @(negedge clk);
+    ready_hold = 1;
+    @(negedge clk);
+    ready_hold = -1;
+    if (pass_open || pass_end_cc != force_access_cc)
+      fail($sformatf("bench set-up: last beat transferred at edge %0d, CONTROL write taken at edge %0d",
+                     pass_end_cc, force_access_cc));
+    force_finish(data);
+  endtask
+
+  task automatic force_until_beat(input int beat);
+    while (pass_open && pass_beat < beat)
+      @(negedge clk);
+  endtask
+
+  task automatic force_gap_check(input int count);
+    wait_quiet();
+    reg_expect(REG_STATUS, register_expected(REG_STATUS));
+    reg_expect(REG_CONTROL, model_control);
+    over_expect_value(REG_OVER_COUNT, count);
+  endtask
+
+  // =========================================================================
+  // Steps by run
+  // =========================================================================
+  // window: the flag is high from slot 0 on, so the bit shows in the
+  // read-back and in the records of the window that it is written with
+  task automatic force_window(input int slot);
+    case (slot)
+      0: begin
+        note("FORCE_OVER set and cleared before the first slot");
+        force_calibrate(force_control(1'b1));
+        force_write(force_control(1'b0));
+        reg_expect(REG_CONTROL, model_control);
+        reg_expect_bits(REG_STATUS, 32'h1, 32'h1);
+      end
+      1: begin
+        note("FORCE_OVER set with over_limit high; the next CONTROL write changes the window with the bit set");
+        force_write(force_control(1'b1));
+        reg_expect(REG_CONTROL, model_control);
+      end
+      2: begin
+        reg_expect(REG_CONTROL, model_control);
+        if (model_control[FORCE_BIT] !== 1'b1 || model_control[8:4] != slot_config(2, CFG_WINDOW)[4:0])
+          fail($sformatf("bench set-up: CONTROL %08h before slot 2, window %0d and the force bit expected",
+                         model_control, slot_config(2, CFG_WINDOW)));
+        note("FORCE_OVER cleared; the next CONTROL write keeps it clear");
+        force_write(force_control(1'b0));
+        reg_expect(REG_CONTROL, model_control);
+      end
+      default: ;
+    endcase
+  endtask
+
+  // ring: read-back, reserved bits and step and window writes; the ring
+  // reset and the core reset of the run follow with the bit set
+  task automatic force_ring();
+    note("FORCE_OVER with the reserved bits written as ones");
+    force_calibrate(32'hFFFF_FF4F);
+    reg_expect(REG_CONTROL, 32'h0000_030F);
+    reg_expect_bits(REG_STATUS, 32'h1, 32'h1);
+    force_write(32'h0000_0239);
+    reg_expect(REG_CONTROL, 32'h0000_0239);
+    force_write(32'hFFFF_FC52);
+    reg_expect(REG_CONTROL, 32'h0000_0052);
+    reg_expect_bits(REG_STATUS, 32'h1, 32'h1);
+    force_write(32'h0000_0252);
+    reg_expect(REG_CONTROL, 32'h0000_0252);
+  endtask
+
+  // resets: case force, whose one slot has no flagged record and repeats
+  // exactly, so that only the bit keeps over_limit high
+  task automatic force_resets();
+    probe_enabled = 1'b0;
+    load_case("force");
+    load_slot_files(0);
+    if (case_flag_count() != 0)
+      fail("bench set-up: case force has flagged records");
+
+    note("force case: a clean pass lowers over_limit");
+    write_slot_config(0);
+    play_slot(0, 1'b1);
+    force_gap_check(0);
+
+    note("FORCE_OVER set between passes with over_limit low");
+    force_calibrate(force_control(1'b1));
+    force_gap_check(0);
+    over_expect_value(REG_OVER_SEEN, 1);
+    over_clear(next_random(random_script));
+    over_expect_value(REG_OVER_SEEN, 1);
+
+    note("FORCE_OVER cleared between passes: over_limit stays high");
+    force_write(force_control(1'b0));
+    core_cycles(500);
+    force_gap_check(0);
+
+    note("FORCE_OVER set at the accept edge and cleared at the last-beat edge: over_limit stays high");
+    force_at_accept(0, 1'b1);
+    force_at_last_beat(1'b0);
+    force_gap_check(0);
+
+    note("a clean pass lowers over_limit; FORCE_OVER set at its last-beat edge");
+    force_slot(0);
+    force_at_last_beat(1'b1);
+    force_gap_check(0);
+
+    note("FORCE_OVER cleared at the accept edge: the pass is clean and lowers over_limit");
+    force_at_accept(0, 1'b0);
+    wait_pass_done();
+    force_gap_check(0);
+    over_expect_value(REG_OVER_SEEN, 1);
+    over_clear(next_random(random_script));
+    over_expect_value(REG_OVER_SEEN, 0);
+
+    note("FORCE_OVER set in mid pass with over_limit low, then the result port stalled");
+    force_slot(0);
+    force_until_beat(100);
+    force_write(force_control(1'b1));
+    force_until_beat(200);
+    ready_hold = 0;
+    core_cycles(1500);
+    force_write(force_control(1'b0));
+    core_cycles(500);
+    force_write(force_control(1'b1));
+    core_cycles(300);
+    ready_hold = -1;
+
+    note("FORCE_OVER cleared in mid pass: over_limit stays high");
+    force_until_beat(400);
+    force_write(force_control(1'b0));
+    wait_pass_done();
+    force_gap_check(0);
+    over_expect_value(REG_OVER_SEEN, 1);
+
+    note("core reset with FORCE_OVER set");
+    force_write(force_control(1'b1));
+    core_reset_pulse(0);
+    ring_cycles(8);
+    reg_write(REG_NODE_STATUS, 32'd1);
+    until_core_edge(INIT_EDGE + 10);
+    reg_expect(REG_CONTROL, CONTROL_RESET);
+    check_registers();
+    over_expect_value(REG_OVER_SEEN, 0);
+    probe_enabled = 1'b1;
+  endtask
+
+  // =========================================================================
+  // Step server
+  // =========================================================================
+  // The steps run in a process of their own, for the reason given with the
+  // register access servers, and a run only posts the step it has reached
+  bit          force_go   = 1'b0;
+  int          force_step = 0;
+
+  task automatic force_run(input int step);
+    force_step = step;
+    force_go   = 1'b1;
+    wait (!force_go);
+  endtask
+
+  task automatic force_server();
+    forever begin
+      wait (force_go);
+      case (test_name)
+        "window":  force_window(force_step);
+        "ring":    force_ring();
+        "resets":  force_resets();
+        default: ;
+      endcase
+      force_go = 1'b0;
+    end
+  endtask
--- a/tb/rpe_tb_over.svh
+++ b/tb/rpe_tb_over.svh
@@ -341,7 +341,7 @@
     end
 
     // the copy waits for the last beat
-    falls     = (over_limit === 1'b1) && !pass_flagged && !pass_ignored;
+    falls     = (over_limit === 1'b1) && !pass_flagged && !pass_ignored && !force_pass_held();
     old_count = current_count();
     over_expect(REG_OVER_COUNT);
     if (falls) begin
--- a/tb/rpe_tb_ring.svh
+++ b/tb/rpe_tb_ring.svh
@@ -320,7 +320,7 @@
     logic [4:0] window;
     window = (data[8:4] > 5'd16) ? 5'd16 : data[8:4];
     case (address)
-      REG_CONTROL:        model_control        = {23'd0, window, data[3:0]};
+      REG_CONTROL:        model_control        = {22'd0, data[9], window, data[3:0]};
       REG_TIMEOUT:        model_timeout        = {16'd0, data[15:0]};
       REG_THRESHOLD_LOW:  model_threshold_low  = data;
       REG_THRESHOLD_HIGH: model_threshold_high = data;
@@ -507,7 +507,7 @@
   task automatic write_slot_config(input int slot);
     logic [63:0] threshold;
     threshold = slot_config(slot, CFG_THRESHOLD);
-    reg_write(REG_CONTROL, {23'd0, slot_config(slot, CFG_WINDOW)[4:0], slot_config(slot, CFG_STEP)[3:0]});
+    reg_write(REG_CONTROL, {22'd0, force_level, slot_config(slot, CFG_WINDOW)[4:0], slot_config(slot, CFG_STEP)[3:0]});
     reg_write(REG_THRESHOLD_LOW, threshold[31:0]);
     reg_write(REG_THRESHOLD_HIGH, threshold[63:32]);
     reg_write(REG_TIMEOUT, {16'd0, slot_config(slot, CFG_TIMEOUT)[15:0]});
--- a/tb/rpe_tb_runs.svh
+++ b/tb/rpe_tb_runs.svh
@@ -137,6 +137,7 @@
 
   task automatic play_case_slots(input int first, input int last);
     for (int slot = first; slot <= last; slot++) begin
+      force_run(slot);
       play_slot(slot, 1'b1);
       quiet_check();
     end
@@ -754,6 +755,7 @@
     reg_expect(REG_NODE_STATUS, 32'd0);
     check_registers();
     ring_unlisted();
+    force_run(0);
 
     note("back-to-back accesses");
     ring_burst_writes(REG_THRESHOLD_LOW, 32'h1111_0000);
@@ -792,6 +794,7 @@
       fail($sformatf("CAPTURE_TIMEOUT %08h after a ring reset in mid crossing, %08h or 00000123 expected", data, previous));
     model_timeout = data;
     reg_expect_bits(REG_STATUS, 32'h20, 32'h20);
+    reg_expect(REG_CONTROL, model_control);
 
     note("core reset alone with the crossing open");
     id = request_packet(1'b1, REG_THRESHOLD_LOW, 32'h5555_5555);
@@ -980,4 +983,5 @@
     wait_pass_done();
     over_expect_value(REG_OVER_COUNT, 256);
     quiet_check();
+    force_run(0);
   endtask
