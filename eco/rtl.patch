diff -ru a/rtl/mcl_engine.v b/rtl/mcl_engine.v
--- a/rtl/mcl_engine.v	2026-12-25 08:34:08.264092766 +0000
+++ b/rtl/mcl_engine.v	2026-12-25 08:34:23.353921280 +0000
@@ -178,6 +178,9 @@
   wire         rq_pair_err;
   wire         rq_aligned;
 
+  wire [4:0]   rq_threshold;
+  wire [4:0]   rs_threshold;
+
   mcl_pair u_pair_rq (
     .clk           (core_clk),
     .reset         (core_reset),
@@ -188,6 +191,7 @@
     .next_prbs     (rq_next_prbs),
     .head_overflow (rq_head_overflow),
     .level         (rq_level),
+    .threshold     (rq_threshold),
     .pop           (rq_pop),
     .hold          (rq_desc_hold),
     .bubble        (rq_desc_bubble),
@@ -222,6 +226,7 @@
     .next_prbs     (rs_next_prbs),
     .head_overflow (rs_head_overflow),
     .level         (rs_level),
+    .threshold     (rs_threshold),
     .pop           (rs_pop),
     .hold          (rs_desc_hold),
     .bubble        (rs_desc_bubble),
@@ -543,7 +548,11 @@
     .rs_lane_reset (rs_lane_reset),
     .rq_seeds      (rq_seeds),
     .rs_seeds      (rs_seeds),
+    .rq_threshold  (rq_threshold),
+    .rs_threshold  (rs_threshold),
     .lane_ready    ({rs_ready, rq_ready}),
+    .rq_level      (rq_level),
+    .rs_level      (rs_level),
     .rq_aligned    (rq_aligned),
     .rs_aligned    (rs_aligned),
     .rq_tbl_req    (rq_tbl_req),
diff -ru a/rtl/mcl_pair.v b/rtl/mcl_pair.v
--- a/rtl/mcl_pair.v	2026-12-25 08:34:08.264373132 +0000
+++ b/rtl/mcl_pair.v	2026-12-25 08:34:23.353381698 +0000
@@ -9,6 +9,7 @@
   input      [1:0]   next_prbs,
   input      [1:0]   head_overflow,
   input      [9:0]   level,
+  input      [4:0]   threshold,
   output     [1:0]   pop,
 
   input              hold,
@@ -79,9 +80,7 @@
       assign checking[j] = &taken;
       assign mismatch[j] = span[0] ^ span[6] ^ span[7];
 
-      // level trails the synchronized write pointer by a cycle, in which one more word can arrive, so the
-      // overload discard starts at 10 in that count
-      assign over[j] = level[5*j+4:5*j] > 5'd9;
+      assign over[j] = level[5*j+4:5*j] >= threshold;
     end
   endgenerate
 
diff -ru a/rtl/mcl_regs.v b/rtl/mcl_regs.v
--- a/rtl/mcl_regs.v	2026-12-25 08:34:08.264471797 +0000
+++ b/rtl/mcl_regs.v	2026-12-25 08:34:23.354148245 +0000
@@ -19,8 +19,12 @@
   output             rs_lane_reset,
   output reg [511:0] rq_seeds,
   output reg [511:0] rs_seeds,
+  output reg [4:0]   rq_threshold,
+  output reg [4:0]   rs_threshold,
 
   input      [3:0]   lane_ready,
+  input      [9:0]   rq_level,
+  input      [9:0]   rs_level,
   input              rq_aligned,
   input              rs_aligned,
 
@@ -135,9 +139,13 @@
   wire       hit_ctrl     = page_regs & (word == 6'd1);
   wire       hit_status   = page_regs & (word == 6'd2);
   wire       hit_param    = page_regs & (word == 6'd3);
+  wire       hit_rq_threshold = page_regs & (word == 6'd4);
+  wire       hit_rs_threshold = page_regs & (word == 6'd5);
+  wire       hit_high_water   = page_regs & (word == 6'd6);
   wire       hit_counter  = page_regs & (word >= 6'd16) & (word < 6'd16 + COUNTERS);
 
-  wire mapped = hit_id | hit_ctrl | hit_status | hit_param | hit_counter | page_rq_seed | page_rs_seed | rq_table | rs_table;
+  wire mapped = hit_id | hit_ctrl | hit_status | hit_param | hit_rq_threshold | hit_rs_threshold | hit_high_water |
+                hit_counter | page_rq_seed | page_rs_seed | rq_table | rs_table;
   wire write  = access & write_q & mapped;
 
   // control register
@@ -160,6 +168,19 @@
   assign rq_lane_reset = ctrl[2];
   assign rs_lane_reset = ctrl[3];
 
+  // overload thresholds
+  always @(posedge clk) begin
+    if (reset) begin
+      rq_threshold <= 5'd10;
+      rs_threshold <= 5'd10;
+    end else begin
+      if (write & hit_rq_threshold)
+        rq_threshold <= wdata_q[4:0];
+      if (write & hit_rs_threshold)
+        rs_threshold <= wdata_q[4:0];
+    end
+  end
+
   // seeds
   always @(posedge clk) begin
     if (reset) begin
@@ -214,6 +235,30 @@
     .count     (counts[32*33 +: 32])
   );
 
+  // high-water marks, with the level registered like a counter's event
+  wire [19:0] levels = {rs_level, rq_level};
+  wire [31:0] high_water;
+
+  generate
+    for (n = 0; n < 4; n = n + 1) begin : g_high_water
+      reg [4:0] level_q;
+      reg [4:0] mark;
+
+      always @(posedge clk) begin
+        if (reset | counter_clear) begin
+          level_q <= 5'd0;
+          mark    <= 5'd0;
+        end else begin
+          level_q <= levels[5*n +: 5];
+          if (level_q > mark)
+            mark <= level_q;
+        end
+      end
+
+      assign high_water[8*n +: 8] = {3'd0, mark};
+    end
+  endgenerate
+
   // read select
   reg [31:0] read_word;
 
@@ -227,6 +272,12 @@
       read_word = read_word | {26'd0, rs_aligned, rq_aligned, lane_ready};
     if (hit_param)
       read_word = read_word | PARAM_VALUE;
+    if (hit_rq_threshold)
+      read_word = read_word | {27'd0, rq_threshold};
+    if (hit_rs_threshold)
+      read_word = read_word | {27'd0, rs_threshold};
+    if (hit_high_water)
+      read_word = read_word | high_water;
     for (k = 0; k < COUNTERS; k = k + 1) begin
       if (page_regs & (word == k[5:0] + 6'd16))
         read_word = read_word | counts[32*k +: 32];
