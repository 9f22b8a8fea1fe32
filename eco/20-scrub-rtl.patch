diff --git a/rtl/slice/pcr_flow_state.sv b/rtl/slice/pcr_flow_state.sv
index b1a1aaa..60ac906 100644
--- a/rtl/slice/pcr_flow_state.sv
+++ b/rtl/slice/pcr_flow_state.sv
@@ -8,6 +8,8 @@ module pcr_flow_state #(
   input  logic [1:0]  op_kind,
   input  logic [9:0]  op_flow,
   input  logic [63:0] op_data,
+  input  logic [3:0]  scrub_banks,
+  input  logic [7:0]  scrub_addr,
 
   input  logic [39:0] now,
   input  logic [18:0] horizon_half,
@@ -21,7 +23,6 @@ module pcr_flow_state #(
 
   localparam logic [1:0] KIND_DESC = 2'd0;
   localparam logic [1:0] KIND_RATE = 2'd1;
-  localparam logic [1:0] KIND_SCRUB = 2'd2;
   localparam logic [1:0] KIND_INIT = 2'd3;
 
   // pipeline registers
@@ -48,7 +49,9 @@ module pcr_flow_state #(
   logic        s7_clamped;
   logic        s7_desc;
 
-  // scrub state
+  // scrub state, one visit of a bank at a time
+  logic [3:0]  visit1, visit2, visit3, visit4, visit5;
+  logic [3:0]  scrub_write6, scrub_write7;
   logic [63:0] scrub_word [4];
   logic [3:0]  scrub_stale;
   logic [3:0]  scrub_busy;
@@ -61,18 +64,11 @@ module pcr_flow_state #(
   logic [63:0] bank_rdata [4];
 
   logic        s0_writer, s2_writer, s4_writer, s6_writer;
-  logic        s0_scrub, s1_scrub, s2_scrub, s4_scrub, s5_scrub, s7_scrub;
 
   assign s0_writer = op_valid && (op_kind == KIND_DESC || op_kind == KIND_RATE);
   assign s2_writer = s2_valid && (s2_kind == KIND_DESC || s2_kind == KIND_RATE);
   assign s4_writer = s4_valid && (s4_kind == KIND_DESC || s4_kind == KIND_RATE);
   assign s6_writer = s6_valid && (s6_kind == KIND_DESC || s6_kind == KIND_RATE);
-  assign s0_scrub = op_valid && op_kind == KIND_SCRUB;
-  assign s1_scrub = s1_valid && s1_kind == KIND_SCRUB;
-  assign s2_scrub = s2_valid && s2_kind == KIND_SCRUB;
-  assign s4_scrub = s4_valid && s4_kind == KIND_SCRUB;
-  assign s5_scrub = s5_valid && s5_kind == KIND_SCRUB;
-  assign s7_scrub = s7_valid && s7_kind == KIND_SCRUB;
 
   // banks that the stage 6 entry will write, seen from a word address
   function automatic logic [3:0] pending_banks(input logic [7:0] addr);
@@ -111,17 +107,31 @@ module pcr_flow_state #(
     end
   end
 
-  // flow-state banks
+  // flow-state banks; the scrub reads and writes its own word address in the banks of its visit
   for (genvar bank = 0; bank < 4; bank++) begin : g_bank
-    assign bank_read[bank] = (s0_writer && op_flow[1:0] == bank) || s0_scrub;
-    assign bank_write[bank] = s7_valid && s7_banks[bank];
+    logic [7:0]  addr;
+    logic [63:0] wdata;
+
+    assign bank_read[bank] = (s0_writer && op_flow[1:0] == bank) || scrub_banks[bank];
+    assign bank_write[bank] = (s7_valid && s7_banks[bank]) || scrub_write7[bank];
+
+    always_comb begin
+      if (scrub_write7[bank] || scrub_banks[bank]) begin
+        addr = scrub_addr;
+      end else if (bank_write[bank]) begin
+        addr = s7_addr;
+      end else begin
+        addr = op_flow[9:2];
+      end
+      wdata = scrub_write7[bank] ? {scrub_word[bank][63:40], now} : {s7_rate, s7_last};
+    end
 
     pcr_sram_256x64 u_sram (
       .clk   (clk),
       .ce    (bank_read[bank] || bank_write[bank]),
       .we    (bank_write[bank]),
-      .addr  (bank_write[bank] ? s7_addr : op_flow[9:2]),
-      .wdata ({s7_scrub ? scrub_word[bank][63:40] : s7_rate, s7_last}),
+      .addr  (addr),
+      .wdata (wdata),
       .rdata (bank_rdata[bank])
     );
   end
@@ -138,6 +148,13 @@ module pcr_flow_state #(
       s7_desc <= 1'b0;
       s7_clamped <= 1'b0;
       init_done <= 1'b0;
+      visit1 <= 4'd0;
+      visit2 <= 4'd0;
+      visit3 <= 4'd0;
+      visit4 <= 4'd0;
+      visit5 <= 4'd0;
+      scrub_write6 <= 4'd0;
+      scrub_write7 <= 4'd0;
     end else begin
       s1_valid <= op_valid;
       s2_valid <= s1_valid;
@@ -148,6 +165,13 @@ module pcr_flow_state #(
       s7_valid <= s6_valid;
       s7_desc <= s6_valid && s6_kind == KIND_DESC;
       s7_clamped <= s6_valid && s6_over;
+      visit1 <= scrub_banks;
+      visit2 <= visit1;
+      visit3 <= visit2;
+      visit4 <= visit3;
+      visit5 <= visit4;
+      scrub_write6 <= visit5 & scrub_stale & ~scrub_busy;
+      scrub_write7 <= scrub_write6;
       if (s7_valid && s7_kind == KIND_INIT && s7_addr == 8'd255) begin
         init_done <= 1'b1;
       end
@@ -197,8 +221,8 @@ module pcr_flow_state #(
     s2_length <= s1_kind == KIND_DESC ? s1_value[15:0] : 16'd0;
     s2_rate <= s1_kind == KIND_INIT ? 24'd0 : s1_rate;
     s2_last <= s1_kind == KIND_INIT ? 40'd0 : s1_last;
-    if (s1_scrub) begin
-      for (int bank = 0; bank < 4; bank++) begin
+    for (int bank = 0; bank < 4; bank++) begin
+      if (visit1[bank]) begin
         scrub_word[bank] <= bank_rdata[bank];
       end
     end
@@ -211,7 +235,7 @@ module pcr_flow_state #(
     s3_kind <= s2_kind;
     s3_flow <= s2_flow;
     s3_rate <= s2_rate;
-    s3_last <= s2_scrub ? now : s2_last;
+    s3_last <= s2_last;
     s3_hit <= s2_writer && pending_hit(s2_flow);
     for (int digit = 0; digit < 4; digit++) begin
       s3_part[digit] <= s2_length[4 * digit +: 4] * s2_rate;
@@ -226,21 +250,28 @@ module pcr_flow_state #(
 
   // a word is stale when now - last > 2^30 ns, which is 2^38 in Q32.8
   always_ff @(posedge clk) begin
-    if (s2_scrub) begin
-      for (int bank = 0; bank < 4; bank++) begin
+    for (int bank = 0; bank < 4; bank++) begin
+      if (visit2[bank]) begin
         scrub_stale[bank] <= !scrub_age[bank][39] && scrub_age[bank][38] && scrub_age[bank][37:0] != 38'd0;
       end
     end
   end
 
   // banks with a newer write still in flight are left to that write
+  logic [3:0] scrub_pending;
+
+  // the function reads stage 6 directly, so a continuous assignment would miss its changes
+  always_comb begin
+    scrub_pending = pending_banks(scrub_addr);
+  end
+
   always_ff @(posedge clk) begin
-    if (s0_scrub) begin
-      scrub_busy <= pending_banks(op_flow[9:2]);
-    end else if (s2_scrub) begin
-      scrub_busy <= scrub_busy | pending_banks(s2_flow[9:2]);
-    end else if (s4_scrub) begin
-      scrub_busy <= scrub_busy | pending_banks(s4_flow[9:2]);
+    for (int bank = 0; bank < 4; bank++) begin
+      if (scrub_banks[bank]) begin
+        scrub_busy[bank] <= scrub_pending[bank];
+      end else if (visit2[bank] || visit4[bank]) begin
+        scrub_busy[bank] <= scrub_busy[bank] | scrub_pending[bank];
+      end
     end
   end
 
@@ -299,9 +330,7 @@ module pcr_flow_state #(
     s6_over_now <= s5_desc && $signed(s5_half_sum_now + {s5_carry_now, 1'b1}) >= 40'sd0;
     s6_use_now <= s5_desc && ($signed(s5_last_forward - now) < 40'sd0 || $signed(s5_last_forward[39:21] - limit_half) >= 19'sd0);
     s6_clamp_half <= limit_half - 19'd1;
-    if (s5_scrub) begin
-      s6_banks <= scrub_stale & ~scrub_busy;
-    end else if (s5_kind == KIND_INIT) begin
+    if (s5_kind == KIND_INIT) begin
       s6_banks <= 4'hf;
     end else begin
       s6_banks <= 4'd1 << s5_flow[1:0];
@@ -349,6 +378,9 @@ module pcr_flow_state #(
     if (checked && !rst) begin
       assert (!(op_valid && s1_valid && op_kind != KIND_INIT));
       assert ((bank_read & bank_write) == 4'd0);
+      assert (!(s0_writer && scrub_banks[op_flow[1:0]]));
+      assert (!(scrub_banks != 4'd0 && visit1 != 4'd0));
+      assert (!(s7_valid && (s7_banks & scrub_write7) != 4'd0));
     end
   end
 
diff --git a/rtl/slice/pcr_slice.sv b/rtl/slice/pcr_slice.sv
index b3cad54..181fd99 100644
--- a/rtl/slice/pcr_slice.sv
+++ b/rtl/slice/pcr_slice.sv
@@ -54,6 +54,8 @@ module pcr_slice #(
   logic [1:0]  op_kind;
   logic [9:0]  op_flow;
   logic [63:0] op_data;
+  logic [3:0]  scrub_banks;
+  logic [7:0]  scrub_addr;
   logic        dep_valid;
   logic [63:0] dep_desc;
   logic [39:0] dep_time;
@@ -226,7 +228,9 @@ module pcr_slice #(
     .op_valid   (op_valid),
     .op_kind    (op_kind),
     .op_flow    (op_flow),
-    .op_data    (op_data)
+    .op_data    (op_data),
+    .scrub_banks(scrub_banks),
+    .scrub_addr (scrub_addr)
   );
 
   pcr_flow_state #(
@@ -238,6 +242,8 @@ module pcr_slice #(
     .op_kind      (op_kind),
     .op_flow      (op_flow),
     .op_data      (op_data),
+    .scrub_banks  (scrub_banks),
+    .scrub_addr   (scrub_addr),
     .now          (now_q),
     .horizon_half (horizon_half),
     .init_done    (init_done_front),
diff --git a/rtl/slice/pcr_slice_in.sv b/rtl/slice/pcr_slice_in.sv
index d45a618..5ec9351 100644
--- a/rtl/slice/pcr_slice_in.sv
+++ b/rtl/slice/pcr_slice_in.sv
@@ -18,12 +18,13 @@ module pcr_slice_in (
   output logic        op_valid,
   output logic [1:0]  op_kind,
   output logic [9:0]  op_flow,
-  output logic [63:0] op_data
+  output logic [63:0] op_data,
+  output logic [3:0]  scrub_banks,
+  output logic [7:0]  scrub_addr
 );
 
   localparam logic [1:0] KIND_DESC = 2'd0;
   localparam logic [1:0] KIND_RATE = 2'd1;
-  localparam logic [1:0] KIND_SCRUB = 2'd2;
   localparam logic [1:0] KIND_INIT = 2'd3;
 
   // descriptor queue
@@ -43,21 +44,34 @@ module pcr_slice_in (
   logic        walk_active;
   logic [7:0]  walk_addr;
   logic [9:0]  frame_cycle;
-  logic [7:0]  scrub_addr;
+  logic [3:0]  scrub_left;
   logic [3:0]  place_credit;
 
+  // the scrub visits in frames 0 to 507 of every 512, so that its last write lands before the next period's reads
+  localparam logic [8:0] SCRUB_LAST_FRAME = 9'd507;
+
   logic        frame_start;
+  logic [3:0]  scrub_due;
   logic        issue_scrub;
   logic        issue_rate;
   logic        issue_desc;
   logic [63:0] desc_head;
+  logic [1:0]  op_bank;
+  logic [3:0]  op_banks;
+  logic [3:0]  scrub_visit;
 
   assign frame_start = init_done && !frame_cycle[0];
-  assign issue_scrub = frame_start && frame_cycle[9:1] == 9'd0;
+  assign scrub_due = frame_cycle[9:1] == 9'd0 ? 4'hf : scrub_left;
+  assign issue_scrub = frame_start && frame_cycle[9:1] == SCRUB_LAST_FRAME && scrub_due != 4'd0;
   assign issue_rate = frame_start && !issue_scrub && cfg_count != 2'd0;
   assign issue_desc = frame_start && !issue_scrub && cfg_count == 2'd0 && desc_count != 4'd0 && place_credit != 4'd0 && !late;
   assign desc_head = desc_entry[desc_read_ptr];
 
+  // the scrub takes every bank left but the operation's
+  assign op_bank = issue_rate ? cfg_entry_flow[cfg_read_ptr][1:0] : desc_head[53:52];
+  assign op_banks = issue_rate || issue_desc ? 4'd1 << op_bank : 4'd0;
+  assign scrub_visit = frame_start && frame_cycle[9:1] <= SCRUB_LAST_FRAME ? scrub_due & ~op_banks : 4'd0;
+
   // descriptor queue
   always_ff @(posedge clk) begin
     if (ins_valid) begin
@@ -120,6 +134,7 @@ module pcr_slice_in (
       walk_active <= 1'b1;
       walk_addr <= 8'd0;
       frame_cycle <= 10'd0;
+      scrub_left <= 4'd0;
       scrub_addr <= 8'd0;
     end else begin
       if (walk_active) begin
@@ -131,7 +146,10 @@ module pcr_slice_in (
       if (init_done) begin
         frame_cycle <= frame_cycle + 10'd1;
       end
-      if (issue_scrub) begin
+      if (frame_start) begin
+        scrub_left <= scrub_due & ~scrub_visit;
+      end
+      if (frame_start && frame_cycle[9:1] == 9'd511) begin
         scrub_addr <= scrub_addr + 8'd1;
       end
     end
@@ -144,12 +162,11 @@ module pcr_slice_in (
       op_kind <= KIND_INIT;
       ins_credit <= 1'b0;
       cfg_credit <= 1'b0;
+      scrub_banks <= 4'd0;
     end else begin
-      op_valid <= walk_active || issue_scrub || issue_rate || issue_desc;
+      op_valid <= walk_active || issue_rate || issue_desc;
       if (walk_active) begin
         op_kind <= KIND_INIT;
-      end else if (issue_scrub) begin
-        op_kind <= KIND_SCRUB;
       end else if (issue_rate) begin
         op_kind <= KIND_RATE;
       end else begin
@@ -157,6 +174,7 @@ module pcr_slice_in (
       end
       ins_credit <= issue_desc;
       cfg_credit <= issue_rate;
+      scrub_banks <= scrub_visit;
     end
   end
 
@@ -164,9 +182,6 @@ module pcr_slice_in (
     if (walk_active) begin
       op_flow <= {walk_addr, 2'b00};
       op_data <= 64'd0;
-    end else if (issue_scrub) begin
-      op_flow <= {scrub_addr, 2'b00};
-      op_data <= 64'd0;
     end else if (issue_rate) begin
       op_flow <= cfg_entry_flow[cfg_read_ptr];
       op_data <= {40'd0, cfg_entry_rate[cfg_read_ptr]};
@@ -200,6 +215,7 @@ module pcr_slice_in (
       assert (!(ins_valid && desc_count == 4'd8 && !issue_desc));
       assert (!(cfg_valid && cfg_count == 2'd2 && !issue_rate));
       assert (!(place_pop && place_credit == 4'd8 && !issue_desc));
+      assert (!(frame_start && frame_cycle[9:1] > SCRUB_LAST_FRAME && scrub_left != 4'd0));
     end
   end
 
