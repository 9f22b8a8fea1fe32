diff --git a/rtl/slice/pcr_slice_in.sv b/rtl/slice/pcr_slice_in.sv
index 5ec9351..f1d1ac1 100644
--- a/rtl/slice/pcr_slice_in.sv
+++ b/rtl/slice/pcr_slice_in.sv
@@ -45,12 +45,20 @@ module pcr_slice_in (
   logic [7:0]  walk_addr;
   logic [9:0]  frame_cycle;
   logic [3:0]  scrub_left;
+  logic [5:0]  scrub_wait;
+  logic        scrub_open;
   logic [3:0]  place_credit;
 
   // the scrub visits in frames 0 to 507 of every 512, so that its last write lands before the next period's reads
   localparam logic [8:0] SCRUB_LAST_FRAME = 9'd507;
+  // a visit that one bank's traffic keeps out of frames 0 to 506 is held at its address for up to 63 more periods
+  // before the scrub takes frame 507 for it
+  localparam logic [5:0] SCRUB_WAIT_LAST = 6'd63;
 
   logic        frame_start;
+  logic        last_frame;
+  logic        scrub_held;
+  logic [3:0]  scrub_mask;
   logic [3:0]  scrub_due;
   logic        issue_scrub;
   logic        issue_rate;
@@ -61,7 +69,12 @@ module pcr_slice_in (
   logic [3:0]  scrub_visit;
 
   assign frame_start = init_done && !frame_cycle[0];
-  assign scrub_due = frame_cycle[9:1] == 9'd0 ? 4'hf : scrub_left;
+  // a held visit lets the banks left go in frame 507, which then stays with the traffic, and keeps the address;
+  // scrub_open is decided a cycle ahead and is low only in the first cycle of frame 507 of a held period
+  assign last_frame = frame_start && frame_cycle[9:1] == SCRUB_LAST_FRAME;
+  assign scrub_held = !scrub_open && scrub_left != 4'd0;
+  assign scrub_mask = scrub_open ? scrub_left : 4'd0;
+  assign scrub_due = frame_cycle[9:1] == 9'd0 ? 4'hf : scrub_mask;
   assign issue_scrub = frame_start && frame_cycle[9:1] == SCRUB_LAST_FRAME && scrub_due != 4'd0;
   assign issue_rate = frame_start && !issue_scrub && cfg_count != 2'd0;
   assign issue_desc = frame_start && !issue_scrub && cfg_count == 2'd0 && desc_count != 4'd0 && place_credit != 4'd0 && !late;
@@ -135,6 +148,8 @@ module pcr_slice_in (
       walk_addr <= 8'd0;
       frame_cycle <= 10'd0;
       scrub_left <= 4'd0;
+      scrub_wait <= 6'd0;
+      scrub_open <= 1'b1;
       scrub_addr <= 8'd0;
     end else begin
       if (walk_active) begin
@@ -146,10 +161,13 @@ module pcr_slice_in (
       if (init_done) begin
         frame_cycle <= frame_cycle + 10'd1;
       end
-      if (frame_start) begin
-        scrub_left <= scrub_due & ~scrub_visit;
+      scrub_left <= frame_start ? scrub_due & ~scrub_visit : scrub_mask;
+      scrub_open <= !(init_done && frame_cycle == {SCRUB_LAST_FRAME, 1'b0} - 10'd1 && scrub_wait != SCRUB_WAIT_LAST);
+      // the wait counts held periods in a row, and a period that visits every bank by frame 507 ends it
+      if (last_frame) begin
+        scrub_wait <= scrub_held ? scrub_wait + 6'd1 : 6'd0;
       end
-      if (frame_start && frame_cycle[9:1] == 9'd511) begin
+      if (frame_start && frame_cycle[9:1] == 9'd511 && scrub_wait == 6'd0) begin
         scrub_addr <= scrub_addr + 8'd1;
       end
     end
diff --git a/rtl/top/pcr_axi_regs.sv b/rtl/top/pcr_axi_regs.sv
index c648fa0..3f5fbd8 100644
--- a/rtl/top/pcr_axi_regs.sv
+++ b/rtl/top/pcr_axi_regs.sv
@@ -41,7 +41,8 @@ module pcr_axi_regs (
   input  logic        pll_lock
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5043_5201;
+  // "PCR" in [31:8], and the revision in [7:0]: 0x01 up to release 2.0, 0x02 from release 2.1
+  localparam logic [31:0] ID_VALUE = 32'h5043_5202;
   localparam logic [31:0] TIME_INCR_RESET = 32'h011C_71C7;
 
   localparam logic [1:0] OKAY = 2'd0;
