diff -ruN a/rtl/alehoof_acq.sv b/rtl/alehoof_acq.sv
--- a/rtl/alehoof_acq.sv
+++ b/rtl/alehoof_acq.sv
@@ -116,6 +116,7 @@
   logic                 seg_close;
   logic [63:0]          seg_desc;
   logic                 capture_busy;
+  logic                 trigger_lost;
   logic [7:0]           gap_count;
 
   logic                 wr_valid;
@@ -209,6 +210,7 @@
     .wr_addr       (wr_addr),
     .wr_data       (wr_data),
     .capture_busy  (capture_busy),
+    .trigger_lost  (trigger_lost),
     .gap_count     (gap_count)
   );
 
@@ -426,6 +428,7 @@
     .cfg_slot_log2 (cfg_slot_log2),
     .cfg_post      (cfg_post),
     .capture_busy  (capture_busy),
+    .trigger_lost  (trigger_lost),
     .gap_count     (gap_count),
     .head          (head),
     .read          (read),
diff -ruN a/rtl/capture.sv b/rtl/capture.sv
--- a/rtl/capture.sv
+++ b/rtl/capture.sv
@@ -29,6 +29,7 @@
   output logic [63:0] wr_data,
 
   output logic        capture_busy,
+  output logic        trigger_lost,
   output logic [7:0]  gap_count
 );
 
@@ -153,6 +154,9 @@
   assign slot_take   = cfg_arm & ~slot_open & slot_avail;
   assign slot_drop   = slot_open & ~cfg_arm;
 
+  // A trigger while armed finds no open slot and none free
+  assign trigger_lost = trigger & cfg_arm & ~slot_open & ~slot_avail;
+
   assign writing     = slot_open & cfg_arm & pair_complete;
   // An adc_sync on the beat that takes a slot falls inside it, since that
   // beat starts the slot's first pair, and counts as a gap too.
diff -ruN a/rtl/control_regs.sv b/rtl/control_regs.sv
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -28,6 +28,7 @@
   input  logic                 seg_go,
 
   input  logic                 capture_busy,
+  input  logic                 trigger_lost,
   input  logic [7:0]           gap_count,
   input  logic [6:0]           head,
   input  logic [6:0]           read,
@@ -357,6 +358,24 @@
   end
 
   // ----------------------------------------------------------
+  // Lost trigger flag
+  // ----------------------------------------------------------
+
+  // Set and clear never meet, since a lost trigger needs CTRL.ARM at 1
+  // and the clearing write finds it at 0.
+  logic status_lost;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      status_lost <= 1'b0;
+    end else if (write_ctrl && reg_wdata[0] && !cfg_arm) begin
+      status_lost <= 1'b0;
+    end else if (trigger_lost) begin
+      status_lost <= 1'b1;
+    end
+  end
+
+  // ----------------------------------------------------------
   // Read data
   // ----------------------------------------------------------
 
@@ -365,7 +384,7 @@
   logic [31:0] read_data;
   logic        read_error;
 
-  assign status   = {2'b00, unread, occupied, gap_count, 6'd0, capture_busy, cfg_arm};
+  assign status   = {2'b00, unread, occupied, gap_count, 5'd0, status_lost, capture_busy, cfg_arm};
   assign pointers = {9'd0, tail, 1'b0, read, 1'b0, head};
 
   always_comb begin
