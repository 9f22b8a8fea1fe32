diff --git a/tb/pcr_slice_tb.sv b/tb/pcr_slice_tb.sv
index 1a92ffd..9e4f8ca 100644
--- a/tb/pcr_slice_tb.sv
+++ b/tb/pcr_slice_tb.sv
@@ -1216,6 +1216,19 @@ module pcr_slice_tb;
     void'(push_desc(flow, int'(target_ns - now_ns())));
   endtask
 
+  // rates of the flows sent while the coarse wheel turns at 256 ns a cycle
+  task automatic turning_rates();
+    for (int f = 140; f < 172; f++) begin
+      case (f % 4)
+        0: push_rate(f, 24'd0);
+        1: push_rate(f, RATE_HALF);
+        2: push_rate(f, 24'h020000);
+        default: push_rate(f, 24'h090000);
+      endcase
+    end
+    push_rate(172, RATE_SLOWEST);
+  endtask
+
   task automatic run_coarse();
     longint half_now;
     longint boundary;
@@ -1317,15 +1330,7 @@ module pcr_slice_tb;
     drain(20000);
 
     // the coarse wheel turning at 256 ns a cycle
-    for (int f = 140; f < 172; f++) begin
-      case (f % 4)
-        0: push_rate(f, 24'd0);
-        1: push_rate(f, RATE_HALF);
-        2: push_rate(f, 24'h020000);
-        default: push_rate(f, 24'h090000);
-      endcase
-    end
-    push_rate(172, RATE_SLOWEST);
+    turning_rates();
     for (int i = 0; i < 3000; i++) begin
       if (i % 50 == 7) begin
         void'(push_desc(172, random_range(2000, 9000)));
@@ -1335,6 +1340,22 @@ module pcr_slice_tb;
       run(12);
     end
     drain(20000);
+
+    // The same after a rst with uneven gaps, for other spreads of slots in the lookahead. The phase draws from a
+    // seed of its own, so that the slots it makes do not change with the phases before it.
+    apply_reset(20);
+    turning_rates();
+    random_state = 32'h9E3779B8;
+    wait_init();
+    for (int i = 0; i < 3000; i++) begin
+      if (i % 50 == 7) begin
+        void'(push_desc(172, random_range(2000, 9000)));
+      end else begin
+        void'(push_desc(random_range(140, 171), random_range(0, 9000)));
+      end
+      run(random_range(1, 23));
+    end
+    drain(20000);
     run_backlog();
     run_start_hold();
   endtask
@@ -1369,6 +1390,33 @@ module pcr_slice_tb;
     end
     drain(40000);
     run_scrub_frames();
+    run_scrub_stale();
+  endtask
+
+  // A word of bank 0 gone stale since rst, written by a descriptor that is in stage 6 as the scrub visits the word.
+  // The newer write must stand, so the flow's next descriptor starts at the first one's departure. At the fastest
+  // step the last written at rst is 2^30 ns behind now after 4,194,320 cycles, in scrub period 4,096.
+  localparam int STALE_PERIOD = 4097;
+
+  task automatic run_scrub_stale();
+    int origin;
+    int visit;
+    int flow;
+    now_step = 65535;
+    apply_reset(20);
+    flow = 4 * (STALE_PERIOD % 256);
+    push_rate(flow, RATE_ONE);
+    wait_init();
+    drain(4000);
+
+    // chosen in frame 509 of the period before, so in stage 6 when frame 0 visits the word
+    origin = init_cycle - 1;
+    visit = origin + 1024 * STALE_PERIOD;
+    run_until(visit - 6 - 3);
+    void'(push_desc(flow, 20000));
+    run_until(visit + 20);
+    void'(push_desc(flow, 20000));
+    drain(4000);
   endtask
 
   // Zero-length descriptors of two flows of bank 0 in every frame of a period, so that the scrub takes frame 507, and
@@ -2680,8 +2728,12 @@ module pcr_slice_tb;
 
   // watchdog
   initial begin
-    int watchdog_us;
-    watchdog_us = 1000;
+    string name;
+    int    watchdog_us;
+    name = "basic";
+    void'($value$plusargs("test=%s", name));
+    // the stale scrub phase alone runs 4.7 ms at the default period
+    watchdog_us = name == "scrub" ? 8000 : 1000;
     void'($value$plusargs("watchdog_us=%d", watchdog_us));
     #(watchdog_us * 1000.0);
     $display("ERROR watchdog: %s not finished after %0d us", test_name, watchdog_us);
