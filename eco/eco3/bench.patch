diff --git a/design.json b/design.json
index 0a624b6..4921713 100644
--- a/design.json
+++ b/design.json
@@ -64,12 +64,12 @@
       "+test=rebuild +seed=1",
       "+test=saturate +seed=1",
       "+test=settings +seed=1",
-      "+test=ahb +seed=1",
-      "+test=fabric_reset +seed=1",
+      "+test=ahb+fabric_reset +seed=1",
       "+test=core_reset +seed=1",
       "+test=resets +seed=1",
       "+test=resets +seed=2",
-      "+test=interrupt +seed=1"
+      "+test=interrupt +seed=1",
+      "+test=freeze +seed=1"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/coypu_hcu_tb.sv b/tb/coypu_hcu_tb.sv
index 4e52bc4..d794117 100644
--- a/tb/coypu_hcu_tb.sv
+++ b/tb/coypu_hcu_tb.sv
@@ -152,6 +152,7 @@ module coypu_hcu_tb;
       sb.rst_edges++;
     sb.monitor_lane(0, out0_valid, out0_data, judge);
     sb.monitor_lane(1, out1_valid, out1_data, judge);
+    sb.freeze_step($realtime);
     sb.sample_lane(0, hit0_valid, hit0_data, hit0_probe, !rst_n);
     sb.sample_lane(1, hit1_valid, hit1_data, hit1_probe, !rst_n);
     sb.close_pending(0);
@@ -1506,7 +1507,7 @@ module coypu_hcu_tb;
 
     // Writable bits and read-only registers
     reg_write(REG_CTRL, 32'hFFFF_FFFF);
-    reg_expect(REG_CTRL, 32'h3, '1, "CTRL width");
+    reg_expect(REG_CTRL, 32'h7, '1, "CTRL width");
     reg_write(REG_CTRL, 32'h0);
     reg_write(REG_ID, 32'h0);
     reg_expect(REG_ID, {ID_BASE, REVISION, 5'(sb.coef_width)}, '1, "ID after a write");
@@ -2065,7 +2066,7 @@ module coypu_hcu_tb;
     irq_log_clear();
     foreach (ctrl_values[i]) begin
       reg_write(REG_CTRL, ctrl_values[i]);
-      reg_expect(REG_CTRL, ctrl_values[i] & 32'h3, '1, "CTRL readback");
+      reg_expect(REG_CTRL, ctrl_values[i] & 32'h7, '1, "CTRL readback");
     end
     if (irq_times.size() != 0 || irq)
       error("irq moved with no DONE and no full flag");
@@ -2206,10 +2207,324 @@ module coypu_hcu_tb;
     check_hist_channels(0, 16'h0020, "histogram after the core reset");
   endtask
 
+  // ------------------------------------------------------------------
+  // Histogram freeze
+
+  // CTRL with IRQ_EN set, so that a rebuild still ends with irq
+  function automatic logic [31:0] freeze_ctrl(bit value);
+    return 32'h1 | (32'(value) << CTRL_HIST_FREEZE);
+  endfunction
+
+  function automatic string edge_name(bit value);
+    if (value)
+      return "set";
+    return "cleared";
+  endfunction
+
+  // Leave the slave idle first, so that the write's request leaves at the
+  // second hclk edge after its address phase
+  task automatic write_freeze(bit value);
+    repeat (3) @(posedge hclk);
+    reg_write(REG_CTRL, freeze_ctrl(value));
+    if (!sb.freeze_tight)
+      error("HIST_FREEZE write did not find the slave idle");
+  endtask
+
+  task automatic freeze_registers();
+    logic [31:0] data;
+
+    note("ID revision and CTRL bits 0 to 2");
+    reg_read(REG_ID, data);
+    if (data[31:8] != ID_BASE || data[7:5] != REVISION || data[4:0] != 5'(sb.coef_width))
+      error($sformatf("ID reads %08h, expected base %06h, revision %0d, COEF_WIDTH %0d", data, ID_BASE,
+                      REVISION, sb.coef_width));
+    for (int value = 0; value < 8; value++) begin
+      reg_write(REG_CTRL, ($urandom & ~32'h7) | 32'(value));
+      reg_expect(REG_CTRL, 32'(value), '1, "CTRL readback");
+    end
+
+    // Bit 2 of other registers leaves HIST_FREEZE alone
+    note("writes with bit 2 set to other registers");
+    reg_write(REG_CTRL, 32'h0);
+    set_min_count(32'h104);
+    set_min_count(MIN_COUNT_RESET);
+    reg_write(REG_STATUS, 32'h4);
+    reg_write(REG_REBUILD, 32'h4);
+    reg_write(REG_DROP0, 32'h4);
+    reg_write(REG_DROP1, 32'hFFFF_FFFF);
+    reg_expect(REG_CTRL, 32'h0, '1, "CTRL after writes to other registers");
+    reg_write(REG_CTRL, freeze_ctrl(1'b0));
+  endtask
+
+  // Check that a window of hits saw the edge: some counted as the old value
+  // says, some as the new one, and none free
+  function automatic void check_straddle(longint opening[2][3], int hits, string what);
+    longint delta[3];
+    for (int lane = 0; lane < 2; lane++) begin
+      for (int i = 0; i < 3; i++)
+        delta[i] = sb.freeze_tally[lane][i] - opening[lane][i];
+      note($sformatf("%s, lane %0d: %0d hits counted, %0d held by the freeze, %0d free", what, lane,
+                     delta[0], delta[1], delta[2]));
+      if (delta[0] + delta[1] + delta[2] != hits)
+        error($sformatf("%s, lane %0d: bench classified %0d of %0d hits", what, lane,
+                        delta[0] + delta[1] + delta[2], hits));
+      if (delta[0] < 16 || delta[1] < 16 || delta[2] != 0)
+        error($sformatf("%s, lane %0d: the hits do not straddle the edge", what, lane));
+    end
+  endfunction
+
+  // Hits to distinct bins of channels 12 to 15 in every cycle around the write,
+  // so that the readback shows what happened to each one
+  task automatic freeze_edge_markers(bit value);
+    longint opening[2][3];
+    string  what;
+
+    what = $sformatf("HIST_FREEZE %s at full load", edge_name(value));
+    note(what);
+    traffic(0, 100, PATTERN_RANDOM, 16'h0FFF);
+    traffic(1, 100, PATTERN_RANDOM, 16'h0FFF);
+    wait_cycles(100);
+    @(posedge clk);
+    opening = sb.freeze_tally;
+    for (int k = 0; k < 200; k++) begin
+      script[0].push_back({1'b0, 1'b1, 4'(12 + k / 64), 12'($urandom), 3'($urandom), 6'(k % 64), 15'($urandom)});
+      script[1].push_back({1'b0, 1'b1, 4'(15 - k / 64), 12'($urandom), 3'($urandom), 6'(63 - k % 64),
+                           15'($urandom)});
+    end
+    wait_cycles(50);
+    write_freeze(value);
+    wait (script[0].size() == 0 && script[1].size() == 0);
+    @(posedge clk);
+    check_straddle(opening, 200, what);
+
+    // Read back the marker channels with a free slot now and then
+    traffic(0, 90, PATTERN_RANDOM, 16'h0FFF);
+    traffic(1, 90, PATTERN_RANDOM, 16'h0FFF);
+    check_hist_channels(0, 16'hF000, {what, ", marker bins"});
+    check_hist_channels(1, 16'hF000, {what, ", marker bins"});
+  endtask
+
+  // Back-to-back hits to one bin on one lane and to both halves of one word on the other
+  task automatic freeze_edge_word(bit value, int bin_lane);
+    longint opening[2][3];
+    string  what;
+
+    what = $sformatf("HIST_FREEZE %s, lane %0d on one bin, lane %0d on one word", edge_name(value), bin_lane,
+                     1 - bin_lane);
+    note(what);
+    traffic(0, 100, PATTERN_RANDOM, 16'h0FFF);
+    traffic(1, 100, PATTERN_RANDOM, 16'h0FFF);
+    wait_cycles(100);
+    @(posedge clk);
+    opening = sb.freeze_tally;
+    for (int k = 0; k < 120; k++) begin
+      script[bin_lane].push_back({1'b0, 1'b1, 4'd15, 12'($urandom), 3'($urandom), 6'd40, 15'($urandom)});
+      script[1 - bin_lane].push_back({1'b0, 1'b1, 4'd15, 12'($urandom), 3'($urandom), 6'(40 + k % 2),
+                                      15'($urandom)});
+    end
+    wait_cycles(40);
+    write_freeze(value);
+    wait (script[0].size() == 0 && script[1].size() == 0);
+    @(posedge clk);
+    check_straddle(opening, 120, what);
+
+    traffic(0, 90, PATTERN_RANDOM, 16'h0FFF);
+    traffic(1, 90, PATTERN_RANDOM, 16'h0FFF);
+    check_hist_channels(0, 16'h8000, {what, ", channel 15"});
+    check_hist_channels(1, 16'h8000, {what, ", channel 15"});
+  endtask
+
+  // Both whole histograms read twice while frozen, the lane being read at 90% load
+  // and the other at 100%
+  logic [31:0] frozen_words[2][512];
+
+  task automatic freeze_read_all();
+    note("both histograms read twice while frozen under traffic");
+    traffic(0, 100, PATTERN_RANDOM, 16'hFFFF);
+    traffic(1, 100, PATTERN_RANDOM, 16'hFFFF);
+    wait_cycles(3000);
+    write_freeze(1'b1);
+    for (int pass = 0; pass < 2; pass++)
+      for (int lane = 0; lane < 2; lane++) begin
+        traffic(lane, 90, PATTERN_RANDOM, 16'hFFFF);
+        traffic(1 - lane, 100, PATTERN_RANDOM, 16'hFFFF);
+        check_hist_channels(lane, 16'hFFFF, $sformatf("frozen histogram, pass %0d", pass));
+        for (int word = 0; word < 512; word++) begin
+          if (pass == 0)
+            frozen_words[lane][word] = sb.read_buffer[word];
+          else if (sb.read_buffer[word] != frozen_words[lane][word])
+            error($sformatf("lane %0d histogram word %0d moved from %08h to %08h while frozen", lane, word,
+                            frozen_words[lane][word], sb.read_buffer[word]));
+        end
+      end
+    note("every word of both lanes read twice while frozen");
+
+    // A write right behind a read may wait for the read's acknowledge, which
+    // leaves every hit up to its response free
+    note("HIST_FREEZE cleared right behind a histogram read");
+    traffic(0, 90, PATTERN_RANDOM, 16'hFFFF);
+    traffic(1, 90, PATTERN_RANDOM, 16'hFFFF);
+    wait_cycles(50);
+    sb.bus_clear();
+    sb.bus_add(1'b0, hist_address(0, 77), '0);
+    sb.bus_add(1'b1, REG_CTRL, freeze_ctrl(1'b0));
+    bus_run(1'b1);
+    if (sb.bus_ops[0].result != OKAY || sb.bus_ops[1].result != OKAY)
+      error($sformatf("histogram read and CTRL write answered %0d %0d", sb.bus_ops[0].result, sb.bus_ops[1].result));
+    if (sb.freeze_tight)
+      error("CTRL write did not follow the read closely");
+    wait_cycles(2000);
+    stop_traffic();
+    drain();
+    check_hist_channels(0, 16'hFFFF, "after the freeze");
+    check_hist_channels(1, 16'hFFFF, "after the freeze");
+  endtask
+
+  task automatic freeze_full_and_rebuild();
+    longint cycles;
+
+    // One full channel on lane 0, a bin one below full on lane 1
+    note("lane 0 channel 5 full, lane 1 channel 12 bin 33 at 65534");
+    fill_bin(0, 5, 10);
+    traffic(1, 100, PATTERN_FIXED, 16'hFFFF);
+    fixed_channel[1] = 12;
+    fixed_fine[1]    = 33;
+    hit_budget[1]    = COUNT_MAX - 1 - sb.hist[1][12][33];
+    drain();
+    if (!sb.full[0][5] || sb.full[1][12] || sb.hist[1][12][33] != COUNT_MAX - 1)
+      error("bench fill missed its counts");
+    check_full_flags("full flags before the freeze");
+
+    note("hits to the full channel and to the bin at 65534 while frozen, lane 1 window closed");
+    write_freeze(1'b1);
+    set_window(1, 1, 0);
+    traffic(0, 100, PATTERN_FIXED, 16'hFFFF);
+    fixed_channel[0] = 5;
+    fixed_fine[0]    = 10;
+    hit_budget[0]    = 300;
+    traffic(1, 100, PATTERN_FIXED, 16'hFFFF);
+    fixed_channel[1] = 12;
+    fixed_fine[1]    = 33;
+    hit_budget[1]    = 300;
+    drain();
+    traffic(0, 100, PATTERN_RANDOM, 16'h1020);
+    traffic(1, 100, PATTERN_RANDOM, 16'h1020);
+    hit_budget = '{2000, 2000};
+    drain();
+    check_full_flags("full flags while frozen");
+    wait_settled(1);
+    check_drops("drop counters while frozen");
+    note($sformatf("lane 1 dropped %0d hits while frozen", sb.drops[1]));
+    set_window(1, -65536, 65535);
+    check_hist_channels(0, 16'h1020, "frozen lane with a full channel");
+    check_hist_channels(1, 16'h1020, "frozen lane with a bin at 65534");
+
+    note("rebuild of both lanes while frozen, 75% load");
+    traffic(0, 75, PATTERN_RANDOM, 16'hFFFF);
+    traffic(1, 75, PATTERN_RANDOM, 16'hFFFF);
+    wait_cycles(200);
+    run_rebuild(3, 0, cycles);
+    wait_cycles(300);
+    stop_traffic();
+    drain();
+    verify_rebuild(0, 16'h1021);
+    verify_rebuild(1, 16'h1021);
+    check_full_flags("full flags after a rebuild while frozen");
+
+    note("hits after the rebuild, still frozen");
+    traffic(0, 100, PATTERN_RANDOM, 16'h1021);
+    traffic(1, 100, PATTERN_RANDOM, 16'h1021);
+    hit_budget = '{1500, 1500};
+    drain();
+    check_hist_channels(0, 16'h1021, "frozen after the rebuild");
+    check_hist_channels(1, 16'h1021, "frozen after the rebuild");
+
+    note("counting resumes");
+    write_freeze(1'b0);
+    traffic(0, 100, PATTERN_RANDOM, 16'h1021);
+    traffic(1, 100, PATTERN_RANDOM, 16'h1021);
+    hit_budget = '{1500, 1500};
+    drain();
+    check_hist_channels(0, 16'h1021, "counting after the freeze");
+    check_hist_channels(1, 16'h1021, "counting after the freeze");
+    check_full_flags("full flags after the freeze");
+  endtask
+
+  task automatic freeze_resets();
+    note("fabric reset with HIST_FREEZE set");
+    write_freeze(1'b1);
+    pulse_fabric_reset();
+    repeat (3) @(posedge hclk);
+    reg_expect(REG_CTRL, freeze_ctrl(1'b1), '1, "CTRL after a fabric reset");
+    traffic(0, 100, PATTERN_RANDOM, 16'h0003);
+    traffic(1, 100, PATTERN_RANDOM, 16'h0003);
+    hit_budget = '{500, 500};
+    drain();
+    check_hist_channels(0, 16'h0003, "frozen after a fabric reset");
+    check_hist_channels(1, 16'h0003, "frozen after a fabric reset");
+
+    note("core reset alone with HIST_FREEZE set");
+    pulse_core_reset();
+    wait_core_ready("core reset with HIST_FREEZE set");
+    reg_expect(REG_CTRL, 32'h0, '1, "CTRL after a core reset");
+    traffic(0, 100, PATTERN_RANDOM, 16'h0003);
+    traffic(1, 100, PATTERN_RANDOM, 16'h0003);
+    hit_budget = '{500, 500};
+    drain();
+    check_hist_channels(0, 16'h0003, "counting after a core reset");
+    check_hist_channels(1, 16'h0003, "counting after a core reset");
+  endtask
+
+  task automatic test_freeze();
+    power_on();
+    freeze_registers();
+    freeze_edge_markers(1'b1);
+    freeze_edge_markers(1'b0);
+    freeze_edge_word(1'b1, 0);
+    freeze_edge_word(1'b0, 0);
+    freeze_edge_word(1'b1, 1);
+    freeze_edge_word(1'b0, 1);
+    freeze_read_all();
+    freeze_full_and_rebuild();
+    freeze_resets();
+    for (int lane = 0; lane < 2; lane++)
+      note($sformatf("lane %0d free hits: %0d counted, %0d not counted", lane, sb.free_counted[lane],
+                     sb.free_dropped[lane]));
+  endtask
+
   // ------------------------------------------------------------------
   // Main
 
   longint watchdog_cycles = 1000000;
+  string  tests[$];
+
+  function automatic longint test_watchdog(string name);
+    case (name)
+      "collide", "rebuild", "resets":    return 500000;
+      "workload", "vectors", "saturate": return 250000;
+      "interrupt":                       return 400000;
+      "freeze":                          return 700000;
+      default:                           return 80000;
+    endcase
+  endfunction
+
+  task automatic run_test(string name);
+    case (name)
+      "workload":     test_workload();
+      "vectors":      test_vectors();
+      "collide":      test_collide();
+      "rebuild":      test_rebuild();
+      "saturate":     test_saturate();
+      "settings":     test_settings();
+      "ahb":          test_ahb();
+      "fabric_reset": test_fabric_reset();
+      "core_reset":   test_core_reset();
+      "resets":       test_resets();
+      "interrupt":    test_interrupt();
+      "freeze":       test_freeze();
+      default:        error($sformatf("unknown test %s", name));
+    endcase
+  endtask
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -2251,29 +2566,30 @@ module coypu_hcu_tb;
       end
     join_none
 
+    // Split a run of several tests joined by '+', each of which starts from its own reset
+    begin
+      int start;
+      start = 0;
+      for (int i = 0; i <= test_name.len(); i++)
+        if (i == test_name.len() || test_name[i] == "+") begin
+          tests.push_back(test_name.substr(start, i - 1));
+          start = i + 1;
+        end
+    end
+
     // Watchdog at about three times each run's length
-    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
-      case (test_name)
-        "collide", "rebuild", "resets": watchdog_cycles = 500000;
-        "workload", "vectors", "saturate": watchdog_cycles = 250000;
-        "interrupt":                       watchdog_cycles = 400000;
-        default: watchdog_cycles = 80000;
-      endcase
+    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
+      longint total;
+      total = 0;
+      foreach (tests[i])
+        total += test_watchdog(tests[i]);
+      watchdog_cycles = total;
+    end
 
-    case (test_name)
-      "workload":     test_workload();
-      "vectors":      test_vectors();
-      "collide":      test_collide();
-      "rebuild":      test_rebuild();
-      "saturate":     test_saturate();
-      "settings":     test_settings();
-      "ahb":          test_ahb();
-      "fabric_reset": test_fabric_reset();
-      "core_reset":   test_core_reset();
-      "resets":       test_resets();
-      "interrupt":    test_interrupt();
-      default:        error($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (tests[i]) begin
+      sb.test_name = tests[i];
+      run_test(tests[i]);
+    end
     finish_bench();
   end
 
diff --git a/tb/hcu_scoreboard.sv b/tb/hcu_scoreboard.sv
index 49f328e..9172864 100644
--- a/tb/hcu_scoreboard.sv
+++ b/tb/hcu_scoreboard.sv
@@ -82,6 +82,21 @@ package hcu_scoreboard_pkg;
     logic [31:0] track_base;
     bit          track_halves[$];
 
+    // HIST_FREEZE as the hits see it
+    real         hclk_period = 20.0;
+    bit          freeze;
+    bit          freeze_moving;
+    bit          freeze_target;
+    bit          freeze_tight;
+    bit          freeze_free;
+    realtime     freeze_reference;
+    int          freeze_edges;
+    realtime     bus_last_done = -1000.0;
+    int          hist_free   [2][16][64];
+    longint      freeze_tally[2][3];
+    longint      free_counted[2];
+    longint      free_dropped[2];
+
     // Bus sequence
     bus_op_t     bus_ops[$];
     logic [31:0] read_buffer[512];
@@ -99,6 +114,9 @@ package hcu_scoreboard_pkg;
         early_switches[lane] = 0;
       end
       edge_hits = '{0, 0};
+      freeze_tally = '{'{0, 0, 0}, '{0, 0, 0}};
+      free_counted = '{0, 0};
+      free_dropped = '{0, 0};
       on_core_reset();
     endfunction
 
@@ -153,6 +171,9 @@ package hcu_scoreboard_pkg;
             hist[lane][channel][bin] = 0;
         end
         drops[lane] = 0;
+        for (int channel = 0; channel < 16; channel++)
+          for (int bin = 0; bin < 64; bin++)
+            hist_free[lane][channel][bin] = 0;
         rebuilding[lane] = 1'b0;
         expected[lane].delete();
         deferred[lane].delete();
@@ -160,6 +181,9 @@ package hcu_scoreboard_pkg;
         probe_armed[lane] = 1'b0;
       end
       min_count_model = MIN_COUNT_RESET;
+      freeze = 1'b0;
+      freeze_moving = 1'b0;
+      freeze_free = 1'b0;
       track_active = 1'b0;
       shadow_log.delete();
     endfunction
@@ -288,6 +312,55 @@ package hcu_scoreboard_pkg;
       return {16'(hist[lane][word / 32][(word % 32) * 2 + 1]), 16'(hist[lane][word / 32][(word % 32) * 2])};
     endfunction
 
+    // HIST_FREEZE moves three clk edges after the request's first edge F past the
+    // second hclk edge of the write, or four when the synchronizer is slow. Hits up
+    // to F take the old value and later ones the new value. The hit at F + 1 is
+    // free in silicon, but a simulation without delays always meets the
+    // synchronizer, so the bench holds it to the new value. A write that may have
+    // waited for an earlier acknowledge leaves every hit from F + 1 to its response
+    // free.
+    function void freeze_write(bit value, realtime address_time);
+      if (value == freeze)
+        return;
+      freeze_moving    = 1'b1;
+      freeze_target    = value;
+      freeze_tight     = address_time >= bus_last_done + 2.0 * hclk_period - 0.001;
+      freeze_reference = address_time + 2.0 * hclk_period;
+      freeze_edges     = 0;
+    endfunction
+
+    function void freeze_done(int result);
+      if (!freeze_moving)
+        return;
+      if (result != OKAY)
+        error($sformatf("CTRL write moving HIST_FREEZE answered %0d", result));
+      freeze = freeze_target;
+      freeze_moving = 1'b0;
+    endfunction
+
+    // Classify the hits sampled at this clk edge
+    function void freeze_step(realtime now);
+      freeze_free = 1'b0;
+      if (!freeze_moving)
+        return;
+      if (now > freeze_reference + 0.0001)
+        freeze_edges++;
+      if (freeze_edges >= 2 && freeze_tight) begin
+        freeze = freeze_target;
+        freeze_moving = 1'b0;
+      end else if (freeze_edges >= 2) begin
+        freeze_free = 1'b1;
+      end
+    endfunction
+
+    function bit free_hits(int lane);
+      for (int channel = 0; channel < 16; channel++)
+        for (int bin = 0; bin < 64; bin++)
+          if (hist_free[lane][channel][bin] != 0)
+            return 1'b1;
+      return 1'b0;
+    endfunction
+
     function void count_hit(int lane, logic [39:0] hit);
       int channel;
       int fine;
@@ -299,6 +372,13 @@ package hcu_scoreboard_pkg;
       slot    = int'(cycle % 4);
 
       if (rebuilding[lane]) begin
+        if (freeze_free)
+          error($sformatf("lane %0d: bench moved HIST_FREEZE during a rebuild", lane));
+        if (freeze) begin
+          freeze_tally[lane][1]++;
+          recent_word[lane][slot] = -1;
+          return;
+        end
         rebuild_seq[lane][channel].push_back(8'(fine));
         rebuild_when[lane][channel].push_back(cycle);
         recent_word[lane][slot] = -1;
@@ -308,6 +388,20 @@ package hcu_scoreboard_pkg;
         recent_word[lane][slot] = -1;
         return;
       end
+      if (freeze_free) begin
+        freeze_tally[lane][2]++;
+        hist_free[lane][channel][fine]++;
+        if (hist[lane][channel][fine] + hist_free[lane][channel][fine] >= COUNT_MAX)
+          error($sformatf("lane %0d: bench sent a free hit to a bin near 65535", lane));
+        recent_word[lane][slot] = -1;
+        return;
+      end
+      if (freeze) begin
+        freeze_tally[lane][1]++;
+        recent_word[lane][slot] = -1;
+        return;
+      end
+      freeze_tally[lane][0]++;
       hist[lane][channel][fine]++;
       if (hist[lane][channel][fine] == COUNT_MAX) begin
         full[lane][channel] = 1'b1;
@@ -405,6 +499,8 @@ package hcu_scoreboard_pkg;
       for (int lane = 0; lane < 2; lane++) begin
         if (!mask[lane])
           continue;
+        if (free_hits(lane))
+          error($sformatf("lane %0d: bench started a rebuild before reading back its free hits", lane));
         rebuilding[lane]    = 1'b1;
         for (int channel = 0; channel < 16; channel++) begin
           full_before[lane][channel] = full[lane][channel];
@@ -424,6 +520,8 @@ package hcu_scoreboard_pkg;
     function void bus_address_hook(int index);
       bus_ops[index].address_cycle = cycle;
       bus_ops[index].address_time  = $time;
+      if (bus_ops[index].write && bus_ops[index].address == REG_CTRL)
+        freeze_write(bus_ops[index].wdata[CTRL_HIST_FREEZE], $realtime);
       case (bus_ops[index].kind)
         KIND_HIST: begin
           track_active = 1'b1;
@@ -460,6 +558,9 @@ package hcu_scoreboard_pkg;
       lane = bus_ops[index].lane;
       bus_ops[index].done_cycle = cycle;
       bus_ops[index].done_time  = $time;
+      bus_last_done = $realtime;
+      if (bus_ops[index].write && bus_ops[index].address == REG_CTRL)
+        freeze_done(bus_ops[index].result);
       case (bus_ops[index].kind)
         KIND_HIST: begin
           if (bus_ops[index].result == OKAY && track_active)
@@ -488,11 +589,36 @@ package hcu_scoreboard_pkg;
     endfunction
 
     // Readback checks
+    // A bin with free hits may read anything from its sure count to that plus its free
+    // hits, and the read value is adopted
     function void compare_hist(int lane, int channel, string what);
-      for (int word = channel * 32; word < channel * 32 + 32; word++)
-        if (read_buffer[word] != hist_word(lane, word))
+      for (int word = channel * 32; word < channel * 32 + 32; word++) begin
+        int count[2];
+        int low[2];
+        int free[2];
+        bit fits;
+        fits = 1'b1;
+        for (int half = 0; half < 2; half++) begin
+          count[half] = int'(read_buffer[word] >> (16 * half)) & 32'hFFFF;
+          low[half]   = hist[lane][channel][(word % 32) * 2 + half];
+          free[half]  = hist_free[lane][channel][(word % 32) * 2 + half];
+          fits &= count[half] >= low[half] && count[half] <= low[half] + free[half];
+        end
+        if (!fits && free[0] == 0 && free[1] == 0) begin
           error($sformatf("%s: lane %0d histogram word %0d reads %08h, expected %08h", what, lane,
                           word, read_buffer[word], hist_word(lane, word)));
+        end else if (!fits) begin
+          error($sformatf("%s: lane %0d histogram word %0d reads %08h, expected %08h plus up to %0d and %0d free hits",
+                          what, lane, word, read_buffer[word], hist_word(lane, word), free[1], free[0]));
+        end else begin
+          for (int half = 0; half < 2; half++) begin
+            free_counted[lane] += count[half] - low[half];
+            free_dropped[lane] += free[half] - (count[half] - low[half]);
+            hist[lane][channel][(word % 32) * 2 + half] = count[half];
+            hist_free[lane][channel][(word % 32) * 2 + half] = 0;
+          end
+        end
+      end
     endfunction
 
     // Check the rebuild of one lane against its snapshot; traffic must be stopped
diff --git a/tb/hcu_tb_pkg.sv b/tb/hcu_tb_pkg.sv
index ec0afba..a435d10 100644
--- a/tb/hcu_tb_pkg.sv
+++ b/tb/hcu_tb_pkg.sv
@@ -84,9 +84,11 @@ package hcu_tb_pkg;
   localparam int STATUS_TIMEOUT       = 3;
   localparam int STATUS_BANK0         = 4;
 
+  localparam int CTRL_HIST_FREEZE = 2;
+
   // ID register, with the bench's COEF_WIDTH of 16
   localparam logic [23:0] ID_BASE  = 24'h484301;
-  localparam logic [2:0]  REVISION = 3'd1;
+  localparam logic [2:0]  REVISION = 3'd2;
   localparam logic [31:0] ID_VALUE = {ID_BASE, REVISION, 5'd16};
 
   // Table addresses
