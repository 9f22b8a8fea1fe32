diff --git a/tb/pcr_slice_tb.sv b/tb/pcr_slice_tb.sv
index 65443ef..c0cf6fe 100644
--- a/tb/pcr_slice_tb.sv
+++ b/tb/pcr_slice_tb.sv
@@ -430,8 +430,9 @@ module pcr_slice_tb;
   function automatic int push_desc(int flow, int length, int delay = 0);
     ins_item_t item;
     int index;
-    index = next_index;
-    if (index >= MAX_DESC) begin
+    // a long run reuses the slot of a descriptor that has left
+    index = next_index % MAX_DESC;
+    if (next_index >= MAX_DESC && desc_epoch[index] == epoch && !desc_released[index]) begin
       error("descriptor table full");
       return 0;
     end
@@ -1312,6 +1313,91 @@ module pcr_slice_tb;
     drain(40000);
   endtask
 
+  // Sustained rate. The slice is offered one descriptor every two cycles for a scrub visit period and one scrub
+  // period more, first so that each reaches the queue as a frame starts and then one cycle later, over flows of all
+  // four banks whose departures stay close to now. No offer may wait longer than the first of its phase, and no more
+  // than 3 descriptors may be sent and not yet credited.
+  localparam int SUSTAINED_CYCLES = 263168;
+  localparam int SUSTAINED_OUTSTANDING = 3;
+
+  task automatic sustained_phase(int phase);
+    int offered [$];
+    int origin;
+    int first;
+    int stop;
+    int index;
+    int delay;
+    int first_wait;
+    int worst_wait;
+    int outstanding;
+    int worst_outstanding;
+    int count;
+    bit wait_reported;
+    bit bound_reported;
+
+    // an offer of cycle c is sent in cycle c + 1 and reaches the queue two edges later
+    origin = init_cycle - 1;
+    run(2);
+    while ((cycle + 1 - origin) % 2 != phase) begin
+      step();
+    end
+    first = cycle + 1;
+    stop = cycle + SUSTAINED_CYCLES;
+    first_wait = -1;
+    worst_wait = 0;
+    worst_outstanding = 0;
+    wait_reported = 1'b0;
+    bound_reported = 1'b0;
+    count = 0;
+    while (cycle < stop) begin
+      if ((cycle + 1 - origin) % 2 == phase) begin
+        count++;
+        if (count % 2 == 0) begin
+          offered.push_back(push_desc(random_range(0, 15), random_range(64, 1500)));
+        end else begin
+          offered.push_back(push_desc(random_range(16, 47), random_range(64, 1500)));
+        end
+      end
+      step();
+
+      outstanding = 8 - ins_credits;
+      worst_outstanding = maximum(worst_outstanding, outstanding);
+      if (outstanding > SUSTAINED_OUTSTANDING && !bound_reported) begin
+        error($sformatf("sustained phase %0d: %0d descriptors sent and not credited, at most %0d", phase, outstanding,
+                        SUSTAINED_OUTSTANDING));
+        bound_reported = 1'b1;
+      end
+      while (offered.size() > pending_ins.size()) begin
+        index = offered.pop_front();
+        delay = desc_dispatch[index] - desc_offer[index];
+        worst_wait = maximum(worst_wait, delay);
+        if (first_wait < 0) begin
+          first_wait = delay;
+        end else if (delay > first_wait && !wait_reported) begin
+          error($sformatf("sustained phase %0d: offer of cycle %0d waited %0d cycles, the first one %0d", phase,
+                          desc_offer[index], delay, first_wait));
+          wait_reported = 1'b1;
+        end
+      end
+    end
+    $display("sustained phase %0d: offers sent from cycle %0d to %0d, waits of %0d to %0d cycles, at most %0d sent and not credited",
+             phase, first, cycle, first_wait, worst_wait, worst_outstanding);
+  endtask
+
+  task automatic run_sustained();
+    now_step = 284;
+    apply_reset(20);
+    for (int f = 16; f < 48; f++) begin
+      push_rate(f, 24'(16 * (f - 15)));
+    end
+    wait_init();
+    drain(4000);
+    sustained_phase(0);
+    drain(40000);
+    sustained_phase(1);
+    drain(40000);
+  endtask
+
   task automatic run_reset();
     now_step = 284;
     apply_reset(20);
@@ -2349,6 +2435,8 @@ module pcr_slice_tb;
     // inputs driven in cycle at
     if (ins_valid) begin
       start_front.push_back(int'(ins_data[19:0]));
+      // the slot may still hold the departure of an earlier descriptor
+      start_departure_known[ins_data[19:0]] = 1'b0;
     end
     if (cfg_valid) begin
       start_rates.push_back(at);
@@ -2464,6 +2552,7 @@ module pcr_slice_tb;
       "rated": run_rated();
       "starve": run_starve();
       "start": run_start();
+      "sustained": run_sustained();
       default: error($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/pcr_tb.sv b/tb/pcr_tb.sv
index fba1261..a6d3978 100644
--- a/tb/pcr_tb.sv
+++ b/tb/pcr_tb.sv
@@ -2112,8 +2112,9 @@ module pcr_tb;
   // Slice 1 is offered one descriptor every two cycles, and around each half boundary the other three slices take
   // the cycles in between, so the ingress carries one a cycle there. Outside those windows the egress catches up,
   // because at one a cycle it has no room for the record entries. At 16 ns the flow of slice 1 bunches 16
-  // descriptors in one slot, since the release does not keep up with two in every 4-cycle slot. A scrub frame in
-  // every 512 is never given back at this rate, so the allowed wait grows by 2 cycles a scrub period.
+  // descriptors in one slot, since the release does not keep up with two in every 4-cycle slot. Every eighth offer
+  // after the records goes to a flow of another bank, so that the scrub shares the slice's frames and no offer may
+  // wait longer than the first ones.
   // The first offers of slice 1 fill the records of three halves, which then
   // migrate while the offers go on. SLICE1_MIGRATE is read over AXI throughout, since the walker is not visible at
   // the ports otherwise. The read samples the counter no earlier than the cycle it is requested in, and the count
@@ -2124,7 +2125,6 @@ module pcr_tb;
   localparam int RATED_START_SLACK = 4;
   localparam int RATED_COUNTER_DELAY = 8;
   localparam int RATED_WAIT = 4;
-  localparam int RATED_SCRUB_CYCLES = 2;
 
   bit rated_polling = 1'b0;
   int rated_poll_cycle [$];
@@ -2134,6 +2134,7 @@ module pcr_tb;
     logic [18:0] first_half;
     logic [11:0] flow_record [RATED_RECORDS];
     logic [11:0] flow_open;
+    logic [11:0] flow_bank;
     logic [11:0] flow_other;
     logic [63:0] desc;
     logic [39:0] target;
@@ -2141,7 +2142,6 @@ module pcr_tb;
     int base;
     int offers;
     int stream_end;
-    int allowed;
     int window;
     int worst;
     int migrated;
@@ -2161,6 +2161,7 @@ module pcr_tb;
     egress_mode = 0;
     first = sb_count;
     flow_open = 12'((1 << 10) | 73);
+    flow_bank = 12'((1 << 10) | 74);
     if (bunched)
       set_rate(flow_open, 24'h010000);
     for (int r = 0; r < RATED_RECORDS; r++) begin
@@ -2184,6 +2185,8 @@ module pcr_tb;
         end else begin
           desc = make_desc(flow_record[k / RATED_ENTRIES], 16'd64);
         end
+      end else if (k % 8 == 4) begin
+        desc = make_desc(flow_bank, 16'd64);
       end else if (!bunched) begin
         desc = make_desc(flow_open, 16'd64);
       end else if (k == RATED_RECORDS * RATED_ENTRIES) begin
@@ -2227,10 +2230,9 @@ module pcr_tb;
     for (int k = first; k < sb_count; k++) begin
       if (sb_accept[k] - sb_offered[k] > worst)
         worst = sb_accept[k] - sb_offered[k];
-      allowed = RATED_WAIT + RATED_SCRUB_CYCLES * ((sb_offered[k] - base) / SCRUB_PERIOD + 1);
-      if (sb_accept[k] - sb_offered[k] > allowed && !reported) begin
+      if (sb_accept[k] - sb_offered[k] > RATED_WAIT && !reported) begin
         fail($sformatf("rated %s: an offer in cycle %0d waited %0d cycles, at most %0d allowed", label,
-                       sb_offered[k], sb_accept[k] - sb_offered[k], allowed));
+                       sb_offered[k], sb_accept[k] - sb_offered[k], RATED_WAIT));
         reported = 1'b1;
       end
     end
