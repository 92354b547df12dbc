diff --git a/rtl/hcu_regs.sv b/rtl/hcu_regs.sv
index 0da17f1..9356998 100644
--- a/rtl/hcu_regs.sv
+++ b/rtl/hcu_regs.sv
@@ -55,7 +55,8 @@ module hcu_regs #(
   localparam logic [3:0] REGISTER_THR1_LOW = 4'd14;
   localparam logic [3:0] REGISTER_THR1_HIGH = 4'd15;
 
-  localparam logic [31:0] ID_VALUE = {24'h484301, 3'd0, 5'(COEF_WIDTH)};
+  localparam logic [2:0] REVISION = 3'd1;
+  localparam logic [31:0] ID_VALUE = {24'h484301, REVISION, 5'(COEF_WIDTH)};
   localparam logic [16:0] WINDOW_LOW_RESET = 17'h1_0000;
   localparam logic [16:0] WINDOW_HIGH_RESET = 17'h0_FFFF;
   localparam logic [44:0] THRESHOLDS_RESET = {3{15'h7FFF}};
@@ -68,6 +69,10 @@ module hcu_regs #(
   logic [15:0] write_select;
   logic        irq_enable;
   logic        irq_enable_next;
+  logic        full_irq_enable;
+  logic        full_irq_enable_next;
+  logic        any_full;
+  logic        irq_level_next;
   logic        done;
   logic        done_next;
   logic        start_ignored;
@@ -79,7 +84,9 @@ module hcu_regs #(
   // Gate the clock except in cycles that can change a register
   // The clock also runs during reset. A reset that is already low at time
   // zero gives a two-state simulator no edge, so the clear then needs a clock.
-  assign clock_enable = register_write || rebuild_done || timeout || !rst_n;
+  // A full flag changes the interrupt level without a write, so the clock also
+  // runs in every cycle in which the level changes.
+  assign clock_enable = register_write || rebuild_done || timeout || !rst_n || (irq_level_next != irq_level);
 
   hcu_clock_gate u_clock_gate (
     .clk         (clk),
@@ -102,12 +109,14 @@ module hcu_regs #(
   // A flag that is set and cleared in the same cycle stays set.
   always_comb begin
     irq_enable_next = irq_enable;
+    full_irq_enable_next = full_irq_enable;
     done_next = done;
     start_ignored_next = start_ignored;
     timeout_flag_next = timeout_flag;
 
     if (write_select[REGISTER_CTRL]) begin
       irq_enable_next = register_write_data[0];
+      full_irq_enable_next = register_write_data[1];
     end
 
     if (write_select[REGISTER_STATUS]) begin
@@ -129,19 +138,25 @@ module hcu_regs #(
     end
   end
 
+  // Form the interrupt level from both sources
+  assign any_full = |full_flags;
+  assign irq_level_next = (done_next && irq_enable_next) || (full_irq_enable_next && any_full);
+
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       irq_enable <= 1'b0;
+      full_irq_enable <= 1'b0;
       done <= 1'b0;
       start_ignored <= 1'b0;
       timeout_flag <= 1'b0;
       irq_level <= 1'b0;
     end else begin
       irq_enable <= irq_enable_next;
+      full_irq_enable <= full_irq_enable_next;
       done <= done_next;
       start_ignored <= start_ignored_next;
       timeout_flag <= timeout_flag_next;
-      irq_level <= done_next && irq_enable_next;
+      irq_level <= irq_level_next;
     end
   end
 
@@ -192,7 +207,7 @@ module hcu_regs #(
   always_comb begin
     unique case (register_index)
       REGISTER_ID:        register_read_data = ID_VALUE;
-      REGISTER_CTRL:      register_read_data = {31'd0, irq_enable};
+      REGISTER_CTRL:      register_read_data = {30'd0, full_irq_enable, irq_enable};
       REGISTER_STATUS:    register_read_data = status;
       REGISTER_REBUILD:   register_read_data = 32'd0;
       REGISTER_MIN_COUNT: register_read_data = {10'd0, min_count};
