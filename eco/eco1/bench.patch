diff --git a/design.json b/design.json
index 9947988..0a624b6 100644
--- a/design.json
+++ b/design.json
@@ -68,7 +68,8 @@
       "+test=fabric_reset +seed=1",
       "+test=core_reset +seed=1",
       "+test=resets +seed=1",
-      "+test=resets +seed=2"
+      "+test=resets +seed=2",
+      "+test=interrupt +seed=1"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/coypu_hcu_tb.sv b/tb/coypu_hcu_tb.sv
index 2eb4b99..4e52bc4 100644
--- a/tb/coypu_hcu_tb.sv
+++ b/tb/coypu_hcu_tb.sv
@@ -138,8 +138,14 @@ module coypu_hcu_tb;
   logic hit0_probe = 1'b0;
   logic hit1_probe = 1'b0;
 
+  // clk edge times by cycle, for the interrupt checks
+  localparam int EDGE_LOG = 65536;
+
+  realtime clk_times[EDGE_LOG];
+
   always @(posedge clk) begin
     sb.cycle++;
+    clk_times[sb.cycle % EDGE_LOG] = $realtime;
     if (!rst_n)
       sb.rst_edges = 0;
     else if (sb.rst_edges >= 0)
@@ -637,8 +643,8 @@ module coypu_hcu_tb;
       end
     end
     // The bench builds the design with its default COEF_WIDTH of 16
-    if (data != 32'h4843_0110)
-      error($sformatf("ID reads %08h, expected 48430110", data));
+    if (data != ID_VALUE)
+      error($sformatf("ID reads %08h, expected %08h", data, ID_VALUE));
     sb.coef_width = int'(data[4:0]);
   endtask
 
@@ -1500,10 +1506,10 @@ module coypu_hcu_tb;
 
     // Writable bits and read-only registers
     reg_write(REG_CTRL, 32'hFFFF_FFFF);
-    reg_expect(REG_CTRL, 32'h1, '1, "CTRL width");
+    reg_expect(REG_CTRL, 32'h3, '1, "CTRL width");
     reg_write(REG_CTRL, 32'h0);
     reg_write(REG_ID, 32'h0);
-    reg_expect(REG_ID, 32'h4843_0100 | 32'(sb.coef_width), '1, "ID after a write");
+    reg_expect(REG_ID, {ID_BASE, REVISION, 5'(sb.coef_width)}, '1, "ID after a write");
     reg_write(REG_FULL, 32'hFFFF_FFFF);
     reg_expect(REG_FULL, 32'h0, '1, "FULL after a write");
     reg_write(REG_STATUS, 32'hFFFF_FFFF);
@@ -1936,6 +1942,270 @@ module coypu_hcu_tb;
     check_edge_hits();
   endtask
 
+  // ------------------------------------------------------------------
+  // Interrupt sources
+
+  realtime hclk_times[$];
+  realtime irq_times[$];
+  logic    irq_values[$];
+
+  always @(posedge hclk)
+    hclk_times.push_back($realtime);
+
+  always @(irq) begin
+    irq_times.push_back($realtime);
+    irq_values.push_back(irq);
+  end
+
+  function automatic void irq_log_clear();
+    hclk_times.delete();
+    irq_times.delete();
+    irq_values.delete();
+  endfunction
+
+  // Second hclk edge after a time, at which irq takes a new level
+  function automatic realtime second_hclk_edge(realtime after);
+    int seen;
+    seen = 0;
+    foreach (hclk_times[i])
+      if (hclk_times[i] > after) begin
+        seen++;
+        if (seen == 2)
+          return hclk_times[i];
+      end
+    return -1.0;
+  endfunction
+
+  function automatic realtime clk_time(longint cycle);
+    if (cycle <= sb.cycle - EDGE_LOG || cycle > sb.cycle) begin
+      error($sformatf("clk edge %0d is outside the edge log", cycle));
+      return -1.0;
+    end
+    return clk_times[cycle % EDGE_LOG];
+  endfunction
+
+  // Check irq change number index against a level change at one of the clk edges first to last.
+  // An hclk edge within 1 ps of a clk edge may sample either side, so it is allowed both ways.
+  function automatic void check_irq_change(int index, bit level, longint first, longint last, string what);
+    realtime earliest;
+    realtime latest;
+    earliest = second_hclk_edge(clk_time(first) - 0.001);
+    latest   = second_hclk_edge(clk_time(last) + 0.001);
+    if (index >= irq_times.size()) begin
+      error($sformatf("%s: irq never went to %0b", what, level));
+    end else if (irq_values[index] !== level) begin
+      error($sformatf("%s: irq change %0d went to %0b, expected %0b", what, index, irq_values[index], level));
+    end else if (earliest < 0.0 || latest < 0.0 || irq_times[index] < earliest || irq_times[index] > latest) begin
+      error($sformatf("%s: irq went to %0b at %0.3f ns, expected the second hclk edge after clk edge %0d to %0d (%0.3f to %0.3f ns)",
+                      what, level, irq_times[index], first, last, earliest, latest));
+    end else begin
+      note($sformatf("%s: irq went to %0b at the second hclk edge after clk edge %0d to %0d", what, level,
+                     first, last));
+    end
+  endfunction
+
+  // Write a register and check irq against the level the write gives. The core performs the
+  // write after its data phase and before the response, so irq must not move before the second
+  // hclk edge after the address phase and must show the level one hclk edge after the response.
+  task automatic write_expect_irq(logic [15:0] address, logic [31:0] data, bit level, string what);
+    bit      old_level;
+    realtime address_time;
+    old_level = irq;
+    irq_log_clear();
+    reg_write(address, data);
+    address_time = real'(sb.bus_ops[0].address_time);
+    @(posedge hclk);
+    #(BUS_DRIVE);
+    if (irq !== level)
+      error($sformatf("%s: irq %0b one hclk edge after the response, expected %0b", what, irq, level));
+    if (level == old_level) begin
+      repeat (6) @(posedge hclk);
+      #(BUS_DRIVE);
+      if (irq_times.size() != 0)
+        error($sformatf("%s: irq moved %0d times, expected it to hold %0b", what, irq_times.size(), level));
+    end else begin
+      if (irq_times.size() != 1)
+        error($sformatf("%s: irq moved %0d times, expected once", what, irq_times.size()));
+      else if (irq_times[0] < address_time + 1.5 * HCLK_PERIOD)
+        error($sformatf("%s: irq moved %0.3f ns after the address phase, before the write could act", what,
+                        irq_times[0] - address_time));
+    end
+    note($sformatf("%s: irq %0b", what, irq));
+  endtask
+
+  // Drive one bin of a channel to 65535 with a few blocked hits after it
+  function automatic void fill_bin(int lane, int channel, int fine);
+    traffic(lane, 100, PATTERN_FIXED, 16'hFFFF);
+    fixed_channel[lane] = channel;
+    fixed_fine[lane]    = fine;
+    hit_budget[lane]    = COUNT_MAX - sb.hist[lane][channel][fine] + 20;
+  endfunction
+
+  task automatic test_interrupt();
+    longint      cycles;
+    longint      first;
+    longint      last;
+    realtime     reset_time;
+    int          changes;
+    int          result;
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [31:0] ctrl_values[6] = '{32'h2, 32'h3, 32'hFFFF_FFFE, 32'h1, 32'hFFFF_FFFD, 32'h0};
+
+    power_on();
+
+    // Revision field
+    note("ID revision and CTRL readback");
+    reg_read(REG_ID, data);
+    if (data[31:8] != ID_BASE || data[7:5] != REVISION || data[4:0] != 5'(sb.coef_width))
+      error($sformatf("ID reads %08h, expected base %06h, revision %0d, COEF_WIDTH %0d", data, ID_BASE,
+                      REVISION, sb.coef_width));
+
+    // Both enable bits read back, and no source drives irq
+    irq_log_clear();
+    foreach (ctrl_values[i]) begin
+      reg_write(REG_CTRL, ctrl_values[i]);
+      reg_expect(REG_CTRL, ctrl_values[i] & 32'h3, '1, "CTRL readback");
+    end
+    if (irq_times.size() != 0 || irq)
+      error("irq moved with no DONE and no full flag");
+
+    // Full flags with FULL_IRQ_EN alone
+    note("full flags of both lanes with FULL_IRQ_EN alone");
+    reg_write(REG_CTRL, 32'h2);
+    irq_log_clear();
+    fill_bin(0, 5, 10);
+    wait_cycles(300);
+    fill_bin(1, 12, 33);
+    drain();
+    if (!sb.full[0][5] || !sb.full[1][12])
+      error("bench model shows no full flag after the fill");
+    check_irq_change(0, 1'b1, sb.full_cycle[0][5] + 4, sb.full_cycle[0][5] + 4, "lane 0 full flag");
+    if (irq_times.size() != 1)
+      error($sformatf("irq moved %0d times while two flags were set, expected once", irq_times.size()));
+    check_full_flags("full flags after the fill");
+    reg_expect(REG_STATUS, 32'h0, 32'h1, "DONE after the fill");
+
+    // Fabric reset keeps the core state
+    note("fabric reset with full flags and FULL_IRQ_EN set");
+    irq_log_clear();
+    fork
+      pulse_fabric_reset();
+      begin
+        #(0.1);
+        if (irq)
+          error("irq high at the start of the fabric reset");
+      end
+    join
+    changes = irq_times.size();
+    for (int edge_count = 1; edge_count <= 6; edge_count++) begin
+      @(posedge hclk);
+      #(BUS_DRIVE);
+      if (edge_count >= 3 && !irq)
+        error($sformatf("irq low %0d hclk edges after hresetn rose", edge_count));
+    end
+    if (changes != 1 || irq_values[0] !== 1'b0 || irq_times.size() != 2)
+      error($sformatf("irq moved %0d times during and %0d times after the fabric reset, expected once each",
+                      changes, irq_times.size() - changes));
+    reg_expect(REG_CTRL, 32'h2, '1, "CTRL after a fabric reset");
+    check_full_flags("full flags after a fabric reset");
+    reg_expect(REG_STATUS, 32'h0, 32'h1, "DONE after a fabric reset");
+
+    // A rebuild that leaves a flag on the other lane
+    note("rebuild of lane 0 with lane 1 still full, IRQ_EN clear");
+    irq_log_clear();
+    bus_single(1'b1, REG_REBUILD, 32'h1, result, data, 3'd2, KIND_REBUILD);
+    sb.rebuild_start_cycle = sb.bus_ops[0].address_cycle;
+    do
+      reg_read(REG_STATUS, status);
+    while (!status[STATUS_DONE] && sb.cycle - sb.rebuild_start_cycle < 30000);
+    sb.rebuild_done_cycle = sb.cycle;
+    if (!status[STATUS_DONE])
+      error("rebuild of lane 0 never set DONE");
+    verify_rebuild(0, 16'h0020);
+    check_full_flags("full flags after the rebuild of lane 0");
+    if (irq_times.size() != 0 || !irq)
+      error($sformatf("irq moved %0d times during a rebuild that left a full flag", irq_times.size()));
+
+    // Each enable against each source
+    note("DONE and a full flag together, enables cleared in turn");
+    write_expect_irq(REG_CTRL, 32'h3, 1'b1, "both enables, DONE and a full flag");
+    write_expect_irq(REG_CTRL, 32'h1, 1'b1, "FULL_IRQ_EN cleared, DONE holds");
+    write_expect_irq(REG_CTRL, 32'h0, 1'b0, "IRQ_EN cleared, DONE set");
+    write_expect_irq(REG_CTRL, 32'h1, 1'b1, "IRQ_EN set, DONE set");
+    write_expect_irq(REG_CTRL, 32'h3, 1'b1, "both enables again");
+    write_expect_irq(REG_CTRL, 32'h2, 1'b1, "IRQ_EN cleared, full flag holds");
+    write_expect_irq(REG_CTRL, 32'h0, 1'b0, "FULL_IRQ_EN cleared, full flag set");
+    write_expect_irq(REG_CTRL, 32'h2, 1'b1, "FULL_IRQ_EN set, full flag set");
+    write_expect_irq(REG_CTRL, 32'h3, 1'b1, "both enables before clearing DONE");
+    write_expect_irq(REG_STATUS, 32'h1, 1'b1, "DONE cleared, full flag holds");
+    reg_expect(REG_STATUS, 32'h0, 32'h1, "DONE after clearing");
+    write_expect_irq(REG_CTRL, 32'h1, 1'b0, "IRQ_EN alone, full flag set, DONE clear");
+    write_expect_irq(REG_CTRL, 32'h3, 1'b1, "both enables, full flag set, DONE clear");
+
+    // The last flag cleared, then DONE
+    note("rebuild of lane 1 clearing the last full flag, both enables set");
+    traffic(1, 50, PATTERN_RANDOM, 16'h1000);
+    wait_cycles(50);
+    irq_log_clear();
+    start_rebuild(2);
+    while (irq_times.size() < 2 && sb.cycle - sb.rebuild_start_cycle < 60000)
+      @(posedge hclk);
+    sb.rebuild_done_cycle = sb.cycle;
+    cycles = sb.cycle - sb.rebuild_start_cycle;
+    note($sformatf("irq fell and rose within %0d cycles of the REBUILD write", cycles));
+    wait_cycles(200);
+    stop_traffic();
+    drain();
+    verify_rebuild(1, 16'h1000);
+    reg_read(REG_STATUS, status);
+    if (!status[STATUS_DONE] || status[STATUS_BUSY])
+      error($sformatf("STATUS %08h after the rebuild of lane 1, expected DONE and not BUSY", status));
+    check_full_flags("full flags after the rebuild of lane 1");
+
+    // Flag clear bracketed by the last blocked and first counted hit: a hit sampled at edge m
+    // updates its word at edge m + 3, so the flag cleared at an edge from m_blocked + 3 to
+    // m_counted + 2 and the level one edge later.
+    first = sb.last_blocked[1][12];
+    last  = sb.first_counted[1][12];
+    if (first < 0 || last < 0)
+      error($sformatf("lane 1 channel 12: no hit on each side of the end of the block (%0d, %0d)", first, last));
+    else
+      check_irq_change(0, 1'b0, first + 4, last + 3, "last full flag cleared");
+    if (irq_times.size() != 2 || irq_values[1] !== 1'b1 || !irq)
+      error($sformatf("irq moved %0d times over the rebuild, expected a fall and a rise at DONE",
+                      irq_times.size()));
+    else
+      note($sformatf("irq low for %0.1f ns between the flag clear and DONE", irq_times[1] - irq_times[0]));
+
+    // Full flag again, then a core reset
+    note("full flag on lane 0 again, then a core reset");
+    write_expect_irq(REG_STATUS, 32'h1, 1'b0, "DONE cleared, no full flag");
+    write_expect_irq(REG_CTRL, 32'h2, 1'b0, "FULL_IRQ_EN alone, no full flag");
+    irq_log_clear();
+    fill_bin(0, 5, 10);
+    drain();
+    check_irq_change(0, 1'b1, sb.full_cycle[0][5] + 4, sb.full_cycle[0][5] + 4, "lane 0 full flag again");
+    check_full_flags("full flags before the core reset");
+
+    irq_log_clear();
+    reset_time = $realtime;
+    pulse_core_reset();
+    wait_core_ready("core reset with a full flag");
+    if (irq_times.size() != 1 || irq_values[0] !== 1'b0)
+      error($sformatf("irq moved %0d times over a core reset, expected one fall", irq_times.size()));
+    else if (irq_times[0] < second_hclk_edge(reset_time - 0.001) || irq_times[0] > second_hclk_edge(reset_time + 0.001))
+      error($sformatf("irq fell %0.3f ns after rst_n fell, expected the second hclk edge at %0.3f ns",
+                      irq_times[0] - reset_time, second_hclk_edge(reset_time) - reset_time));
+    else
+      note("core reset: irq fell at the second hclk edge after rst_n fell");
+    reg_expect(REG_CTRL, 32'h0, '1, "CTRL after a core reset");
+    reg_expect(REG_FULL, 32'h0, '1, "FULL after a core reset");
+    reg_expect(REG_STATUS, 32'h0, '1, "STATUS after a core reset");
+    write_expect_irq(REG_CTRL, 32'h2, 1'b0, "FULL_IRQ_EN set after the core reset");
+    check_hist_channels(0, 16'h0020, "histogram after the core reset");
+  endtask
+
   // ------------------------------------------------------------------
   // Main
 
@@ -1986,6 +2256,7 @@ module coypu_hcu_tb;
       case (test_name)
         "collide", "rebuild", "resets": watchdog_cycles = 500000;
         "workload", "vectors", "saturate": watchdog_cycles = 250000;
+        "interrupt":                       watchdog_cycles = 400000;
         default: watchdog_cycles = 80000;
       endcase
 
@@ -2000,6 +2271,7 @@ module coypu_hcu_tb;
       "fabric_reset": test_fabric_reset();
       "core_reset":   test_core_reset();
       "resets":       test_resets();
+      "interrupt":    test_interrupt();
       default:        error($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
diff --git a/tb/hcu_scoreboard.sv b/tb/hcu_scoreboard.sv
index e05ec7f..49f328e 100644
--- a/tb/hcu_scoreboard.sv
+++ b/tb/hcu_scoreboard.sv
@@ -36,6 +36,7 @@ package hcu_scoreboard_pkg;
     int          active_bank [2];
     int          hist        [2][16][64];
     bit          full        [2][16];
+    longint      full_cycle  [2][16];
     int          drops       [2];
     int          min_count_model = MIN_COUNT_RESET;
 
@@ -45,6 +46,9 @@ package hcu_scoreboard_pkg;
     bit           full_before         [2][16];
     int           shadow_before       [2][1024];
     byte unsigned rebuild_seq         [2][16][$];
+    longint       rebuild_when        [2][16][$];
+    longint       last_blocked        [2][16];
+    longint       first_counted       [2][16];
     int           snapshot_word       [2][512][$];
     shadow_read_t shadow_log          [$];
     longint       rebuild_start_cycle;
@@ -142,7 +146,9 @@ package hcu_scoreboard_pkg;
         active_bank[lane] = 0;
         for (int channel = 0; channel < 16; channel++) begin
           full[lane][channel] = 1'b0;
+          full_cycle[lane][channel] = -1;
           rebuild_seq[lane][channel].delete();
+          rebuild_when[lane][channel].delete();
           for (int bin = 0; bin < 64; bin++)
             hist[lane][channel][bin] = 0;
         end
@@ -294,6 +300,7 @@ package hcu_scoreboard_pkg;
 
       if (rebuilding[lane]) begin
         rebuild_seq[lane][channel].push_back(8'(fine));
+        rebuild_when[lane][channel].push_back(cycle);
         recent_word[lane][slot] = -1;
         return;
       end
@@ -302,8 +309,10 @@ package hcu_scoreboard_pkg;
         return;
       end
       hist[lane][channel][fine]++;
-      if (hist[lane][channel][fine] == COUNT_MAX)
+      if (hist[lane][channel][fine] == COUNT_MAX) begin
         full[lane][channel] = 1'b1;
+        full_cycle[lane][channel] = cycle;
+      end
       if (track_active && track_lane == lane && track_word == word)
         track_halves.push_back(fine[0]);
 
@@ -404,8 +413,10 @@ package hcu_scoreboard_pkg;
         end
         for (int bin = 0; bin < 1024; bin++)
           shadow_before[lane][bin] = bank_center[lane][1 - active_bank[lane]][bin];
-        for (int channel = 0; channel < 16; channel++)
+        for (int channel = 0; channel < 16; channel++) begin
           rebuild_seq[lane][channel].delete();
+          rebuild_when[lane][channel].delete();
+        end
         open_pending(lane, 1'b1);
       end
     endfunction
@@ -492,6 +503,7 @@ package hcu_scoreboard_pkg;
       int          new_bank;
       int          total;
       int          found_k;
+      int          suffix;
       bit          centers_ok;
       bit          hist_ok;
       bit          capped;
@@ -509,6 +521,7 @@ package hcu_scoreboard_pkg;
         counts = hist_before[lane][channel];
         capped = full_before[lane][channel];
         found_k = -1;
+        suffix = -1;
         hist_ok = 1'b0;
         for (int k = 0; k <= arrivals.size() && !hist_ok; k++) begin
           if (k > 0) begin
@@ -541,6 +554,8 @@ package hcu_scoreboard_pkg;
               hist_ok = 1'b1;
               for (int word = 0; word < 32 && hist_ok; word++)
                 hist_ok = hist_read[channel * 32 + word] == {16'(halved[2 * word + 1]), 16'(halved[2 * word])};
+              if (hist_ok)
+                suffix = start;
             end
           end
         end
@@ -555,6 +570,14 @@ package hcu_scoreboard_pkg;
           explain_rebuild(lane, channel, arrivals);
         end
 
+        // Sampling cycles of the hits on either side of the block's end
+        last_blocked[lane][channel]  = -1;
+        first_counted[lane][channel] = -1;
+        if (suffix > found_k && found_k >= 0)
+          last_blocked[lane][channel] = rebuild_when[lane][channel][suffix - 1];
+        if (suffix >= 0 && suffix < arrivals.size())
+          first_counted[lane][channel] = rebuild_when[lane][channel][suffix];
+
         // Adopt what was read, or the model where nothing was read
         for (int bin = 0; bin < 64; bin++) begin
           if (read_channels[channel]) begin
@@ -579,8 +602,10 @@ package hcu_scoreboard_pkg;
       while (deferred[lane].size() > 0)
         check_observation(lane, deferred[lane].pop_front());
       rebuilding[lane] = 1'b0;
-      for (int channel = 0; channel < 16; channel++)
+      for (int channel = 0; channel < 16; channel++) begin
         rebuild_seq[lane][channel].delete();
+        rebuild_when[lane][channel].delete();
+      end
       note($sformatf("lane %0d rebuild checked against its snapshot, %0d hits during the rebuild", lane, total));
     endfunction
 
diff --git a/tb/hcu_tb_pkg.sv b/tb/hcu_tb_pkg.sv
index 2106a01..ec0afba 100644
--- a/tb/hcu_tb_pkg.sv
+++ b/tb/hcu_tb_pkg.sv
@@ -84,6 +84,11 @@ package hcu_tb_pkg;
   localparam int STATUS_TIMEOUT       = 3;
   localparam int STATUS_BANK0         = 4;
 
+  // ID register, with the bench's COEF_WIDTH of 16
+  localparam logic [23:0] ID_BASE  = 24'h484301;
+  localparam logic [2:0]  REVISION = 3'd1;
+  localparam logic [31:0] ID_VALUE = {ID_BASE, REVISION, 5'd16};
+
   // Table addresses
   function automatic logic [15:0] coef_address(int lane, int index, int half);
     return 16'h0400 + 16'(lane * 'h200) + 16'(index * 8) + 16'(half * 4);
