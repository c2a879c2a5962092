Layout revision 0x01 in INFO bits [31:24]

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -229,7 +229,9 @@
 
 INFO
   Bits [7:0] hold ``FFE_TAPS``, bits [15:8] hold C and bits [23:16] the number of tiles (16).
-  Bits [31:24] read 0, so the value is 0x0010200B for 11 taps. A write is answered SLVERR.
+  Bits [31:24] hold the layout revision, which is 0x01 after the first metal-only change of
+  the layout and 0x00 in every earlier release, so the value is 0x0110200B for 11 taps.
+  A write is answered SLVERR.
 
 Any other address is answered SLVERR, a write to it changes nothing and a read returns 0.
 
--- a/rtl/top/axi_lite_slave.v
+++ b/rtl/top/axi_lite_slave.v
@@ -45,6 +45,7 @@
     localparam [7:0] TAPS_FIELD = FFE_TAPS[7:0];
     localparam [7:0] COUNT_FIELD = COEF_COUNT[7:0];
     localparam [7:0] TILES_FIELD = TILES[7:0];
+    localparam [7:0] REVISION_FIELD = 8'h01;
 
     // Sample the core status at the middle of the axi_clk cycle
     // Core registers that change on an axi_clk edge would race that edge in simulation,
@@ -178,7 +179,7 @@
         end else if (read_word == STATUS_WORD) begin
             read_value[2:0] = {overflow_event_q, overflow_q, busy_q};
         end else if (read_word == INFO_WORD) begin
-            read_value[23:0] = {TILES_FIELD, COUNT_FIELD, TAPS_FIELD};
+            read_value = {REVISION_FIELD, TILES_FIELD, COUNT_FIELD, TAPS_FIELD};
         end else if (read_word != APPLY_WORD) begin
             read_error = 1'b1;
         end
--- a/tb/rxdsp_tb.sv
+++ b/tb/rxdsp_tb.sv
@@ -58,6 +58,7 @@
     localparam int APPLY_WORD = APPLY_ADDRESS / 4;
     localparam int STATUS_WORD = STATUS_ADDRESS / 4;
     localparam int INFO_WORD = INFO_ADDRESS / 4;
+    localparam logic [7:0] LAYOUT_REVISION = 8'h01;
     localparam logic [1:0] OKAY = 2'b00;
     localparam logic [1:0] SLVERR = 2'b10;
     localparam int EITHER = -1;
@@ -933,7 +934,7 @@
             status_overflow_possible = over_rate_driven;
             status_overflow_sticky = overflow_seen;
         end else if (read_word == INFO_WORD) begin
-            read_value_new = {8'd0, 8'(TILE_COUNT), 8'(coefficient_count), 8'(ffe_taps)};
+            read_value_new = {LAYOUT_REVISION, 8'(TILE_COUNT), 8'(coefficient_count), 8'(ffe_taps)};
             read_value_old = read_value_new;
         end else if (read_word != APPLY_WORD) begin
             read_expect = SLVERR;
