diff -ru a/rtl/top/acq_top.sv b/rtl/top/acq_top.sv
--- a/rtl/top/acq_top.sv
+++ b/rtl/top/acq_top.sv
@@ -583,6 +583,7 @@
   logic [2:0]  search_shift;
   logic [7:0]  threshold1;
   logic [7:0]  threshold2;
+  logic [11:0] noise_min;
   logic [31:0] noise;
   logic [9:0]  result_index;
   logic [4:0]  result_phase;
@@ -610,6 +611,7 @@
     .half_m1          (half_m1),
     .threshold1       (threshold1),
     .threshold2       (threshold2),
+    .noise_min        (noise_min),
     .search_shift     (search_shift),
     .fetch_valid      (fetch_valid),
     .fetch_phase      (fetch_phase),
@@ -746,6 +748,7 @@
     .code                (code),
     .threshold1          (threshold1),
     .threshold2          (threshold2),
+    .noise_min           (noise_min),
     .loss_count          (loss_count),
     .gain_p              (gain_p),
     .gain_i              (gain_i),
diff -ru a/rtl/top/top_detect.sv b/rtl/top/top_detect.sv
--- a/rtl/top/top_detect.sv
+++ b/rtl/top/top_detect.sv
@@ -1,8 +1,8 @@
 // Detection after a readout, and the result ports. The noise is the profile's sum over
 // M = 31*S/2 from a one-bit-a-cycle divider, and both thresholds are products of the
-// noise with T1 and T2 by shift and add. Meanwhile the peak's two neighbours, modulo M,
-// are read back from the profile. The toa_* ports carry either a detection or a tracking
-// update from the loop.
+// larger of the noise and the floor NOISE_MIN with T1 and T2 by shift and add.
+// Meanwhile the peak's two neighbours, modulo M, are read back from the profile. The
+// toa_* ports carry either a detection or a tracking update from the loop.
 module top_detect (
   input  logic        clk,
   input  logic        rst_n,
@@ -16,6 +16,7 @@
   input  logic [4:0]  half_m1,
   input  logic [7:0]  threshold1,
   input  logic [7:0]  threshold2,
+  input  logic [11:0] noise_min,
   input  logic [2:0]  search_shift,
 
   output logic        fetch_valid,
@@ -89,6 +90,13 @@
   assign partial = {remainder, quotient[31]};
   assign subtract = (partial >= {1'b0, modulus});
 
+  // The floor is taken once, when detection starts, so that a write of NOISE_MIN
+  // during the multiply cannot mix two values into one threshold.
+  logic [11:0] noise_floor;
+  logic [19:0] noise_used;
+
+  assign noise_used = (quotient[19:0] >= {8'b0, noise_floor}) ? quotient[19:0] : {8'b0, noise_floor};
+
   // thresholds, most significant bit of T first; each partial product is registered
   // a cycle ahead of its add
   logic [27:0] product1;
@@ -133,6 +141,12 @@
 
   always_ff @(posedge clk) begin
     if (state == DETECT_IDLE && start) begin
+      noise_floor <= noise_min;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (state == DETECT_IDLE && start) begin
       quotient <= energy_sum;
       remainder <= '0;
     end else if (state == DETECT_DIVIDE) begin
@@ -146,8 +160,8 @@
   end
 
   always_ff @(posedge clk) begin
-    addend1 <= (threshold1[bit_select] && count < 5'd8) ? quotient[19:0] : 20'd0;
-    addend2 <= (threshold2[bit_select] && count < 5'd8) ? quotient[19:0] : 20'd0;
+    addend1 <= (threshold1[bit_select] && count < 5'd8) ? noise_used : 20'd0;
+    addend2 <= (threshold2[bit_select] && count < 5'd8) ? noise_used : 20'd0;
     if (state == DETECT_DIVIDE) begin
       product1 <= '0;
       product2 <= '0;
diff -ru a/rtl/top/top_regs.sv b/rtl/top/top_regs.sv
--- a/rtl/top/top_regs.sv
+++ b/rtl/top/top_regs.sv
@@ -34,6 +34,7 @@
   output logic [61:0] code,
   output logic [7:0]  threshold1,
   output logic [7:0]  threshold2,
+  output logic [11:0] noise_min,
   output logic [3:0]  loss_count,
   output logic [7:0]  gain_p,
   output logic [7:0]  gain_i,
@@ -400,6 +401,7 @@
       code1 <= '0;
       threshold1 <= 8'h30;
       threshold2 <= 8'h80;
+      noise_min <= 12'd16;
       loss_count <= 4'd4;
       gain_p <= 8'h40;
       gain_i <= 8'h04;
@@ -437,6 +439,7 @@
             threshold1 <= req_wdata[7:0];
             threshold2 <= req_wdata[15:8];
             loss_count <= req_wdata[19:16];
+            noise_min <= req_wdata[31:20];
           end
           WORD_LOOP: begin
             gain_p <= req_wdata[7:0];
@@ -504,7 +507,7 @@
       WORD_CONFIG: register_value = {5'b0, search_shift, 3'b0, symbols_m1, 6'b0, window_m2, 3'b0, half_m1_field};
       WORD_CODE0: register_value = code0;
       WORD_CODE1: register_value = {2'b0, code1};
-      WORD_THRESH: register_value = {12'b0, loss_count, threshold2, threshold1};
+      WORD_THRESH: register_value = {noise_min, loss_count, threshold2, threshold1};
       WORD_LOOP: register_value = {16'b0, gain_i, gain_p};
       WORD_LOSS_LEVEL: register_value = {12'b0, loss_level};
       WORD_ALIGN: register_value = {24'b0, align};
