# ---------------------------------------------------------------------------
# rpe_1_1_bench.patch    Release 1.1 bench: over-limit status registers
# ---------------------------------------------------------------------------

Applied with patch -p1 to a copy of tb/ by make eco-source.

--- a/tb/rpe_tb.sv
+++ b/tb/rpe_tb.sv
@@ -24,6 +24,8 @@
   localparam logic [15:0] REG_IGNORED        = 16'h0007;
   localparam logic [15:0] REG_SKIPPED        = 16'h0008;
   localparam logic [15:0] REG_TIMEOUTS       = 16'h0009;
+  localparam logic [15:0] REG_OVER_COUNT     = 16'h000A;
+  localparam logic [15:0] REG_OVER_SEEN      = 16'h000B;
   localparam logic [15:0] REG_NODE_STATUS    = 16'hFF00;
 
   localparam logic [31:0] ID_VALUE           = 32'h52504531;
@@ -183,6 +185,7 @@
     finishing = 1'b1;
     $display("NOTE %0d slots accepted in all, %0d passes complete, %0d beats, %0d weight-port words, %0d DPD reads returned of %0d, %0d DPD writes, %0d core and %0d ring resets",
              total_slots, passes_done, beats_transferred, wt_accepted, dpd_returns, dpd_reads, dpd_writes, core_resets, ring_resets);
+    over_summary();
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -246,11 +249,15 @@
   // =========================================================================
   // Bench parts
   // =========================================================================
-  `include "tb/rpe_tb_cases.svh"
-  `include "tb/rpe_tb_core.svh"
-  `include "tb/rpe_tb_ring.svh"
-  `include "tb/rpe_tb_drive.svh"
-  `include "tb/rpe_tb_runs.svh"
+  // The parts are named without their folder. The sign-off build searches
+  // the project root too, which holds the 1.0 parts under tb/, and a folder
+  // in the name would pick those up instead of the ones beside this file.
+  `include "rpe_tb_cases.svh"
+  `include "rpe_tb_core.svh"
+  `include "rpe_tb_ring.svh"
+  `include "rpe_tb_over.svh"
+  `include "rpe_tb_drive.svh"
+  `include "rpe_tb_runs.svh"
 
   // =========================================================================
   // Run selection
@@ -276,6 +283,7 @@
     $display("NOTE run %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
     fork
       watchdog();
+      over_probe();
     join_none
     case (test_name)
       "workload":     run_workload();
--- a/tb/rpe_tb_core.svh
+++ b/tb/rpe_tb_core.svh
@@ -344,6 +344,8 @@
       if (now_res_last !== logic'(pass_beat % 2))
         fail($sformatf("slot %0d direction %0d beat %0d: res_last expected %0d, seen %b",
                        pass_slot, direction, pass_beat % 2, pass_beat % 2, now_res_last));
+      if (pass_beat % 2 == 0 && now_res_data[48] === 1'b1)
+        over_record_flagged();
       pass_beat++;
       beats_transferred++;
       if (pass_beat == PASS_BEATS) begin
@@ -359,6 +361,7 @@
         over_model_check  = pass_model_valid;
         over_model_value  = pass_model_over || pass_ignored;
         over_model_slot   = pass_slot;
+        over_pass_end();
       end
     end
     prev_transfer  = transfer;
@@ -566,6 +569,7 @@
     pass_ignored    = 1'b0;
     pass_start_cc   = clock_count;
     last_start_cc   = clock_count;
+    over_pass_start();
     start_timeout   = int'(model_timeout[15:0]);
     quiet_cycles    = (start_timeout > QUIET_MIN) ? start_timeout : QUIET_MIN;
     start_load_open = load_open;
@@ -612,6 +616,7 @@
       req_prev2      = req_prev1;
       req_prev1      = dpd_req;
     end
+    over_track(reset_now);
     if (reset_now) begin
       if (!reset_prev)
         core_resets++;
--- a/tb/rpe_tb_drive.svh
+++ b/tb/rpe_tb_drive.svh
@@ -291,7 +291,7 @@
   task automatic wait_pass_done();
     int cycles;
     cycles = 0;
-    while (pass_open || pass_armed) begin
+    while (pass_open || pass_armed || probe_busy > 0) begin
       @(negedge clk);
       cycles++;
       if (cycles > 2000000) begin
@@ -445,10 +445,10 @@
       "capture":      limit_us = 900.0;
       "skip":         limit_us = 900.0;
       "weight_load":  limit_us = 1600.0;
-      "backpressure": limit_us = 900.0;
+      "backpressure": limit_us = 1300.0;
       "core_reset":   limit_us = 900.0;
       "ring":         limit_us = 600.0;
-      "resets":       limit_us = 600.0;
+      "resets":       limit_us = 1100.0;
       default:        limit_us = 100.0;
     endcase
     #(limit_us * 1000.0 * period_ns);
--- a/tb/rpe_tb_over.svh
+++ b/tb/rpe_tb_over.svh
@@ -0,0 +1,427 @@
+// ---------------------------------------------------------------------------
+// rpe_tb_over.svh    Over-limit status registers and end-of-pass probe
+// ---------------------------------------------------------------------------
+
+  // =========================================================================
+  // Expected register contents
+  // =========================================================================
+  localparam int OPEN_INTERVAL = 32'h7FFFFFFF;
+
+  // OVER_COUNT returns count_value[k] to a core access at edge count_from[k]
+  // or later, until the next entry
+  int          count_from      [$];
+  int          count_value     [$];
+  int          count_newest    = 0;
+  int          pass_flags      = 0;
+
+  // over_limit high at the edges high_from[k] to high_to[k]
+  int          high_from       [$];
+  int          high_to         [$];
+  bit          high_now        = 1'b0;
+
+  // edges between which the last clear of OVER_SEEN took effect
+  int          seen_clear_first = 0;
+  int          seen_clear_last  = 0;
+
+  initial begin : clear_over_state
+    count_from.push_back(0);
+    count_value.push_back(0);
+  end
+
+  task automatic over_track(input bit reset_now);
+    bit high;
+    high = !reset_now && now_over === 1'b1;
+    if (high && !high_now) begin
+      high_from.push_back(clock_count);
+      high_to.push_back(OPEN_INTERVAL);
+    end
+    if (!high && high_now)
+      high_to[high_to.size() - 1] = clock_count - 1;
+    high_now = high;
+    if (high_from.size() > 64) begin
+      void'(high_from.pop_front());
+      void'(high_to.pop_front());
+    end
+
+    // The synchronizer holds the core in reset for two edges after rst_n
+    // rises, so the clear is taken to last a few edges longer.
+    if (reset_now) begin
+      seen_clear_first = clock_count;
+      seen_clear_last = clock_count + 3;
+      count_from.delete();
+      count_value.delete();
+      count_from.push_back(0);
+      count_value.push_back(0);
+      count_newest = 0;
+      pass_flags   = 0;
+    end
+  endtask
+
+  function automatic bit any_high(input int first, input int last);
+    if (last < first)
+      return 1'b0;
+    foreach (high_from[index])
+      if (high_from[index] <= last && high_to[index] >= first)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // =========================================================================
+  // Pass bookkeeping
+  // =========================================================================
+  task automatic over_pass_start();
+    pass_flags = 0;
+  endtask
+
+  task automatic over_record_flagged();
+    pass_flags++;
+  endtask
+
+  // The last beat is transferred at this edge n, and the count is copied at
+  // edge n + 1, so only accesses from edge n + 2 on return it.
+  task automatic over_pass_end();
+    int  expected;
+    bit  known;
+    expected = 0;
+    known    = 1'b1;
+    for (int direction = 0; direction < 256; direction++) begin
+      if (expect_masks[2 * direction][48] !== 1'b1)
+        known = 1'b0;
+      else if (expect_beats[2 * direction][48] === 1'b1)
+        expected++;
+    end
+    if (known && expected != pass_flags)
+      fail($sformatf("slot %0d: %0d records arrived flagged, the case has %0d", pass_slot, pass_flags, expected));
+    count_from.push_back(clock_count + 2);
+    count_value.push_back(pass_flags);
+    if (count_from.size() > 16) begin
+      void'(count_from.pop_front());
+      void'(count_value.pop_front());
+      count_newest = (count_newest > 0) ? count_newest - 1 : 0;
+    end
+  endtask
+
+  function automatic int current_count();
+    return count_value[count_value.size() - 1];
+  endfunction
+
+  // =========================================================================
+  // Read checks
+  // =========================================================================
+  // A core access lies after the edge at which the fourth word is sampled
+  // and no later than the edge before the response header is checked.
+  int          last_count_entry = 0;
+
+  task automatic over_check_count(input logic [31:0] data, input int first_edge, input int last_edge);
+    int    first;
+    int    last;
+    int    match;
+    string allowed;
+    first = 0;
+    last  = 0;
+    foreach (count_from[index]) begin
+      if (count_from[index] <= first_edge)
+        first = index;
+      if (count_from[index] <= last_edge)
+        last = index;
+    end
+    match = -1;
+    for (int index = last; index >= first && match < 0; index--)
+      if (data === 32'(count_value[index]))
+        match = index;
+    if (match < 0) begin
+      allowed = "";
+      for (int index = first; index <= last; index++)
+        allowed = {allowed, $sformatf(" %0d", count_value[index])};
+      fail($sformatf("OVER_COUNT read %08h (core access between edges %0d and %0d), expected one of%s",
+                     data, first_edge, last_edge, allowed));
+      last_count_entry = -1;
+      return;
+    end
+    if (match < count_newest)
+      fail($sformatf("OVER_COUNT read %0d, an older count than one already read", data));
+    else
+      count_newest = match;
+    last_count_entry = match;
+  endtask
+
+  task automatic over_check_seen(input logic [31:0] data, input int first_edge, input int last_edge);
+    bit    must;
+    bit    may;
+    string expected;
+    must = any_high(seen_clear_last, first_edge - 1);
+    may  = any_high(seen_clear_first, last_edge - 1);
+    if (must)
+      expected = "1";
+    else if (may)
+      expected = "0 or 1";
+    else
+      expected = "0";
+    if (data[31:1] !== 31'd0 || (must && data[0] !== 1'b1) || (!may && data[0] !== 1'b0))
+      fail($sformatf("OVER_SEEN read %08h, expected %s (cleared between edges %0d and %0d, read between %0d and %0d)",
+                     data, expected, seen_clear_first, seen_clear_last, first_edge, last_edge));
+  endtask
+
+  task automatic over_check(input logic [15:0] address, input logic [31:0] data, input int id);
+    if (address == REG_OVER_COUNT)
+      over_check_count(data, packet_fourth_cc[id] + 1, packet_status_cc[id]);
+    else
+      over_check_seen(data, packet_fourth_cc[id] + 1, packet_status_cc[id]);
+  endtask
+
+  task automatic over_seen_cleared(input int id);
+    seen_clear_first = packet_fourth_cc[id] + 1;
+    seen_clear_last = packet_status_cc[id];
+  endtask
+
+  task automatic over_read(input logic [15:0] address, output logic [31:0] data);
+    int id;
+    reg_read_now(address, data, id);
+    if (id >= 0 && packet_status[id] == 4'd0)
+      over_check(address, data, id);
+  endtask
+
+  // Only for a gap in which OVER_SEEN is set and over_limit has fallen.
+  // Nothing raises the flag again before the next slot_start, so the clear
+  // must take and no read is excused as meeting a rise.
+  int          steady_clear_slot = -1;
+
+  task automatic steady_clear();
+    int          first;
+    logic [31:0] data;
+    first = clock_count;
+    if (over_limit !== 1'b0)
+      fail("bench set-up: over_limit high in the gap of the OVER_SEEN clear check");
+
+    over_read(REG_OVER_SEEN, data);
+    if (data !== 32'd1)
+      fail($sformatf("OVER_SEEN read %08h after slot %0d, 1 expected", data, pass_slot));
+    reg_write_now(REG_OVER_SEEN, next_random(random_script));
+    over_read(REG_OVER_SEEN, data);
+    if (data !== 32'd0)
+      fail($sformatf("OVER_SEEN read %08h after a clear with over_limit low, 0 expected", data));
+
+    if (any_high(first, clock_count))
+      fail("bench set-up: over_limit rose during the OVER_SEEN clear check");
+  endtask
+
+  // =========================================================================
+  // Access server
+  // =========================================================================
+  // Runs the accesses in a process of its own, for the reason given with
+  // the register access servers
+  localparam int OVER_READ        = 1;
+  localparam int OVER_VALUE       = 2;
+  localparam int OVER_CLEAR       = 3;
+  localparam int OVER_QUIET       = 4;
+  localparam int OVER_WRITE_COUNT = 5;
+
+  bit          over_lock    = 1'b0;
+  int          over_kind    = 0;
+  logic [15:0] over_address = 16'd0;
+  logic [31:0] over_value   = 32'd0;
+
+  task automatic over_request(input int kind, input logic [15:0] address, input logic [31:0] value);
+    wait (!over_lock);
+    over_lock    = 1'b1;
+    over_address = address;
+    over_value   = value;
+    over_kind    = kind;
+    wait (over_kind == 0);
+    over_lock    = 1'b0;
+  endtask
+
+  task automatic over_expect(input logic [15:0] address);
+    over_request(OVER_READ, address, 32'd0);
+  endtask
+
+  // Also states the value, so that a slip in the bench's own bookkeeping
+  // cannot pass unnoticed
+  task automatic over_expect_value(input logic [15:0] address, input int value);
+    over_request(OVER_VALUE, address, 32'(value));
+  endtask
+
+  task automatic over_clear(input logic [31:0] value);
+    over_request(OVER_CLEAR, REG_OVER_SEEN, value);
+  endtask
+
+  // Reads both, clears OVER_SEEN and reads it again
+  task automatic over_quiet_check();
+    over_request(OVER_QUIET, REG_OVER_COUNT, 32'd0);
+  endtask
+
+  task automatic over_write_count(input logic [31:0] value);
+    over_request(OVER_WRITE_COUNT, REG_OVER_COUNT, value);
+  endtask
+
+  task automatic over_server();
+    logic [31:0] data;
+    forever begin
+      wait (over_kind != 0);
+      case (over_kind)
+        OVER_READ:
+          over_read(over_address, data);
+        OVER_VALUE: begin
+          over_read(over_address, data);
+          if (data !== over_value)
+            fail($sformatf("%s read %0d, %0d expected", register_name(over_address), data, over_value));
+        end
+        OVER_CLEAR:
+          reg_write_now(REG_OVER_SEEN, over_value);
+        OVER_QUIET: begin
+          over_read(REG_OVER_COUNT, data);
+          if (pass_slot == steady_clear_slot)
+            steady_clear();
+          over_read(REG_OVER_SEEN, data);
+          reg_write_now(REG_OVER_SEEN, next_random(random_script));
+          over_read(REG_OVER_SEEN, data);
+        end
+        default:
+          reg_write_now(REG_OVER_COUNT, over_value);
+      endcase
+      over_kind = 0;
+    end
+  endtask
+
+  // =========================================================================
+  // End-of-pass probe
+  // =========================================================================
+  // Offsets are core cycles from the copy edge n + 1 to the edge that takes
+  // the read's fourth word. The core access follows that word by about 23
+  // cycles in these runs, so the offsets gather there. The first pass of
+  // most runs leaves the count at zero and gets a far offset.
+  bit          probe_enabled      = 1'b1;
+  int          probe_busy         = 0;
+  int          probe_count        = 0;
+  int          probe_old_latest   = -1000000;
+  int          probe_new_earliest = 1000000;
+  int          probe_samples      = 0;
+
+  function automatic int probe_offset();
+    int offsets [$];
+    case (test_name)
+      "workload":     offsets = '{-23};
+      "average":      offsets = '{-6, -27, -23, -21};
+      "gain_track":   offsets = '{-6, -24, -22, -20};
+      "window":       offsets = '{-26, -23, -19};
+      "capture":      offsets = '{-6, -25};
+      "skip":         offsets = '{-6, -30};
+      "weight_load":  offsets = '{-6, -24, -22};
+      "backpressure": offsets = '{-6, -21};
+      "resets":       offsets = '{-25, -10};
+      default:        offsets = '{-6};
+    endcase
+    return offsets[probe_count % offsets.size()];
+  endfunction
+
+  task automatic probe_pass();
+    int          offset;
+    int          id;
+    int          fourth;
+    int          distance;
+    int          resets;
+    int          old_count;
+    realtime     fourth_time;
+    bit          falls;
+    probe_busy++;
+    resets     = core_resets;
+    ready_hold = 0;
+
+    // up to the last beat, one beat at a time
+    while (pass_open && pass_beat < PASS_BEATS - 1 && core_resets == resets) begin
+      @(negedge clk);
+      ready_hold = (res_valid === 1'b1 && pass_beat < PASS_BEATS - 1) ? 1 : 0;
+    end
+    while (pass_open && res_valid !== 1'b1 && core_resets == resets)
+      @(negedge clk);
+    if (!pass_open || core_resets != resets) begin
+      ready_hold = -1;
+      probe_busy--;
+      return;
+    end
+
+    // the copy waits for the last beat
+    falls     = (over_limit === 1'b1) && !pass_flagged && !pass_ignored;
+    old_count = current_count();
+    over_expect(REG_OVER_COUNT);
+    if (falls) begin
+      over_clear(32'd0);
+      over_expect_value(REG_OVER_SEEN, 1);
+    end
+
+    offset = probe_offset();
+    probe_count++;
+    ring_cycles(2);
+    @(posedge ring_clk);
+    #(ring_period_ns / 4.0);
+    id = request_packet(1'b0, REG_OVER_COUNT, 32'd0);
+    push_packet_words(id, 4);
+    while (packet_header_rc[id] < 0)
+      @(negedge clk);
+    fourth_time = packet_header_time[id] + 3.0 * ring_period_ns;
+
+    // The last beat goes at the edge after the release, and the copy one
+    // edge later.
+    forever begin
+      fourth = clock_count + int'($floor((fourth_time - $realtime - 0.5 * period_ns) / period_ns)) + 1;
+      if (clock_count >= fourth - offset - 2)
+        break;
+      @(negedge clk);
+    end
+    ready_hold = 1;
+    @(negedge clk);
+    ready_hold = -1;
+    wait_packet(id);
+
+    distance = packet_fourth_cc[id] - (pass_end_cc + 1);
+    if (packet_lost[id] || packet_status[id] != 4'd0) begin
+      note($sformatf("end-of-pass read at %0d cycles from the copy edge answered with status %0d, not counted",
+                     distance, packet_status[id]));
+    end else begin
+      over_check(REG_OVER_COUNT, packet_rdata[id], id);
+      if (old_count != current_count() && last_count_entry >= 0) begin
+        probe_samples++;
+        if (last_count_entry == count_value.size() - 1) begin
+          if (distance < probe_new_earliest)
+            probe_new_earliest = distance;
+        end else if (distance > probe_old_latest)
+          probe_old_latest = distance;
+        note($sformatf("end-of-pass read at %0d cycles from the copy edge returned the %0s count %0d",
+                       distance, (last_count_entry == count_value.size() - 1) ? "new" : "old",
+                       packet_rdata[id]));
+        if (probe_old_latest >= probe_new_earliest)
+          fail($sformatf("a read at %0d cycles from the copy edge returned the previous count, one at %0d the new count",
+                         probe_old_latest, probe_new_earliest));
+      end
+      if (distance != offset)
+        note($sformatf("end-of-pass read placed at %0d cycles from the copy edge, %0d intended", distance, offset));
+    end
+
+    over_expect_value(REG_OVER_COUNT, current_count());
+    over_expect(REG_OVER_SEEN);
+    probe_busy--;
+  endtask
+
+  task automatic over_probe();
+    fork
+      over_server();
+    join_none
+    forever begin
+      wait ((pass_open && pass_beat >= PASS_BEATS - 24) || finishing);
+      if (finishing)
+        break;
+      if (probe_enabled && ready_hold < 0)
+        probe_pass();
+      wait (!pass_open || finishing);
+    end
+  endtask
+
+  task automatic over_summary();
+    string old_text;
+    string new_text;
+    old_text = (probe_old_latest > -1000000) ? $sformatf("%0d", probe_old_latest) : "none";
+    new_text = (probe_new_earliest < 1000000) ? $sformatf("%0d", probe_new_earliest) : "none";
+    if (probe_samples > 0)
+      $display("NOTE end-of-pass reads with the counts apart: %0d, latest giving the previous count %s, earliest giving the new count %s (cycles from the copy edge)",
+               probe_samples, old_text, new_text);
+  endtask
--- a/tb/rpe_tb_ring.svh
+++ b/tb/rpe_tb_ring.svh
@@ -22,6 +22,9 @@
   realtime     packet_header_time [0:63];
   int          packet_fourth_rc   [0:63];
   realtime     packet_fourth_time [0:63];
+  int          packet_fourth_cc   [0:63];
+  int          packet_status_cc   [0:63];
+  int          last_request_id    = 0;
 
   // words waiting to be driven
   bit          tx_valid_q   [$];
@@ -66,6 +69,8 @@
       packet_lost[id]      = 1'b0;
       packet_fourth_rc[id] = 0;
       packet_fourth_time[id] = 0;
+      packet_fourth_cc[id] = 0;
+      packet_status_cc[id] = 0;
       packet_header_rc[id] = 0;
       packet_header_time[id] = 0;
       for (int index = 0; index < 4; index++)
@@ -134,6 +139,8 @@
     packet_lost[id]        = 1'b0;
     packet_fourth_rc[id]   = -1;
     packet_header_rc[id]   = -1;
+    packet_fourth_cc[id]   = -1;
+    packet_status_cc[id]   = -1;
     return id;
   endfunction
 
@@ -187,7 +194,8 @@
           if (now_ring_data[15:14] !== 2'd2 || now_ring_data[13:8] !== sent[13:8] || now_ring_data[3:0] !== sent[3:0])
             fail($sformatf("response header %04h to request header %04h: kind 2, node and tag unchanged expected",
                            now_ring_data, sent));
-          packet_status[id] = now_ring_data[7:4];
+          packet_status[id]    = now_ring_data[7:4];
+          packet_status_cc[id] = clock_count;
         end
         1: begin
           if (now_ring_data !== sent)
@@ -249,6 +257,7 @@
       if (ring_in_valid === 1'b1 && tx_packet >= 0 && tx_index == 3) begin
         packet_fourth_rc[tx_packet]   = ring_count;
         packet_fourth_time[tx_packet] = $realtime;
+        packet_fourth_cc[tx_packet]   = clock_count;
       end
     end
     ring_reset_prev = reset_now;
@@ -271,9 +280,9 @@
     end
   endtask
 
-  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
-                             output logic [3:0] status, output logic [31:0] rdata, output bit lost);
-    int id;
+  task automatic ring_access_id(input bit write, input logic [15:0] address, input logic [31:0] data,
+                                output logic [3:0] status, output logic [31:0] rdata, output bit lost,
+                                output int id);
     id = request_packet(write, address, data);
     push_packet_words(id, 4);
     wait_packet(id);
@@ -282,6 +291,12 @@
     lost   = packet_lost[id];
   endtask
 
+  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
+                             output logic [3:0] status, output logic [31:0] rdata, output bit lost);
+    int id;
+    ring_access_id(write, address, data, status, rdata, lost, id);
+  endtask
+
   function automatic string register_name(input logic [15:0] address);
     case (address)
       REG_ID:             return "ID";
@@ -294,6 +309,8 @@
       REG_IGNORED:        return "IGNORED";
       REG_SKIPPED:        return "SKIPPED";
       REG_TIMEOUTS:       return "TIMEOUTS";
+      REG_OVER_COUNT:     return "OVER_COUNT";
+      REG_OVER_SEEN:      return "OVER_SEEN";
       REG_NODE_STATUS:    return "node status";
       default:            return $sformatf("register %04h", address);
     endcase
@@ -314,21 +331,24 @@
         count_timeouts0 = 0;
         count_timeouts1 = 0;
       end
+      REG_OVER_SEEN:      over_seen_cleared(last_request_id);
       default: ;
     endcase
   endtask
 
-  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
+  task automatic reg_write_now(input logic [15:0] address, input logic [31:0] data);
     logic [3:0]  status;
     logic [31:0] rdata;
     bit          lost;
+    int          id;
     for (int attempt = 0; attempt < 16; attempt++) begin
-      ring_access(1'b1, address, data, status, rdata, lost);
+      ring_access_id(1'b1, address, data, status, rdata, lost, id);
       if (lost) begin
         fail($sformatf("write of %s lost on the ring", register_name(address)));
         return;
       end
       if (status == 4'd0) begin
+        last_request_id = id;
         model_register_write(address, data);
         return;
       end
@@ -340,12 +360,13 @@
     fail($sformatf("write of %s still busy after 16 attempts", register_name(address)));
   endtask
 
-  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
+  task automatic reg_read_now(input logic [15:0] address, output logic [31:0] data, output int id);
     logic [3:0] status;
     bit         lost;
     data = 32'd0;
+    id   = -1;
     for (int attempt = 0; attempt < 16; attempt++) begin
-      ring_access(1'b0, address, 32'd0, status, data, lost);
+      ring_access_id(1'b0, address, 32'd0, status, data, lost, id);
       if (lost) begin
         fail($sformatf("read of %s lost on the ring", register_name(address)));
         return;
@@ -360,6 +381,91 @@
     fail($sformatf("read of %s still busy after 16 attempts", register_name(address)));
   endtask
 
+  // =========================================================================
+  // Register access servers
+  // =========================================================================
+  // The simulator copies a task that waits into every caller, and the runs
+  // call the register accesses from some two hundred places. The accesses
+  // therefore run in a few processes of their own, one for each caller that
+  // can be waiting at once, and a call only posts its request. Words still
+  // leave in the same time step as a direct call would send them.
+  localparam int REGISTER_SERVERS = 4;
+
+  bit          server_busy    [0:REGISTER_SERVERS-1];
+  bit          server_go      [0:REGISTER_SERVERS-1];
+  bit          server_write   [0:REGISTER_SERVERS-1];
+  logic [15:0] server_address [0:REGISTER_SERVERS-1];
+  logic [31:0] server_data    [0:REGISTER_SERVERS-1];
+  int          server_id      [0:REGISTER_SERVERS-1];
+  event        server_kick;
+
+  task automatic register_server(input int index);
+    logic [31:0] data;
+    int          id;
+    forever begin
+      // A wait on an element picked by a variable is never woken in this
+      // simulator, so every server looks again at each kick.
+      while (!server_go[index])
+        @(server_kick);
+      if (server_write[index])
+        reg_write_now(server_address[index], server_data[index]);
+      else begin
+        reg_read_now(server_address[index], data, id);
+        server_data[index] = data;
+        server_id[index]   = id;
+      end
+      server_go[index] = 1'b0;
+      ->server_kick;
+    end
+  endtask
+
+  initial begin : register_servers
+    for (int index = 0; index < REGISTER_SERVERS; index++) begin
+      automatic int number = index;
+      fork
+        register_server(number);
+      join_none
+    end
+  end
+
+  task automatic register_call(input bit write, input logic [15:0] address, inout logic [31:0] data,
+                               output int id);
+    int server;
+    server = -1;
+    while (server < 0) begin
+      for (int index = 0; index < REGISTER_SERVERS && server < 0; index++)
+        if (!server_busy[index])
+          server = index;
+      if (server < 0)
+        @(server_kick);
+    end
+    server_busy[server]    = 1'b1;
+    server_write[server]   = write;
+    server_address[server] = address;
+    server_data[server]    = data;
+    server_go[server]      = 1'b1;
+    ->server_kick;
+    while (server_go[server])
+      @(server_kick);
+    data = server_data[server];
+    id   = server_id[server];
+    server_busy[server] = 1'b0;
+    ->server_kick;
+  endtask
+
+  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
+    logic [31:0] value;
+    int          id;
+    value = data;
+    register_call(1'b1, address, value, id);
+  endtask
+
+  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
+    int id;
+    data = 32'd0;
+    register_call(1'b0, address, data, id);
+  endtask
+
   task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected);
     logic [31:0] data;
     reg_read(address, data);
@@ -394,6 +500,8 @@
   task automatic check_registers();
     for (int address = 0; address <= 9; address++)
       reg_expect(16'(address), register_expected(16'(address)));
+    over_expect(REG_OVER_COUNT);
+    over_expect(REG_OVER_SEEN);
   endtask
 
   task automatic write_slot_config(input int slot);
--- a/tb/rpe_tb_runs.svh
+++ b/tb/rpe_tb_runs.svh
@@ -12,12 +12,45 @@
       fail($sformatf("%s read %08h, expected %08h in bits %08h", register_name(address), data, expected & mask, mask));
   endtask
 
+  bit          quiet_ring_reset = 1'b0;
+
   task automatic quiet_check();
     wait_quiet();
     reg_expect(REG_STATUS, register_expected(REG_STATUS));
     reg_expect(REG_SLOTS, register_expected(REG_SLOTS));
     reg_expect(REG_SKIPPED, register_expected(REG_SKIPPED));
     reg_expect(REG_TIMEOUTS, register_expected(REG_TIMEOUTS));
+    if (quiet_ring_reset) begin
+      ring_reset_assert();
+      ring_reset_release(0);
+      ring_cycles(8);
+    end
+    over_quiet_check();
+  endtask
+
+  function automatic int case_flag_count();
+    int count;
+    count = 0;
+    for (int direction = 0; direction < 256; direction++)
+      if (case_expect[2 * direction][48] === 1'b1)
+        count++;
+    return count;
+  endfunction
+
+  // The reset synchronizers pass rst_n through, with rst_n high and no pass
+  // running. scan_en stays low: on a netlist it shifts every scan flop, which
+  // the specification lets overwrite both registers.
+  task automatic scan_hold(input int cycles);
+    @(negedge clk);
+    scan_mode = 1'b1;
+    scan_in   = next_random(random_script)[7:0];
+    core_cycles(cycles / 2);
+    over_expect(REG_OVER_COUNT);
+    over_expect(REG_OVER_SEEN);
+    core_cycles(cycles / 2);
+    scan_mode = 1'b0;
+    scan_in   = 8'h00;
+    core_cycles(8);
   endtask
 
   task automatic final_check();
@@ -118,10 +151,12 @@
     power_up();
     load_case("workload");
     write_first_config();
+    probe_enabled = 1'b0;
     play_slot(0, 1'b1);
     wait_pass_done();
     cycles = pass_end_cc - pass_start_cc;
     report_pass_figures(cycles);
+    probe_enabled = 1'b1;
     quiet_check();
     play_case_slots(1, case_slots - 1);
     final_check();
@@ -210,10 +245,16 @@
         stall_chance  = 20000;
       end
     endcase
+    quiet_ring_reset = (name == "average");
     power_up();
     load_case(name);
     write_first_config();
     final_slot = (last < case_slots) ? last : case_slots - 1;
+
+    // the last pass of average has no flagged record and lowers over_limit
+    if (name == "average")
+      steady_clear_slot = final_slot;
+
     if (opening) begin
       play_case_slots(0, final_slot - 1);
       play_last_slot_opening(final_slot, 48);
@@ -398,16 +439,33 @@
     core_cycles(20000);
     ready_hold = 0;
     core_cycles(200);
+    over_expect_value(REG_OVER_SEEN, 0);
     for (int pulse = 0; pulse < 3; pulse++) begin
       pulse_ignored_strobe();
       core_cycles(300);
     end
+    over_expect_value(REG_OVER_SEEN, 1);
+    over_expect_value(REG_OVER_COUNT, 0);
     core_cycles(4000);
     ready_hold = -1;
     wait_pass_done();
     if (count_ignored != 3)
       fail($sformatf("bench set-up: %0d ignored strobes counted, 3 expected", count_ignored));
     final_check();
+
+    note("flagged records through long stalls, with a strobe ignored among them");
+    play_slot(1, 1'b1);
+    while (pass_open && pass_beat < 300)
+      @(negedge clk);
+    ready_hold = 0;
+    core_cycles(2500);
+    over_expect_value(REG_OVER_COUNT, 0);
+    pulse_ignored_strobe();
+    core_cycles(300);
+    ready_hold = -1;
+    wait_pass_done();
+    over_expect_value(REG_OVER_COUNT, case_flag_count());
+    final_check();
   endtask
 
   // =========================================================================
@@ -614,13 +672,15 @@
   endtask
 
   task automatic ring_unlisted();
-    reg_expect(16'h000A, 32'd0);
+    reg_expect(16'h000C, 32'd0);
     reg_expect(16'h00FF, 32'd0);
     reg_expect(16'h1234, 32'd0);
     reg_expect(16'hFEFF, 32'd0);
     reg_expect(16'hFFFF, 32'd0);
-    reg_write(16'h000A, 32'h5A5A5A5A);
-    reg_expect(16'h000A, 32'd0);
+    reg_write(16'h000C, 32'h5A5A5A5A);
+    reg_expect(16'h000C, 32'd0);
+    over_write_count(32'h0000_01FF);
+    over_expect_value(REG_OVER_COUNT, 0);
     reg_write(REG_ID, 32'h0);
     reg_expect(REG_ID, ID_VALUE);
     reg_write(REG_STATUS, 32'hFFFFFFFF);
@@ -849,18 +909,35 @@
     reg_expect(REG_NODE_STATUS, 32'd0);
     check_registers();
 
+    note("a pass with every record flagged");
+    load_case("over_count");
+    write_slot_config(0);
+    play_slot(0, 1'b1);
+    quiet_check();
+    over_expect_value(REG_OVER_COUNT, 256);
+    over_write_count(32'd0);
+    over_expect_value(REG_OVER_COUNT, 256);
+
+    note("scan_mode held high between passes");
+    scan_hold(400);
+    over_expect_value(REG_OVER_COUNT, 256);
+    over_expect_value(REG_OVER_SEEN, 1);
+    check_registers();
+
     note("core running a pass while the ring is reset alone");
-    reg_write(REG_CONTROL, 32'h0000_0045);
-    reg_write(REG_TIMEOUT, 32'd200);
-    start_zero_slot(0);
+    play_slot(0, 1'b0);
     ring_cycles(random_below(random_script, 7));
     ring_reset_assert();
     ring_reset_release(0);
     ring_cycles(8);
-    reg_expect(REG_CONTROL, 32'h0000_0045);
+    reg_expect(REG_CONTROL, model_control);
+    over_expect_value(REG_OVER_COUNT, 256);
+    over_expect_value(REG_OVER_SEEN, 1);
     core_cycles(2000 + random_below(random_script, 2000));
     if (pass_beat == 0)
       fail("no result beat within 4,000 cycles of a ring reset while the pass runs");
+    while (pass_open && pass_beat < 8)
+      @(negedge clk);
 
     note("core reset alone in the pass");
     core_reset_pulse(0);
@@ -869,6 +946,11 @@
     reg_write(REG_NODE_STATUS, 32'd1);
     until_core_edge(INIT_EDGE + 10);
     check_registers();
+    over_expect_value(REG_OVER_COUNT, 0);
+    over_expect_value(REG_OVER_SEEN, 0);
+    scan_hold(400);
+    over_expect_value(REG_OVER_COUNT, 0);
+    over_expect_value(REG_OVER_SEEN, 0);
 
     note("core reset in each cycle of a ring-to-core transfer");
     for (offset = -12; offset <= 100; offset += (offset < 24) ? 1 : 4)
@@ -888,4 +970,14 @@
     reg_write(REG_THRESHOLD_HIGH, 32'h0123_4567);
     reg_write(REG_CONTROL, 32'h0000_00F3);
     check_registers();
+
+    note("the first complete pass after the resets");
+    write_slot_config(0);
+    play_slot(0, 1'b1);
+    while (pass_open && pass_beat < 200)
+      @(negedge clk);
+    over_expect_value(REG_OVER_COUNT, 0);
+    wait_pass_done();
+    over_expect_value(REG_OVER_COUNT, 256);
+    quiet_check();
   endtask
