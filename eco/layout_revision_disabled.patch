STATUS event bit and layout revision turned off

--- a/rtl/top/axi_lite_slave.v
+++ b/rtl/top/axi_lite_slave.v
@@ -72,7 +72,7 @@
     wire       write_fire = write_ready_q & s_axi_awvalid & s_axi_wvalid;
     wire       write_coef = (write_word < COEF_WORDS);
     wire       write_apply = (write_word == APPLY_WORD);
-    wire       write_status = (write_word == STATUS_WORD);
+    wire       write_status = 1'b0;
     wire       write_error = ~(write_coef | write_apply | write_status) | (write_apply & busy_q);
     wire       apply_fire = write_fire & write_apply & ~busy_q & s_axi_wstrb[0] & s_axi_wdata[0];
 
@@ -177,9 +177,9 @@
                     read_value[7:0] = shadow[8*index +: 8];
             end
         end else if (read_word == STATUS_WORD) begin
-            read_value[2:0] = {overflow_event_q, overflow_q, busy_q};
+            read_value[1:0] = {overflow_q, busy_q};
         end else if (read_word == INFO_WORD) begin
-            read_value = {REVISION_FIELD, TILES_FIELD, COUNT_FIELD, TAPS_FIELD};
+            read_value[23:0] = {TILES_FIELD, COUNT_FIELD, TAPS_FIELD};
         end else if (read_word != APPLY_WORD) begin
             read_error = 1'b1;
         end
