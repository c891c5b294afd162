# ---------------------------------------------------------------------------
# rpe_1_2_rtl.patch    Release 1.2 RTL: over-limit force bit
# ---------------------------------------------------------------------------

Applied with patch -p1 after the release 1.1 patches, to the 1.2 copy of
rtl/ that make metal-source builds.

--- a/rtl/rpe.sv
+++ b/rtl/rpe.sv
@@ -93,6 +93,7 @@
   logic             correct_start;
   logic             pass_start;
   logic [8:0]       over_count;
+  logic             force_over;
   logic             pass_stale;
   logic             overrun;
   logic             port_enable;
@@ -259,6 +260,7 @@
     .status_running     (status_running),
     .status_stale       (status_stale),
     .over_count         (over_count),
+    .force_over         (force_over),
     .step_size          (step_size),
     .window             (window),
     .capture_timeout    (capture_timeout),
@@ -454,6 +456,7 @@
     .window                  (window),
     .threshold               (threshold),
     .overrun                 (overrun),
+    .force_over              (force_over),
     .pass_busy               (pass_busy),
     .pass_done               (),
     .steering_enable         (steering_enable),
--- a/rtl/rpe_evaluator.sv
+++ b/rtl/rpe_evaluator.sv
@@ -16,6 +16,7 @@
   input  logic [4:0]          window,
   input  logic [63:0]         threshold,
   input  logic                overrun,
+  input  logic                force_over,
   output logic                pass_busy,
   output logic                pass_done,
 
@@ -551,10 +552,14 @@
   // clean pass, so this clear shares the enable of the output register.
   logic pass_over_seen;
   logic pass_overrun_seen;
+  logic over_cause;
   logic over_set;
   logic over_clear;
 
-  assign over_set   = overrun | (push & over_flag);
+  // The force bit of CONTROL joins the ignored-slot overrun: both set the
+  // flag at once and keep the pass they fall in from clearing it
+  assign over_cause = overrun | force_over;
+  assign over_set   = over_cause | (push & over_flag);
   assign over_clear = output_enable & res_valid & out_final
                     & ~pass_over_seen & ~pass_overrun_seen;
 
@@ -570,8 +575,8 @@
         pass_over_seen <= 1'b1;
 
       if (pass_accept)
-        pass_overrun_seen <= overrun;
-      else if (overrun)
+        pass_overrun_seen <= over_cause;
+      else if (over_cause)
         pass_overrun_seen <= 1'b1;
 
       if (over_set)
--- a/rtl/rpe_regs.sv
+++ b/rtl/rpe_regs.sv
@@ -29,6 +29,8 @@
   input  logic        status_stale,
   input  logic [8:0]  over_count,
 
+  output logic        force_over,
+
   output logic [3:0]  step_size,
   output logic [4:0]  window,
   output logic [15:0] capture_timeout,
@@ -93,6 +95,7 @@
   logic [4:0]  control_window;
   logic [15:0] control_capture_timeout;
   logic [63:0] control_threshold;
+  logic        control_force_over;
   logic [4:0]  written_window;
 
   assign written_window = (reg_write_data[8:4] > WINDOW_LIMIT) ? WINDOW_LIMIT : reg_write_data[8:4];
@@ -103,10 +106,12 @@
       control_window          <= RESET_WINDOW;
       control_capture_timeout <= RESET_CAPTURE_TIMEOUT;
       control_threshold       <= RESET_THRESHOLD;
+      control_force_over      <= 1'b0;
     end else begin
       if (write_control) begin
-        control_step_size <= reg_write_data[3:0];
-        control_window    <= written_window;
+        control_step_size  <= reg_write_data[3:0];
+        control_window     <= written_window;
+        control_force_over <= reg_write_data[9];
       end
       if (write_capture_timeout) begin
         control_capture_timeout <= reg_write_data[15:0];
@@ -159,6 +164,10 @@
   assign threshold[31:0]   = config_sample[1] ? control_threshold[31:0] : slot_threshold[31:0];
   assign threshold[63:32]  = config_sample[2] ? control_threshold[63:32] : slot_threshold[63:32];
 
+  // The force bit is not sampled at slot_start: the evaluator reads the
+  // written value from the edge after the write
+  assign force_over        = control_force_over;
+
   // ---------------------------------------------------------------------------
   // Event counters
   // ---------------------------------------------------------------------------
@@ -243,7 +252,7 @@
   always_comb begin
     case (reg_address)
       ADDRESS_ID:              read_value = BLOCK_ID;
-      ADDRESS_CONTROL:         read_value = {23'd0, control_window, control_step_size};
+      ADDRESS_CONTROL:         read_value = {22'd0, control_force_over, control_window, control_step_size};
       ADDRESS_CAPTURE_TIMEOUT: read_value = {16'd0, control_capture_timeout};
       ADDRESS_THRESHOLD_LOW:   read_value = control_threshold[31:0];
       ADDRESS_THRESHOLD_HIGH:  read_value = control_threshold[63:32];
