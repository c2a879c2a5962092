Tile power recovery: the port register, the detectors' level tables and the decision word clocked only
when they take a value, each through clock gates that scan_en or test_mode opens

diff -ruN a/rtl/tile/branch_metric.v b/rtl/tile/branch_metric.v
--- a/rtl/tile/branch_metric.v
+++ b/rtl/tile/branch_metric.v
@@ -2,6 +2,7 @@
 module branch_metric (
   input         clk,
   input         rst_n,
+  input         test_enable,
   input         in_valid,
   input         in_first,
   input         in_apply,
@@ -16,6 +17,17 @@
   wire signed [7:0] alpha = alpha_pending;
   wire              take_alpha = in_valid & in_first & in_apply;
 
+  // Clock the level table only when it loads
+  // The enable stays in the register too, so an open gate in test changes nothing.
+  wire level_clk;
+
+  clock_gate u_level_gate (
+    .clk         (clk),
+    .enable      (take_alpha | ~rst_n),
+    .test_enable (test_enable),
+    .gated_clk   (level_clk)
+  );
+
   reg        sample_valid_q;
   reg        sample_first_q;
   reg [7:0]  sample_q;
@@ -60,7 +72,7 @@
 
         // Load the expected level with a new post-filter tap
         // The table is the active copy of A, so it resets to the levels for A = 0.
-        always @(posedge clk) begin
+        always @(posedge level_clk) begin
           if (!rst_n)
             level_q <= LEVEL_CURR;
           else if (take_alpha)
diff -ruN a/rtl/tile/decision_packer.v b/rtl/tile/decision_packer.v
--- a/rtl/tile/decision_packer.v
+++ b/rtl/tile/decision_packer.v
@@ -2,6 +2,7 @@
 module decision_packer (
   input         clk,
   input         rst_n,
+  input         test_enable,
   input         in_valid,
   input         in_first,
   input  [1:0]  code0,
@@ -41,7 +42,17 @@
   end
 
   // Hold the finished word on the output
-  always @(posedge clk) begin
+  // The enable stays in the register too, so an open gate in test changes nothing.
+  wire word_clk;
+
+  clock_gate u_word_gate (
+    .clk         (clk),
+    .enable      (word_done),
+    .test_enable (test_enable),
+    .gated_clk   (word_clk)
+  );
+
+  always @(posedge word_clk) begin
     if (word_done)
       word_q <= {code1, shift1_q, code0, shift0_q};
   end
diff -ruN a/rtl/tile/rxdsp_tile.v b/rtl/tile/rxdsp_tile.v
--- a/rtl/tile/rxdsp_tile.v
+++ b/rtl/tile/rxdsp_tile.v
@@ -37,7 +37,10 @@
 
   // Register the ports
   reg         reset_n;
+  // The port register is loaded by quarters, each behind its own gate
+  // verilator lint_off MULTIDRIVEN
   reg [287:0] beat_data_q;
+  // verilator lint_on MULTIDRIVEN
   reg         beat_valid_q;
   reg         beat_first_q;
   reg         coef_write_q;
@@ -47,7 +50,6 @@
 
   always @(posedge clk) begin
     reset_n <= rst_n;
-    beat_data_q <= beat_data;
     coef_index_q <= coef_index;
     coef_value_q <= coef_value;
   end
@@ -69,6 +71,29 @@
   // Open every clock gate in test
   wire gate_test = scan_en | test_mode;
 
+  // Load the beat port only with a beat
+  // The input stage keeps its own gated copy of the beat, because it emits the
+  // last symbol of a beat at the edge at which this register takes the next.
+  // Each quarter has its own gate, so that a gate's branch of the clock tree
+  // spans a quarter of the pin edge.
+  genvar quarter;
+
+  generate
+    for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_beat_port
+      wire beat_port_clk;
+
+      clock_gate u_gate (
+        .clk         (clk),
+        .enable      (beat_valid),
+        .test_enable (gate_test),
+        .gated_clk   (beat_port_clk)
+      );
+
+      always @(posedge beat_port_clk)
+        beat_data_q[72*quarter +: 72] <= beat_data[72*quarter +: 72];
+    end
+  endgenerate
+
   assign scan_out = 4'b0000;
 
   // Pending coefficients
@@ -218,6 +243,7 @@
   viterbi_detector u_detector_0 (
     .clk           (clk),
     .rst_n         (reset_n),
+    .test_enable   (gate_test),
     .in_valid      (filtered_valid),
     .in_first      (filtered_first),
     .in_apply      (filtered_apply),
@@ -231,6 +257,7 @@
   viterbi_detector u_detector_1 (
     .clk           (clk),
     .rst_n         (reset_n),
+    .test_enable   (gate_test),
     .in_valid      (filtered_valid),
     .in_first      (filtered_first),
     .in_apply      (filtered_apply),
@@ -245,6 +272,7 @@
   decision_packer u_packer (
     .clk       (clk),
     .rst_n     (reset_n),
+    .test_enable (gate_test),
     .in_valid  (decided_valid),
     .in_first  (decided_first),
     .code0     (code0),
diff -ruN a/rtl/tile/viterbi_detector.v b/rtl/tile/viterbi_detector.v
--- a/rtl/tile/viterbi_detector.v
+++ b/rtl/tile/viterbi_detector.v
@@ -2,6 +2,7 @@
 module viterbi_detector (
   input        clk,
   input        rst_n,
+  input        test_enable,
   input        in_valid,
   input        in_first,
   input        in_apply,
@@ -27,6 +28,7 @@
   branch_metric u_branch_metric (
     .clk            (clk),
     .rst_n          (rst_n),
+    .test_enable    (test_enable),
     .in_valid       (in_valid),
     .in_first       (in_first),
     .in_apply       (in_apply),
