diff --git a/doc/interface.rst b/doc/interface.rst
index f0f5b00..6dd3400 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -172,7 +172,7 @@ Address          Name     Access  Reset value   Meaning
 ===============  =======  ======  ============  ============================================
 0x000 + 4i       COEF[i]  RW      default of i  coefficient i of the shadow set, i = 0 to C-1
 0x080            APPLY    WO      0             write 1 to bit 0 to apply the shadow set
-0x084            STATUS   RO      0             apply busy and ring overflow
+0x084            STATUS   RW      0             apply busy, ring overflow and overflow event
 0x088            INFO     RO      see below     build parameters
 ===============  =======  ======  ============  ============================================
 
@@ -190,18 +190,42 @@ APPLY
   OKAY and does nothing when not busy, so a write of 0 is harmless. Reads return 0 with OKAY.
 
 STATUS
-  ==== ==========  =====================================================================
-  Bit  Name        Meaning
-  ==== ==========  =====================================================================
-  0    busy        an apply is in progress, cleared when the sixteenth block that takes
-                   the new set has passed the last coefficient stage of its tile
-  1    overflow    the ring overflowed, sticky until ``rst_n``, decisions not valid
-  ==== ==========  =====================================================================
-
-  Other bits read 0. A write is answered SLVERR. ``axi_rst_n`` clears neither bit. Both bits
-  follow the core 1 to 2 ``clk`` cycles later. The core sets the overflow bit 2 cycles after the
-  overwriting beat is written into the ring, and also when a ring read in flight meets the
-  overwrite of its word at the read edge.
+  ==== ==============  =================================================================
+  Bit  Name            Meaning
+  ==== ==============  =================================================================
+  0    busy            an apply is in progress, cleared when the sixteenth block that
+                       takes the new set has passed the last coefficient stage of its tile
+  1    overflow        the ring overflowed, sticky until ``rst_n``, decisions not valid
+  2    overflow event  the ring's overflow detector has fired since this bit was last
+                       cleared, cleared by a write of 1 or by ``rst_n``
+  ==== ==============  =================================================================
+
+  Other bits read 0. Every write is answered OKAY. A write with ``wstrb[0]`` set and bit 2 of
+  the data set clears bit 2. Bits 0 and 1 ignore writes, and a write with bit 2 of the data
+  clear or with ``wstrb[0]`` clear changes nothing. ``axi_rst_n`` clears none of the bits. All
+  bits follow the core 1 to 2 ``clk`` cycles later.
+
+  The core's overflow detector fires 2 cycles after a beat is written over a ring word that an
+  unfinished block has yet to read, and also when a ring read in flight meets the overwrite of
+  its word at the read edge. Each ``clk`` edge after a cycle in which it fires sets bits 1
+  and 2.
+
+  Let H be the ``axi_clk`` edge that completes the handshake of a write that clears bit 2. The
+  clear acts at the ``clk`` edge H + 1, in the middle of the next ``axi_clk`` cycle, which is
+  also the edge at which the AXI side samples the core's bits. A STATUS read whose handshake
+  completes at ``axi_clk`` edge H or the next one returns bit 2 from before the clear, and a
+  read at the second ``axi_clk`` edge after H or later shows it. An event at ``clk`` edge H + 1
+  wins over the clear, and an event at ``clk`` edge H + 2 sets the bit again, so both are
+  read as 1 from the second ``axi_clk`` edge after H on. Every event thus reaches at least
+  one STATUS sample.
+
+  The detector compares 10-bit beat counts. It flags a beat that an unfinished block still
+  needs while 256 to 510 newer beats have been written, that is while the beat's age (the
+  beats written from it on) is 257 to 511. Once the needed beat's age reaches 512 the block
+  is not flagged any more. Bit 1 is set on the way, because the age grows by at most one beat
+  a cycle, but after a clear bit 2 can stay 0 while bit 1 stays set and the decisions stay
+  invalid. Use bit 1 to decide whether the decisions are valid, and bit 2 to see whether
+  overflows go on.
 
 INFO
   Bits [7:0] hold ``FFE_TAPS``, bits [15:8] hold C and bits [23:16] the number of tiles (16).
@@ -267,9 +291,18 @@ is accepted                               STATUS read accepted after the APPLY r
                                           shadow set return to the defaults.
 ``coef_apply`` and ``beat_first`` in      The block of that ``beat_first`` takes the new set,
 the same cycle                            at the top and in the tile alike.
-Beat arriving at a full ring              STATUS bit 1 is set, and the decisions are not
-                                          valid from then until ``rst_n``. The contents of
-                                          the ring after that are not specified.
+Beat arriving at a full ring              STATUS bits 1 and 2 are set, and the decisions are
+                                          not valid from then until ``rst_n``. The contents
+                                          of the ring after that are not specified.
+STATUS read in the cycle a clearing       Returns bit 2 from before the clear, as does a
+STATUS write is accepted, or in the       read at the next ``axi_clk`` edge.
+next cycle
+Overflow event at either ``clk`` edge of  The event wins, and bit 2 reads 1 afterwards.
+the ``axi_clk`` cycle after a clearing
+STATUS write
+STATUS write while either reset holds     Not accepted, since the AXI domain is in reset,
+the AXI domain                            so bit 2 keeps its value under ``axi_rst_n``
+                                          alone and is cleared by ``rst_n``.
 ADC beat while the core is in reset       Ignored.
 Decision words of two tiles               Never in the same cycle, each tile has its own phase.
 ========================================  ===================================================
diff --git a/doc/specification.rst b/doc/specification.rst
index a4ce391..56ecf48 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -288,6 +288,13 @@ the top sets STATUS bit 1. The bit is sticky until ``rst_n``. The decisions are
 that point until ``rst_n``, and you must discard them. A stream within the burst bound never
 sets the bit.
 
+The same detector sets STATUS bit 2 in every cycle in which it fires. Firmware clears bit 2 by
+writing 1 to it, and can then see whether overflows go on without resetting the core and
+losing the blocks in flight. Bit 2 does not say that the decisions are valid again. The
+detector compares 10-bit beat counts and flags a needed beat only while its age (the beats
+written from it on) is 257 to 511, so a block whose needed beat has reached an age of 512
+raises no further event, and bit 2 can read 0 after a clear while bit 1 stays set.
+
 Decision buffer
 ===============
 
@@ -337,13 +344,13 @@ Reset               Clears                                          Keeps
 ==================  ==============================================  ===========================================
 ``rst_n``           Both domains: shadow registers (to defaults),   The pass-through registers, the axi_clk
                     AXI slave, ring and dispatch state, apply       divider, the SRAM contents (which are never
-                    loader and busy, overflow bit, decision         read before they are written again)
+                    loader and busy, overflow bits, decision        read before they are written again)
                     buffer and FEC output state, every tile
                     (pending and active coefficients to defaults,
                     pipeline valids, armed apply)
 ``axi_rst_n``       The AXI domain only: shadow registers (to       The core domain: ring, tiles and their active
                     defaults) and the AXI slave                     and pending coefficients, an apply in flight,
-                                                                    busy, the overflow bit
+                                                                    busy, the overflow bits
 ==================  ==============================================  ===========================================
 
 While the AXI domain is in reset (from either input, after its synchronizer), every AXI ready
@@ -393,7 +400,9 @@ shift             1               1               100 MHz       ``clk``
 The mux is switched by ``test_mode`` alone, so ``axi_clk`` is ``clk`` whenever ``test_mode`` is
 high, also with ``scan_en`` low. The AXI4-Lite slave then runs at the ``clk`` rate, and each
 handshake and response step that the interface description gives in ``axi_clk`` cycles takes
-one ``clk`` cycle.
+one ``clk`` cycle. The STATUS copies and a clear of STATUS bit 2 still wait for the first half
+of the divided clock's cycle, so in this mode a clear acts only if ``axi_clk_phase`` was high
+at the ``clk`` edge that completed the write.
 
 Every functional flop is a scan flop. Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind a
 wrapper. The top's gates take ``scan_en`` as their scan enable, and the tiles' gates take
@@ -573,8 +582,12 @@ AXI4-Lite response                                      ``bvalid`` or ``rvalid``
                                                         cycles after the handshake
 STATUS bits                                             follow the core's busy and overflow 1
                                                         to 2 ``clk`` cycles later
-Overflow bit                                            set 2 cycles after the overwriting
+Overflow bits                                           set 2 cycles after the overwriting
                                                         beat is written into the ring
+Overflow event clear                                    at the ``clk`` edge after the
+                                                        ``axi_clk`` edge that completes the
+                                                        STATUS write, first shown by a read
+                                                        2 ``axi_clk`` edges after it
 Reset, ``rst_n`` rising to the first beat taken         edge R + 2, R the first edge that sees
                                                         ``rst_n`` high
 Reset entry, ``rst_n`` low to ``fec_valid`` low         10 ``clk`` edges
@@ -584,7 +597,7 @@ Scan chains                                             sixteen, each the four c
                                                         flops
 ======================================================  ======================================
 
-The overflow bit is also set when a ring read in flight meets the overwrite of its word at the
+The overflow bits are also set when a ring read in flight meets the overwrite of its word at the
 read edge, so the design never relies on the SRAM's order of read and write.
 
 If H is the ``axi_clk`` edge that completes the APPLY write, a block whose lead beat is taken
diff --git a/rtl/top/axi_lite_slave.v b/rtl/top/axi_lite_slave.v
index 6eae9ea..747a538 100644
--- a/rtl/top/axi_lite_slave.v
+++ b/rtl/top/axi_lite_slave.v
@@ -30,6 +30,8 @@ module axi_lite_slave #(
     input                     s_axi_rready,
     input                     apply_busy,
     input                     ring_overflow,
+    input                     ring_overflow_event,
+    output                    overflow_event_clear,
     output                    apply_request,
     output [8*COEF_COUNT-1:0] shadow
 );
@@ -49,11 +51,13 @@ module axi_lite_slave #(
     // so the AXI side reads copies that change only at the falling edge of axi_clk.
     reg busy_q;
     reg overflow_q;
+    reg overflow_event_q;
 
     always @(posedge clk) begin
         if (axi_first_half) begin
             busy_q <= apply_busy;
             overflow_q <= ring_overflow;
+            overflow_event_q <= ring_overflow_event;
         end
     end
 
@@ -67,7 +71,8 @@ module axi_lite_slave #(
     wire       write_fire = write_ready_q & s_axi_awvalid & s_axi_wvalid;
     wire       write_coef = (write_word < COEF_WORDS);
     wire       write_apply = (write_word == APPLY_WORD);
-    wire       write_error = ~(write_coef | write_apply) | (write_apply & busy_q);
+    wire       write_status = (write_word == STATUS_WORD);
+    wire       write_error = ~(write_coef | write_apply | write_status) | (write_apply & busy_q);
     wire       apply_fire = write_fire & write_apply & ~busy_q & s_axi_wstrb[0] & s_axi_wdata[0];
 
     always @(posedge axi_clk) begin
@@ -92,6 +97,21 @@ module axi_lite_slave #(
             bresp_q <= write_error ? SLVERR : OKAY;
     end
 
+    // Clear the overflow event bit at the middle of the next axi_clk cycle
+    // The request is held for a whole axi_clk cycle, which spans two clk edges. The clear
+    // acts only at the first, where the status copies are sampled, so an event at the
+    // second edge is kept and every event reaches a copy before it can be cleared.
+    reg event_clear_q;
+
+    always @(posedge axi_clk) begin
+        if (!reset_n)
+            event_clear_q <= 1'b0;
+        else
+            event_clear_q <= write_fire & write_status & s_axi_wstrb[0] & s_axi_wdata[2];
+    end
+
+    assign overflow_event_clear = event_clear_q & axi_first_half;
+
     // Shadow coefficient registers, one clock gate each
     // A gate also opens during reset, so the defaults load while axi_clk runs.
     genvar coef;
@@ -156,7 +176,7 @@ module axi_lite_slave #(
                     read_value[7:0] = shadow[8*index +: 8];
             end
         end else if (read_word == STATUS_WORD) begin
-            read_value[1:0] = {overflow_q, busy_q};
+            read_value[2:0] = {overflow_event_q, overflow_q, busy_q};
         end else if (read_word == INFO_WORD) begin
             read_value[23:0] = {TILES_FIELD, COUNT_FIELD, TAPS_FIELD};
         end else if (read_word != APPLY_WORD) begin
diff --git a/rtl/top/dispatcher.v b/rtl/top/dispatcher.v
index 1852d23..dffb197 100644
--- a/rtl/top/dispatcher.v
+++ b/rtl/top/dispatcher.v
@@ -13,7 +13,9 @@ module dispatcher #(
     output [3:0] send_tile,
     output       send_first,
     output       send_zero,
-    output       overflow
+    output       overflow,
+    input        overflow_clear,
+    output       overflow_event
 );
 
     localparam BLOCK_BITS = BEAT_BITS - 4;
@@ -187,21 +189,28 @@ module dispatcher #(
 
     reg [17:0] lost_q;
     reg        overflow_q;
+    reg        overflow_event_q;
 
     always @(posedge clk) begin
         if (!reset_n) begin
             lost_q <= 18'd0;
             overflow_q <= 1'b0;
+            overflow_event_q <= 1'b0;
         end else begin
             lost_q[15:0] <= tile_lost;
             lost_q[16] <= lost(beat_count_q - start_need);
             lost_q[17] <= read_enable_q & (lost(read_age) | (write_valid & (read_age == RING_BEATS)));
             if (|lost_q)
                 overflow_q <= 1'b1;
+            if (|lost_q)
+                overflow_event_q <= 1'b1;
+            else if (overflow_clear)
+                overflow_event_q <= 1'b0;
         end
     end
 
     assign overflow = overflow_q;
+    assign overflow_event = overflow_event_q;
 
     // A beat counts as written when the count has passed it by 1 to half the count range
     // Both functions are automatic because lost() is called from a combinational and a
diff --git a/rtl/top/rxdsp_top.v b/rtl/top/rxdsp_top.v
index 0ea1d71..18e4f4c 100644
--- a/rtl/top/rxdsp_top.v
+++ b/rtl/top/rxdsp_top.v
@@ -109,19 +109,23 @@ module rxdsp_top #(
     wire       send_first;
     wire       send_zero;
     wire       ring_overflow;
+    wire       ring_overflow_event;
+    wire       overflow_event_clear;
 
     dispatcher u_dispatcher (
-        .clk         (clk),
-        .reset_n     (core_reset_n),
-        .write_valid (captured_valid),
-        .write_beat  (write_beat),
-        .read_enable (read_enable),
-        .read_beat   (read_beat),
-        .send_valid  (send_valid),
-        .send_tile   (send_tile),
-        .send_first  (send_first),
-        .send_zero   (send_zero),
-        .overflow    (ring_overflow)
+        .clk            (clk),
+        .reset_n        (core_reset_n),
+        .write_valid    (captured_valid),
+        .write_beat     (write_beat),
+        .read_enable    (read_enable),
+        .read_beat      (read_beat),
+        .send_valid     (send_valid),
+        .send_tile      (send_tile),
+        .send_first     (send_first),
+        .send_zero      (send_zero),
+        .overflow       (ring_overflow),
+        .overflow_clear (overflow_event_clear),
+        .overflow_event (ring_overflow_event)
     );
 
     wire [287:0] ring_data;
@@ -158,32 +162,34 @@ module rxdsp_top #(
         .TILES         (TILES),
         .COEF_DEFAULTS (COEF_DEFAULTS)
     ) u_axi (
-        .clk            (clk),
-        .axi_first_half (axi_first_half),
-        .axi_clk        (axi_clk),
-        .reset_n        (axi_reset_n),
-        .test_enable    (scan_en),
-        .s_axi_awaddr   (s_axi_awaddr),
-        .s_axi_awvalid  (s_axi_awvalid),
-        .s_axi_awready  (s_axi_awready),
-        .s_axi_wdata    (s_axi_wdata),
-        .s_axi_wstrb    (s_axi_wstrb),
-        .s_axi_wvalid   (s_axi_wvalid),
-        .s_axi_wready   (s_axi_wready),
-        .s_axi_bresp    (s_axi_bresp),
-        .s_axi_bvalid   (s_axi_bvalid),
-        .s_axi_bready   (s_axi_bready),
-        .s_axi_araddr   (s_axi_araddr),
-        .s_axi_arvalid  (s_axi_arvalid),
-        .s_axi_arready  (s_axi_arready),
-        .s_axi_rdata    (s_axi_rdata),
-        .s_axi_rresp    (s_axi_rresp),
-        .s_axi_rvalid   (s_axi_rvalid),
-        .s_axi_rready   (s_axi_rready),
-        .apply_busy     (apply_busy),
-        .ring_overflow  (ring_overflow),
-        .apply_request  (apply_request),
-        .shadow         (shadow)
+        .clk                  (clk),
+        .axi_first_half       (axi_first_half),
+        .axi_clk              (axi_clk),
+        .reset_n              (axi_reset_n),
+        .test_enable          (scan_en),
+        .s_axi_awaddr         (s_axi_awaddr),
+        .s_axi_awvalid        (s_axi_awvalid),
+        .s_axi_awready        (s_axi_awready),
+        .s_axi_wdata          (s_axi_wdata),
+        .s_axi_wstrb          (s_axi_wstrb),
+        .s_axi_wvalid         (s_axi_wvalid),
+        .s_axi_wready         (s_axi_wready),
+        .s_axi_bresp          (s_axi_bresp),
+        .s_axi_bvalid         (s_axi_bvalid),
+        .s_axi_bready         (s_axi_bready),
+        .s_axi_araddr         (s_axi_araddr),
+        .s_axi_arvalid        (s_axi_arvalid),
+        .s_axi_arready        (s_axi_arready),
+        .s_axi_rdata          (s_axi_rdata),
+        .s_axi_rresp          (s_axi_rresp),
+        .s_axi_rvalid         (s_axi_rvalid),
+        .s_axi_rready         (s_axi_rready),
+        .apply_busy           (apply_busy),
+        .ring_overflow        (ring_overflow),
+        .ring_overflow_event  (ring_overflow_event),
+        .overflow_event_clear (overflow_event_clear),
+        .apply_request        (apply_request),
+        .shadow               (shadow)
     );
 
     // Coefficient loader
diff --git a/tb/run_all.sh b/tb/run_all.sh
index 301d6d1..0fe3e93 100755
--- a/tb/run_all.sh
+++ b/tb/run_all.sh
@@ -9,7 +9,7 @@ cd "$(dirname "$0")/.."
 # use the command in SIMULATE_RANDOM_START (tools/tools.mk, passed on by make), with its words
 # FILE_LIST, TOP_MODULE, DESIGN_MODULE and SEED filled in here.
 build=${BENCH_BUILD:-build/bench}/verilator
-tests="workload late_start gaps apply apply_busy axi_reset_apply axi_phase resets overflow regmap passthrough"
+tests="workload late_start gaps apply apply_busy axi_reset_apply axi_phase resets overflow regmap passthrough status_event"
 if [ $# -gt 0 ]; then
     tests="$*"
 fi
diff --git a/tb/rxdsp_tb.sv b/tb/rxdsp_tb.sv
index 0579df1..543eb61 100644
--- a/tb/rxdsp_tb.sv
+++ b/tb/rxdsp_tb.sv
@@ -25,6 +25,18 @@ module rxdsp_tb;
     localparam int BLOCK_LATENCY_CYCLES = 900;    // trail beat in to the block's first FEC word, at most
     localparam int WRITE_EFFECT_EDGES = 2;        // axi_clk edges after a write in which a read of that register may give either value
 
+    // Overflow event stimulus of the status_event run, in beats at one per cycle and cycles without beats.
+    // BURST_OVER_BEATS from idle tiles overrun the ring, and the tiles catch up within QUIET_CYCLES, after
+    // which the detector is silent. OVERRUN_BEATS from rst_n overrun it so far that a block falls behind
+    // for good: after OVERRUN_PAUSE cycles the detector still fires every cycle on a needed beat that no
+    // longer moves, each further beat adds one to its lag, and the beat that makes the lag 512 ends the
+    // firing. The run counts the beats to that one and takes the count as given in its replays.
+    localparam int OVERRUN_BEATS = 1950;
+    localparam int OVERRUN_PAUSE = 400;
+    localparam int BURST_OVER_BEATS = 400;
+    localparam int QUIET_CYCLES = 600;
+    localparam int MAX_ENDING_BEATS = 300;
+
     // Bench sizes
     localparam int MAX_BEATS = 4096;
     localparam int MAX_SENT = 8192;
@@ -37,6 +49,7 @@ module rxdsp_tb;
     localparam int BLOCK_CYCLES = 304;
     localparam int AXI_TIMEOUT_EDGES = 32;
     localparam int ERROR_LIMIT = 20;
+    localparam int MAX_EVENT_CLEARS = 512;
 
     // Register map
     localparam int APPLY_ADDRESS = 'h080;
@@ -48,6 +61,7 @@ module rxdsp_tb;
     localparam logic [1:0] OKAY = 2'b00;
     localparam logic [1:0] SLVERR = 2'b10;
     localparam int EITHER = -1;
+    localparam int NO_BEAT = -1000;
 
     // Outcomes and states
     localparam int AXI_DONE = 0;
@@ -221,6 +235,12 @@ module rxdsp_tb;
     bit over_rate_driven = 1'b0;
     bit overflow_seen = 1'b0;
 
+    // Overflow event bit (STATUS bit 2) of this epoch: the edges of the writes that clear it, and the
+    // accept edge of the last STATUS read that showed it set
+    longint event_clear_edge [MAX_EVENT_CLEARS];
+    int event_clear_count = 0;
+    longint event_set_edge = -1;
+
     // Sets that some applied block decoded with, over the whole run
     bit [MAX_SETS-1:0] sets_taken = '0;
 
@@ -296,6 +316,7 @@ module rxdsp_tb;
 
     // Results handed to the tests
     longint last_accept_edge = 0;
+    longint last_read_accept_edge = 0;
     longint last_response_edge = 0;
     logic [31:0] last_status = '0;
 
@@ -472,6 +493,8 @@ module rxdsp_tb;
         apply_entry = 0;
         over_rate_driven = 1'b0;
         overflow_seen = 1'b0;
+        event_clear_count = 0;
+        event_set_edge = -1;
         judge_blocks = 1'b1;
     endtask
 
@@ -778,6 +801,47 @@ module rxdsp_tb;
                && blocks_with_lead_sent() < sequence_block_floor[apply_entry] + TILE_COUNT;
     endfunction
 
+    // A write to STATUS with wstrb[0] and data bit 2 set clears bit 2 at the clk edge after its handshake
+    // edge H. A read taken at H or at the next axi_clk edge returns the bit from before the clear, and a
+    // read from the second axi_clk edge after H on shows it.
+    task automatic note_event_clear(input longint edge_index);
+        if (event_clear_count >= MAX_EVENT_CLEARS) begin
+            fail("bench fault: too many STATUS clears in one epoch");
+            return;
+        end
+        event_clear_edge[event_clear_count] = edge_index;
+        event_clear_count++;
+    endtask
+
+    function automatic int axi_period();
+        return bus_on_clk ? 1 : 2;
+    endfunction
+
+    // Whether a read taken at `later` shows a clear that a read taken at `earlier` did not
+    function automatic bit event_clear_between(input longint earlier, input longint later);
+        for (int i = 0; i < event_clear_count; i++)
+            if (event_clear_edge[i] + 2 * axi_period() > earlier && event_clear_edge[i] + 2 * axi_period() <= later)
+                return 1'b1;
+        return 1'b0;
+    endfunction
+
+    // Bit 2 is set at the same edges as bit 1 and sampled with it, and only a clearing write or rst_n
+    // clears it. Until a read can show a clear, it therefore equals bit 1, it is never set without
+    // bit 1, and once a read has shown it set it stays set until a later read can show a clear.
+    task automatic check_event_bit(input logic [31:0] data, input longint edge_index);
+        if (data[2] === 1'b1 && data[1] !== 1'b1)
+            fail($sformatf("STATUS reads %h, the overflow event bit is set without the overflow bit", data));
+        if (!event_clear_between(-1, edge_index) && data[2] !== data[1])
+            fail($sformatf("STATUS reads %h, the overflow event bit must equal the overflow bit before any clear",
+                           data));
+        if (event_set_edge >= 0 && event_set_edge < edge_index && !event_clear_between(event_set_edge, edge_index)
+                && data[2] !== 1'b1)
+            fail($sformatf("STATUS reads %h, the overflow event bit read set at edge %0d and cleared without a clearing write or rst_n",
+                           data, event_set_edge));
+        if (data[2] === 1'b1)
+            event_set_edge = edge_index;
+    endtask
+
     task automatic start_write(input longint edge_index);
         int word;
         word = int'(taken_address[11:2]);
@@ -808,6 +872,10 @@ module rxdsp_tb;
             end else begin
                 write_expect = busy_certain() ? SLVERR : EITHER;
             end
+        end else if (word == STATUS_WORD) begin
+            write_expect = OKAY;
+            if (taken_strobe[0] && taken_data[2])
+                note_event_clear(edge_index);
         end else begin
             write_expect = SLVERR;
         end
@@ -884,8 +952,9 @@ module rxdsp_tb;
             return;
         end
         last_status = data;
-        if (data[31:2] !== '0)
-            fail($sformatf("STATUS reads %h, bits 31:2 must be 0", data));
+        if (data[31:3] !== '0)
+            fail($sformatf("STATUS reads %h, bits 31:3 must be 0", data));
+        check_event_bit(data, read_accept_edge);
         if (data[0] === 1'b1 && status_idle_certain)
             fail("STATUS shows busy, but no apply was in flight when the read was taken");
         if (data[0] === 1'b0 && status_busy_certain)
@@ -925,6 +994,10 @@ module rxdsp_tb;
         end
         axi_was_reset = !rst_n || !axi_rst_n;
         if (axi_quiet_edges > 0) begin
+            // A write taken before the reset takes effect is still performed
+            if (s_axi_awvalid && s_axi_wvalid && seen_awready && seen_wready && s_axi_awaddr[11:2] == 10'(STATUS_WORD)
+                    && s_axi_wstrb[0] && s_axi_wdata[2])
+                note_event_clear(edge_index);
             axi_quiet_edges--;
             return;
         end
@@ -1321,6 +1394,8 @@ module rxdsp_tb;
             if (epoch != bus_epoch)
                 return;
             address_go = s_axi_arready;
+            if (address_go)
+                last_read_accept_edge = next_edge();
             bus_drive();
             if (epoch != bus_epoch) begin
                 @(tick);
@@ -2200,6 +2275,7 @@ module rxdsp_tb;
     endtask
 
     task automatic run_overflow();
+        logic [1:0] response;
         reset_all();
         start_stream(SUSTAINED_NUMERATOR, SUSTAINED_DENOMINATOR, 16 * 12 + 2);
         wait_sent(16 * 12 + 2);
@@ -2214,21 +2290,32 @@ module rxdsp_tb;
         start_stream(1, 1, adc.index + 1200);
         wait_sent(stream_limit);
         read_status();
-        if (last_status[1] !== 1'b1)
-            fail("overflow bit not set after 1200 beats at one per cycle");
+        if (last_status[2:1] !== 2'b11)
+            fail($sformatf("STATUS %h after 1200 beats at one per cycle, overflow and event bits must be set",
+                           last_status));
         step(2000);
         read_status();
         pulse_resets(1'b0, 1'b1, AXI_RST_N_MIN_CYCLES);
         read_status();
         if (last_status[1] !== 1'b1)
             fail("overflow bit lost through axi_rst_n");
-        $display("[%0d] overflow: bit held through 2000 cycles and axi_rst_n; rst_n now", cycle);
+        if (last_status[2] !== 1'b1)
+            fail("overflow event bit lost through axi_rst_n");
+        $display("[%0d] overflow: bits held through 2000 cycles and axi_rst_n", cycle);
+
+        // The tiles have caught up, so the detector is silent and a clear of bit 2 holds
+        write_register(STATUS_ADDRESS, 32'h4, response);
+        read_status();
+        if (last_status[2:1] !== 2'b01)
+            fail($sformatf("STATUS %h after clearing the event bit with the stream stopped, expected bit 1 alone",
+                           last_status));
+        $display("[%0d] overflow: event bit cleared, overflow bit kept; rst_n now", cycle);
         pulse_resets(1'b1, 1'b0, RST_N_MIN_CYCLES);
         beyond_burst_bound = 1'b0;
         step(ADC_FIRST_EDGE + 4);
         read_status();
-        if (last_status[1] !== 1'b0)
-            fail("overflow bit still set after rst_n");
+        if (last_status[2:1] !== 2'b00)
+            fail($sformatf("STATUS %h after rst_n, overflow and event bits must be clear", last_status));
         start_stream(SUSTAINED_NUMERATOR, SUSTAINED_DENOMINATOR, 16 * 12 + 2);
         wait_sent(16 * 12 + 2);
         drain("overflow, after rst_n");
@@ -2261,7 +2348,8 @@ module rxdsp_tb;
         end
         $display("[%0d] regmap: coefficients written with every strobe and low address bits", cycle);
 
-        // Unmapped addresses and read-only registers
+        // Unmapped addresses and the read-only INFO; STATUS takes every write with OKAY, and a write
+        // of all ones only clears bit 2, which nothing has set
         // With 32 coefficients the first address past the set is APPLY itself
         unmapped[0] = (coefficient_count < 32) ? 4 * coefficient_count : 'h0f8;
         unmapped[1] = (coefficient_count < 32) ? 'h07c : 'h0f4;
@@ -2280,12 +2368,16 @@ module rxdsp_tb;
             read_register(unmapped[i], data);
         end
         axi_write(STATUS_ADDRESS, 32'hffff_ffff, 4'hf, 0, 0, response, outcome);
+        if (response !== OKAY)
+            fail($sformatf("write of ffffffff to STATUS answered %b, expected OKAY", response));
         axi_write(INFO_ADDRESS, 32'hffff_ffff, 4'hf, 0, 0, response, outcome);
         read_status();
+        if (last_status[2:0] !== 3'b000)
+            fail($sformatf("STATUS %h after a write of ffffffff to it, bits 2:0 must stay clear", last_status));
         read_register(INFO_ADDRESS, data);
         for (int i = 0; i < coefficient_count; i++)
             read_register(4 * i, data);
-        $display("[%0d] regmap: unmapped and read-only addresses refused, nothing changed", cycle);
+        $display("[%0d] regmap: unmapped addresses and INFO refused, STATUS write taken, nothing changed", cycle);
 
         // A read and a write of one register together, and of two registers
         for (int i = 0; i < 8; i++) begin
@@ -2371,6 +2463,320 @@ module rxdsp_tb;
         drain("passthrough");
     endtask
 
+    // STATUS bit 2, the overflow event bit
+
+    // A STATUS write and, beside it, a STATUS read taken `read_edges` axi_clk edges after the write's
+    // handshake edge H (-1 for none) and one ADC beat taken `beat_offset` clk edges after H (NO_BEAT for
+    // none). The master raises the write's valids just after an axi_clk edge E, the slave first sees them
+    // at E + 2 and takes them at E + 4 (interface description, Transfers), so the beat is started from E.
+    task automatic status_write_timed(input logic [31:0] value, input logic [3:0] strobe, input int read_edges,
+                                      input int beat_offset, output logic [31:0] data);
+        logic [1:0] write_response;
+        logic [1:0] read_response;
+        int write_outcome;
+        int read_outcome;
+        int beat;
+        data = 'x;
+        read_response = 2'bxx;
+        read_outcome = AXI_ABORTED;
+        beat = -1;
+        if (beat_offset != NO_BEAT && beat_offset < -3) begin
+            fail("bench fault: a beat more than 3 edges before the handshake cannot be placed");
+            return;
+        end
+        fork
+            axi_write(STATUS_ADDRESS, value, strobe, 0, 0, write_response, write_outcome);
+            begin
+                if (read_edges >= 0) begin
+                    repeat (read_edges)
+                        bus_step();
+                    axi_read(STATUS_ADDRESS, 0, data, read_response, read_outcome);
+                end
+            end
+            begin
+                if (beat_offset != NO_BEAT) begin
+                    bus_step();
+                    step(3 + beat_offset);
+                    beat = adc.index;
+                    start_stream(1, 1, adc.index + 1);
+                end
+            end
+        join
+        if (write_outcome != AXI_DONE || write_response !== OKAY)
+            fail($sformatf("write of %h to STATUS with strobes %b answered %b, expected OKAY", value, strobe,
+                           write_response));
+        if (read_edges >= 0) begin
+            if (read_outcome != AXI_DONE || read_response !== OKAY)
+                fail($sformatf("STATUS read beside a STATUS write answered %b, expected OKAY", read_response));
+            if (last_read_accept_edge != last_accept_edge + 2 * read_edges)
+                fail($sformatf("bench fault: STATUS read taken at edge %0d, %0d edges after the write's handshake, wanted %0d",
+                               last_read_accept_edge, last_read_accept_edge - last_accept_edge, 2 * read_edges));
+        end
+        if (beat >= 0 && (adc.index <= beat || beat_edge[beat] != last_accept_edge + beat_offset))
+            fail($sformatf("bench fault: beat %0d taken at edge %0d, wanted %0d edges from the write's handshake at %0d",
+                           beat, beat_edge[beat], beat_offset, last_accept_edge));
+    endtask
+
+    task automatic expect_status(input logic [2:0] bits, input string label);
+        read_status();
+        if (last_status[2:0] !== bits)
+            fail($sformatf("%s: STATUS reads %h, expected bits 2:0 %b", label, last_status, bits));
+    endtask
+
+    // Writes to STATUS that clear nothing: data 0, wstrb[0] clear with every data bit set, bits 0 and 1
+    // set, and every bit but bit 2 set. Each is answered OKAY and leaves bits 2:0 at `bits`.
+    task automatic status_writes_keep(input logic [2:0] bits, input string label);
+        logic [31:0] values [4];
+        logic [3:0] strobes [4];
+        logic [1:0] response;
+        int outcome;
+        values[0] = 32'h0000_0000;
+        strobes[0] = 4'hf;
+        values[1] = 32'hffff_ffff;
+        strobes[1] = 4'he;
+        values[2] = 32'h0000_0003;
+        strobes[2] = 4'hf;
+        values[3] = 32'hffff_fffb;
+        strobes[3] = 4'h1;
+        for (int i = 0; i < 4; i++) begin
+            axi_write(STATUS_ADDRESS, values[i], strobes[i], i % 3 - 1, 0, response, outcome);
+            if (outcome != AXI_DONE || response !== OKAY)
+                fail($sformatf("%s: write of %h to STATUS with strobes %b answered %b, expected OKAY", label,
+                               values[i], strobes[i], response));
+            expect_status(bits, $sformatf("%s, after a STATUS write of %h with strobes %b", label, values[i],
+                                          strobes[i]));
+        end
+    endtask
+
+    // Writes of data bit 2 with wstrb[0] to the other registers, a coefficient, APPLY with bit 0 clear,
+    // INFO and an unmapped address, leave STATUS bits 2:0 at `bits`
+    task automatic other_writes_keep(input logic [2:0] bits, input string label);
+        int addresses [4];
+        logic [31:0] values [4];
+        logic [1:0] response;
+        int outcome;
+        addresses[0] = 4 * 7;
+        values[0] = 32'h0000_0044;
+        addresses[1] = APPLY_ADDRESS;
+        values[1] = 32'hffff_fffe;
+        addresses[2] = INFO_ADDRESS;
+        values[2] = 32'hffff_ffff;
+        addresses[3] = 'h08c;
+        values[3] = 32'hffff_ffff;
+        for (int i = 0; i < 4; i++) begin
+            axi_write(addresses[i], values[i], 4'hf, 0, 0, response, outcome);
+            expect_status(bits, $sformatf("%s, after a write of %h to 0x%03h", label, values[i], addresses[i]));
+        end
+    endtask
+
+    // A clearing STATUS write offered while one reset alone holds the AXI domain. With `held` clear the
+    // master gives it up before the reset ends and the slave must not take it, with `held` set it stays
+    // offered and is taken once the reset has ended. A STATUS read follows from the next bus cycle.
+    task automatic status_write_in_reset(input bit core, input bit held, output logic [31:0] data);
+        logic [1:0] response;
+        logic [1:0] read_response;
+        int outcome;
+        int read_outcome;
+        longint release_edge;
+        string name;
+        if (core)
+            name = "rst_n";
+        else
+            name = "axi_rst_n";
+        release_edge = 0;
+        @(tick);
+        assert_resets(core, !core);
+        step(2 * AXI_RESET_ENTRY_EDGES + 1);
+        fork
+            axi_write(STATUS_ADDRESS, 32'h4, 4'hf, 0, 0, response, outcome);
+            begin
+                for (int i = 0; i < RST_N_MIN_CYCLES; i++) begin
+                    step(1);
+                    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0)
+                        fail($sformatf("STATUS write taken while %s holds the AXI domain", name));
+                end
+                if (!held)
+                    drop_master();
+                release_edge = next_edge();
+                release_resets(core, !core);
+            end
+        join
+        if (held) begin
+            if (outcome != AXI_DONE || response !== OKAY)
+                fail($sformatf("STATUS write held through %s answered %b, expected OKAY", name, response));
+            else if (last_accept_edge <= release_edge)
+                fail($sformatf("STATUS write held through %s taken at edge %0d, before the reset ended at %0d", name,
+                               last_accept_edge, release_edge));
+        end else if (outcome == AXI_DONE) begin
+            fail($sformatf("STATUS write given up during %s was answered", name));
+        end
+        axi_read(STATUS_ADDRESS, 0, data, read_response, read_outcome);
+        if (read_outcome != AXI_DONE || read_response !== OKAY)
+            fail($sformatf("STATUS read after %s answered %b, expected OKAY", name, read_response));
+        if (held)
+            $display("[%0d] status_event: clearing STATUS write held through %s, STATUS %h after it", cycle, name, data);
+        else
+            $display("[%0d] status_event: clearing STATUS write given up during %s, STATUS %h after it", cycle, name,
+                     data);
+    endtask
+
+    // Overrun the ring from rst_n until the detector fires, without beats, on a needed beat that no longer moves
+    task automatic overrun();
+        reset_all();
+        judge_blocks = 1'b0;
+        over_rate_driven = 1'b1;
+        beyond_burst_bound = 1'b1;
+        start_stream(1, 1, OVERRUN_BEATS);
+        wait_sent(OVERRUN_BEATS);
+        step(OVERRUN_PAUSE);
+    endtask
+
+    task automatic run_status_event();
+        logic [1:0] response;
+        logic [31:0] data;
+        int ending_beats;
+        reset_all();
+
+        // Writes with every bit clear, then with busy set by an apply that waits for the ADC
+        status_write_timed(32'h4, 4'hf, 0, NO_BEAT, data);
+        if (data[2:0] !== 3'b000)
+            fail($sformatf("STATUS read with a clear of nothing pending returned %h, expected 0", data));
+        expect_status(3'b000, "clear with nothing pending");
+        status_writes_keep(3'b000, "every bit clear");
+        $display("[%0d] status_event: clear with nothing pending and writes that clear nothing answered OKAY, STATUS 0",
+                 cycle);
+        write_set(1);
+        request_apply(response);
+        if (response !== OKAY)
+            fail("APPLY refused while not busy");
+        status_write_timed(32'h4, 4'hf, 2, NO_BEAT, data);
+        if (data[2:0] !== 3'b001)
+            fail($sformatf("STATUS read after a clear of nothing pending while busy returned %h, expected busy alone",
+                           data));
+        status_writes_keep(3'b001, "while busy");
+        $display("[%0d] status_event: the same writes while busy leave busy set", cycle);
+        start_stream(SUSTAINED_NUMERATOR, SUSTAINED_DENOMINATOR, 16 * 18 + 2);
+        wait_busy_clear(4000);
+        wait_sent(16 * 18 + 2);
+        drain("status_event, apply");
+
+        // Short bursts over the ring's depth. After each the tiles catch up within a block time, so the
+        // detector falls silent and bit 2 holds what the last event and clear left. The clear's read is
+        // taken at H, at the next axi_clk edge and at the second one.
+        judge_blocks = 1'b0;
+        over_rate_driven = 1'b1;
+        beyond_burst_bound = 1'b1;
+        for (int burst = 0; burst < 4; burst++) begin
+            start_stream(1, 1, adc.index + BURST_OVER_BEATS);
+            wait_sent(stream_limit);
+            expect_status(3'b110, $sformatf("burst %0d of %0d beats at one per cycle", burst, BURST_OVER_BEATS));
+            step(QUIET_CYCLES);
+            expect_status(3'b110, $sformatf("%0d cycles after burst %0d", QUIET_CYCLES, burst));
+            if (burst == 0) begin
+                status_writes_keep(3'b110, "overflow and event bits set");
+                other_writes_keep(3'b110, "overflow and event bits set");
+                $display("[%0d] status_event: writes that clear nothing leave the overflow and event bits set", cycle);
+            end
+            if (burst == 3)
+                break;
+            status_write_timed(32'h4, 4'hf, burst, NO_BEAT, data);
+            if (data[2:0] !== ((burst < 2) ? 3'b110 : 3'b010))
+                fail($sformatf("STATUS read %0d axi_clk edges after the clear's handshake returned %h, expected bits 2:0 %b",
+                               burst, data, (burst < 2) ? 3'b110 : 3'b010));
+            expect_status(3'b010, $sformatf("after the clear that followed burst %0d", burst));
+            $display("[%0d] status_event: burst %0d set bits 1 and 2, a read %0d axi_clk edges after the clear's handshake returned %h, bit 2 clear after",
+                     cycle, burst, burst, data);
+        end
+
+        // rst_n alone clears bit 2; a STATUS write offered while it holds is not taken
+        status_write_in_reset(1'b1, 1'b0, data);
+        if (data[2:0] !== 3'b000)
+            fail($sformatf("STATUS reads %h after rst_n, expected 0", data));
+        status_write_in_reset(1'b1, 1'b1, data);
+        if (data[2:0] !== 3'b000)
+            fail($sformatf("STATUS reads %h after a clear held through rst_n, expected 0", data));
+
+        // Find how many beats after the overrun's pause end the firing: one at a time, each followed by
+        // a clear and a read at the second axi_clk edge after its handshake
+        overrun();
+        expect_status(3'b110, "after the overrun");
+        status_write_timed(32'h4, 4'hf, 2, NO_BEAT, data);
+        if (data[2:0] !== 3'b110)
+            fail($sformatf("STATUS %h after a clear with the detector firing, bit 2 must be set again", data));
+        $display("[%0d] status_event: %0d beats at one per cycle, %0d cycles without, the detector still fires after a clear",
+                 cycle, OVERRUN_BEATS, OVERRUN_PAUSE);
+        ending_beats = 0;
+        while (ending_beats < MAX_ENDING_BEATS && !finished) begin
+            start_stream(1, 1, adc.index + 1);
+            wait_sent(stream_limit);
+            step(4);
+            ending_beats++;
+            status_write_timed(32'h4, 4'hf, 2, NO_BEAT, data);
+            if (data[1] !== 1'b1)
+                fail($sformatf("STATUS reads %h after the overrun, the overflow bit must stay set", data));
+            if (data[2] === 1'b0)
+                break;
+        end
+        if (data[2] !== 1'b0) begin
+            fail($sformatf("the detector still fires %0d beats after the overrun's pause", ending_beats));
+            return;
+        end
+        $display("[%0d] status_event: the detector stopped firing with beat %0d, %0d beats after the pause",
+                 cycle, adc.index - 1, ending_beats);
+
+        // Past a lag of 512 nothing is flagged: bit 2 stays clear, bit 1 set
+        step(QUIET_CYCLES);
+        expect_status(3'b010, "with the lag past 512 beats");
+        start_stream(1, 1, adc.index + 32);
+        wait_sent(stream_limit);
+        step(100);
+        expect_status(3'b010, "32 more beats with the lag past 512 beats");
+        write_register(STATUS_ADDRESS, 32'h4, response);
+        expect_status(3'b010, "cleared with the lag past 512 beats");
+        $display("[%0d] status_event: lag past 512 beats, bit 2 clear and stays clear, bit 1 set", cycle);
+
+        // The same overrun, then the beat that ends the firing taken so that the last event lands on clk
+        // edge H + 1 or H + 2 after the clear's handshake H, and on H itself as the control. A beat taken
+        // at edge A is written at A + 1 and moves the overflow bits from A + 3 on, so the last event is at
+        // A + 2. The read beside the clear, at H or the next axi_clk edge, returns bit 2 from before it.
+        for (int round = 0; round < 3; round++) begin
+            int offset;
+            offset = (round == 0) ? -1 : (round == 1) ? 0 : -2;
+            overrun();
+            start_stream(1, 1, adc.index + ending_beats - 1);
+            wait_sent(stream_limit);
+            step(4);
+            status_write_timed(32'h4, 4'hf, 2, NO_BEAT, data);
+            if (data[2:0] !== 3'b110)
+                fail($sformatf("STATUS %h one beat before the firing ends, bit 2 must be set again after a clear", data));
+            status_write_timed(32'h4, 4'hf, round == 1 ? 1 : 0, offset, data);
+            if (data[2:0] !== 3'b110)
+                fail($sformatf("STATUS read %0d axi_clk edges after the clear's handshake returned %h, expected bits 2:0 110",
+                               round == 1 ? 1 : 0, data));
+            if (offset >= -1) begin
+                expect_status(3'b110, $sformatf("last event at clk edge H + %0d of a clear", offset + 2));
+                $display("[%0d] status_event: last event at clk edge H + %0d of a clear, bit 2 reads set after it",
+                         cycle, offset + 2);
+            end else begin
+                expect_status(3'b010, "last event at clk edge H of a clear");
+                $display("[%0d] status_event: last event at clk edge H of a clear, bit 2 reads clear after it", cycle);
+            end
+
+            // axi_rst_n alone keeps bit 2; a clear offered while it holds is not taken, a held one is
+            // taken after it. Otherwise a clear shows that the detector has stopped.
+            if (round == 0) begin
+                status_write_in_reset(1'b0, 1'b0, data);
+                if (data[2:0] !== 3'b110)
+                    fail($sformatf("STATUS reads %h after axi_rst_n, expected overflow and event bits kept", data));
+                status_write_in_reset(1'b0, 1'b1, data);
+                expect_status(3'b010, "after a clear held through axi_rst_n");
+            end else if (round == 1) begin
+                write_register(STATUS_ADDRESS, 32'h4, response);
+                expect_status(3'b010, "clear after the last event");
+            end
+        end
+    endtask
+
     // Watchdog, about twice each run's length
     initial begin
         int limit;
@@ -2378,6 +2784,7 @@ module rxdsp_tb;
         case (test_name)
             "apply", "axi_reset_apply": limit = 40000;
             "resets": limit = 100000;
+            "status_event": limit = 60000;
             default: limit = 20000;
         endcase
         repeat (limit) @(posedge clk);
@@ -2404,6 +2811,7 @@ module rxdsp_tb;
             "overflow": run_overflow();
             "regmap": run_regmap();
             "passthrough": run_passthrough();
+            "status_event": run_status_event();
             default: fail({"unknown test ", test_name});
         endcase
     endtask
