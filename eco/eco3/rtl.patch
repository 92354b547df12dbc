diff --git a/rtl/coypu_hcu.sv b/rtl/coypu_hcu.sv
index e3ab67d..b857fd2 100644
--- a/rtl/coypu_hcu.sv
+++ b/rtl/coypu_hcu.sv
@@ -52,6 +52,7 @@ module coypu_hcu #(
   logic        response_error;
   logic        core_ready;
   logic        irq_level;
+  logic        hist_freeze;
 
   logic        register_write;
   logic [3:0]  register_index;
@@ -180,7 +181,8 @@ module coypu_hcu #(
     .rebuild_start       (rebuild_start),
     .rebuild_mask        (rebuild_mask),
     .drop_clear          (drop_clear),
-    .irq_level           (irq_level)
+    .irq_level           (irq_level),
+    .hist_freeze         (hist_freeze)
   );
 
   // Lanes and rebuild engine
@@ -214,6 +216,7 @@ module coypu_hcu #(
     .drop_count0      (drop_count0),
     .drop_count1      (drop_count1),
     .drop_clear       (drop_clear),
+    .hist_freeze      (hist_freeze),
     .table_request    (table_request),
     .table_write      (table_write),
     .table_address    (table_address),
diff --git a/rtl/hcu_datapath.sv b/rtl/hcu_datapath.sv
index b0906a9..11baf03 100644
--- a/rtl/hcu_datapath.sv
+++ b/rtl/hcu_datapath.sv
@@ -33,6 +33,7 @@ module hcu_datapath #(
   output logic [15:0] drop_count0,
   output logic [15:0] drop_count1,
   input  logic [1:0]  drop_clear,
+  input  logic        hist_freeze,
 
   input  logic        table_request,
   input  logic        table_write,
@@ -125,6 +126,7 @@ module hcu_datapath #(
     .thresholds            (thresholds0),
     .window                (window0),
     .drop_clear            (drop_clear[0]),
+    .hist_freeze           (hist_freeze),
     .drop_count            (drop_count0),
     .full_flags            (full_flags[15:0]),
     .bank_select           (bank_select[0]),
@@ -165,6 +167,7 @@ module hcu_datapath #(
     .thresholds            (thresholds1),
     .window                (window1),
     .drop_clear            (drop_clear[1]),
+    .hist_freeze           (hist_freeze),
     .drop_count            (drop_count1),
     .full_flags            (full_flags[31:16]),
     .bank_select           (bank_select[1]),
diff --git a/rtl/hcu_hist.sv b/rtl/hcu_hist.sv
index 3118d25..32948e1 100644
--- a/rtl/hcu_hist.sv
+++ b/rtl/hcu_hist.sv
@@ -10,6 +10,7 @@ module hcu_hist (
   input  logic        op_clear,
   input  logic [8:0]  op_address,
   input  logic        op_half,
+  input  logic        freeze,
 
   output logic        read_enable,
   output logic [8:0]  read_address,
@@ -105,10 +106,11 @@ module hcu_hist (
   assign merged_word = newer_match ? newer_word : (older_match ? older_word : fetch_word);
 
   // Decide the channel block in pipeline order
+  // A hit is counted only while the histogram freeze is clear in this cycle.
   assign channel = fetch_address[8:5];
   assign word_index = fetch_address[4:0];
   assign blocked = full_flags[channel] | (pass1_block & (block_channel == channel));
-  assign count_enable = fetch_count & ~blocked;
+  assign count_enable = fetch_count & ~freeze & ~blocked;
 
   // Increment the addressed half
   assign low_count = merged_word[15:0];
diff --git a/rtl/hcu_lane.sv b/rtl/hcu_lane.sv
index d29c053..211c5c6 100644
--- a/rtl/hcu_lane.sv
+++ b/rtl/hcu_lane.sv
@@ -15,6 +15,7 @@ module hcu_lane #(
   input  logic [44:0] thresholds,
   input  logic [33:0] window,
   input  logic        drop_clear,
+  input  logic        hist_freeze,
   output logic [15:0] drop_count,
   output logic [15:0] full_flags,
   output logic        bank_select,
@@ -246,6 +247,7 @@ module hcu_lane #(
     .op_clear      (hist_clear),
     .op_address    (hist_address),
     .op_half       (in_fine[0]),
+    .freeze        (hist_freeze),
     .read_enable   (hist_read_enable),
     .read_address  (hist_read_address),
     .read_data     (hist_read_data),
diff --git a/rtl/hcu_regs.sv b/rtl/hcu_regs.sv
index 9356998..66fd232 100644
--- a/rtl/hcu_regs.sv
+++ b/rtl/hcu_regs.sv
@@ -35,7 +35,8 @@ module hcu_regs #(
   output logic [1:0]  rebuild_mask,
   output logic [1:0]  drop_clear,
 
-  output logic        irq_level
+  output logic        irq_level,
+  output logic        hist_freeze
 );
 
   localparam logic [3:0] REGISTER_ID = 4'd0;
@@ -55,7 +56,7 @@ module hcu_regs #(
   localparam logic [3:0] REGISTER_THR1_LOW = 4'd14;
   localparam logic [3:0] REGISTER_THR1_HIGH = 4'd15;
 
-  localparam logic [2:0] REVISION = 3'd1;
+  localparam logic [2:0] REVISION = 3'd2;
   localparam logic [31:0] ID_VALUE = {24'h484301, REVISION, 5'(COEF_WIDTH)};
   localparam logic [16:0] WINDOW_LOW_RESET = 17'h1_0000;
   localparam logic [16:0] WINDOW_HIGH_RESET = 17'h0_FFFF;
@@ -160,6 +161,16 @@ module hcu_regs #(
     end
   end
 
+  // Hold both lanes' histograms while HIST_FREEZE is set
+  // Written with CTRL, so the gated clock runs in the cycle of the write.
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      hist_freeze <= 1'b0;
+    end else if (write_select[REGISTER_CTRL]) begin
+      hist_freeze <= register_write_data[2];
+    end
+  end
+
   // Stage the low word of a wide setting
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -207,7 +218,7 @@ module hcu_regs #(
   always_comb begin
     unique case (register_index)
       REGISTER_ID:        register_read_data = ID_VALUE;
-      REGISTER_CTRL:      register_read_data = {30'd0, full_irq_enable, irq_enable};
+      REGISTER_CTRL:      register_read_data = {29'd0, hist_freeze, full_irq_enable, irq_enable};
       REGISTER_STATUS:    register_read_data = status;
       REGISTER_REBUILD:   register_read_data = 32'd0;
       REGISTER_MIN_COUNT: register_read_data = {10'd0, min_count};
