--- a/rtl/csr_block.sv
+++ b/rtl/csr_block.sv
@@ -85,6 +85,7 @@
   localparam logic [8:0] REG_LANE_STATUS = 9'h008;
   localparam logic [8:0] REG_CM_THRESH   = 9'h009;
   localparam logic [8:0] REG_SNAP_COUNT  = 9'h00A;
+  localparam logic [8:0] REG_ALARM_MASK  = 9'h00B;
   localparam logic [8:0] REG_CAP_CTRL    = 9'h00C;
   localparam logic [8:0] REG_CAP_STATUS  = 9'h00D;
   localparam logic [8:0] REG_FFT_CTRL    = 9'h010;
@@ -93,7 +94,7 @@
   localparam logic [8:0] REG_PEAK        = 9'h020;
   localparam logic [8:0] REG_HIST_COUNT  = 9'h040;
 
-  localparam logic [31:0] ID_VALUE = 32'h434A_0001;
+  localparam logic [31:0] ID_VALUE = 32'h434A_0002;
 
   // Write and pulse selects, one-hot
   localparam int SEL_LANE_EN    = 0;
@@ -106,6 +107,7 @@
   localparam int SEL_CM_THRESH  = 7;
   localparam int SEL_CAP_CTRL   = 8;
   localparam int SEL_FFT_CTRL   = 9;
+  localparam int SEL_ALARM_MASK = 10;
 
   // Unit selects, one-hot
   localparam int UNIT_HIST = 0;       // engines 0..4
@@ -126,12 +128,13 @@
   logic [15:2] cmd_addr;
   logic [31:0] cmd_wdata;
   logic        cmd_seq;
-  logic [9:0]  cmd_sel;
+  logic [10:0] cmd_sel;
   logic [10:0] cmd_unit;
   logic        cmd_bad;               // unmapped, or a write to a read-only window
   logic [31:0] cmd_rdata;
 
   logic [4:0]  alarm_en;
+  logic [3:0]  alarm_mask;           // fault classes that reach the lane alarms
   logic [16:0] fault;
   logic [15:0] snap_count;
   logic [1:0]  fft_ctrl_lane;
@@ -150,7 +153,7 @@
   logic [1:0]  cap_lane;
   logic        reg_known;
   logic [31:0] reg_rdata;
-  logic [9:0]  decode_sel;
+  logic [10:0] decode_sel;
   logic [10:0] decode_unit;
   logic        arm_blocked;
   logic        start_blocked;
@@ -220,6 +223,7 @@
       decode_sel[SEL_CM_THRESH] = (reg_index == REG_CM_THRESH);
       decode_sel[SEL_CAP_CTRL] = (reg_index == REG_CAP_CTRL);
       decode_sel[SEL_FFT_CTRL] = (reg_index == REG_FFT_CTRL);
+      decode_sel[SEL_ALARM_MASK] = (reg_index == REG_ALARM_MASK);
     end
   end
 
@@ -250,6 +254,7 @@
       REG_LANE_STATUS: reg_rdata[15:0] = lane_status;
       REG_CM_THRESH:   reg_rdata[15:0] = cm_thresh;
       REG_SNAP_COUNT:  reg_rdata[15:0] = snap_count;
+      REG_ALARM_MASK:  reg_rdata[3:0] = alarm_mask;
       REG_CAP_CTRL:    reg_rdata[6:4] = {cap_start_on_tag, cap_decim};
       REG_CAP_STATUS:  reg_rdata[7:0] = {cap_done, cap_busy};
       REG_FFT_CTRL:    reg_rdata[1:0] = fft_ctrl_lane;
@@ -508,10 +513,18 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
+      alarm_mask <= 4'hF;
+    end else if (exec_write & cmd_sel[SEL_ALARM_MASK]) begin
+      alarm_mask <= cmd_wdata[3:0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
       alarm <= '0;
     end else begin
       for (int n = 0; n < 4; n++) begin
-        alarm[n] <= alarm_en[n] & (fault[4 * n +: 4] != 4'd0);
+        alarm[n] <= alarm_en[n] & ((fault[4 * n +: 4] & alarm_mask) != 4'd0);
       end
       alarm[4] <= alarm_en[4] & fault[16];
     end
