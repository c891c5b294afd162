# ---------------------------------------------------------------------------
# rpe_1_1_rtl.patch    Release 1.1 RTL: over-limit status registers
# ---------------------------------------------------------------------------

Applied with patch -p1 to a copy of rtl/ by make eco-source.

--- a/rtl/rpe.sv
+++ b/rtl/rpe.sv
@@ -92,6 +92,7 @@
   logic             correct_pending;
   logic             correct_start;
   logic             pass_start;
+  logic [8:0]       over_count;
   logic             pass_stale;
   logic             overrun;
   logic             port_enable;
@@ -257,6 +258,7 @@
     .status_grant       (grant),
     .status_running     (status_running),
     .status_stale       (status_stale),
+    .over_count         (over_count),
     .step_size          (step_size),
     .window             (window),
     .capture_timeout    (capture_timeout),
@@ -469,7 +471,8 @@
     .res_ready               (res_ready),
     .res_last                (res_last),
     .res_data                (res_data),
-    .over_limit              (over_limit)
+    .over_limit              (over_limit),
+    .over_count              (over_count)
   );
   // verilator lint_on PINCONNECTEMPTY
 
--- a/rtl/rpe_evaluator.sv
+++ b/rtl/rpe_evaluator.sv
@@ -37,7 +37,8 @@
   input  logic                res_ready,
   output logic                res_last,
   output logic [63:0]         res_data,
-  output logic                over_limit
+  output logic                over_limit,
+  output logic [8:0]          over_count
 );
 
   localparam int LAYERS         = 16 / LANES;
@@ -580,4 +581,26 @@
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Over-limit record count
+  // ---------------------------------------------------------------------------
+  // Records queued with flag bit 0 are counted through the pass. The count is
+  // copied when the pass ends, so a read always returns a whole pass.
+  logic [8:0] over_records;
+
+  always_ff @(posedge clk) begin
+    if (!reset_local_n) begin
+      over_records <= '0;
+      over_count   <= '0;
+    end else begin
+      if (pass_accept)
+        over_records <= '0;
+      else if (push & over_flag)
+        over_records <= over_records + 9'd1;
+
+      if (pass_done)
+        over_count <= over_records;
+    end
+  end
+
 endmodule
--- a/rtl/rpe_regs.sv
+++ b/rtl/rpe_regs.sv
@@ -27,6 +27,7 @@
   input  logic        status_grant,
   input  logic        status_running,
   input  logic        status_stale,
+  input  logic [8:0]  over_count,
 
   output logic [3:0]  step_size,
   output logic [4:0]  window,
@@ -47,6 +48,8 @@
   localparam logic [15:0] ADDRESS_IGNORED         = 16'h0007;
   localparam logic [15:0] ADDRESS_SKIPPED         = 16'h0008;
   localparam logic [15:0] ADDRESS_TIMEOUTS        = 16'h0009;
+  localparam logic [15:0] ADDRESS_OVER_COUNT      = 16'h000A;
+  localparam logic [15:0] ADDRESS_OVER_SEEN       = 16'h000B;
 
   localparam logic [3:0]  RESET_STEP_SIZE         = 4'd8;
   localparam logic [4:0]  RESET_WINDOW            = 5'd10;
@@ -71,6 +74,7 @@
   logic clear_ignored;
   logic clear_skipped;
   logic clear_timeouts;
+  logic clear_over_seen;
 
   assign write_control         = reg_request & reg_write & (reg_address == ADDRESS_CONTROL);
   assign write_capture_timeout = reg_request & reg_write & (reg_address == ADDRESS_CAPTURE_TIMEOUT);
@@ -80,6 +84,7 @@
   assign clear_ignored         = reg_request & reg_write & (reg_address == ADDRESS_IGNORED);
   assign clear_skipped         = reg_request & reg_write & (reg_address == ADDRESS_SKIPPED);
   assign clear_timeouts        = reg_request & reg_write & (reg_address == ADDRESS_TIMEOUTS);
+  assign clear_over_seen       = reg_request & reg_write & (reg_address == ADDRESS_OVER_SEEN);
 
   // ---------------------------------------------------------------------------
   // Configuration registers
@@ -205,9 +210,26 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Over-limit sticky bit
+  // ---------------------------------------------------------------------------
+  // The flag wins over a clearing write in the same cycle, so no episode is
+  // lost between a read and its clear.
+  logic over_seen;
+
+  always_ff @(posedge clk) begin
+    if (!reset_local_n)
+      over_seen <= 1'b0;
+    else if (status_over_limit)
+      over_seen <= 1'b1;
+    else if (clear_over_seen)
+      over_seen <= 1'b0;
+  end
+
+  // ---------------------------------------------------------------------------
   // Read port
   // ---------------------------------------------------------------------------
   logic [31:0] read_value;
+  logic [8:0]  over_read_value;
   logic [6:0]  status;
 
   assign status = {status_stale,
@@ -234,6 +256,10 @@
     endcase
   end
 
+  // The case above returns zero at both addresses, so these fields are ORed in
+  assign over_read_value = ({9{reg_address == ADDRESS_OVER_COUNT}} & over_count)
+                         | {8'd0, (reg_address == ADDRESS_OVER_SEEN) & over_seen};
+
   always_ff @(posedge clk) begin
     if (!reset_local_n) begin
       reg_acknowledge <= 1'b0;
@@ -241,7 +267,7 @@
     end else begin
       reg_acknowledge <= reg_request;
       if (reg_request) begin
-        reg_read_data <= read_value;
+        reg_read_data <= read_value | {23'd0, over_read_value};
       end
     end
   end
