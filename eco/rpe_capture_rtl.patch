# ---------------------------------------------------------------------------
# rpe_capture_rtl.patch    Capture: last sample of a run at an odd count
# ---------------------------------------------------------------------------

Applied with patch -p1 to the 1.2 copy of rtl/ for releases 1.3 and 2.1,
and to the 3.0 copy for release 3.1.

--- a/rtl/rpe_capture.sv
+++ b/rtl/rpe_capture.sv
@@ -76,6 +76,7 @@
     logic        restart;
     logic [9:0]  index;
     logic        store_pair;
+    logic        flush;
     logic        last;
     logic [1:0]  write_half;
     logic        complete;
@@ -104,6 +105,12 @@
     assign store_pair = take & index[0];
     assign last       = store_pair & (index == LAST_SAMPLE);
 
+    // Run end at an odd count
+    // A run that times out or restarts on another chain after an odd number
+    // of samples still holds its last sample, so that word is written alone.
+    // Its other half takes whatever the pins hold and is undefined.
+    assign flush = count[0] & (expired | (take & restart));
+
     // Control state
     always_ff @(posedge clk) begin
       if (!reset_local_n) begin
@@ -113,8 +120,8 @@
         timed_out  <= 1'b0;
       end else begin
         active        <= open & ~last;
-        write_half[0] <= store_pair & ~index[9];
-        write_half[1] <= store_pair & index[9];
+        write_half[0] <= (store_pair & ~index[9]) | (flush & ~count[9]);
+        write_half[1] <= (store_pair & index[9]) | (flush & count[9]);
         complete      <= last;
         timed_out     <= expired;
       end
@@ -157,16 +164,18 @@
     // Sample packing
     // The data registers ignore the window so that the timeout compare stays
     // off their wide enables. A sample outside the window changes no count
-    // and raises no write, so what they take then is never written.
+    // and raises no write, so what they take then is never written. The
+    // word registers load at every edge with an odd count, so that the held
+    // sample is in place whether the run goes on, times out or restarts.
     always_ff @(posedge gated_clk) begin
       if (pin_valid[path] & ~index[0]) begin
         hold_fb  <= pin_fb[path];
         hold_ref <= pin_ref[path];
       end
-      if (pin_valid[path] & index[0]) begin
+      if (count[0]) begin
         word_fb      <= {pin_fb[path], hold_fb};
         word_ref     <= {pin_ref[path], hold_ref};
-        word_address <= index[8:1];
+        word_address <= count[8:1];
       end
     end
 
