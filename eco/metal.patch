--- a/rtl/sch_regs.sv
+++ b/rtl/sch_regs.sv
@@ -50,7 +50,7 @@
   input logic [31:0] perf_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5343_4801;
+  localparam logic [31:0] ID_VALUE = 32'h5343_4802;
 
   // register offsets
   localparam logic [11:0] ADDR_ID = 12'h000;
--- a/rtl/sch_top.sv
+++ b/rtl/sch_top.sv
@@ -149,6 +149,16 @@
   logic [WATERMARK_BITS-1:0] cfg_wm_low;
   logic [BATCH_BITS-1:0] cfg_batch_max;
 
+  // applied watermarks: a value above the queue depth acts as the depth, which firmware for a deeper
+  // die may write; the registers keep and read back what was written
+  localparam logic [WATERMARK_BITS-1:0] WM_HIGH_LIMIT = WATERMARK_BITS'(QUEUE_DEPTH);
+  localparam logic [WATERMARK_BITS-1:0] WM_LOW_LIMIT = WATERMARK_BITS'(QUEUE_DEPTH - 1);
+  logic [WATERMARK_BITS-1:0] wm_high_applied;
+  logic [WATERMARK_BITS-1:0] wm_low_applied;
+
+  assign wm_high_applied = (cfg_wm_high > WM_HIGH_LIMIT) ? WM_HIGH_LIMIT : cfg_wm_high;
+  assign wm_low_applied = (cfg_wm_low > WM_LOW_LIMIT) ? WM_LOW_LIMIT : cfg_wm_low;
+
   // counter interface
   logic perf_clear;
   logic [7:2] perf_address;
@@ -334,8 +344,8 @@
     .cfg_t_rfcpb(cfg_t_rfcpb),
     .cfg_t_refi(cfg_t_refi),
     .cfg_ref_postpone(cfg_ref_postpone),
-    .cfg_wm_high(cfg_wm_high),
-    .cfg_wm_low(cfg_wm_low),
+    .cfg_wm_high(wm_high_applied),
+    .cfg_wm_low(wm_low_applied),
     .cfg_batch_max(cfg_batch_max),
     .dfi_row_valid(dfi0_row_valid),
     .dfi_row_cmd(dfi0_row_cmd),
@@ -394,8 +404,8 @@
     .cfg_t_rfcpb(cfg_t_rfcpb),
     .cfg_t_refi(cfg_t_refi),
     .cfg_ref_postpone(cfg_ref_postpone),
-    .cfg_wm_high(cfg_wm_high),
-    .cfg_wm_low(cfg_wm_low),
+    .cfg_wm_high(wm_high_applied),
+    .cfg_wm_low(wm_low_applied),
     .cfg_batch_max(cfg_batch_max),
     .dfi_row_valid(dfi1_row_valid),
     .dfi_row_cmd(dfi1_row_cmd),
@@ -454,8 +464,8 @@
     .cfg_t_rfcpb(cfg_t_rfcpb),
     .cfg_t_refi(cfg_t_refi),
     .cfg_ref_postpone(cfg_ref_postpone),
-    .cfg_wm_high(cfg_wm_high),
-    .cfg_wm_low(cfg_wm_low),
+    .cfg_wm_high(wm_high_applied),
+    .cfg_wm_low(wm_low_applied),
     .cfg_batch_max(cfg_batch_max),
     .dfi_row_valid(dfi2_row_valid),
     .dfi_row_cmd(dfi2_row_cmd),
@@ -514,8 +524,8 @@
     .cfg_t_rfcpb(cfg_t_rfcpb),
     .cfg_t_refi(cfg_t_refi),
     .cfg_ref_postpone(cfg_ref_postpone),
-    .cfg_wm_high(cfg_wm_high),
-    .cfg_wm_low(cfg_wm_low),
+    .cfg_wm_high(wm_high_applied),
+    .cfg_wm_low(wm_low_applied),
     .cfg_batch_max(cfg_batch_max),
     .dfi_row_valid(dfi3_row_valid),
     .dfi_row_cmd(dfi3_row_cmd),
