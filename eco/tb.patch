diff -ru a/tb/mcl_engine_tb.sv b/tb/mcl_engine_tb.sv
--- a/tb/mcl_engine_tb.sv	2026-12-25 09:51:56.922264647 +0000
+++ b/tb/mcl_engine_tb.sv	2026-12-25 10:41:21.087469658 +0000
@@ -121,6 +121,9 @@
 
   always @(posedge core_clk) cycle++;
 
+  // lanes of one direction in phase deliver each descriptor's two words in one core cycle
+  bit lanes_in_phase = 0;
+
   task automatic start_lanes(int period_ps);
     int phase_a = $urandom_range(0, period_ps - 1);
     int phase_b = $urandom_range(0, period_ps - 1);
@@ -128,9 +131,9 @@
     // mesochronous pairs: one period, a fixed offset between the two lanes
     fork
       u_fa0.start(period_ps, phase_a);
-      u_fa1.start(period_ps, phase_a + $urandom_range(100, period_ps - 100));
+      u_fa1.start(period_ps, phase_a + (lanes_in_phase ? 0 : $urandom_range(100, period_ps - 100)));
       u_fb0.start(period_ps, phase_b);
-      u_fb1.start(period_ps, phase_b + $urandom_range(100, period_ps - 100));
+      u_fb1.start(period_ps, phase_b + (lanes_in_phase ? 0 : $urandom_range(100, period_ps - 100)));
     join_none
   endtask
 
@@ -307,6 +310,7 @@
         if (exact[d] && !item.unmodeled) u_model.lane_word(2 * d + l, half, lane_bit, item.tag, item.droppable);
       end
     end
+    if (exact[d] && !item.unmodeled) u_model.overload(d);
     if (item.extra_cycles >= 0) extra_of[item.tag] = item.extra_cycles;
     launched[d]++;
   endfunction
@@ -316,8 +320,13 @@
     if (item != null) launch(d, item);
   endfunction
 
-  always @(posedge fa0_clk) tick(0);
-  always @(posedge fb0_clk) tick(1);
+  // each direction's sender hands its words over at the rising edges of one of its lanes
+  int pacing_lane [2] = '{default: 0};
+
+  always @(posedge fa0_clk) if (pacing_lane[0] == 0) tick(0);
+  always @(posedge fa1_clk) if (pacing_lane[0] == 1) tick(0);
+  always @(posedge fb0_clk) if (pacing_lane[1] == 0) tick(1);
+  always @(posedge fb1_clk) if (pacing_lane[1] == 1) tick(1);
 
   task automatic drain(int d);
     while (traffic.script[d].size() > 0) #1;
@@ -1568,7 +1577,7 @@
     end
     sent[0] = lane_words(2) - sent[0];
     sent[1] = lane_words(3) - sent[1];
-    joined = seen[10] - (u_model.count_low[ACKS] - acks_model);
+    joined = closing[10] - u_model.count_low[ACKS];
     discarded = seen[0] + seen[1] - 2 * (17 + joined) - seen[4] - seen[5];
     $display("overload with a slip: %0d and %0d words, %0d and %0d dropped, %0d pairing errors, %0d pairs joined of 60",
              seen[0], seen[1], seen[4], seen[5], seen[8], joined);
@@ -2600,7 +2609,7 @@
     for (int d = 0; d < 2; d++) write_register((d ? 12'h800 : 12'h400) + 12'(4 * address[d]), {1'b0, 7'(flow), qp[d]});
   endtask
 
-  bit [11:0] unmapped [8] = '{12'h010, 12'h03C, 12'h0C8, 12'h0FC, 12'h300, 12'h3FC, 12'hC00, 12'hFFC};
+  bit [11:0] unmapped [8] = '{12'h01C, 12'h03C, 12'h0C8, 12'h0FC, 12'h300, 12'h3FC, 12'hC00, 12'hFFC};
 
   // -- races
 
@@ -2862,6 +2871,783 @@
     check_counters("request lane FIFOs filled with core_clk stopped");
   endtask
 
+  // -- overload thresholds and high-water marks
+
+  function automatic bit [11:0] threshold_address(int d);
+    return d ? 12'h014 : 12'h010;
+  endfunction
+
+  function automatic string marks_text(bit [31:0] value);
+    return $sformatf("%0d %0d %0d %0d", value[4:0], value[12:8], value[20:16], value[28:24]);
+  endfunction
+
+  function automatic void compare_marks(bit [31:0] value, string where);
+    if ((value & 32'hE0E0_E0E0) != 0) fail($sformatf("%s: HIGH_WATER 0x%08x has bits set outside its fields", where, value));
+    for (int l = 0; l < 4; l++) begin
+      int mark = int'(value[8 * l +: 5]);
+      if (mark < u_model.mark_low[l] || mark > u_model.mark_high[l]) begin
+        if (u_model.mark_low[l] == u_model.mark_high[l])
+          fail($sformatf("%s: high-water mark of lane %0d is %0d, model %0d", where, l, mark, u_model.mark_low[l]));
+        else
+          fail($sformatf("%s: high-water mark of lane %0d is %0d, model %0d to %0d", where, l, mark, u_model.mark_low[l],
+                         u_model.mark_high[l]));
+      end
+    end
+  endfunction
+
+  task automatic check_high_water(string where);
+    bit [31:0] value;
+    read_register(12'h018, value);
+    compare_marks(value, where);
+  endtask
+
+  task automatic check_new_registers(string where);
+    check_register(12'h010);
+    check_register(12'h014);
+    check_high_water(where);
+  endtask
+
+  // a few counters against the model between full checks
+  task automatic check_some(int numbers [$], string where);
+    apb_request r [$];
+    foreach (numbers[i]) r.push_back(post(0, 12'h040 + 12'(4 * numbers[i]), 0, 0));
+    apb_wait(r[r.size() - 1]);
+    foreach (numbers[i])
+      if (!u_model.counter_matches(numbers[i], r[i].rdata))
+        fail($sformatf("%s: %s = %0d, model %0d", where, counter_name(numbers[i]), r[i].rdata,
+                       u_model.count_low[numbers[i]]));
+  endtask
+
+  // Eighteen acknowledgements of sixteen messages make 72 transfers, more than the record FIFO and
+  // the registers around it take behind rec_ready, so retirement holds on the last one. Nothing
+  // follows it, so the response lane FIFOs are empty when the hold sets in and every later pair
+  // waits in them.
+  task automatic hold_responses();
+    write_register(12'h014, 32'd10);
+    for (int f = 0; f < 18; f++)
+      for (int i = 0; i < 16; i++) traffic.rq(f, ONLY, traffic.agent[f].next_psn + 24'(i));
+    settle();
+    ready_hold_low = 1;
+    #10;
+    for (int f = 0; f < 18; f++) begin
+      traffic.rs(f, ACK, traffic.agent[f].next_psn + 15, traffic.agent[f].msn + 16);
+      traffic.pause(1, 4);
+      traffic.agent[f].next_psn += 16;
+      traffic.agent[f].msn += 16;
+    end
+    settle();
+    #100;
+    u_model.held[1] = 1;
+  endtask
+
+  // The records still in the record FIFO are counted when they are sent, and the held
+  // acknowledgement when it completes, both after this clear.
+  task automatic clear_in_hold();
+    int waiting = 0;
+    clear_counters();
+    foreach (u_model.expected[i]) waiting += u_model.expected[i].records;
+    u_model.count(RECORDS, waiting);
+    u_model.allow(ACKS);
+  endtask
+
+  // one acknowledgement per flow from flow 20 on, each of one message queued earlier, nine idle
+  // lane periods apart so that every level settles before the next word
+  function automatic void slow_acks(int first, int count);
+    for (int i = 0; i < count; i++) begin
+      int f = 20 + (first + i) % 24;
+      traffic.rs(f, ACK, traffic.agent[f].next_psn, traffic.agent[f].msn + 1);
+      traffic.agent[f].next_psn++;
+      traffic.agent[f].msn++;
+      traffic.pause(1, 9);
+    end
+  endfunction
+
+  function automatic void queue_messages(int first, int count);
+    for (int i = 0; i < count; i++) begin
+      int f = 20 + (first + i) % 24;
+      traffic.rq(f, ONLY, traffic.agent[f].next_psn);
+    end
+  endfunction
+
+  // the held pairs go on, and one more pair delivers an overflow event that waits in the lanes
+  task automatic release_responses(string where);
+    int f = 20;
+    ready_hold_low = 0;
+    u_model.take_held(1);
+    settle();
+    wait_records();
+    traffic.rs(f, ACK, traffic.agent[f].next_psn - 1, traffic.agent[f].msn);
+    settle();
+    counter_skip[STALL] = 1;
+    check_counters(where);
+  endtask
+
+  // Twenty acknowledgements reach a held response direction. Below 17 the lanes keep the newest
+  // threshold - 1 pairs and drop the others. From 17 on the FIFOs keep the first 16 and lose the rest.
+  task automatic held_pass(int value);
+    string where = value < 0 ? "response threshold after reset" : $sformatf("response threshold %0d", value);
+    int drops;
+    queue_messages(0, 20);
+    hold_responses();
+    clear_in_hold();
+    if (value >= 0) write_register(12'h014, 32'(value));
+    slow_acks(0, 20);
+    drain(1);
+    #50;
+    check_some('{DROPS + 2, DROPS + 3, OVERFLOW + 2, OVERFLOW + 3}, where);
+    check_high_water(where);
+    drops = int'(u_model.count_low[DROPS + 2]);
+    release_responses(where);
+    $display("thresholds: %s, %0d of 20 pairs dropped, high-water marks %0d and %0d", where, drops,
+             u_model.mark_low[2], u_model.mark_low[3]);
+  endtask
+
+  // Words on fa0 alone. Its partner never has a word to pair, so fa0 sheds its head from the
+  // threshold on and keeps threshold - 1 words, or 16 from 17 on. The lane reset bit then
+  // realigns the direction.
+  task automatic lone_words(int value, int count, int lower = -1);
+    string where = value < 0 ? "request threshold after reset" : $sformatf("fa0 alone, request threshold %0d", value);
+    clear_counters();
+    if (value >= 0) write_register(12'h010, 32'(value));
+    for (int i = 0; i < count; i++) begin
+      traffic.fault_item(0, 1, 0);
+      traffic.pause(0, 9);
+    end
+    drain(0);
+    #30;
+    check_some('{DROPS, DROPS + 1, OVERFLOW, OVERFLOW + 1}, where);
+    check_high_water(where);
+
+    // a lower threshold sheds the backlog at once
+    if (lower >= 0) begin
+      where = $sformatf("fa0 backlog, request threshold lowered to %0d", lower);
+      write_register(12'h010, 32'(lower));
+      #30;
+      check_some('{DROPS, DROPS + 1}, where);
+      check_high_water(where);
+    end
+    $display("thresholds: %s, %0d of %0d words dropped, %0d kept, high-water mark %0d", where, u_model.count_low[DROPS],
+             count, u_model.lane[0].half.size(), u_model.mark_low[0]);
+
+    exact[0] = 0;
+    write_register(12'h004, {28'd0, u_model.control | 4'h4});
+    #40;
+    write_register(12'h004, {28'd0, u_model.control & ~4'h4});
+    traffic.fillers_then(0, 20);
+    settle();
+    resume_exact(0);
+    clear_counters();
+  endtask
+
+  // Both directions at thresholds 0 and 1 with nothing held: each pair arrives whole in one cycle
+  // and is taken, so nothing is dropped. Acknowledgements retire at most four messages, which
+  // holds no cycle.
+  task automatic free_flow(int value);
+    string where = $sformatf("thresholds %0d with nothing held", value);
+    clear_counters();
+    write_register(12'h010, 32'(value));
+    write_register(12'h014, 32'(value));
+    for (int f = 0; f < 8; f++) begin
+      traffic.rq(f, ONLY, traffic.agent[f].next_psn);
+      traffic.rq(f, FIRST, traffic.agent[f].next_psn + 1);
+      traffic.rq(f, MIDDLE, traffic.agent[f].next_psn + 2);
+      traffic.rq(f, LAST, traffic.agent[f].next_psn + 3);
+    end
+    traffic.fillers_then(0, 20);
+    settle();
+    for (int f = 0; f < 8; f++) begin
+      traffic.rs(f, ACK, traffic.agent[f].next_psn + 3, traffic.agent[f].msn + 2);
+      traffic.agent[f].next_psn += 4;
+      traffic.agent[f].msn += 2;
+    end
+    traffic.fillers_then(1, 20);
+    settle();
+    wait_records();
+    check_counters(where);
+    check_high_water(where);
+    if (u_model.count_low[RECORDS] != 16) fail($sformatf("bench: %s gave %0d records", where, u_model.count_low[RECORDS]));
+  endtask
+
+  // The response threshold moves while words arrive at the held direction and the request lanes
+  // carry a stream of misses. Each write falls in a pause of the response words, so the model
+  // can place it between them.
+  task automatic threshold_changes();
+    int steps [6][2] = '{'{6, 8}, '{3, 0}, '{14, 4}, '{20, 12}, '{16, 0}, '{5, 0}};
+    int request_steps [6] = '{0, 1, 31, 16, 17, 10};
+    int sent = 0;
+    queue_messages(0, 24);
+    hold_responses();
+    clear_in_hold();
+    traffic.fillers[0] = 1;
+    foreach (steps[i]) begin
+      write_register(12'h014, 32'(steps[i][0]));
+      write_register(12'h010, 32'(request_steps[i]));
+      slow_acks(sent, steps[i][1]);
+      sent += steps[i][1];
+      drain(1);
+      #50;
+      check_some('{DROPS + 2, DROPS + 3, OVERFLOW + 2, OVERFLOW + 3}, $sformatf("response threshold changed to %0d", steps[i][0]));
+      $display("thresholds: response threshold changed to %0d, %0d pairs held, %0d dropped so far", steps[i][0],
+               u_model.lane[2].half.size(), u_model.count_low[DROPS + 2]);
+    end
+    check_high_water("threshold changes in traffic");
+    traffic.fillers[0] = 0;
+    release_responses("threshold changes in traffic");
+    write_register(12'h010, 32'd10);
+    write_register(12'h014, 32'd10);
+  endtask
+
+  // A counter clear races a new maximum. The held FIFOs stand one below the threshold, and each
+  // trial sends one more pair, which reaches the threshold for one cycle and drops the oldest pair
+  // in that cycle. The level and the drops are events of one cycle, so the clear keeps both or
+  // loses both: the mark is the threshold exactly when DROPS counted the pair. The trials move
+  // the pair across the clear in steps of one lane period and must land on both sides of it.
+  task automatic clear_races(int value);
+    int taken_out = 0;
+    int kept = 0;
+    int f = 19;
+    queue_messages(0, 8);
+    hold_responses();
+    write_register(12'h014, 32'(value));
+    slow_acks(0, 8);
+    drain(1);
+    #50;
+
+    // a level that stays is taken again after a clear
+    clear_in_hold();
+    #30;
+    check_high_water("a clear with the held level standing");
+
+    for (int trial = 0; trial < 48; trial++) begin
+      apb_request r [4];
+      bit [31:0] marks;
+      @(posedge apb_clk);
+      r[0] = post(1, 12'h004, {23'd0, 1'b1, 4'd0, u_model.control}, 0);
+      traffic.pause(1, trial);
+      traffic.rs(f, ACK, traffic.agent[f].next_psn - 1, traffic.agent[f].msn);
+      apb_wait(r[0]);
+      drain(1);
+      #40;
+      r[1] = post(0, 12'h040 + 12'(4 * (DROPS + 2)), 0, 0);
+      r[2] = post(0, 12'h040 + 12'(4 * (DROPS + 3)), 0, 0);
+      r[3] = post(0, 12'h018, 0, 0);
+      apb_wait(r[3]);
+      marks = r[3].rdata;
+      if (r[1].rdata > 1 || r[2].rdata != r[1].rdata || marks[20:16] != marks[28:24] ||
+          marks[20:16] != 5'(value - 1 + r[1].rdata) || marks[12:0] != 0)
+        fail($sformatf("clear race %0d: DROPS %0d and %0d with high-water marks %s, threshold %0d", trial, r[1].rdata,
+                       r[2].rdata, marks_text(marks), value));
+      if (r[1].rdata == 0) taken_out++;
+      else kept++;
+    end
+    $display("thresholds: %0d clears took the new maximum out, %0d kept it", taken_out, kept);
+    if (taken_out == 0 || kept == 0) fail("bench: the clear races did not fall on both sides of the clear");
+
+    // the races left the counters apart from the model
+    clear_in_hold();
+    #30;
+    check_high_water("after the clear races");
+  endtask
+
+  // -- resets and the new registers
+
+  // A lane reset bit flushes the FIFOs and leaves the marks, and its lanes read level 0 while it
+  // is set. The first access after the bit clears goes to one of the new registers.
+  task automatic lane_reset_marks(int d, int access, bit traffic_on);
+    string where = $sformatf("lane reset %0d", d);
+    bit [31:0] value = 32'($urandom_range(0, 31));
+    if (traffic_on) traffic.fillers[d] = 1;
+    #(10 * lane_ns());
+    exact[d] = 0;
+    write_register(12'h004, {28'd0, u_model.control | 4'(4 << d)});
+    traffic.fillers[d] = 0;
+    u_model.lane_restart(2 * d);
+    u_model.lane_restart(2 * d + 1);
+    if (traffic_on) u_model.marks_unknown(2 * d);
+    if (traffic_on) u_model.marks_unknown(2 * d + 1);
+    #40;
+    if (!traffic_on) check_high_water({where, " held"});
+    if (ready_hold_low) clear_in_hold();
+    else clear_counters();
+    check_high_water({where, " held, after a clear"});
+    check_register(threshold_address(1 - d));
+    write_register(12'h004, {28'd0, u_model.control & ~4'(4 << d)});
+    case (access)
+      0: post_write(12'h010, value);
+      1: post_write(12'h014, value);
+      default: check_high_water({where, ", first access"});
+    endcase
+    check_new_registers({where, " ended"});
+    if (d == 1 && ready_hold_low) begin
+      ready_hold_low = 0;
+      u_model.held[1] = 0;
+      settle();
+      wait_records();
+    end
+    traffic.fillers_then(d, 20);
+    settle();
+    resume_exact(d);
+    u_model.marks_unknown(2 * d);
+    u_model.marks_unknown(2 * d + 1);
+  endtask
+
+  // An apb_rst_n pulse in traffic abandons a threshold write, which may or may not have been
+  // performed. The core keeps both thresholds and the marks, and the access in the first apb_clk
+  // cycle after the pulse completes normally.
+  task automatic apb_reset_registers(int access);
+    bit [31:0] rdata;
+    bit error;
+    bit abandoned;
+    real duration;
+    int d = access % 2;
+    bit [31:0] old_value = {27'd0, u_model.threshold[d]};
+    bit [31:0] value = {27'd0, 5'(u_model.threshold[d] + $urandom_range(1, 31))};
+    traffic.fillers[0] = 1;
+    traffic.fillers[1] = 1;
+    #(20 * lane_ns());
+    fork
+      apb_transfer(1, threshold_address(d), value, rdata, error, abandoned, duration);
+      begin
+        wait (apb_psel);
+        #($urandom_range(500, 30000) / 1000.0);
+        apb_rst_n = 0;
+      end
+    join
+    #($urandom_range(1000, 9000) / 1000.0);
+    @(posedge apb_clk);
+    #($urandom_range(1000, 9000) / 1000.0);
+    apb_rst_n = 1;
+    case (access)
+      0, 1: begin
+        apb_transfer(0, threshold_address(d), 0, rdata, error, abandoned, duration);
+        if (error || (rdata != old_value && rdata != value))
+          fail($sformatf("first access after apb_rst_n: threshold %0d reads 0x%08x (apb_pslverr %0d), written 0x%08x over 0x%08x",
+                         d, rdata, error, value, old_value));
+        else if (rdata == value) $display("thresholds: the threshold write abandoned by apb_rst_n took effect");
+        else $display("thresholds: the threshold write abandoned by apb_rst_n had no effect");
+        u_model.set_threshold(d, rdata[4:0]);
+      end
+      default: begin
+        apb_transfer(0, 12'h018, 0, rdata, error, abandoned, duration);
+        if (error) fail("first access after apb_rst_n: HIGH_WATER read ended with apb_pslverr");
+        else compare_marks(rdata, "first access after apb_rst_n");
+        apb_transfer(0, threshold_address(d), 0, rdata, error, abandoned, duration);
+        if (error || (rdata != old_value && rdata != value))
+          fail($sformatf("threshold %0d reads 0x%08x (apb_pslverr %0d) after an abandoned write of 0x%08x over 0x%08x", d,
+                         rdata, error, value, old_value));
+        u_model.set_threshold(d, rdata[4:0]);
+      end
+    endcase
+    traffic.fillers[0] = 0;
+    traffic.fillers[1] = 0;
+    settle();
+    check_new_registers("after apb_rst_n");
+  endtask
+
+  // rst_n in traffic, with a held response backlog and thresholds away from 10. The lanes stay
+  // idle after the fall, so the marks read 0 until new words arrive. The first access after the
+  // rise may end with apb_pslverr and then has no effect.
+  task automatic core_reset_registers(int access);
+    bit [31:0] rdata;
+    bit error;
+    bit abandoned;
+    real duration;
+    bit [31:0] value = 32'($urandom_range(0, 31));
+    if (access == 0) begin
+      queue_messages(0, 8);
+      hold_responses();
+    end
+    write_register(12'h010, 32'd3);
+    write_register(12'h014, 32'd23);
+    if (access == 0) slow_acks(0, 8);
+    traffic.fillers[0] = 1;
+    #(30 * lane_ns());
+    exact[0] = 0;
+    exact[1] = 0;
+    lose_records();
+    fork
+      apb_transfer(1, 12'h010, 32'd7, rdata, error, abandoned, duration);
+      begin
+        wait (apb_psel);
+        #($urandom_range(500, 40000) / 1000.0);
+        rst_n = 0;
+      end
+    join
+    traffic.fillers[0] = 0;
+    traffic.script[1].delete();
+    ready_hold_low = 0;
+    u_model.reset();
+    #($urandom_range(5, 15));
+    @(posedge apb_clk);
+    #($urandom_range(100, 9000) / 1000.0);
+    rst_n = 1;
+    case (access)
+      0, 1: begin
+        apb_transfer(1, threshold_address(access), value, rdata, error, abandoned, duration);
+        if (!error) u_model.set_threshold(access, value[4:0]);
+      end
+      default: begin
+        apb_transfer(0, 12'h018, 0, rdata, error, abandoned, duration);
+        if (!error && rdata != 0) fail($sformatf("first access after rst_n: HIGH_WATER reads 0x%08x", rdata));
+      end
+    endcase
+    $display("thresholds: the first access after rst_n ended %s", error ? "with apb_pslverr" : "normally");
+    u_model.expected.delete();
+    #50;
+    check_new_registers("after rst_n");
+
+    // software sets the core up again, and the lanes realign
+    for (int d = 0; d < 2; d++)
+      for (int b = 0; b < 64; b++)
+        if (seeds[d][b] != 0) write_register((d ? 12'h200 : 12'h100) + 12'(4 * b), {24'd0, seeds[d][b]});
+    write_register(12'h004, 32'h3);
+    traffic.fillers[0] = 1;
+    traffic.fillers[1] = 1;
+    #(30 * lane_ns());
+    traffic.fillers[0] = 0;
+    traffic.fillers[1] = 0;
+    settle();
+    resume_exact(0);
+    resume_exact(1);
+    traffic.renew_agents();
+    clear_counters();
+    check_status(6'h3F, 6'h3F, "after rst_n");
+  endtask
+
+  // -- the ends of the working range
+
+  task automatic restart_lane(int l, int phase_ps);
+    case (l)
+      0: u_fa0.start(lane_period_ps, phase_ps);
+      1: u_fa1.start(lane_period_ps, phase_ps);
+      2: u_fb0.start(lane_period_ps, phase_ps);
+      default: u_fb1.start(lane_period_ps, phase_ps);
+    endcase
+  endtask
+
+  // The clocks of direction d stop between words and start again with lane 1 late by skew_ps, or
+  // lane 0 late for a negative skew. Idle periods first carry the last words into the FIFOs, and
+  // the sender then follows the early lane.
+  task automatic lanes_apart(int d, int skew_ps);
+    int early = skew_ps < 0 ? 1 : 0;
+    int phase = $urandom_range(0, lane_period_ps - 1);
+    drain(d);
+    #(4 * lane_ns());
+    if (d) begin
+      u_fb0.stop();
+      u_fb1.stop();
+    end else begin
+      u_fa0.stop();
+      u_fa1.stop();
+    end
+    #(2 * lane_ns());
+    pacing_lane[d] = early;
+    u_fa0.next_edge = 1;
+    u_fa1.next_edge = 1;
+    u_fb0.next_edge = 1;
+    u_fb1.next_edge = 1;
+    fork
+      restart_lane(2 * d + early, phase);
+      restart_lane(2 * d + 1 - early, phase + (skew_ps < 0 ? -skew_ps : skew_ps));
+    join_none
+    #(3 * lane_ns());
+  endtask
+
+  // Threshold 3 with the request lanes apart: descriptors at the lane rate, each compared with
+  // the model, which drops nothing on a direction that is not held. The counters also hold the
+  // Onlys sent one at a time just before, and the run checks all of them after the last skew.
+  task automatic apart_stream(int skew_ps);
+    string where = $sformatf("request lanes %0d ps apart, thresholds 1 and 3", skew_ps);
+    longint records = u_model.count_low[RECORDS];
+    write_register(12'h010, 32'd3);
+    for (int round = 0; round < 2; round++)
+      for (int f = 44; f < 48; f++) begin
+        traffic.rq(f, ONLY, traffic.agent[f].next_psn);
+        traffic.rq(f, FIRST, traffic.agent[f].next_psn + 1);
+        traffic.rq(f, MIDDLE, traffic.agent[f].next_psn + 2);
+        traffic.rq(f, LAST, traffic.agent[f].next_psn + 3);
+        traffic.agent[f].next_psn += 4;
+      end
+    traffic.fillers_then(0, 24);
+    settle();
+    for (int f = 44; f < 48; f++) begin
+      traffic.rs(f, ACK, traffic.agent[f].next_psn - 1, traffic.agent[f].msn + 4);
+      traffic.agent[f].msn += 4;
+    end
+    settle();
+    wait_records();
+    check_some('{WORDS, WORDS + 1, SEQ_ERR, SEQ_ERR + 1, DROPS, DROPS + 1, RQ_PAIR_ERR, RQ_MISS, MESSAGES, RECORDS}, where);
+    if (u_model.count_low[RECORDS] != records + 16)
+      fail($sformatf("bench: %s gave %0d records after %0d", where, u_model.count_low[RECORDS] - records, records));
+
+    // a lane ahead of its partner may stand at two words
+    u_model.marks_unknown(0);
+    u_model.marks_unknown(1);
+  endtask
+
+  int apart_lost = 0;
+
+  // Threshold 1 with the request lanes apart. Each Only goes out alone and MESSAGES tells whether
+  // it was joined. Otherwise the word seen first was dropped as a lone word above the threshold and
+  // its partner after it, and the model is given the same outcome.
+  task automatic apart_singles(int skew_ps, int count);
+    string where = $sformatf("request lanes %0d ps apart, threshold 1", skew_ps);
+    int f = skew_ps < 0 ? 46 : 44;
+    int joined = 0;
+    int records_before;
+    int numbers [6] = '{WORDS, WORDS + 1, DROPS, DROPS + 1, MESSAGES, RECORDS};
+    apb_request r [6];
+    longint value [6];
+    longint words_lost;
+    clear_counters();
+    write_register(12'h010, 32'd1);
+    records_before = taken_records;
+    exact[0] = 0;
+    for (int i = 0; i < count; i++) begin
+      send_item item = traffic.request_item(traffic.agent[f], request_opcode(ONLY, 1'($urandom), 1'($urandom)),
+                                            traffic.agent[f].next_psn);
+      bit [31:0] messages;
+      bit lane_bit;
+      traffic.script[0].push_back(item);
+      drain(0);
+      #15;
+      read_register(12'h040 + 12'(4 * MESSAGES), messages);
+      lane_bit = prbs[0][0];
+      u_model.lane_word(0, item.descriptor[63:0], lane_bit, item.tag, 0);
+      if (messages == u_model.count_low[MESSAGES] + 1) begin
+        u_model.lane_word(1, item.descriptor[127:64], lane_bit, item.tag, 0);
+        traffic.agent[f].next_psn++;
+        joined++;
+      end else begin
+        if (messages != u_model.count_low[MESSAGES])
+          fail($sformatf("%s: MESSAGES went from %0d to %0d on one Only", where, u_model.count_low[MESSAGES], messages));
+        u_model.lone_lane_drops(0);
+        u_model.lane_word(1, item.descriptor[127:64], lane_bit, item.tag, 0);
+        u_model.lone_lane_drops(1);
+        apart_lost++;
+      end
+    end
+    exact[0] = 1;
+    if (joined > 0) begin
+      traffic.rs(f, ACK, traffic.agent[f].next_psn - 1, traffic.agent[f].msn + 24'(joined));
+      traffic.agent[f].msn += 24'(joined);
+    end
+    settle();
+    wait_records();
+    check_high_water(where);
+
+    // the counts among themselves, and against the model with the stream that follows
+    foreach (numbers[i]) r[i] = post(0, 12'h040 + 12'(4 * numbers[i]), 0, 0);
+    apb_wait(r[5]);
+    foreach (numbers[i]) value[i] = r[i].rdata;
+    words_lost = value[0] + value[1] - 2 * value[4];
+    if (value[2] + value[3] != words_lost)
+      fail($sformatf("%s: DROPS %0d and %0d, but %0d words delivered and %0d joined", where, value[2], value[3],
+                     value[0] + value[1], 2 * value[4]));
+    if (taken_records - records_before != joined || value[5] != joined)
+      fail($sformatf("%s: %0d records taken and RECORDS %0d for %0d Onlys joined", where, taken_records - records_before,
+                     value[5], joined));
+    $display("thresholds: %s, %0d of %0d descriptors lost, DROPS %0d and %0d", where, count - joined, count, value[2],
+             value[3]);
+  endtask
+
+  real core_edge_ns = 0;
+  always @(posedge core_clk) core_edge_ns = $realtime;
+
+  // Returns just after a rising edge of the lane that paces direction d, when the next edge of that
+  // lane falls phase_ps to phase_ps + 40 ps after a rising edge of core_clk. The lane edges walk
+  // through the core_clk period in steps of 309 ps, so every window comes up within a few dozen.
+  task automatic wait_lane_phase(int d, int phase_ps);
+    forever begin
+      longint gap;
+      case (2 * d + pacing_lane[d])
+        0: @(posedge fa0_clk);
+        1: @(posedge fa1_clk);
+        2: @(posedge fb0_clk);
+        default: @(posedge fb1_clk);
+      endcase
+      #0.1;
+      gap = longint'(($realtime - 0.1 + lane_ns() - core_edge_ns) * 1000.0 + 0.5);
+      if (gap % core_period_ps >= phase_ps && gap % core_period_ps < phase_ps + 40) break;
+    end
+  endtask
+
+  int overflowing_fills = 0;
+
+  // A held direction fed a word every lane period with acknowledgements that retire nothing. The
+  // core sees each level about five words late, so up to 11 the FIFOs find room and the discard
+  // takes whole pairs, and from 12 on they can fill and lose words on each lane on its own. Whether
+  // they fill depends on where the words fall in the core_clk period, so the first word leaves at
+  // a chosen phase. All words are alike, so a pair joined across a slip is one more acknowledgement.
+  task automatic full_rate_hold(int value, int skew_ps, int phase_ps);
+    string where = $sformatf("held at the lane rate, response lanes %0d ps apart, first word %0d ps into the core_clk period, threshold %0d",
+                             skew_ps, phase_ps, value);
+    int f = 20;
+    int count = 48;
+    int tail = 40;
+    int lane_numbers [10];
+    int numbers [11];
+    apb_request r [11];
+    longint opening [11];
+    longint closing [11];
+    longint seen [11];
+    longint lost [2];
+    longint joined;
+    longint discarded;
+    bit [31:0] marks;
+    int highest;
+    int sent [2];
+    fault_counters(1, lane_numbers);
+    foreach (lane_numbers[i]) numbers[i] = lane_numbers[i];
+    numbers[10] = ACKS;
+    if (!u_model.flow[f].context_valid || u_model.flow[f].entries.size() != 0)
+      fail($sformatf("bench: flow %0d has no ACK context or a queued entry", f));
+
+    hold_responses();
+    write_register(12'h014, 32'(value));
+    foreach (numbers[i]) opening[i] = u_model.count_low[numbers[i]];
+    sent[0] = lane_words(2);
+    sent[1] = lane_words(3);
+    wait_lane_phase(1, phase_ps);
+    for (int i = 0; i < count; i++) begin
+      send_item item = traffic.ack_item(traffic.agent[f], ACK, traffic.agent[f].next_psn - 1, traffic.agent[f].msn);
+      item.unmodeled = 1;
+      traffic.script[1].push_back(item);
+    end
+    drain(1);
+    #50;
+    read_register(12'h018, marks);
+    highest = marks[20:16] > marks[28:24] ? int'(marks[20:16]) : int'(marks[28:24]);
+
+    // the held pairs go on, and the tail realigns the lanes and brings a waiting overflow event
+    ready_hold_low = 0;
+    u_model.take_held(1);
+    settle();
+    wait_records();
+    for (int i = 0; i < tail; i++) begin
+      send_item item = traffic.ack_item(traffic.agent[f], ACK, traffic.agent[f].next_psn - 1, traffic.agent[f].msn);
+      item.unmodeled = 1;
+      traffic.script[1].push_back(item);
+    end
+    settle();
+    foreach (numbers[i]) r[i] = post(0, 12'h040 + 12'(4 * numbers[i]), 0, 0);
+    apb_wait(r[10]);
+    foreach (numbers[i]) begin
+      closing[i] = r[i].rdata;
+      seen[i] = closing[i] - opening[i];
+    end
+    sent[0] = lane_words(2) - sent[0];
+    sent[1] = lane_words(3) - sent[1];
+    lost[0] = sent[0] - seen[0];
+    lost[1] = sent[1] - seen[1];
+    joined = closing[10] - u_model.count_low[ACKS];
+    discarded = seen[0] + seen[1] - 2 * joined - seen[4] - seen[5];
+    $display("thresholds: %s, %0d and %0d words lost, OVERFLOW %0d and %0d, DROPS %0d and %0d, %0d pairing errors, %0d of %0d pairs joined, high-water marks %0d and %0d",
+             where, lost[0], lost[1], seen[6], seen[7], seen[4], seen[5], seen[8], joined, count + tail, marks[20:16],
+             marks[28:24]);
+
+    // every word is joined, dropped or discarded to realign
+    if (seen[9] != 0 || discarded < seen[8] || discarded > 2 * seen[8])
+      fail($sformatf("%s: %0d words neither joined nor dropped, %0d pairing errors, RS_MISS %0d", where, discarded,
+                     seen[8], seen[9]));
+    if (seen[4] + seen[5] == 0 || highest < value || marks[20:16] > 16 || marks[28:24] > 16)
+      fail($sformatf("%s: DROPS %0d and %0d with high-water marks %s", where, seen[4], seen[5], marks_text(marks)));
+    if (value <= 11) begin
+      if (lost[0] != 0 || lost[1] != 0 || seen[6] != 0 || seen[7] != 0 || seen[2] != 0 || seen[3] != 0)
+        fail($sformatf("%s: %0d and %0d words lost, OVERFLOW %0d and %0d, SEQ_ERR %0d and %0d", where, lost[0], lost[1],
+                       seen[6], seen[7], seen[2], seen[3]));
+      if (seen[4] != seen[5] || seen[8] != 0 || joined != count + tail - seen[4])
+        fail($sformatf("%s: DROPS %0d and %0d, %0d pairing errors and %0d pairs joined of %0d", where, seen[4], seen[5],
+                       seen[8], joined, count + tail));
+    end else begin
+      if (seen[6] + seen[7] > 0) overflowing_fills++;
+      for (int l = 0; l < 2; l++)
+        if (seen[6 + l] > lost[l] || (lost[l] > 0 && seen[6 + l] == 0) || (lost[l] == 0 && seen[2 + l] != 0))
+          fail($sformatf("%s: lane %0d lost %0d words, OVERFLOW %0d, SEQ_ERR %0d", where, 2 + l, lost[l], seen[6 + l],
+                         seen[2 + l]));
+      if (lost[0] != lost[1] && seen[8] == 0)
+        fail($sformatf("%s: the lanes lost %0d and %0d words without a pairing error", where, lost[0], lost[1]));
+    end
+
+    // the model takes the counts, and exact checking resumes on realigned lanes
+    check_status(6'h3F, 6'h3F, where);
+    u_model.lanes_aligned(1, prbs[1]);
+    foreach (numbers[i]) begin
+      u_model.count_low[numbers[i]] = closing[i];
+      u_model.count_high[numbers[i]] = closing[i];
+    end
+    u_model.marks_unknown(2);
+    u_model.marks_unknown(3);
+  endtask
+
+  task automatic run_thresholds();
+    int values [9] = '{0, 1, 2, 9, 11, 15, 16, 17, 31};
+    int lone_values [6] = '{0, 1, 2, 16, 17, 31};
+    int request_skews [6] = '{150, 500, 850, 1150, -400, -1000};
+    int response_skews [3] = '{0, 700, -1000};
+
+    // reset values, before any word
+    lanes_in_phase = 1;
+    bring_up(1250);
+    check_new_registers("after reset");
+    write_register(12'h018, 32'hFFFF_FFFF);
+    check_high_water("after a write to HIGH_WATER");
+    setup(48);
+    warm_up();
+    clear_counters();
+    check_high_water("after a clear with idle lanes");
+
+    // the reset value in use, then the boundaries
+    lone_words(-1, 20);
+    foreach (lone_values[i]) lone_words(lone_values[i], 20, lone_values[i] == 31 ? 4 : -1);
+    write_register(12'h010, 32'hFFFF_FFEA);
+    check_register(12'h010);
+    held_pass(-1);
+    foreach (values[i]) held_pass(values[i]);
+    free_flow(0);
+    free_flow(1);
+
+    // the ends of the working range with the lanes of a direction apart
+    foreach (request_skews[i]) begin
+      lanes_apart(0, request_skews[i]);
+      apart_singles(request_skews[i], 10);
+      apart_stream(request_skews[i]);
+    end
+    check_counters("request lanes apart");
+    if (apart_lost == 0) fail("threshold 1 with the request lanes apart lost no descriptor");
+    lanes_apart(0, 0);
+    write_register(12'h010, 32'd10);
+    foreach (response_skews[i]) begin
+      lanes_apart(1, response_skews[i]);
+      for (int p = 3 * i; p < 3 * i + 3; p++) begin
+        full_rate_hold(11, response_skews[i], p * core_period_ps / 9);
+        full_rate_hold(12, response_skews[i], p * core_period_ps / 9);
+      end
+    end
+    counter_skip[STALL] = 1;
+    check_counters("held at the lane rate");
+    $display("thresholds: at threshold 12 a FIFO overflowed in %0d of 9 fills", overflowing_fills);
+    if (overflowing_fills == 0) fail("threshold 12 with the response direction held: no FIFO overflowed in 9 fills");
+    lanes_apart(1, 0);
+    write_register(12'h014, 32'd10);
+    threshold_changes();
+
+    // marks across clears and lane resets
+    clear_races(6);
+    lane_reset_marks(1, 2, 0);
+    lane_reset_marks(0, 2, 1);
+    for (int access = 0; access < 2; access++) begin
+      lane_reset_marks(0, access, 0);
+      lane_reset_marks(1, access, 1);
+    end
+
+    // the bridge and core resets
+    for (int access = 0; access < 3; access++) apb_reset_registers(access);
+    for (int access = 0; access < 3; access++) core_reset_registers(access);
+    held_pass(-1);
+    lone_words(-1, 20);
+  endtask
+
   // run control
 
   bit started = 0;
@@ -2912,7 +3698,8 @@
     join_none
 
     case (test)
-      "workload", "rate", "latency", "resets", "lanes", "messages", "acks", "tables", "overflow", "races", "saturated":
+      "workload", "rate", "latency", "resets", "lanes", "messages", "acks", "tables", "overflow", "races", "saturated",
+      "thresholds":
         started = 1;
       default: begin
         fail($sformatf("unknown test '%s'", test));
@@ -3009,6 +3796,14 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (started);
+    if (test == "thresholds") begin
+      run_thresholds();
+      finish_run();
+    end
+  end
 
   task automatic finish_run();
     quiesce();
diff -ru a/tb/mcl_lane_driver.sv b/tb/mcl_lane_driver.sv
--- a/tb/mcl_lane_driver.sv	2026-12-25 09:51:56.922573857 +0000
+++ b/tb/mcl_lane_driver.sv	2026-12-25 09:51:59.997820431 +0000
@@ -14,8 +14,14 @@
   bit queue_prbs [$];
   bit queue_valid [$];
   int queue_tag [$];
+  real queue_ns [$];
   real launch_ns [int];
 
+  // A word handed over after this lane's rising edge waits for the next edge, so a lane
+  // whose clock lags its partner's by less than a period sends every word that much later.
+  // Without it such a word still goes out with the beat A launched after that edge.
+  bit next_edge = 0;
+
   initial begin
     clk = 0;
     data = 0;
@@ -37,6 +43,7 @@
     queue_prbs.push_back(prbs);
     queue_valid.push_back(1);
     queue_tag.push_back(tag);
+    queue_ns.push_back($realtime);
   endfunction
 
   // an idle slot ahead of the queued words puts this lane one word behind its partner
@@ -45,6 +52,7 @@
     queue_prbs.push_back(0);
     queue_valid.push_back(0);
     queue_tag.push_back(-1);
+    queue_ns.push_back($realtime);
   endfunction
 
   function automatic real launch_time(int tag);
@@ -74,7 +82,7 @@
     valid = 0;
     half = 0;
     prbs = 0;
-    if (queue_half.size() > 0) begin
+    if (queue_half.size() > 0 && (!next_edge || queue_ns[0] <= edge_ns)) begin
       half = queue_half.pop_front();
       prbs = queue_prbs.pop_front();
       valid = queue_valid.pop_front();
@@ -83,6 +91,7 @@
         words++;
       end
       void'(queue_tag.pop_front());
+      void'(queue_ns.pop_front());
     end
     if (valid) data = half[31:0];
     frame = valid;
diff -ru a/tb/mcl_model.sv b/tb/mcl_model.sv
--- a/tb/mcl_model.sv	2026-12-25 09:51:56.922628519 +0000
+++ b/tb/mcl_model.sv	2026-12-25 09:51:56.929568893 +0000
@@ -68,6 +68,15 @@
   longint count_high [COUNTERS] = '{default: 0};
   transfer expected [$];
   bit uncertain = 0;
+
+  // overload thresholds, and a direction whose descriptor register can't take a pair
+  bit [4:0] threshold [2] = '{default: 10};
+  bit held [2] = '{default: 0};
+
+  // high-water marks as a range per lane, and a word lost at a full FIFO
+  int mark_low [4] = '{default: 0};
+  int mark_high [4] = '{default: 0};
+  bit overflow_pending [4] = '{default: 0};
   bit trace = 0;
 
   // around lane faults the pairs are only counted, since the fillers there carry nothing to check
@@ -92,6 +101,8 @@
   // rst_n: everything but the index tables
   function automatic void reset();
     control = 0;
+    threshold = '{default: 10};
+    held = '{default: 0};
     foreach (seed[d, i]) seed[d][i] = 0;
     foreach (flow[f]) begin
       flow[f].clear_request_side();
@@ -102,11 +113,26 @@
     clear_counters();
   endfunction
 
+  // a level that stays after the clear is taken again two cycles later
   function automatic void clear_counters();
     foreach (count_low[n]) begin
       count_low[n] = 0;
       count_high[n] = 0;
     end
+    foreach (lane[l]) begin
+      mark_low[l] = lane[l].half.size();
+      mark_high[l] = lane[l].half.size();
+    end
+  endfunction
+
+  function automatic void level_seen(int l, int level);
+    if (level > mark_low[l]) mark_low[l] = level;
+    if (level > mark_high[l]) mark_high[l] = level;
+  endfunction
+
+  // the bench lost track of a lane's level
+  function automatic void marks_unknown(int l);
+    mark_high[l] = 16;
   endfunction
 
   function automatic void count(int n, int amount = 1);
@@ -124,8 +150,10 @@
 
   // lanes and pairing
 
+  // the marks stay, and the flushed words never raise them
   function automatic void lane_restart(int l);
     aligned[l / 2] = 0;
+    overflow_pending[l] = 0;
     lane[l].delivered = 0;
     lane[l].half.delete();
     lane[l].half_window.delete();
@@ -144,18 +172,64 @@
     aligned[direction] = 1;
   endfunction
 
-  // a lane above the threshold with its partner empty loses its oldest words until nine are left
+  // a lane above the threshold with its partner empty loses its oldest words until it is below
   function automatic void lone_lane_drops(int l);
-    while (lane[l].half.size() > 9) begin
+    while (lane[l].half.size() > 0 && lane[l].half.size() >= int'(threshold[l / 2])) begin
       drop_head(lane[l]);
       count(DROPS + l);
     end
   endfunction
 
+  // The discards above the threshold, once the words of one descriptor have arrived. A held
+  // direction sheds pairs, and a lane whose partner has no word sheds its head. The bench
+  // spaces the words so that every level has settled before the next word.
+  function automatic void overload(int direction);
+    lane_state zero = lane[2 * direction];
+    lane_state one = lane[2 * direction + 1];
+    int limit = int'(threshold[direction]);
+    forever begin
+      int size0 = zero.half.size();
+      int size1 = one.half.size();
+      if (size0 > 0 && size1 > 0) begin
+        if (!held[direction] || zero.half_window[0] != one.half_window[0]) break;
+        if (size0 < limit && size1 < limit) break;
+        drop_head(zero);
+        drop_head(one);
+        count(DROPS + 2 * direction);
+        count(DROPS + 2 * direction + 1);
+      end else if (size0 > 0 && size0 >= limit) begin
+        drop_head(zero);
+        count(DROPS + 2 * direction);
+      end else if (size1 > 0 && size1 >= limit) begin
+        drop_head(one);
+        count(DROPS + 2 * direction + 1);
+      end else break;
+    end
+  endfunction
+
+  // the held pairs go on in order once the descriptor register takes them again
+  function automatic void take_held(int direction);
+    held[direction] = 0;
+    pair(direction);
+  endfunction
+
+  function automatic void set_threshold(int direction, bit [4:0] value);
+    threshold[direction] = value;
+    overload(direction);
+  endfunction
+
   function automatic void lane_word(int l, bit [63:0] half, bit prbs, int tag, bit droppable);
     lane_state s = lane[l];
     bit predicted;
+
+    // a full FIFO loses the word, and the next word stored carries the event
+    if (s.half.size() >= 16) begin
+      overflow_pending[l] = 1;
+      return;
+    end
     count(WORDS + l);
+    if (overflow_pending[l]) count(OVERFLOW + l);
+    overflow_pending[l] = 0;
     s.delivered++;
     predicted = s.window[6] ^ s.window[5];
     s.window = {s.window[5:0], prbs};
@@ -168,7 +242,8 @@
       s.half_window.push_back(s.window);
       s.tag.push_back(tag);
       s.droppable.push_back(droppable);
-    end
+      level_seen(l, s.half.size());
+    end else level_seen(l, 1);
     pair(l / 2);
   endfunction
 
@@ -188,6 +263,7 @@
     while (zero.half.size() > 0 && one.half.size() > 0) begin
       bit [6:0] w0 = zero.half_window[0];
       bit [6:0] w1 = one.half_window[0];
+      if (w0 == w1 && held[direction]) break;
       if (w0 == w1) begin
         bit [127:0] d = {one.half[0], zero.half[0]};
         int tag = one.tag[0];
@@ -447,7 +523,7 @@
 
   function automatic bit mapped(bit [11:0] address);
     bit [11:0] a = {address[11:2], 2'b00};
-    if (a <= 12'h00C) return 1;
+    if (a <= 12'h018) return 1;
     if (a >= 12'h040 && a < 12'h040 + 4 * COUNTERS) return 1;
     if (a >= 12'h100 && a < 12'h300) return 1;
     if (a >= 12'h400) return a < 12'hC00;
@@ -460,7 +536,9 @@
     if (a == 12'h004) begin
       control = value[3:0];
       if (value[8]) clear_counters();
-    end else if (a >= 12'h100 && a < 12'h200) seed[0][(a - 12'h100) >> 2] = value[7:0];
+    end else if (a == 12'h010) set_threshold(0, value[4:0]);
+    else if (a == 12'h014) set_threshold(1, value[4:0]);
+    else if (a >= 12'h100 && a < 12'h200) seed[0][(a - 12'h100) >> 2] = value[7:0];
     else if (a >= 12'h200 && a < 12'h300) seed[1][(a - 12'h200) >> 2] = value[7:0];
     else if (a >= 12'h400 && a < 12'h800) table_write(0, (a - 12'h400) >> 2, value);
     else if (a >= 12'h800 && a < 12'hC00) table_write(1, (a - 12'h800) >> 2, value);
@@ -483,6 +561,8 @@
     if (a == 12'h000) value = ID_VALUE;
     else if (a == 12'h004) value = {28'd0, control};
     else if (a == 12'h00C) value = 32'(flows);
+    else if (a == 12'h010) value = {27'd0, threshold[0]};
+    else if (a == 12'h014) value = {27'd0, threshold[1]};
     else if (a >= 12'h100 && a < 12'h200) value = {24'd0, seed[0][(a - 12'h100) >> 2]};
     else if (a >= 12'h200 && a < 12'h300) value = {24'd0, seed[1][(a - 12'h200) >> 2]};
     else if (a >= 12'h400 && a < 12'h800) begin
