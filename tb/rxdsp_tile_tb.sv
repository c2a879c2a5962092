// rxdsp_tile testbench

`timescale 1ns/1ps

module rxdsp_tile_tb;

    // Tile figures from the specification (section Latencies fixed by the RTL), in clk cycles.
    // A beat driven in cycle t reaches the port register at the edge that ends cycle t (E0).
    localparam int DECISION_PHASE = 11;    // phase counter of every dec_valid pulse
    localparam int WORD0_CYCLES = 92;      // beat_first in cycle t, word 0 in cycle t + 92 (the cycle after E0 + 91)
    localparam int MARKER_CYCLES = 19;     // beat_first at the pins until the last stage holds the new set
    localparam int HOLD_LEAD_CYCLES = 15;  // a word waits at most 15 cycles for its phase
    localparam int RESET_MIN_CYCLES = 8;   // shortest rst_n that the top delivers (section Resets)

    // The interface gives no first usable cycle after rst_n rises, and the tile registers its reset.
    // Stay idle a few cycles after the release to avoid driving into the registered reset.
    localparam int QUIET_AFTER_RESET = 4;

    // Bench sizes
    localparam int MAX_BEATS = 1024;
    localparam int MAX_BLOCKS = 64;
    localparam int MAX_SETS = 5;
    localparam int MAX_COEFFICIENTS = 32;
    localparam int ERROR_LIMIT = 20;

    // Ports
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic [287:0] beat_data = '0;
    logic beat_valid = 1'b0;
    logic beat_first = 1'b0;
    logic coef_write = 1'b0;
    logic [4:0] coef_index = '0;
    logic [7:0] coef_value = '0;
    logic coef_apply = 1'b0;
    wire [63:0] dec_data;
    wire dec_valid;
    logic [127:0] dac_in_data = '0;
    logic dac_in_valid = 1'b0;
    wire [127:0] dac_out_data;
    wire dac_out_valid;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [3:0] scan_in = '0;
    wire [3:0] scan_out;

    rxdsp_tile dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .beat_data     (beat_data),
        .beat_valid    (beat_valid),
        .beat_first    (beat_first),
        .coef_write    (coef_write),
        .coef_index    (coef_index),
        .coef_value    (coef_value),
        .coef_apply    (coef_apply),
        .dec_data      (dec_data),
        .dec_valid     (dec_valid),
        .dac_in_data   (dac_in_data),
        .dac_in_valid  (dac_in_valid),
        .dac_out_data  (dac_out_data),
        .dac_out_valid (dac_out_valid),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Run control
    string test_name = "blocks";
    string cases_root = "tests/cases";
    int error_count = 0;
    bit finished = 1'b0;
    int blocks_checked = 0;
    int words_checked = 0;

    // Clock
    real period_ns = 1.0;
    longint cycle = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // Case data, each entry one bit wider than its file's items so that an unread entry stands out
    localparam logic [31:0] UNREAD_COUNT = 32'hffff_ffff;
    logic [288:0] beats [MAX_BEATS];
    logic [64:0] expect_words [MAX_SETS * MAX_BLOCKS * 16];
    logic [8:0] coefficient_sets [MAX_SETS * MAX_COEFFICIENTS];
    logic [31:0] count_words [4];
    int beat_count = 0;
    int block_total = 0;
    int set_count = 0;
    int ffe_taps = 0;
    int coefficient_count = 0;

    task automatic fail(input string message);
        if (finished)
            return;
        error_count++;
        $display("[%0d] ERROR %s", cycle, message);
        if (error_count >= ERROR_LIMIT) begin
            $display("[%0d] error limit reached", cycle);
            finish_run();
        end
    endtask

    task automatic finish_run();
        if (finished)
            return;
        finished = 1'b1;
        $display("[%0d] %s: %0d errors, %0d blocks and %0d words checked", cycle, test_name, error_count,
                 blocks_checked, words_checked);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // Case loading

    task automatic load_case(input string name);
        string folder;
        folder = {cases_root, "/", name, "/"};
        for (int i = 0; i < 4; i++)
            count_words[i] = UNREAD_COUNT;
        $readmemh({folder, "count.hex"}, count_words);
        if (count_words[0] == UNREAD_COUNT || count_words[3] == UNREAD_COUNT) begin
            fail({"cannot read ", folder, "count.hex"});
            finish_run();
            return;
        end
        beat_count = count_words[0];
        block_total = count_words[1];
        set_count = count_words[2];
        ffe_taps = count_words[3];
        coefficient_count = 10 + 2 * ffe_taps;
        if (beat_count < 18 || beat_count > MAX_BEATS || block_total < 1 || block_total > MAX_BLOCKS
                || set_count < 1 || set_count > MAX_SETS || ffe_taps != 11) begin
            fail($sformatf("%s holds %0d beats, %0d blocks, %0d sets, %0d taps; the bench takes up to %0d beats and %0d sets at 11 taps",
                           name, beat_count, block_total, set_count, ffe_taps, MAX_BEATS, MAX_SETS));
            finish_run();
            return;
        end

        for (int i = 0; i < MAX_BEATS; i++)
            beats[i] = {1'b1, 288'd0};
        for (int i = 0; i < MAX_SETS * MAX_BLOCKS * 16; i++)
            expect_words[i] = {1'b1, 64'd0};
        for (int i = 0; i < MAX_SETS * MAX_COEFFICIENTS; i++)
            coefficient_sets[i] = {1'b1, 8'd0};
        $readmemh({folder, "beats.hex"}, beats);
        for (int k = 0; k < set_count; k++) begin
            $readmemh({folder, $sformatf("coef_set%0d.hex", k)}, coefficient_sets, k * MAX_COEFFICIENTS);
            $readmemh({folder, $sformatf("expect_set%0d.hex", k)}, expect_words, k * MAX_BLOCKS * 16);
        end

        // Check that every file had exactly its lines
        for (int i = 0; i < MAX_BEATS; i++)
            if (beats[i][288] != (i >= beat_count)) begin
                fail($sformatf("beats.hex of %s does not hold exactly %0d beats", name, beat_count));
                break;
            end
        for (int k = 0; k < set_count; k++) begin
            for (int i = 0; i < MAX_COEFFICIENTS; i++)
                if (coefficient_sets[k * MAX_COEFFICIENTS + i][8] != (i >= coefficient_count)) begin
                    fail($sformatf("coef_set%0d.hex of %s does not hold exactly %0d coefficients", k, name,
                                   coefficient_count));
                    break;
                end
            for (int i = 0; i < MAX_BLOCKS * 16; i++)
                if (expect_words[k * MAX_BLOCKS * 16 + i][64] != (i >= 16 * block_total)) begin
                    fail($sformatf("expect_set%0d.hex of %s does not hold exactly %0d words", k, name,
                                   16 * block_total));
                    break;
                end
        end
        if (error_count > 0) begin
            finish_run();
            return;
        end

        // Hold set 0 to the reset defaults
        for (int i = 0; i < coefficient_count; i++)
            if (coefficient_sets[i][7:0] !== default_value(i))
                fail($sformatf("coefficient set 0 differs from the reset defaults at index %0d", i));
        $display("[%0d] case %s: %0d beats, %0d blocks, %0d sets, FFE_TAPS %0d", cycle, name, beat_count,
                 block_total, set_count, ffe_taps);
    endtask

    function automatic logic [7:0] default_value(input int index);
        int cursor;
        cursor = (ffe_taps - 1) / 2;
        if (index == 0 || index == 4 || index == 6 + cursor || index == 6 + ffe_taps + cursor)
            return 8'd64;
        return 8'd0;
    endfunction

    // Reference state, updated from the inputs that the tile samples at each edge
    typedef struct {
        int block;
        int set;
        longint start;
        bit stalled;
    } block_entry_t;

    block_entry_t owed [$];
    logic [7:0] pending_model [MAX_COEFFICIENTS];
    int active_set = 0;
    bit armed = 1'b0;
    longint apply_start = -1000;
    longint flush_cycle = -1;
    bit in_reset = 1'b1;
    bit reset_seen = 1'b0;
    int slot = 0;
    int driven_block = 0;
    bit driven_stalled = 1'b0;
    int sets_taken [MAX_SETS];
    int taken_before_last [2];
    longint checks_from = 64'h7fff_ffff_ffff;
    logic [7:0] coef_value_seen = '0;

    function automatic int pending_set();
        for (int k = 0; k < set_count; k++) begin
            bit same = 1'b1;
            for (int i = 0; i < coefficient_count; i++)
                if (pending_model[i] !== coefficient_sets[k * MAX_COEFFICIENTS + i][7:0])
                    same = 1'b0;
            if (same)
                return k;
        end
        return -1;
    endfunction

    always @(posedge clk) begin
        cycle++;
        if (rst_n !== 1'b1) begin
            // The tile may still send one word in the cycle after the edge that sees rst_n low
            if (!in_reset)
                flush_cycle = cycle + 1;
            if (!reset_seen)
                checks_from = cycle + 1;
            in_reset = 1'b1;
            reset_seen = 1'b1;
            armed = 1'b0;
            active_set = 0;
            for (int i = 0; i < MAX_COEFFICIENTS; i++)
                pending_model[i] = default_value(i);
        end else begin
            in_reset = 1'b0;

            // scan_en opens every clock gate, so the whole pending bank takes the registered coef_value.
            // The active copies load too, which leaves the active set unknown until the next apply.
            if (scan_en === 1'b1) begin
                if (armed || cycle - 1 < apply_start + MARKER_CYCLES)
                    fail("bench fault: scan_en raised while an apply is on its way through the tile");
                for (int i = 0; i < coefficient_count; i++)
                    pending_model[i] = coef_value_seen;
                active_set = -1;
            end

            if (coef_write === 1'b1) begin
                if (armed || cycle - 1 < apply_start + MARKER_CYCLES)
                    fail("bench fault: coefficient written while an apply is on its way through the tile");
                if (coef_index < coefficient_count)
                    pending_model[coef_index] = coef_value;
            end
            if (beat_valid === 1'b1 && beat_first === 1'b1) begin
                block_entry_t entry;
                if (armed || coef_apply === 1'b1) begin
                    active_set = pending_set();
                    if (active_set < 0) begin
                        fail("bench fault: an apply takes a pending set that is not one of the case's sets");
                        active_set = 0;
                    end
                    apply_start = cycle - 1;
                    sets_taken[active_set]++;
                end
                if (active_set < 0) begin
                    fail("bench fault: a block starts with no apply after scan_en");
                    active_set = 0;
                end
                armed = 1'b0;
                entry.block = driven_block;
                entry.set = active_set;
                entry.start = cycle - 1;
                entry.stalled = driven_stalled;
                owed.push_back(entry);
                taken_before_last[1] = taken_before_last[0];
                taken_before_last[0] = active_set;
                $display("[%0d] block %0d starts with set %0d%0s", cycle - 1, entry.block, entry.set,
                         entry.stalled ? ", stalls planned" : "");
            end else if (coef_apply === 1'b1) begin
                armed = 1'b1;
            end
        end
        coef_value_seen = coef_value;
    end

    // Output checks, each cycle at the falling edge
    logic [127:0] dac_sent_data = '0;
    logic dac_sent_valid = 1'b0;
    int word_index = 0;
    bit hold_known = 1'b0;
    bit hold_changed = 1'b0;
    logic [63:0] hold_word = '0;
    logic [63:0] hold_next = '0;
    longint hold_change_cycle = 0;
    longint last_pulse = 0;

    task automatic check_pulse();
        block_entry_t entry;
        logic [63:0] wanted;
        int phase;
        phase = int'((cycle - 1 - slot) % 16);
        if (phase != DECISION_PHASE)
            fail($sformatf("dec_valid at phase %0d", phase));
        if (owed.size() == 0) begin
            fail($sformatf("dec_valid with no word owed, dec_data %h", dec_data));
            return;
        end
        entry = owed[0];
        wanted = expect_words[(entry.set * MAX_BLOCKS + entry.block) * 16 + word_index][63:0];
        if (dec_data !== wanted)
            fail($sformatf("block %0d word %0d is %h, set %0d gives %h", entry.block, word_index, dec_data,
                           entry.set, wanted));
        if (!entry.stalled && cycle != entry.start + WORD0_CYCLES + 16 * word_index)
            fail($sformatf("block %0d word %0d left %0d cycles after its lead beat, expected %0d", entry.block,
                           word_index, cycle - entry.start, WORD0_CYCLES + 16 * word_index));
        words_checked++;
        word_index++;
        if (word_index == 16) begin
            void'(owed.pop_front());
            blocks_checked++;
            word_index = 0;
        end
    endtask

    // dec_data changes at most once between two pulses, to the next pulse's word, and not earlier than
    // HOLD_LEAD_CYCLES before that pulse
    task automatic check_hold();
        if (dec_valid === 1'b1) begin
            if (hold_known && hold_changed && dec_data !== hold_next)
                fail($sformatf("dec_data went to %h before the pulse, which carries %h", hold_next, dec_data));
            if (hold_known && hold_changed && hold_change_cycle < cycle - HOLD_LEAD_CYCLES)
                fail($sformatf("dec_data took its next word %0d cycles before the pulse", cycle - hold_change_cycle));
            hold_known = 1'b1;
            hold_changed = 1'b0;
            hold_word = dec_data;
            last_pulse = cycle;
        end else if (hold_known) begin
            if (!hold_changed && dec_data !== hold_word) begin
                hold_changed = 1'b1;
                hold_next = dec_data;
                hold_change_cycle = cycle;
            end else if (hold_changed && dec_data !== hold_next) begin
                fail($sformatf("dec_data changed twice since the pulse at cycle %0d: %h, %h, %h", last_pulse,
                               hold_word, hold_next, dec_data));
                hold_next = dec_data;
            end
        end
    endtask

    always @(negedge clk) begin
        // Pass-through: one register, no reset, no enable
        if (cycle >= 1 && (dac_out_data !== dac_sent_data || dac_out_valid !== dac_sent_valid))
            fail($sformatf("dac_out %h/%b, dac_in one cycle before %h/%b", dac_out_data, dac_out_valid,
                           dac_sent_data, dac_sent_valid));
        for (int i = 0; i < 4; i++)
            dac_in_data[32 * i +: 32] = $urandom;
        dac_in_valid = $urandom_range(1, 0);
        dac_sent_data = dac_in_data;
        dac_sent_valid = dac_in_valid;

        // Words lost to a reset are no longer owed
        if (cycle == flush_cycle) begin
            owed.delete();
            word_index = 0;
            hold_known = 1'b0;
        end

        if (cycle >= checks_from) begin
            if (dec_valid !== 1'b0 && dec_valid !== 1'b1)
                fail("dec_valid is unknown");
            if (dec_valid === 1'b1 && $isunknown(dec_data))
                fail("dec_data is unknown with dec_valid");
            if (dec_valid === 1'b1 && in_reset && cycle >= flush_cycle)
                fail("dec_valid during reset");
            if (dec_valid === 1'b1)
                check_pulse();
            check_hold();
        end
    end

    // Drivers, each changing its own inputs at the falling edge

    function automatic logic [287:0] random_beat();
        logic [287:0] value;
        for (int i = 0; i < 9; i++)
            value[32 * i +: 32] = $urandom;
        return value;
    endfunction

    // A reset stops every driver sequence begun before it
    bit abort_drivers = 1'b0;
    int reset_epoch = 0;

    task automatic wait_cycle(input longint target);
        if (cycle > target)
            fail($sformatf("bench fault: cycle %0d already passed", target));
        while (cycle < target && !finished)
            @(negedge clk);
    endtask

    task automatic beat_idle();
        beat_valid = 1'b0;
        beat_first = $urandom_range(1, 0);
        beat_data = random_beat();
    endtask

    // Next cycle of the tile's slot, at least `after` (the slot is the cycle count mod 16)
    function automatic longint slot_cycle(input longint after);
        longint c;
        c = after;
        while (c % 16 != slot)
            c++;
        return c;
    endfunction

    // Send block n (its lead beat, 16 beats and 2 trail beats) in the tile's slot from cycle `start`.
    // stall_percent is the chance of one to three empty slots before each beat after the lead.
    task automatic send_block(input int n, input longint start, input int stall_percent, output longint first_cycle,
                              output longint end_cycle);
        int skip [19];
        bit stalled;
        longint c;
        int epoch;
        epoch = reset_epoch;
        stalled = 1'b0;
        for (int b = 0; b < 19; b++) begin
            skip[b] = 0;
            if (b > 0 && $urandom_range(99, 0) < stall_percent)
                skip[b] = $urandom_range(3, 1);
            stalled |= (skip[b] != 0);
        end
        c = slot_cycle((start > cycle) ? start : cycle);
        first_cycle = c;
        for (int b = 0; b < 19; b++) begin
            int index;
            c = slot_cycle(c + 16 * skip[b]);
            wait_cycle(c);
            if (abort_drivers || epoch != reset_epoch || finished) begin
                beat_idle();
                end_cycle = cycle;
                return;
            end
            index = 16 * n - 1 + b;
            beat_valid = 1'b1;
            beat_first = (b == 0);
            beat_data = (index < 0) ? '0 : beats[index][287:0];
            if (b == 0) begin
                driven_block = n;
                driven_stalled = stalled;
            end
            @(negedge clk);
            beat_idle();
            c++;
        end
        end_cycle = c;
    endtask

    task automatic coef_idle();
        coef_write = 1'b0;
        coef_apply = 1'b0;
        coef_index = 5'($urandom);
        coef_value = 8'($urandom);
    endtask

    // Write set k from cycle `start`, one coefficient per cycle in random order, some after a wrong value
    task automatic load_set(input int k, input longint start, output longint end_cycle);
        int order [MAX_COEFFICIENTS];
        int epoch;
        epoch = reset_epoch;
        for (int i = 0; i < coefficient_count; i++)
            order[i] = i;
        for (int i = coefficient_count - 1; i > 0; i--) begin
            int j;
            int swap;
            j = $urandom_range(i, 0);
            swap = order[i];
            order[i] = order[j];
            order[j] = swap;
        end
        wait_cycle(start);
        for (int i = 0; i < coefficient_count && !abort_drivers && epoch == reset_epoch && !finished; i++) begin
            if ($urandom_range(3, 0) == 0) begin
                coef_write = 1'b1;
                coef_index = 5'(order[i]);
                coef_value = 8'($urandom);
                @(negedge clk);
            end
            if (abort_drivers || epoch != reset_epoch)
                break;
            coef_write = 1'b1;
            coef_index = 5'(order[i]);
            coef_value = coefficient_sets[k * MAX_COEFFICIENTS + order[i]][7:0];
            @(negedge clk);
        end
        coef_idle();
        end_cycle = cycle;
    endtask

    task automatic apply_at(input longint target);
        int epoch;
        epoch = reset_epoch;
        wait_cycle(target);
        if (abort_drivers || epoch != reset_epoch || finished)
            return;
        coef_apply = 1'b1;
        @(negedge clk);
        coef_idle();
    endtask

    task automatic reset_tile(input int length);
        wait_cycle(cycle);
        rst_n = 1'b0;
        abort_drivers = 1'b1;
        reset_epoch++;
        beat_idle();
        coef_idle();
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
        repeat (QUIET_AFTER_RESET) @(negedge clk);
        abort_drivers = 1'b0;
    endtask

    // Wait until every owed word has left, then watch for strays
    task automatic drain(input string label);
        longint start;
        start = cycle;
        while (owed.size() > 0 && cycle - start < 600 && !finished)
            @(negedge clk);
        repeat (100) @(negedge clk);
        if (owed.size() > 0)
            fail($sformatf("%s: %0d blocks still owed, word %0d of the first", label, owed.size(), word_index));
        else
            $display("[%0d] %s: every block checked", cycle, label);
        if (hold_changed)
            fail("dec_data changed after the last pulse with no word to follow");
    endtask

    // Send a run of blocks back to back (gaps of idle slots optional) and return the slot after the last
    task automatic send_blocks(input int count, input int stall_percent, input int gap_percent, inout longint c);
        int epoch;
        epoch = reset_epoch;
        for (int i = 0; i < count && !abort_drivers && epoch == reset_epoch; i++) begin
            longint first_cycle;
            int gap;
            gap = ($urandom_range(99, 0) < gap_percent) ? $urandom_range(6, 1) : 0;
            send_block($urandom_range(block_total - 1, 0), c + 16 * gap, stall_percent, first_cycle, c);
        end
    endtask

    // Runs

    task automatic start(input int reset_length);
        reset_tile(reset_length);
        slot = $urandom_range(15, 0);
        $display("[%0d] reset for %0d cycles, tile slot %0d", cycle, reset_length, slot);
    endtask

    // Blocks with every set, stalls, idle slots and pending writes that no apply takes
    task automatic run_blocks();
        int order [8] = '{0, 1, 2, 3, 4, 0, 3, 1};
        longint c;
        start(RESET_MIN_CYCLES + 2);
        c = cycle + 1;
        for (int s = 0; s < 8; s++) begin
            int k;
            longint load_start;
            longint load_end;
            k = order[s] % set_count;
            // Load the next set during the last block of this segment, apply it before the next
            if (s > 0) begin
                load_start = write_from();
                fork
                    begin
                        longint last_first;
                        longint end_cycle;
                        send_block($urandom_range(block_total - 1, 0), c, 10, last_first, end_cycle);
                        c = end_cycle;
                    end
                    begin
                        load_set(k, load_start, load_end);
                        apply_at(load_end + $urandom_range(40, 0));
                    end
                join
            end
            $display("[%0d] blocks: segment %0d with set %0d", cycle, s, k);
            send_blocks(6, (s % 2) ? 25 : 0, 30, c);
        end

        // Pending writes with no apply leave the active set alone
        fork
            begin
                longint load_end;
                load_set((order[7] + 1) % set_count, write_from(), load_end);
            end
            send_blocks(3, 0, 0, c);
        join
        send_blocks(2, 10, 0, c);
        drain("blocks");
        for (int k = 0; k < set_count; k++)
            if (sets_taken[k] == 0)
                fail($sformatf("no block took set %0d", k));
        run_scan_load();
    endtask

    // Fill the pending bank from set `wrong_set`, raise scan_en for one cycle with coef_write low and
    // coef_value at `value`, then write set 0 where it differs from `value`. Only a register whose gate
    // opened under scan_en holds set 0 at the apply, and any one left with its old value changes every block.
    task automatic scan_round(input logic [7:0] value, input int wrong_set, inout longint c);
        longint load_end;
        int scan_loaded;
        load_set(wrong_set, write_from(), load_end);
        scan_loaded = 0;
        for (int i = 0; i < coefficient_count; i++)
            if (coefficient_sets[i][7:0] === value) begin
                scan_loaded++;
                if (coefficient_sets[wrong_set * MAX_COEFFICIENTS + i][7:0] === value)
                    fail($sformatf("bench fault: set %0d already holds %h at index %0d", wrong_set, value, i));
            end

        // Hold coef_value for the port register, then open the gates for one edge
        coef_write = 1'b0;
        coef_value = value;
        @(negedge clk);
        scan_en = 1'b1;
        @(negedge clk);
        scan_en = 1'b0;
        coef_idle();

        // Write the rest of set 0 and apply it
        for (int i = 0; i < coefficient_count; i++)
            if (coefficient_sets[i][7:0] !== value) begin
                coef_write = 1'b1;
                coef_index = 5'(i);
                coef_value = coefficient_sets[i][7:0];
                @(negedge clk);
            end
        coef_idle();
        apply_at(cycle + 1 + $urandom_range(20, 0));
        c = cycle + 1;
        send_blocks(2, 0, 0, c);
        drain($sformatf("scan_load: %0d registers loaded with %h by scan_en alone", scan_loaded, value));
    endtask

    task automatic run_scan_load();
        longint c;
        c = cycle + 1;
        scan_round(8'd0, 3, c);
        scan_round(8'd64, 4, c);
    endtask

    // First cycle in which the pending registers may be written again
    function automatic longint write_from();
        return (apply_start + MARKER_CYCLES > cycle) ? apply_start + MARKER_CYCLES : cycle;
    endfunction

    // Blocks A, B and C back to back, with coef_apply `offset` cycles from B's lead beat.
    // B takes the new set for an offset of 0 or less, C otherwise.
    task automatic apply_near_lead(input int k, input int offset, inout longint c);
        longint lead_a;
        longint lead_b;
        lead_a = slot_cycle(c);
        lead_b = lead_a + 16 * 19;
        fork
            send_blocks(3, 0, 0, c);
            begin
                longint load_end;
                load_set(k, lead_a + MARKER_CYCLES, load_end);
                if (load_end > lead_b + offset)
                    fail("bench fault: set loaded too late for its apply");
                apply_at(lead_b + offset);
            end
        join
        $display("[%0d] apply_edges: set %0d applied %0d cycles from a lead beat, blocks take sets %0d, %0d", cycle, k,
                 offset, taken_before_last[1], taken_before_last[0]);
    endtask

    // coef_apply a few cycles before, at and after a lead beat, and in idle stretches
    task automatic run_apply_edges();
        int offsets [12] = '{-1, 0, 1, -2, 2, -16, 15, 16, -17, 17, 303, -200};
        int k;
        longint c;
        start(RESET_MIN_CYCLES);
        c = cycle + 1;
        k = 0;
        for (int i = 0; i < 12; i++) begin
            k = (k + 1 + $urandom_range(set_count - 2, 0)) % set_count;
            apply_near_lead(k, offsets[i], c);
        end

        // Apply in a long idle stretch, then two pulses before one block
        for (int i = 0; i < 2; i++) begin
            longint load_end;
            k = (k + 1) % set_count;
            load_set(k, write_from(), load_end);
            apply_at(load_end + 50);
            if (i == 1)
                apply_at(load_end + 120);
            c = cycle + 300;
            send_blocks(2, 0, 0, c);
            $display("[%0d] apply_edges: set %0d applied %0s with no beat, blocks take sets %0d, %0d", cycle, k,
                     i == 0 ? "once" : "twice", taken_before_last[1], taken_before_last[0]);
        end
        drain("apply_edges");
    endtask

    // Reset at `delay` cycles after the lead beat of a block that runs with a loaded set
    // kind 0: during the block, 1: while a set is being written, 2: with an apply armed, 3: with an apply's
    // marker on its way through the tile
    task automatic reset_case(input int kind, input int delay, input int length);
        longint c;
        longint lead;
        longint load_end;
        int k;
        k = (3 + kind % 2) % set_count;
        load_set(k, write_from(), load_end);
        apply_at(load_end + 1);
        c = cycle + 1;
        lead = slot_cycle(c);
        fork
            send_blocks(2, 0, 0, c);
            begin
                if (kind != 0)
                    load_set((k + 1) % set_count, lead + MARKER_CYCLES, load_end);
                if (kind == 2)
                    apply_at(load_end + 2);
                if (kind == 3)
                    apply_at(lead + 16 * 19 - 3);
            end
            begin
                wait_cycle(lead + delay);
                reset_tile(length);
            end
        join

        // New slot; defaults in every stage, then an apply of the untouched pending set, then a loaded set
        slot = $urandom_range(15, 0);
        c = cycle + 1;
        send_blocks(1, 10, 0, c);
        apply_at(cycle + 2);
        send_blocks(1, 0, 0, c);
        load_set(1, write_from(), load_end);
        apply_at(load_end + 1);
        send_blocks(1, 0, 0, c);
        drain($sformatf("reset %0d cycles long, %0d cycles after a lead beat (case %0d), slot now %0d", length,
                        delay, kind, slot));
    endtask

    task automatic run_resets();
        longint c;
        start(RESET_MIN_CYCLES);
        c = cycle + 1;
        send_blocks(1, 0, 0, c);
        reset_case(0, 40, RESET_MIN_CYCLES);
        reset_case(0, 16 * 19 + 20, RESET_MIN_CYCLES + 5);
        reset_case(0, 16 * 19 + 150, RESET_MIN_CYCLES);
        reset_case(1, MARKER_CYCLES + 10, RESET_MIN_CYCLES + 1);
        reset_case(2, 200, RESET_MIN_CYCLES);
        reset_case(3, 16 * 19 + 5, RESET_MIN_CYCLES);
        reset_case(0, 16 * 38 + 60, 40);
    endtask

    // Watchdog, well beyond the longest run
    initial begin
        repeat (200000) @(posedge clk);
        fail("watchdog: 200000 cycles without an end");
        finish_run();
    end

    // Main
    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", cases_root));
        for (int k = 0; k < MAX_SETS; k++)
            sets_taken[k] = 0;
        beat_idle();
        coef_idle();
        scan_in = 4'($urandom);
        $display("[%0d] test %s, clk period %0.3f ns", cycle, test_name, period_ns);
        load_case("short");
        if (!finished) begin
            @(negedge clk);
            case (test_name)
                "blocks": run_blocks();
                "apply_edges": run_apply_edges();
                "reset": run_resets();
                "scan_load": begin
                    start(RESET_MIN_CYCLES);
                    run_scan_load();
                end
                default: fail({"unknown test ", test_name});
            endcase
        end
        repeat (20) @(negedge clk);
        finish_run();
    end

endmodule
