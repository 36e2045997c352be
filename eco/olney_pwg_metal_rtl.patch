Olney-PWG metal ECO RTL: CONTROL register with HOLD_OUTPUT at 0x0009, ID 0x4F504732

diff -ru a/rtl/olney_pwg.sv b/rtl/olney_pwg.sv
--- a/rtl/olney_pwg.sv
+++ b/rtl/olney_pwg.sv
@@ -180,6 +180,7 @@
   logic         warp_commit_take;
   logic         filter_commit_pending;
   logic         warp_commit_pending;
+  logic         hold_output;
   logic [15:0]  filter_seq;
   logic [15:0]  checkpoint_seq;
   logic         caught_up;
@@ -525,6 +526,7 @@
     .warp_a_right     (warp_a_right),
     .warp_b_right     (warp_b_right),
     .warp_commit_take (warp_commit_take),
+    .hold_output      (hold_output),
     .strobes_ignored  (strobes_ignored),
     .slices_generated (slices_generated),
     .live_w           (live_w),
@@ -580,6 +582,7 @@
     .warp_commit_take      (warp_commit_take),
     .filter_commit_pending (filter_commit_pending),
     .warp_commit_pending   (warp_commit_pending),
+    .hold_output           (hold_output),
     .newest_seq            (newest_seq),
     .filter_seq            (filter_seq),
     .checkpoint_seq        (checkpoint_seq),
diff -ru a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -16,6 +16,7 @@
   input  logic          warp_commit_take,
   output logic          filter_commit_pending,
   output logic          warp_commit_pending,
+  output logic          hold_output,
 
   input  logic [15:0]   newest_seq,
   input  logic [15:0]   filter_seq,
@@ -56,6 +57,7 @@
   localparam logic [15:0] ADDR_RELOADS = 16'h0006;
   localparam logic [15:0] ADDR_COMMIT = 16'h0007;
   localparam logic [15:0] ADDR_CONFIG = 16'h0008;
+  localparam logic [15:0] ADDR_CONTROL = 16'h0009;
   localparam logic [15:0] ADDR_GYRO_SCALE = 16'h0010;
   localparam logic [15:0] ADDR_ACCEL_SCALE = 16'h0013;
   localparam logic [15:0] ADDR_HALF_DT = 16'h0016;
@@ -66,7 +68,7 @@
   localparam logic [15:0] ADDR_LIVE_Q = 16'h0110;
 
   // Reset values
-  localparam logic [31:0] ID_VALUE = 32'h4F504731;
+  localparam logic [31:0] ID_VALUE = 32'h4F504732;
   localparam logic [17:0] SCALE_ONE = 18'd65536;
   localparam logic [15:0] HALF_DT_RESET = 16'd16777;
   localparam logic [23:0] ENTRY_ONE = 24'h100000;
@@ -100,6 +102,7 @@
   logic        filter_pending_q;
   logic        warp_pending_q;
   logic        warp_pending_before_q;
+  logic        hold_output_q;
   logic        filter_take;
   logic        warp_take;
   logic [31:0] read_value;
@@ -180,6 +183,17 @@
   assign filter_commit_pending = filter_pending_q;
   assign warp_commit_pending = warp_pending_q;
 
+  // Write the control register
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      hold_output_q <= 1'b0;
+    end else if (write && reg_addr == ADDR_CONTROL) begin
+      hold_output_q <= reg_wdata[0];
+    end
+  end
+
+  assign hold_output = hold_output_q;
+
   // Copy the filter set on its commit
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -271,6 +285,9 @@
     if (reg_addr == ADDR_CONFIG) begin
       read_value = 32'(LANES);
     end
+    if (reg_addr == ADDR_CONTROL) begin
+      read_value = {31'd0, hold_output_q};
+    end
     for (int i = 0; i < 3; i++) begin
       if (reg_addr == ADDR_GYRO_SCALE + 16'(i)) begin
         read_value = {14'd0, gyro_scale_shadow[i]};
diff -ru a/rtl/warp_gen.sv b/rtl/warp_gen.sv
--- a/rtl/warp_gen.sv
+++ b/rtl/warp_gen.sv
@@ -26,6 +26,7 @@
   input  logic [215:0]               warp_a_right,
   input  logic [215:0]               warp_b_right,
   output logic                       warp_commit_take,
+  input  logic                       hold_output,
   output logic [15:0]                strobes_ignored,
   output logic [15:0]                slices_generated,
 
@@ -505,12 +506,14 @@
       warp_slice <= '0;
       slices_generated <= '0;
     end else if (load) begin
-      for (int e = 0; e < 2; e++) begin
-        for (int i = 0; i < 9; i++) begin
-          warp_homography[216*e + 24*i +: 24] <= back[e][i];
+      if (!hold_output) begin
+        for (int e = 0; e < 2; e++) begin
+          for (int i = 0; i < 9; i++) begin
+            warp_homography[216*e + 24*i +: 24] <= back[e][i];
+          end
         end
+        warp_slice <= slice_q;
       end
-      warp_slice <= slice_q;
       slices_generated <= slices_generated + 16'd1;
     end
   end
