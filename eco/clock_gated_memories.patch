Gated SRAM clocks: a clock gate in front of each SRAM clock pin, open while shifting

diff -ruN a/rtl/top/beat_ring.v b/rtl/top/beat_ring.v
--- a/rtl/top/beat_ring.v
+++ b/rtl/top/beat_ring.v
@@ -3,6 +3,7 @@
 module beat_ring (
     input          clk,
     input          reset_n,
+    input          scan_en,
     input          write_valid,
     input  [7:0]   write_beat,
     input  [287:0] write_data,
@@ -34,8 +35,9 @@
 
     generate
         for (slice = 0; slice < 5; slice = slice + 1) begin : bank
-            sram_2p_128x64 u_even (
+            sram_2p_128x64_gated u_even (
                 .clk           (clk),
+                .scan_en       (scan_en),
                 .read_enable   (read_even),
                 .read_address  (read_beat[7:1]),
                 .read_data     (even_word[64*slice +: 64]),
@@ -45,8 +47,9 @@
                 .write_mask    (write_mask[64*slice +: 64])
             );
 
-            sram_2p_128x64 u_odd (
+            sram_2p_128x64_gated u_odd (
                 .clk           (clk),
+                .scan_en       (scan_en),
                 .read_enable   (read_odd),
                 .read_address  (read_beat[7:1]),
                 .read_data     (odd_word[64*slice +: 64]),
diff -ruN a/rtl/top/decision_buffer.v b/rtl/top/decision_buffer.v
--- a/rtl/top/decision_buffer.v
+++ b/rtl/top/decision_buffer.v
@@ -3,6 +3,7 @@
 module decision_buffer (
     input         clk,
     input         reset_n,
+    input         scan_en,
     input  [63:0] word_data,
     input         word_valid,
     input  [3:0]  word_tile,
@@ -64,8 +65,9 @@
     wire [63:0] low_data;
     wire [63:0] high_data;
 
-    sram_2p_128x64 u_low (
+    sram_2p_128x64_gated u_low (
         .clk           (clk),
+        .scan_en       (scan_en),
         .read_enable   (read_enable & ~read_address[7]),
         .read_address  (read_address[6:0]),
         .read_data     (low_data),
@@ -75,8 +77,9 @@
         .write_mask    ({64{1'b1}})
     );
 
-    sram_2p_128x64 u_high (
+    sram_2p_128x64_gated u_high (
         .clk           (clk),
+        .scan_en       (scan_en),
         .read_enable   (read_enable & read_address[7]),
         .read_address  (read_address[6:0]),
         .read_data     (high_data),
diff -ruN a/rtl/top/rxdsp_top.v b/rtl/top/rxdsp_top.v
--- a/rtl/top/rxdsp_top.v
+++ b/rtl/top/rxdsp_top.v
@@ -136,6 +136,7 @@
     beat_ring u_beat_ring (
         .clk         (clk),
         .reset_n     (core_reset_n),
+        .scan_en     (scan_en),
         .write_valid (captured_valid),
         .write_beat  (write_beat),
         .write_data  (captured_data),
@@ -641,6 +642,7 @@
     decision_buffer u_decision_buffer (
         .clk           (clk),
         .reset_n       (column_reset_n[COLUMNS-1]),
+        .scan_en       (scan_en),
         .word_data     (merged_data),
         .word_valid    (merged_valid),
         .word_tile     (merged_tile),
diff -ruN a/rtl/top/sram_2p_128x64_gated.v b/rtl/top/sram_2p_128x64_gated.v
--- a/rtl/top/sram_2p_128x64_gated.v
+++ b/rtl/top/sram_2p_128x64_gated.v
@@ -0,0 +1,49 @@
+// Two-port 128 x 64 SRAM with gated clocks
+
+module sram_2p_128x64_gated (
+    input         clk,
+    input         scan_en,
+    input         read_enable,
+    input  [6:0]  read_address,
+    output [63:0] read_data,
+    input         write_enable,
+    input  [6:0]  write_address,
+    input  [63:0] write_data,
+    input  [63:0] write_mask
+);
+
+    // Clock each port only in the cycles that use it
+    // The macro holds its read data until the next read and ignores an edge
+    // with its enable low, so the gates change no output. Each gate drives
+    // one clock pin, 25 fF with its wire, so it is an x4 gate: an x1 gate
+    // breaks the transition limit at the slow corner.
+    wire read_clk;
+    wire write_clk;
+
+    ICGx4_ASAP7_75t_R u_read_gate (
+        .CLK  (clk),
+        .ENA  (read_enable),
+        .SE   (scan_en),
+        .GCLK (read_clk)
+    );
+
+    ICGx4_ASAP7_75t_R u_write_gate (
+        .CLK  (clk),
+        .ENA  (write_enable),
+        .SE   (scan_en),
+        .GCLK (write_clk)
+    );
+
+    fakeregfile_128x64 u_macro (
+        .rclk      (read_clk),
+        .wclk      (write_clk),
+        .ren_in    (read_enable),
+        .raddr_in  (read_address),
+        .rdata_out (read_data),
+        .wen_in    (write_enable),
+        .waddr_in  (write_address),
+        .wdata_in  (write_data),
+        .wmask_in  (write_mask)
+    );
+
+endmodule
