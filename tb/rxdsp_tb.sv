// rxdsp_top testbench

`timescale 1ns/1ps

module rxdsp_tb;

    // Burst bound of the ADC stream (section Ring size and the burst bound): in every window of W
    // cycles at most 67/80 W + 16 beats
    localparam int SUSTAINED_NUMERATOR = 67;
    localparam int SUSTAINED_DENOMINATOR = 80;
    localparam int BURST_BEATS = 16;

    // Timing figures, in clk cycles unless the name says otherwise.
    // The minimum reset lengths are the specification's (section Resets). The specification leaves
    // the latencies to the RTL: the first three are the values this bench measured on it and holds
    // it to, the rest are bounds set here.
    localparam int CORE_RESET_ENTRY_CYCLES = 10;  // rst_n first seen low at an edge until fec_valid is held low
    localparam int ADC_FIRST_EDGE = 2;            // rst_n first seen high at edge R, beat 0 is taken at edge R + 2
    localparam int AXI_RESET_ENTRY_EDGES = 3;     // axi_clk edges of a reset before every AXI ready and valid is low
    localparam int RST_N_MIN_CYCLES = 8;
    localparam int AXI_RST_N_MIN_CYCLES = 8;
    localparam int APPLY_TAKEN_CYCLES = 32;       // a block whose lead beat arrives later than this after the APPLY write is taken uses the new set
    localparam int BUSY_CLEAR_CYCLES = 64;        // busy reads clear this long after the lead beat of the sixteenth block with the new set
    localparam int BUSY_HOLD_CYCLES = 26;         // busy still reads set this long after that lead beat
    localparam int BLOCK_LATENCY_CYCLES = 900;    // trail beat in to the block's first FEC word, at most
    localparam int WRITE_EFFECT_EDGES = 2;        // axi_clk edges after a write in which a read of that register may give either value

    // Bench sizes
    localparam int MAX_BEATS = 4096;
    localparam int MAX_SENT = 8192;
    localparam int MAX_BLOCKS = 256;
    localparam int MAX_SETS = 5;
    localparam int MAX_COEFFICIENTS = 32;
    localparam int MAX_APPLIES = 64;
    localparam int MAX_GAPS = 64;
    localparam int TILE_COUNT = 16;
    localparam int BLOCK_CYCLES = 304;
    localparam int AXI_TIMEOUT_EDGES = 32;
    localparam int ERROR_LIMIT = 20;

    // Register map
    localparam int APPLY_ADDRESS = 'h080;
    localparam int STATUS_ADDRESS = 'h084;
    localparam int INFO_ADDRESS = 'h088;
    localparam int APPLY_WORD = APPLY_ADDRESS / 4;
    localparam int STATUS_WORD = STATUS_ADDRESS / 4;
    localparam int INFO_WORD = INFO_ADDRESS / 4;
    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam int EITHER = -1;

    // Outcomes and states
    localparam int AXI_DONE = 0;
    localparam int AXI_ABORTED = 1;
    localparam int AXI_TIMEOUT = 2;
    localparam int APPLY_IDLE = 0;
    localparam int APPLY_BUSY = 1;
    localparam int APPLY_MAYBE = 2;

    // Ports
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic axi_rst_n = 1'b0;
    logic axi_clk_phase = 1'b0;
    logic [287:0] adc_data = '0;
    logic adc_valid = 1'b0;
    wire [63:0] fec_data;
    wire fec_valid;
    logic [255:0] dac_in_data = '0;
    logic dac_in_valid = 1'b0;
    wire [255:0] dac_out_data;
    wire dac_out_valid;
    logic [11:0] s_axi_awaddr = '0;
    logic s_axi_awvalid = 1'b0;
    wire s_axi_awready;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0] s_axi_wstrb = '0;
    logic s_axi_wvalid = 1'b0;
    wire s_axi_wready;
    wire [1:0] s_axi_bresp;
    wire s_axi_bvalid;
    logic s_axi_bready = 1'b0;
    logic [11:0] s_axi_araddr = '0;
    logic s_axi_arvalid = 1'b0;
    wire s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0] s_axi_rresp;
    wire s_axi_rvalid;
    logic s_axi_rready = 1'b0;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [15:0] scan_in = '0;
    wire [15:0] scan_out;

    rxdsp_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .axi_rst_n     (axi_rst_n),
        .axi_clk_phase (axi_clk_phase),
        .adc_data      (adc_data),
        .adc_valid     (adc_valid),
        .fec_data      (fec_data),
        .fec_valid     (fec_valid),
        .dac_in_data   (dac_in_data),
        .dac_in_valid  (dac_in_valid),
        .dac_out_data  (dac_out_data),
        .dac_out_valid (dac_out_valid),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Run control
    string test_name = "workload";
    string cases_root = "tests/cases";
    int error_count = 0;
    bit finished = 1'b0;

    // Clock
    real period_ns = 1.0;
    longint cycle = 0;
    event tick;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // SoC bus clock
    // soc_clk rises on the clk edge after each cycle in which axi_clk_phase is high, as the SoC's own
    // 500 MHz clock does. A test may hold it for one cycle (soc_slip) to move its phase.
    logic soc_clk = 1'b0;
    logic soc_next = 1'b0;
    bit soc_slip = 1'b0;

    // Case data
    logic [287:0] beats [MAX_BEATS];
    logic [63:0] expect_words [MAX_SETS * MAX_BLOCKS * 16];
    logic [7:0] coefficient_sets [MAX_SETS * MAX_COEFFICIENTS];
    logic [31:0] count_words [4];
    int beat_count = 0;
    int block_total = 0;
    int set_count = 0;
    int ffe_taps = 0;
    int coefficient_count = 0;

    // ADC stream state
    typedef struct {
        int index;
        int accumulator;
        int gap;
        int gap_pointer;
        bit sent;
    } adc_state_t;

    adc_state_t adc = '{default: 0};
    bit stream_on = 1'b0;
    int rate_numerator = 85;
    int rate_denominator = 101;
    int stream_limit = 0;
    int gap_after [MAX_GAPS];
    int gap_length [MAX_GAPS];
    int gap_total = 0;
    bit adc_noise_in_reset = 1'b0;
    longint burst_level = 0;
    longint burst_floor = 0;
    longint burst_peak = 0;
    bit beyond_burst_bound = 1'b0;
    longint beat_edge [MAX_SENT];

    // Reset bookkeeping
    string start_reset = "";
    bit started = 1'b0;
    longint core_quiet_until = 0;
    longint core_ready_edge = 64'h7fff_ffff_ffff;
    bit fec_checks_on = 1'b0;
    bit axi_checks_on = 1'b0;
    int bus_epoch = 0;

    // FEC collection
    int block_count = 0;
    int word_index = 0;
    bit burst_broken = 1'b0;
    logic [63:0] block_words [16];
    longint block_first_edge [MAX_BLOCKS];
    bit judge_blocks = 1'b1;

    // Coefficient set sequence of this epoch
    int sequence_set [MAX_APPLIES];
    longint sequence_accept_edge [MAX_APPLIES];
    bit sequence_optional [MAX_APPLIES];
    int sequence_first_block [MAX_APPLIES];
    int sequence_blocks [MAX_APPLIES];
    int sequence_block_floor [MAX_APPLIES];
    longint sequence_clear_edge [MAX_APPLIES];
    longint sequence_busy_edge [MAX_APPLIES];
    bit sequence_clear_checked [MAX_APPLIES];
    int sequence_length = 1;
    int sequence_position = 0;
    int apply_state = APPLY_IDLE;
    int apply_entry = 0;
    bit over_rate_driven = 1'b0;
    bit overflow_seen = 1'b0;

    // Sets that some applied block decoded with, over the whole run
    bit [MAX_SETS-1:0] sets_taken = '0;

    // Port trace, cycles chosen with +trace_from and +trace_to
    longint trace_from = -1;
    longint trace_to = -1;

    // Pass-through history
    logic [255:0] dac_history [16];
    logic dac_valid_history [16];
    longint dac_first_edge = -1;
    int dac_mode = 0;
    int dac_walk = 0;

    // AXI outputs as seen before each edge
    logic seen_awready = 1'b0;
    logic seen_wready = 1'b0;
    logic seen_bvalid = 1'b0;
    logic [1:0] seen_bresp = '0;
    logic seen_arready = 1'b0;
    logic seen_rvalid = 1'b0;
    logic [31:0] seen_rdata = '0;
    logic [1:0] seen_rresp = '0;

    // Register model
    logic [7:0] mirror [MAX_COEFFICIENTS];
    logic [7:0] defaults [MAX_COEFFICIENTS];
    int recent_write_word = -1;
    logic [7:0] recent_write_old = '0;
    longint recent_write_edge = 0;

    // AXI monitor state
    bit axi_was_reset = 1'b0;
    int axi_quiet_edges = 0;
    bit aw_taken = 1'b0;
    bit w_taken = 1'b0;
    logic [11:0] taken_address = '0;
    logic [31:0] taken_data = '0;
    logic [3:0] taken_strobe = '0;
    bit write_open = 1'b0;
    int write_expect = 0;
    bit write_is_apply = 1'b0;
    int write_apply_set = 0;
    longint write_accept_edge = 0;
    bit read_open = 1'b0;
    int read_word = 0;
    int read_expect = 0;
    logic [31:0] read_value_new = '0;
    logic [31:0] read_value_old = '0;
    longint read_accept_edge = 0;
    bit status_idle_certain = 1'b0;
    int status_state_at_read = 0;
    int status_entry_at_read = 0;
    bit status_busy_certain = 1'b0;
    bit status_overflow_possible = 1'b0;
    bit status_overflow_sticky = 1'b0;
    bit hold_b = 1'b0;
    bit hold_r = 1'b0;
    bit write_response_seen = 1'b0;
    bit read_response_seen = 1'b0;
    longint write_latency = -1;
    longint read_latency = -1;
    bit keep_master = 1'b0;
    logic [1:0] held_bresp = '0;
    logic [1:0] held_rresp = '0;
    logic [31:0] held_rdata = '0;

    // Test mode, where axi_clk is clk and the master runs on every clk edge
    bit bus_on_clk = 1'b0;
    longint write_offer_edge = -1;
    longint read_offer_edge = -1;
    int test_mode_steps = 0;

    // Results handed to the tests
    longint last_accept_edge = 0;
    longint last_response_edge = 0;
    logic [31:0] last_status = '0;

    task automatic fail(input string message);
        if (finished)
            return;
        error_count++;
        $display("[%0d] ERROR %s", cycle, message);
        if (error_count >= ERROR_LIMIT && !finished) begin
            $display("[%0d] error limit reached", cycle);
            finish_run();
        end
    endtask

    // $finish takes effect at the end of the time step, so nothing may print after the verdict
    task automatic finish_run();
        if (finished)
            return;
        finished = 1'b1;
        $display("[%0d] %s: %0d errors, %0d blocks checked in this epoch", cycle, test_name, error_count, block_count);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // Edge helpers
    function automatic longint next_edge();
        return cycle + 1;
    endfunction

    function automatic int lead_beat(input int block);
        return (block == 0) ? 0 : 16 * block - 1;
    endfunction

    function automatic int blocks_with_lead_sent();
        return (adc.index >= 1 ? 1 : 0) + adc.index / 16;
    endfunction

    function automatic int complete_blocks(input int sent);
        int count;
        if (sent < 18)
            return 0;
        count = (sent - 18) / 16 + 1;
        return (count > block_total) ? block_total : count;
    endfunction

    function automatic logic [287:0] random_beat();
        logic [287:0] value;
        for (int i = 0; i < 9; i++)
            value[32 * i +: 32] = $urandom;
        return value;
    endfunction

    function automatic int find_set();
        for (int k = 0; k < set_count; k++) begin
            bit same = 1'b1;
            for (int i = 0; i < coefficient_count; i++)
                if (mirror[i] !== coefficient_sets[k * MAX_COEFFICIENTS + i])
                    same = 1'b0;
            if (same)
                return k;
        end
        return -1;
    endfunction

    // Case loading

    function automatic int data_lines(input string path);
        int handle;
        int lines;
        string text;
        handle = $fopen(path, "r");
        if (handle == 0)
            return -1;
        lines = 0;
        while ($fgets(text, handle) > 0) begin
            if (text.len() > 1 && text.substr(0, 1) != "//")
                lines++;
        end
        $fclose(handle);
        return lines;
    endfunction

    task automatic load_case(input string name);
        string folder;
        string path;
        folder = {cases_root, "/", name, "/"};
        path = {folder, "count.hex"};
        if (data_lines(path) != 4) begin
            fail({"cannot read ", path});
            finish_run();
            return;
        end
        $readmemh(path, count_words);
        beat_count = count_words[0];
        block_total = count_words[1];
        set_count = count_words[2];
        ffe_taps = count_words[3];
        coefficient_count = 10 + 2 * ffe_taps;
        if (beat_count < 18 || beat_count > MAX_BEATS || block_total != complete_blocks(beat_count)
                || set_count < 1 || set_count > MAX_SETS || ffe_taps < 7 || ffe_taps > 11 || ffe_taps % 2 == 0) begin
            fail($sformatf("%s holds %0d beats, %0d blocks, %0d sets, %0d taps", path, beat_count, block_total,
                           set_count, ffe_taps));
            finish_run();
            return;
        end

        path = {folder, "beats.hex"};
        if (data_lines(path) != beat_count) begin
            fail({"wrong line count in ", path});
            finish_run();
            return;
        end
        $readmemh(path, beats);

        for (int k = 0; k < set_count; k++) begin
            path = {folder, $sformatf("coef_set%0d.hex", k)};
            if (data_lines(path) != coefficient_count) begin
                fail({"wrong line count in ", path});
                finish_run();
                return;
            end
            $readmemh(path, coefficient_sets, k * MAX_COEFFICIENTS);
            path = {folder, $sformatf("expect_set%0d.hex", k)};
            if (data_lines(path) != 16 * block_total) begin
                fail({"wrong line count in ", path});
                finish_run();
                return;
            end
            $readmemh(path, expect_words, k * MAX_BLOCKS * 16);
        end

        // Derive the reset defaults and hold set 0 to them
        for (int i = 0; i < MAX_COEFFICIENTS; i++)
            defaults[i] = 8'd0;
        defaults[0] = 8'd64;
        defaults[4] = 8'd64;
        defaults[6 + (ffe_taps - 1) / 2] = 8'd64;
        defaults[6 + ffe_taps + (ffe_taps - 1) / 2] = 8'd64;
        for (int i = 0; i < coefficient_count; i++)
            if (coefficient_sets[i] !== defaults[i])
                fail($sformatf("coefficient set 0 of the case differs from the reset defaults at index %0d", i));
        for (int i = 0; i < MAX_COEFFICIENTS; i++)
            mirror[i] = defaults[i];
        $display("[%0d] case %s: %0d beats, %0d blocks, %0d sets, FFE_TAPS %0d", cycle, name, beat_count,
                 block_total, set_count, ffe_taps);
    endtask

    // Epoch start on rst_n

    task automatic start_epoch();
        adc = '{default: 0};
        burst_level = 0;
        burst_floor = 0;
        burst_peak = 0;
        stream_on = 1'b0;
        gap_total = 0;
        block_count = 0;
        word_index = 0;
        burst_broken = 1'b0;
        sequence_length = 1;
        sequence_position = 0;
        sequence_set[0] = 0;
        sequence_accept_edge[0] = 0;
        sequence_optional[0] = 1'b0;
        sequence_first_block[0] = 0;
        sequence_blocks[0] = 0;
        sequence_clear_edge[0] = -1;
        sequence_busy_edge[0] = -1;
        sequence_clear_checked[0] = 1'b1;
        apply_state = APPLY_IDLE;
        apply_entry = 0;
        over_rate_driven = 1'b0;
        overflow_seen = 1'b0;
        judge_blocks = 1'b1;
    endtask

    // ADC driver

    function automatic adc_state_t adc_advance(input adc_state_t state);
        adc_state_t next;
        next = state;
        next.sent = 1'b0;
        if (!stream_on || next.index >= stream_limit)
            return next;
        if (next.gap > 0) begin
            next.gap--;
            return next;
        end
        next.accumulator += rate_numerator;
        if (next.accumulator < rate_denominator)
            return next;
        next.accumulator -= rate_denominator;
        next.sent = 1'b1;
        if (next.gap_pointer < gap_total && next.index == gap_after[next.gap_pointer]) begin
            next.gap = gap_length[next.gap_pointer];
            next.gap_pointer++;
        end
        next.index++;
        return next;
    endfunction

    // Track the largest excess of any window over the sustained rate, in units of 1/80 beat
    task automatic track_burst(input bit sent);
        burst_level += (sent ? SUSTAINED_DENOMINATOR : 0) - SUSTAINED_NUMERATOR;
        if (burst_level < burst_floor)
            burst_floor = burst_level;
        if (burst_level - burst_floor > burst_peak)
            burst_peak = burst_level - burst_floor;
        if (burst_level - burst_floor > BURST_BEATS * SUSTAINED_DENOMINATOR && !beyond_burst_bound) begin
            fail($sformatf("bench fault: ADC stream exceeds the burst bound by %0.2f beats",
                           real'(burst_level - burst_floor) / SUSTAINED_DENOMINATOR - BURST_BEATS));
            beyond_burst_bound = 1'b1;
        end
    endtask

    task automatic drive_adc();
        adc_data = random_beat();
        adc_valid = 1'b0;
        if (!rst_n) begin
            adc_valid = adc_noise_in_reset ? 1'($urandom) : 1'b0;
            return;
        end
        if (next_edge() < core_ready_edge)
            return;
        adc = adc_advance(adc);
        track_burst(adc.sent);
        if (adc.sent) begin
            adc_data = beats[(adc.index - 1) % beat_count];
            adc_valid = 1'b1;
            if (adc.index - 1 < MAX_SENT)
                beat_edge[adc.index - 1] = next_edge();
        end
    endtask

    // Edge at which stream beat `index` will arrive if nothing changes; -1 if never
    function automatic longint predict_edge(input int index);
        adc_state_t state;
        if (index < adc.index)
            return (index < MAX_SENT) ? beat_edge[index] : -1;
        state = adc;
        for (longint edge_index = next_edge() + 1; edge_index < next_edge() + 20000; edge_index++) begin
            state = adc_advance(state);
            if (state.sent && state.index - 1 == index)
                return edge_index;
        end
        return -1;
    endfunction

    // Pass-through

    task automatic drive_passthrough();
        logic [255:0] value;
        logic valid;
        case (dac_mode)
            1: begin
                value = '0;
                value[dac_walk % 256] = 1'b1;
                dac_walk++;
                valid = dac_walk[0];
            end
            2: begin
                value = '1;
                valid = 1'b1;
            end
            3: begin
                value = '0;
                valid = 1'b0;
            end
            default: begin
                for (int i = 0; i < 8; i++)
                    value[32 * i +: 32] = $urandom;
                valid = 1'($urandom);
            end
        endcase
        dac_in_data = value;
        dac_in_valid = valid;
        dac_history[next_edge() % 16] = value;
        dac_valid_history[next_edge() % 16] = valid;
        if (dac_first_edge < 0)
            dac_first_edge = next_edge();
    endtask

    task automatic check_passthrough();
        longint source_edge;
        source_edge = next_edge() - 8;
        if (dac_first_edge < 0 || source_edge < dac_first_edge)
            return;
        if (dac_out_data[127:0] !== dac_history[source_edge % 16][127:0])
            fail($sformatf("dac_out_data[127:0] is %h, dac_in_data 8 cycles earlier was %h",
                           dac_out_data[127:0], dac_history[source_edge % 16][127:0]));
        if (dac_out_data[255:128] !== dac_history[source_edge % 16][255:128])
            fail($sformatf("dac_out_data[255:128] is %h, dac_in_data 8 cycles earlier was %h",
                           dac_out_data[255:128], dac_history[source_edge % 16][255:128]));
        if (dac_out_valid !== dac_valid_history[source_edge % 16])
            fail($sformatf("dac_out_valid is %b, dac_in_valid 8 cycles earlier was %b", dac_out_valid,
                           dac_valid_history[source_edge % 16]));
    endtask

    // FEC collection and block check

    // Words launched in the first CORE_RESET_ENTRY_CYCLES edges of rst_n are not judged, even after a short pulse ends
    task automatic collect_fec();
        if (cycle < core_quiet_until) begin
            word_index = 0;
            return;
        end
        if (!rst_n) begin
            if (fec_checks_on && fec_valid !== 1'b0)
                fail("fec_valid high while rst_n is held low");
            word_index = 0;
            return;
        end
        if (!fec_checks_on)
            return;
        if (fec_valid !== 1'b0 && fec_valid !== 1'b1) begin
            fail("fec_valid is unknown");
            return;
        end
        if (!fec_valid) begin
            if (word_index != 0 && !burst_broken && judge_blocks) begin
                fail($sformatf("block %0d: fec_valid fell after %0d words of its burst", block_count, word_index));
                burst_broken = 1'b1;
            end
            return;
        end
        if (word_index == 0) begin
            burst_broken = 1'b0;
            if (block_count < MAX_BLOCKS)
                block_first_edge[block_count] = cycle;
            if (judge_blocks && adc.index <= 16 * block_count + 17)
                fail($sformatf("block %0d left before its trail beat %0d was sent", block_count,
                               16 * block_count + 17));
        end
        block_words[word_index] = fec_data;
        word_index++;
        if (word_index == 16) begin
            check_block(block_count);
            block_count++;
            word_index = 0;
        end
    endtask

    task automatic check_block(input int block);
        bit [MAX_SETS-1:0] matched_sets;
        int lowest;
        int chosen;
        int wanted;
        longint lead_edge;
        if (!judge_blocks)
            return;
        if (block >= block_total) begin
            fail($sformatf("block %0d left, but the case has only %0d complete blocks", block, block_total));
            return;
        end
        matched_sets = '0;
        for (int k = 0; k < set_count; k++) begin
            bit same = 1'b1;
            for (int i = 0; i < 16; i++)
                if (block_words[i] !== expect_words[(k * MAX_BLOCKS + block) * 16 + i])
                    same = 1'b0;
            matched_sets[k] = same;
        end
        lead_edge = beat_edge[lead_beat(block)];

        // Find the lowest entry that the block may still use
        lowest = sequence_position;
        for (int j = sequence_position + 1; j < sequence_length; j++)
            if (!sequence_optional[j] && lead_edge > sequence_accept_edge[j] + APPLY_TAKEN_CYCLES)
                lowest = j;

        // Step over optional entries only
        chosen = -1;
        for (int j = sequence_position; j < sequence_length; j++) begin
            if (j > sequence_position + 1 && !sequence_optional[j - 1])
                break;
            if (j >= lowest && matched_sets[sequence_set[j]]) begin
                chosen = j;
                break;
            end
        end

        if (chosen < 0) begin
            wanted = sequence_set[lowest];
            for (int i = 0; i < 16; i++)
                if (block_words[i] !== expect_words[(wanted * MAX_BLOCKS + block) * 16 + i]) begin
                    fail($sformatf("block %0d word %0d is %h, set %0d gives %h (block matches sets %b, lead beat at edge %0d)",
                                   block, i, block_words[i], wanted, expect_words[(wanted * MAX_BLOCKS + block) * 16 + i],
                                   matched_sets, lead_edge));
                    break;
                end
            if (matched_sets[wanted])
                fail($sformatf("block %0d uses set %0d, which no apply in order allows", block, wanted));
            return;
        end

        if (chosen != sequence_position) begin
            if (sequence_position > 0 && !sequence_optional[sequence_position]
                    && sequence_blocks[sequence_position] < TILE_COUNT)
                fail($sformatf("set %0d decoded only %0d blocks before the next apply took over", 
                               sequence_set[sequence_position], sequence_blocks[sequence_position]));
            sequence_position = chosen;
            sequence_first_block[chosen] = block;
            sets_taken[sequence_set[chosen]] = 1'b1;
            $display("[%0d] block %0d is the first with set %0d (apply accepted at edge %0d, lead beat at edge %0d, %0d cycles later)",
                     cycle, block, sequence_set[chosen], sequence_accept_edge[chosen], lead_edge,
                     lead_edge - sequence_accept_edge[chosen]);
            check_busy_window(chosen);
        end
        sequence_blocks[sequence_position]++;
    endtask

    // Busy clears after the sixteenth block of the new set has passed its tile's last coefficient stage,
    // and soon after. The marker needs at least BUSY_HOLD_CYCLES from the lead beat for that: 6 cycles to
    // stage 0, 1 to the nearest tile column and 19 through the tile. The clear edge is the response edge
    // of the STATUS read that saw busy low, or the accept edge of an APPLY answered OKAY, and neither is
    // earlier than the STATUS sample.
    task automatic check_busy_window(input int entry);
        int last_block;
        int lead;
        if (sequence_clear_checked[entry] || sequence_first_block[entry] < 0 || sequence_clear_edge[entry] < 0)
            return;
        sequence_clear_checked[entry] = 1'b1;
        last_block = sequence_first_block[entry] + TILE_COUNT - 1;
        lead = lead_beat(last_block);
        if (lead >= adc.index || beat_edge[lead] >= sequence_clear_edge[entry])
            fail($sformatf("busy of the apply to set %0d was clear at edge %0d, before block %0d (the sixteenth with the set) had its lead beat",
                           sequence_set[entry], sequence_clear_edge[entry], last_block));
        else if (sequence_clear_edge[entry] <= beat_edge[lead] + BUSY_HOLD_CYCLES)
            fail($sformatf("busy of the apply to set %0d was clear at edge %0d, %0d cycles after the lead beat of block %0d, before its marker can have passed the tile",
                           sequence_set[entry], sequence_clear_edge[entry], sequence_clear_edge[entry] - beat_edge[lead],
                           last_block));
        else if (sequence_busy_edge[entry] > beat_edge[lead] + BUSY_CLEAR_CYCLES)
            fail($sformatf("busy of the apply to set %0d still read set at edge %0d, %0d cycles after the lead beat of block %0d",
                           sequence_set[entry], sequence_busy_edge[entry], sequence_busy_edge[entry] - beat_edge[lead],
                           last_block));
        else
            $display("[%0d] busy of the apply to set %0d read set %0d and clear %0d cycles after the lead beat of block %0d",
                     cycle, sequence_set[entry], sequence_busy_edge[entry] - beat_edge[lead],
                     sequence_clear_edge[entry] - beat_edge[lead], last_block);
    endtask

    // AXI monitor

    // An APPLY write taken before axi_rst_n completes its apply even if the response is dropped
    task automatic axi_monitor_reset();
        if (write_open && write_is_apply && write_expect != SLVERR && rst_n) begin
            if (sequence_length < MAX_APPLIES) begin
                sequence_set[sequence_length] = write_apply_set;
                sequence_accept_edge[sequence_length] = write_accept_edge;
                sequence_optional[sequence_length] = (write_expect != OKAY);
                sequence_first_block[sequence_length] = -1;
                sequence_blocks[sequence_length] = 0;
                sequence_block_floor[sequence_length] = block_count + 1;
                sequence_clear_edge[sequence_length] = -1;
                sequence_busy_edge[sequence_length] = -1;
                sequence_clear_checked[sequence_length] = (write_expect != OKAY);
                apply_entry = sequence_length;
                sequence_length++;
            end
            apply_state = (write_expect == OKAY) ? APPLY_BUSY : APPLY_MAYBE;
        end
        for (int i = 0; i < MAX_COEFFICIENTS; i++)
            mirror[i] = defaults[i];
        recent_write_word = -1;
        aw_taken = 1'b0;
        w_taken = 1'b0;
        write_open = 1'b0;
        read_open = 1'b0;
        hold_b = 1'b0;
        hold_r = 1'b0;
        write_offer_edge = -1;
        read_offer_edge = -1;
    endtask

    function automatic bit busy_certain();
        return apply_state == APPLY_BUSY
               && blocks_with_lead_sent() < sequence_block_floor[apply_entry] + TILE_COUNT;
    endfunction

    task automatic start_write(input longint edge_index);
        int word;
        word = int'(taken_address[11:2]);
        write_open = 1'b1;
        write_response_seen = 1'b0;
        write_is_apply = 1'b0;
        write_accept_edge = edge_index;
        if (word < coefficient_count) begin
            write_expect = OKAY;
            if (taken_strobe[0]) begin
                recent_write_word = word;
                recent_write_old = mirror[word];
                recent_write_edge = edge_index;
                mirror[word] = taken_data[7:0];
            end
        end else if (word == APPLY_WORD) begin
            if (taken_data[0] && taken_strobe[0]) begin
                write_is_apply = 1'b1;
                write_apply_set = find_set();
                if (apply_state == APPLY_IDLE)
                    write_expect = OKAY;
                else if (busy_certain())
                    write_expect = SLVERR;
                else
                    write_expect = EITHER;
            end else if (apply_state == APPLY_IDLE) begin
                write_expect = OKAY;
            end else begin
                write_expect = busy_certain() ? SLVERR : EITHER;
            end
        end else begin
            write_expect = SLVERR;
        end
    endtask

    task automatic finish_write(input logic [1:0] response);
        write_open = 1'b0;
        if (write_expect != EITHER && response !== 2'(write_expect))
            fail($sformatf("write to 0x%03h answered %b, expected %b", taken_address, response, 2'(write_expect)));
        if (!write_is_apply || response !== OKAY)
            return;
        if (write_apply_set < 0)
            fail("bench fault: the applied shadow set matched_sets no set of the case");
        if (apply_state == APPLY_BUSY && sequence_clear_edge[apply_entry] < 0) begin
            sequence_clear_edge[apply_entry] = write_accept_edge;
            check_busy_window(apply_entry);
        end
        if (sequence_length >= MAX_APPLIES) begin
            fail("too many applies in one epoch");
            return;
        end
        sequence_set[sequence_length] = write_apply_set;
        sequence_accept_edge[sequence_length] = write_accept_edge;
        sequence_optional[sequence_length] = 1'b0;
        sequence_first_block[sequence_length] = -1;
        sequence_blocks[sequence_length] = 0;
        sequence_block_floor[sequence_length] = block_count + (word_index > 0 ? 1 : 0);
        sequence_clear_edge[sequence_length] = -1;
        sequence_busy_edge[sequence_length] = -1;
        sequence_clear_checked[sequence_length] = 1'b0;
        apply_entry = sequence_length;
        sequence_length++;
        apply_state = APPLY_BUSY;
    endtask

    task automatic start_read(input logic [11:0] address, input longint edge_index);
        read_word = int'(address[11:2]);
        read_open = 1'b1;
        read_response_seen = 1'b0;
        read_accept_edge = edge_index;
        read_expect = OKAY;
        read_value_new = '0;
        read_value_old = '0;
        if (read_word < coefficient_count) begin
            read_value_new = {24'd0, mirror[read_word]};
            read_value_old = read_value_new;
            if (recent_write_word == read_word && edge_index > recent_write_edge
                    && edge_index <= recent_write_edge + 2 * WRITE_EFFECT_EDGES)
                read_value_old = {24'd0, recent_write_old};
        end else if (read_word == STATUS_WORD) begin
            status_idle_certain = (apply_state == APPLY_IDLE) && !(write_open && write_is_apply);
            status_state_at_read = apply_state;
            status_entry_at_read = apply_entry;
            status_busy_certain = busy_certain();
            status_overflow_possible = over_rate_driven;
            status_overflow_sticky = overflow_seen;
        end else if (read_word == INFO_WORD) begin
            read_value_new = {8'd0, 8'(TILE_COUNT), 8'(coefficient_count), 8'(ffe_taps)};
            read_value_old = read_value_new;
        end else if (read_word != APPLY_WORD) begin
            read_expect = SLVERR;
        end
    endtask

    task automatic finish_read(input logic [1:0] response, input logic [31:0] data, input longint edge_index);
        read_open = 1'b0;
        if (response !== 2'(read_expect))
            fail($sformatf("read of 0x%03h answered %b, expected %b", {read_word[9:0], 2'b00}, response,
                           2'(read_expect)));
        if (read_word != STATUS_WORD) begin
            if (data !== read_value_new && data !== read_value_old)
                fail($sformatf("read of 0x%03h returned %h, expected %h", {read_word[9:0], 2'b00}, data,
                               read_value_new));
            return;
        end
        last_status = data;
        if (data[31:2] !== '0)
            fail($sformatf("STATUS reads %h, bits 31:2 must be 0", data));
        if (data[0] === 1'b1 && status_idle_certain)
            fail("STATUS shows busy, but no apply was in flight when the read was taken");
        if (data[0] === 1'b0 && status_busy_certain)
            fail($sformatf("STATUS shows busy clear while the apply to set %0d is still in flight",
                           sequence_set[apply_entry]));
        if (data[0] === 1'b1 && apply_state == APPLY_MAYBE) begin
            sequence_optional[apply_entry] = 1'b0;
            sequence_clear_checked[apply_entry] = 1'b0;
            apply_state = APPLY_BUSY;
        end
        if (data[0] === 1'b0 && apply_state != APPLY_IDLE && status_state_at_read != APPLY_IDLE
                && status_entry_at_read == apply_entry) begin
            if (apply_state == APPLY_BUSY) begin
                sequence_clear_edge[apply_entry] = edge_index;
                check_busy_window(apply_entry);
            end
            apply_state = APPLY_IDLE;
        end
        if (data[0] === 1'b1 && apply_state == APPLY_BUSY)
            sequence_busy_edge[apply_entry] = read_accept_edge;
        if (data[1] === 1'b1 && !status_overflow_possible)
            fail("STATUS shows ring overflow, but the ADC rate never exceeded the array's capacity");
        if (data[1] !== 1'b1 && status_overflow_sticky)
            fail("STATUS overflow bit cleared without rst_n");
        if (data[1] === 1'b1)
            overflow_seen = 1'b1;
    endtask

    task automatic check_axi_edge();
        longint edge_index;
        edge_index = cycle + 1;

        // Outputs in the first AXI_RESET_ENTRY_EDGES edges of a reset are not judged, even after a short pulse ends
        if ((!rst_n || !axi_rst_n) && !axi_was_reset) begin
            axi_monitor_reset();
            axi_quiet_edges = AXI_RESET_ENTRY_EDGES;
        end
        axi_was_reset = !rst_n || !axi_rst_n;
        if (axi_quiet_edges > 0) begin
            axi_quiet_edges--;
            return;
        end
        if (!rst_n || !axi_rst_n) begin
            if (axi_checks_on && {seen_awready, seen_wready, seen_bvalid, seen_arready, seen_rvalid} !== 5'b0)
                fail($sformatf("AXI ready or valid high in reset (awready %b wready %b bvalid %b arready %b rvalid %b)",
                               seen_awready, seen_wready, seen_bvalid, seen_arready, seen_rvalid));
            return;
        end
        if (!axi_checks_on)
            return;
        if ($isunknown({seen_awready, seen_wready, seen_bvalid, seen_arready, seen_rvalid})) begin
            fail("AXI ready or valid unknown");
            return;
        end

        // Responses held until taken
        if (hold_b && (seen_bvalid !== 1'b1 || seen_bresp !== held_bresp))
            fail("bvalid or bresp changed before bready");
        if (hold_r && (seen_rvalid !== 1'b1 || seen_rresp !== held_rresp || seen_rdata !== held_rdata))
            fail("rvalid, rresp or rdata changed before rready");
        hold_b = 1'b0;
        hold_r = 1'b0;

        // Response latency is fixed, and in test mode it is the next clk cycle
        if (seen_bvalid && write_open && !write_response_seen) begin
            write_response_seen = 1'b1;
            if (bus_on_clk) begin
                if (edge_index - write_accept_edge != 1)
                    fail($sformatf("test mode: write response showed %0d clk cycles after the write was taken, expected 1",
                                   edge_index - write_accept_edge));
                else
                    test_mode_steps++;
            end else if (write_latency < 0) begin
                write_latency = edge_index - write_accept_edge;
                $display("[%0d] write response shows %0d cycles after the write is taken", cycle, write_latency);
            end else if (edge_index - write_accept_edge != write_latency)
                fail($sformatf("write response showed %0d cycles after the write was taken, earlier %0d",
                               edge_index - write_accept_edge, write_latency));
        end
        if (seen_rvalid && read_open && !read_response_seen) begin
            read_response_seen = 1'b1;
            if (bus_on_clk) begin
                if (edge_index - read_accept_edge != 1)
                    fail($sformatf("test mode: read response showed %0d clk cycles after the read was taken, expected 1",
                                   edge_index - read_accept_edge));
                else
                    test_mode_steps++;
            end else if (read_latency < 0) begin
                read_latency = edge_index - read_accept_edge;
                $display("[%0d] read response shows %0d cycles after the read is taken", cycle, read_latency);
            end else if (edge_index - read_accept_edge != read_latency)
                fail($sformatf("read response showed %0d cycles after the read was taken, earlier %0d",
                               edge_index - read_accept_edge, read_latency));
        end

        // Responses
        if (seen_bvalid) begin
            if (!write_open) begin
                fail("bvalid with no write outstanding");
            end else if (s_axi_bready) begin
                finish_write(seen_bresp);
            end else begin
                hold_b = 1'b1;
                held_bresp = seen_bresp;
            end
        end
        if (seen_rvalid) begin
            if (!read_open) begin
                fail("rvalid with no read outstanding");
            end else if (s_axi_rready) begin
                finish_read(seen_rresp, seen_rdata, edge_index);
            end else begin
                hold_r = 1'b1;
                held_rresp = seen_rresp;
                held_rdata = seen_rdata;
            end
        end

        // Ready one clk cycle after the first edge that sees the request, in test mode
        // That edge is the first with the request offered and no response of its kind still shown.
        if (bus_on_clk) begin
            if (s_axi_arvalid && seen_arready) begin
                if (read_offer_edge < 0 || edge_index != read_offer_edge + 1)
                    fail($sformatf("test mode: read of 0x%03h taken %0d clk cycles after the slave first saw it, expected 1",
                                   s_axi_araddr, read_offer_edge < 0 ? 0 : edge_index - read_offer_edge));
                else
                    test_mode_steps++;
                read_offer_edge = -1;
            end else if (s_axi_arvalid && !seen_rvalid && !read_open && read_offer_edge < 0) begin
                read_offer_edge = edge_index;
            end
            if (s_axi_awvalid && seen_awready) begin
                if (write_offer_edge < 0 || edge_index != write_offer_edge + 1)
                    fail($sformatf("test mode: write to 0x%03h taken %0d clk cycles after the slave first saw it, expected 1",
                                   s_axi_awaddr, write_offer_edge < 0 ? 0 : edge_index - write_offer_edge));
                else
                    test_mode_steps++;
                write_offer_edge = -1;
            end else if (s_axi_awvalid && s_axi_wvalid && !seen_bvalid && !write_open && write_offer_edge < 0) begin
                write_offer_edge = edge_index;
            end
        end

        // Requests, the read first so that a same-edge write leaves it the old value
        if (s_axi_arvalid && seen_arready) begin
            if (read_open)
                fail("a second read accepted before the first was answered");
            start_read(s_axi_araddr, edge_index);
        end
        if (s_axi_awvalid && seen_awready) begin
            aw_taken = 1'b1;
            taken_address = s_axi_awaddr;
        end
        if (s_axi_wvalid && seen_wready) begin
            w_taken = 1'b1;
            taken_data = s_axi_wdata;
            taken_strobe = s_axi_wstrb;
        end
        if (aw_taken && w_taken) begin
            if (write_open)
                fail("a second write accepted before the first was answered");
            start_write(edge_index);
            aw_taken = 1'b0;
            w_taken = 1'b0;
        end
    endtask

    // Cycle process

    always @(negedge clk) begin
        soc_next = soc_slip ? soc_clk : ~soc_clk;
        soc_slip = 1'b0;
        axi_clk_phase = ~soc_clk & soc_next;
        seen_awready = s_axi_awready;
        seen_wready = s_axi_wready;
        seen_bvalid = s_axi_bvalid;
        seen_bresp = s_axi_bresp;
        seen_arready = s_axi_arready;
        seen_rvalid = s_axi_rvalid;
        seen_rdata = s_axi_rdata;
        seen_rresp = s_axi_rresp;
        if (cycle >= trace_from && cycle <= trace_to)
            $display("[%0d] trace rst_n %b axi_rst_n %b adc_valid %b fec_valid %b fec_data %h aw %b%b w %b%b b %b%b ar %b%b r %b%b",
                     cycle, rst_n, axi_rst_n, adc_valid, fec_valid, fec_data, s_axi_awvalid, s_axi_awready,
                     s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_arvalid, s_axi_arready,
                     s_axi_rvalid, s_axi_rready);
        if (!finished) begin
            drive_adc();
            check_passthrough();
            drive_passthrough();
            collect_fec();
        end
        -> tick;
    end

    always @(posedge clk) begin
        if ((axi_clk_phase || bus_on_clk) && !finished)
            check_axi_edge();
        soc_clk <= soc_next;
        cycle <= cycle + 1;
    end

    // Steps

    task automatic step(input int count);
        repeat (count) @(tick);
    endtask

    // Move to the next cycle before an axi_clk edge
    task automatic bus_step();
        @(tick);
        while (!axi_clk_phase && !bus_on_clk)
            @(tick);
    endtask

    // Move to just after the edge that follows bus_step, where the SoC master's registers change.
    // Driving earlier would hold each request across half a clk more than a real master does and
    // hide a slave that runs on the wrong phase.
    task automatic bus_drive();
        @(posedge clk);
        #(period_ns / 4.0);
    endtask

    // Resets
    // A reset is driven for `length` clk edges. The SoC master leaves its transfers when either is asserted.

    task automatic drop_master();
        bus_epoch++;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
    endtask

    task automatic assert_resets(input bit core, input bit bus);
        if (core) begin
            rst_n = 1'b0;
            core_quiet_until = next_edge() + CORE_RESET_ENTRY_CYCLES;
            core_ready_edge = 64'h7fff_ffff_ffff;
            start_epoch();
        end
        if (bus)
            axi_rst_n = 1'b0;
        if (!keep_master)
            drop_master();
    endtask

    task automatic release_resets(input bit core, input bit bus);
        if (core) begin
            rst_n = 1'b1;
            core_ready_edge = next_edge() + ADC_FIRST_EDGE;
        end
        if (bus)
            axi_rst_n = 1'b1;
    endtask

    task automatic pulse_resets(input bit core, input bit bus, input int length);
        @(tick);
        assert_resets(core, bus);
        step(length);
        release_resets(core, bus);
    endtask

    task automatic reset_all();
        if (!started && start_reset != "") begin
            reset_from_start();
            return;
        end
        started = 1'b1;
        pulse_resets(1'b1, 1'b1, 2 * RST_N_MIN_CYCLES + 8);
        step(ADC_FIRST_EDGE + 4);
        fec_checks_on = 1'b1;
        axi_checks_on = 1'b1;
    endtask

    // First reset from time zero at the minimum lengths (+start_reset=both, core or bus), with the
    // AXI checks on from the start so that a state left over from time zero is caught.
    // After axi_rst_n alone the core still holds its start state, so only the shadow registers and
    // INFO are read before rst_n follows, since STATUS would show the core's start state.
    task automatic reset_from_start();
        bit core;
        bit bus;
        logic [1:0] response;
        logic [31:0] data;
        int outcome;
        started = 1'b1;
        core = (start_reset != "bus");
        bus = (start_reset != "core");
        if (start_reset != "both" && start_reset != "core" && start_reset != "bus") begin
            fail({"unknown start_reset ", start_reset});
            return;
        end
        axi_checks_on = 1'b1;
        assert_resets(core, bus);
        step(core ? RST_N_MIN_CYCLES : AXI_RST_N_MIN_CYCLES);
        release_resets(core, bus);
        $display("[%0d] start: %s low from time zero for its minimum length", cycle,
                 core && bus ? "rst_n and axi_rst_n" : core ? "rst_n alone" : "axi_rst_n alone");
        if (!core) begin
            for (int i = 0; i < coefficient_count; i++)
                read_register(4 * i, data);
            axi_write(4 * 3, $urandom, 4'hf, 0, 0, response, outcome);
            read_register(4 * 3, data);
            read_register(INFO_ADDRESS, data);
            $display("[%0d] start: shadow registers at their defaults after axi_rst_n alone, rst_n now", cycle);
            pulse_resets(1'b1, 1'b0, RST_N_MIN_CYCLES);
        end
        step(ADC_FIRST_EDGE + 4);
        fec_checks_on = 1'b1;
    endtask

    // AXI4-Lite master
    // Every task starts at the next bus cycle. `skew` delays W (positive) or AW (negative) by that many
    // bus cycles, and `hold` keeps bready or rready low for that many bus cycles after the request is taken.

    task automatic axi_write(input int address, input logic [31:0] data, input logic [3:0] strobe, input int skew,
                             input int hold, output logic [1:0] response, output int outcome);
        int epoch;
        int edges;
        int address_wait;
        int data_wait;
        bit address_done;
        bit data_done;
        bit address_go;
        bit data_go;
        bit response_go;
        epoch = bus_epoch;
        outcome = AXI_ABORTED;
        response = 2'bxx;
        bus_step();
        bus_drive();
        if (epoch != bus_epoch) begin
            @(tick);
            return;
        end
        address_wait = (skew < 0) ? -skew : 0;
        data_wait = (skew > 0) ? skew : 0;
        address_done = 1'b0;
        data_done = 1'b0;
        edges = 0;
        s_axi_awaddr = 12'(address);
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        while (!(address_done && data_done)) begin
            s_axi_awvalid = !address_done && address_wait == 0;
            s_axi_wvalid = !data_done && data_wait == 0;
            bus_step();
            if (epoch != bus_epoch)
                return;
            address_go = s_axi_awvalid && s_axi_awready;
            data_go = s_axi_wvalid && s_axi_wready;
            if (address_go || data_go)
                last_accept_edge = next_edge();
            bus_drive();
            if (epoch != bus_epoch) begin
                @(tick);
                return;
            end
            address_done |= address_go;
            data_done |= data_go;
            if (address_wait > 0)
                address_wait--;
            if (data_wait > 0)
                data_wait--;
            edges++;
            if (edges > AXI_TIMEOUT_EDGES) begin
                fail($sformatf("write to 0x%03h not accepted in %0d bus cycles", address, AXI_TIMEOUT_EDGES));
                drop_master();
                outcome = AXI_TIMEOUT;
                @(tick);
                return;
            end
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;

        // Response
        edges = 0;
        forever begin
            s_axi_bready = (hold <= 0);
            bus_step();
            if (epoch != bus_epoch)
                return;
            response_go = s_axi_bready && s_axi_bvalid;
            if (response_go) begin
                response = s_axi_bresp;
                last_response_edge = next_edge();
            end
            bus_drive();
            if (epoch != bus_epoch) begin
                @(tick);
                return;
            end
            if (response_go)
                break;
            hold--;
            edges++;
            if (edges > AXI_TIMEOUT_EDGES) begin
                fail($sformatf("write to 0x%03h got no response in %0d bus cycles", address, AXI_TIMEOUT_EDGES));
                drop_master();
                outcome = AXI_TIMEOUT;
                @(tick);
                return;
            end
        end
        s_axi_bready = 1'b0;
        outcome = AXI_DONE;
        @(tick);
    endtask

    task automatic axi_read(input int address, input int hold, output logic [31:0] data, output logic [1:0] response,
                            output int outcome);
        int epoch;
        int edges;
        bit address_go;
        bit response_go;
        epoch = bus_epoch;
        outcome = AXI_ABORTED;
        response = 2'bxx;
        data = 'x;
        bus_step();
        bus_drive();
        if (epoch != bus_epoch) begin
            @(tick);
            return;
        end
        s_axi_araddr = 12'(address);
        edges = 0;
        forever begin
            s_axi_arvalid = 1'b1;
            bus_step();
            if (epoch != bus_epoch)
                return;
            address_go = s_axi_arready;
            bus_drive();
            if (epoch != bus_epoch) begin
                @(tick);
                return;
            end
            if (address_go)
                break;
            edges++;
            if (edges > AXI_TIMEOUT_EDGES) begin
                fail($sformatf("read of 0x%03h not accepted in %0d bus cycles", address, AXI_TIMEOUT_EDGES));
                drop_master();
                outcome = AXI_TIMEOUT;
                @(tick);
                return;
            end
        end
        s_axi_arvalid = 1'b0;

        // Response
        edges = 0;
        forever begin
            s_axi_rready = (hold <= 0);
            bus_step();
            if (epoch != bus_epoch)
                return;
            response_go = s_axi_rready && s_axi_rvalid;
            if (response_go) begin
                data = s_axi_rdata;
                response = s_axi_rresp;
            end
            bus_drive();
            if (epoch != bus_epoch) begin
                @(tick);
                return;
            end
            if (response_go)
                break;
            hold--;
            edges++;
            if (edges > AXI_TIMEOUT_EDGES) begin
                fail($sformatf("read of 0x%03h got no response in %0d bus cycles", address, AXI_TIMEOUT_EDGES));
                drop_master();
                outcome = AXI_TIMEOUT;
                @(tick);
                return;
            end
        end
        s_axi_rready = 1'b0;
        outcome = AXI_DONE;
        @(tick);
    endtask

    // Two writes (or two reads) back to back, the second presented while the first response is held.
    // The slave may take the second only after the first response is accepted.
    task automatic pipelined_pair(input bit is_write, input int first_address, input int second_address);
        int edges;
        bit first_taken;
        bit second_taken;
        bit first_answered;
        bit second_answered;
        int hold;
        bus_step();
        bus_drive();
        first_taken = 1'b0;
        second_taken = 1'b0;
        first_answered = 1'b0;
        second_answered = 1'b0;
        hold = 3;
        edges = 0;
        while (!second_answered) begin
            bit take;
            bit answer;
            if (is_write) begin
                s_axi_awaddr = 12'(first_taken ? second_address : first_address);
                s_axi_wdata = $urandom;
                s_axi_wstrb = 4'hf;
                s_axi_awvalid = !second_taken;
                s_axi_wvalid = !second_taken;
                s_axi_bready = first_taken && hold <= 0;
            end else begin
                s_axi_araddr = 12'(first_taken ? second_address : first_address);
                s_axi_arvalid = !second_taken;
                s_axi_rready = first_taken && hold <= 0;
            end
            bus_step();
            if (is_write) begin
                take = s_axi_awvalid && s_axi_awready && s_axi_wready;
                answer = s_axi_bready && s_axi_bvalid;
            end else begin
                take = s_axi_arvalid && s_axi_arready;
                answer = s_axi_rready && s_axi_rvalid;
            end
            bus_drive();
            if (take) begin
                if (first_taken)
                    second_taken = 1'b1;
                first_taken = 1'b1;
            end
            if (answer) begin
                if (first_answered)
                    second_answered = 1'b1;
                first_answered = 1'b1;
            end
            if (first_taken)
                hold--;
            edges++;
            if (edges > AXI_TIMEOUT_EDGES) begin
                fail("pipelined pair not answered");
                break;
            end
        end
        drop_master();
        @(tick);
    endtask

    task automatic write_register(input int address, input logic [31:0] data, output logic [1:0] response);
        int outcome;
        axi_write(address, data, 4'hf, 0, 0, response, outcome);
    endtask

    task automatic read_register(input int address, output logic [31:0] data);
        logic [1:0] response;
        int outcome;
        axi_read(address, 0, data, response, outcome);
    endtask

    task automatic read_status();
        logic [31:0] data;
        read_register(STATUS_ADDRESS, data);
    endtask

    // Load set k into the shadow registers, with varied upper bits and strobes
    task automatic write_set(input int set);
        logic [1:0] response;
        int outcome;
        logic [31:0] data;
        for (int i = 0; i < coefficient_count; i++) begin
            data = $urandom;
            data[7:0] = coefficient_sets[set * MAX_COEFFICIENTS + i];
            axi_write(4 * i, data, (i % 3 == 0) ? 4'h1 : 4'hf, i % 3 - 1, 0, response, outcome);
        end
        if (find_set() != set)
            fail($sformatf("shadow registers do not hold set %0d after writing it", set));
    endtask

    task automatic request_apply(output logic [1:0] response);
        write_register(APPLY_ADDRESS, 32'h1, response);
    endtask

    // Poll STATUS until busy is clear
    task automatic wait_busy_clear(input int limit);
        longint start;
        start = cycle;
        forever begin
            read_status();
            if (last_status[0] === 1'b0)
                return;
            if (cycle - start > limit) begin
                fail($sformatf("busy still set after %0d cycles", limit));
                return;
            end
        end
    endtask

    // Stream control

    task automatic start_stream(input int numerator, input int denominator, input int limit);
        rate_numerator = numerator;
        rate_denominator = denominator;
        adc.accumulator = denominator - 1;
        stream_limit = limit;
        stream_on = 1'b1;
    endtask

    task automatic wait_sent(input int count);
        while (adc.index < count)
            step(1);
    endtask

    // Wait until every complete block of the beats sent has left, then check that no more follow
    task automatic drain(input string label);
        int wanted;
        longint start;
        wanted = complete_blocks(adc.index);
        start = cycle;
        while (block_count < wanted && cycle - start < BLOCK_LATENCY_CYCLES + 400)
            step(1);
        step(300);
        if (block_count != wanted || word_index != 0)
            fail($sformatf("%s: %0d blocks left for %0d beats sent, expected %0d", label, block_count, adc.index,
                           wanted));
        else
            $display("[%0d] %s: all %0d complete blocks left and matched", cycle, label, block_count);
    endtask

    // Plan gaps at chosen beats
    task automatic add_gap(input int after_beat, input int length);
        if (gap_total < MAX_GAPS) begin
            gap_after[gap_total] = after_beat;
            gap_length[gap_total] = length;
            gap_total++;
        end
    endtask

    // Runs

    task automatic run_workload();
        int first;
        int last;
        int wrong_spacing;
        longint shortest;
        longint longest;
        real rate;
        reset_all();
        $display("[%0d] workload: %0d beats at %0d/%0d beats per cycle", cycle, beat_count, 85, 101);

        // The tiles reach their full rate only with the ADC above 13.4 symbols per cycle, which
        // over long windows is more than the burst bound allows
        beyond_burst_bound = 1'b1;
        start_stream(85, 101, beat_count);

        // Bring every tile to its full rate with a short burst once all sixteen have started
        fork
            begin
                wait_sent(16 * 24);
                rate_numerator = 1;
                rate_denominator = 1;
                adc.accumulator = 0;
                wait_sent(16 * 24 + 48);
                rate_numerator = 85;
                rate_denominator = 101;
                adc.accumulator = 0;
                $display("[%0d] workload: 48-beat burst sent, steady rate again", cycle);
            end
            begin
                while (adc.index < beat_count) begin
                    step(500);
                    read_status();
                    $display("[%0d] workload: %0d beats sent, %0d blocks checked, STATUS %h", cycle, adc.index,
                             block_count, last_status);
                end
            end
        join
        drain("workload");
        $display("[%0d] workload: largest excess over 67/80 beats per cycle in any window %0.1f beats (the burst bound allows %0d)",
                 cycle, real'(burst_peak) / SUSTAINED_DENOMINATOR, BURST_BEATS);
        read_status();
        if (last_status[1:0] !== 2'b00)
            fail($sformatf("STATUS %h at the end of the workload, overflow and busy must be clear", last_status));

        // Throughput over the steady part
        // Whole rounds of sixteen blocks, because blocks leave in bunches within a round
        first = 64;
        last = first + TILE_COUNT * ((block_count - 1 - first) / TILE_COUNT);
        if (last - first < 2 * TILE_COUNT) begin
            fail("too few blocks to measure the steady rate");
            return;
        end
        rate = 256.0 * (last - first) / real'(block_first_edge[last] - block_first_edge[first]);
        $display("FIGURE symbols_per_cycle %0.3f", rate);
        $display("[%0d] workload: blocks %0d to %0d left at %0.3f symbols per tributary per cycle", cycle, first,
                 last, rate);
        if (rate < 13.4)
            fail($sformatf("steady rate %0.3f is below 13.4 symbols per cycle", rate));

        // Blocks of one tile leave exactly one block time apart while the tiles are saturated
        wrong_spacing = 0;
        shortest = 1 << 30;
        longest = 0;
        for (int n = first; n + TILE_COUNT <= last; n++) begin
            longint spacing;
            spacing = block_first_edge[n + TILE_COUNT] - block_first_edge[n];
            if (spacing < shortest)
                shortest = spacing;
            if (spacing > longest)
                longest = spacing;
            if (spacing != BLOCK_CYCLES) begin
                if (wrong_spacing < 4)
                    fail($sformatf("blocks %0d and %0d of one tile left %0d cycles apart, expected %0d", n,
                                   n + TILE_COUNT, spacing, BLOCK_CYCLES));
                wrong_spacing++;
            end
        end
        $display("[%0d] workload: same-tile block spacing %0d to %0d cycles over blocks %0d to %0d", cycle, shortest,
                 longest, first, last);
    endtask

    task automatic run_late_start();
        reset_all();
        $display("[%0d] late_start: ADC starts 200 cycles after reset", cycle);
        step(200 - ADC_FIRST_EDGE - 4);
        start_stream(SUSTAINED_NUMERATOR, SUSTAINED_DENOMINATOR, beat_count);
        wait_sent(beat_count);
        drain("late_start, first stream");

        // Noise on adc_valid in reset, first beat at the first edge that may take it
        $display("[%0d] late_start: adc_valid toggling through rst_n, stream from the first edge after it", cycle);
        adc_noise_in_reset = 1'b1;
        @(tick);
        assert_resets(1'b1, 1'b0);
        step(RST_N_MIN_CYCLES + 5);
        release_resets(1'b1, 1'b0);
        adc_noise_in_reset = 1'b0;
        start_stream(1, 1, 90);
        wait_sent(90);
        start_stream(SUSTAINED_NUMERATOR, SUSTAINED_DENOMINATOR, 200);
        wait_sent(200);
        drain("late_start, immediate stream");
    endtask

    task automatic run_gaps();
        int stop_beat;
        reset_all();

        // One gap after every position of a block, 15 to 40 cycles each
        for (int i = 0; i < 24; i++)
            add_gap(16 * i + 16 + (i % 16), 15 + (i * 11) % 26);
        add_gap(16 * 25 - 1, 40);
        add_gap(16 * 26 - 1, 15);
        $display("[%0d] gaps: %0d gaps of 15 to 40 cycles at every beat position", cycle, gap_total);
        start_stream(SUSTAINED_NUMERATOR, SUSTAINED_DENOMINATOR, beat_count);

        // Stop mid-block, then after a lead beat, then resume each time
        stop_beat = 16 * 28 + 7;
        stream_limit = stop_beat;
        wait_sent(stop_beat);
        step(BLOCK_LATENCY_CYCLES + 200);
        if (block_count != complete_blocks(stop_beat))
            fail($sformatf("stream stopped after %0d beats: %0d blocks left, expected %0d", stop_beat, block_count,
                           complete_blocks(stop_beat)));
        else
            $display("[%0d] gaps: stopped mid-block after %0d beats, %0d blocks left", cycle, stop_beat, block_count);
        stop_beat = 16 * 33 - 1;
        stream_limit = stop_beat + 1;
        wait_sent(stop_beat + 1);
        step(BLOCK_LATENCY_CYCLES + 200);
        if (block_count != complete_blocks(stop_beat + 1))
            fail($sformatf("stream stopped after a lead beat: %0d blocks left, expected %0d", block_count,
                           complete_blocks(stop_beat + 1)));
        else
            $display("[%0d] gaps: stopped after lead beat %0d, %0d blocks left", cycle, stop_beat, block_count);
        stream_limit = beat_count;
        wait_sent(beat_count);
        drain("gaps");
    endtask

    // Apply the next set with its write accepted `offset` cycles after a lead beat arrives
    // The write is presented accept_lag edges early, the lag seen at the previous apply
    int accept_lag = 0;

    task automatic apply_at_offset(input int offset, output int achieved);
        int block;
        longint lead_edge;
        longint target;
        logic [1:0] response;
        achieved = -1000;
        block = blocks_with_lead_sent() + 1;
        forever begin
            if (lead_beat(block) >= stream_limit)
                return;
            lead_edge = predict_edge(lead_beat(block));
            target = lead_edge + offset - accept_lag;
            if (lead_edge > 0 && target > next_edge() + 6 && (target - next_edge()) % 2 == (axi_clk_phase ? 0 : 1))
                break;
            block++;
        end

        // Move to the bus cycle two edges before the target; the write then opens at the target
        while (!(axi_clk_phase && next_edge() + 2 == target)) begin
            if (next_edge() + 2 > target) begin
                fail("bench fault: apply target edge missed");
                return;
            end
            step(1);
        end
        request_apply(response);
        achieved = int'(last_accept_edge - lead_edge);
        if (last_accept_edge >= target)
            accept_lag = int'(last_accept_edge - target);
        $display("[%0d] apply: write accepted at edge %0d, %0d cycles after lead beat of block %0d, response %b", cycle,
                 last_accept_edge, achieved, block, response);
        if (response !== OKAY)
            fail("APPLY refused while not busy");
    endtask

    // APPLY with a reset first seen `offset` edges after the edge at which the write can be taken
    task automatic apply_with_reset(input bit core, input bit bus, input int offset);
        logic [1:0] response;
        longint target;
        fork
            request_apply(response);
            begin
                bus_step();
                target = next_edge() + offset;
                while (next_edge() < target)
                    step(1);
                assert_resets(core, bus);
                step(core ? RST_N_MIN_CYCLES : AXI_RST_N_MIN_CYCLES);
                release_resets(core, bus);
            end
        join
    endtask

    task automatic run_apply();
        bit covered [21];
        int pending;
        int achieved;
        int next_set;
        int pass;
        for (int i = 0; i < 21; i++)
            covered[i] = 1'b0;
        pending = 21;
        pass = 0;
        while (pending > 0 && pass < 4) begin
            reset_all();
            pass++;
            $display("[%0d] apply: pass %0d, %0d offsets to go", cycle, pass, pending);
            next_set = 1;
            write_set(next_set);
            start_stream(SUSTAINED_NUMERATOR, SUSTAINED_DENOMINATOR, beat_count);

            // Back-to-back applies, each as soon as busy reads clear
            if (pass == 1) begin
                logic [1:0] response;
                for (int i = 0; i < 3; i++) begin
                    request_apply(response);
                    if (response !== OKAY)
                        fail("APPLY refused right after busy cleared");
                    next_set = (next_set + 1) % set_count;
                    write_set(next_set);
                    wait_busy_clear(4000);
                end
                $display("[%0d] apply: three applies back to back", cycle);

                // Repeat APPLY every bus cycle while busy, the quickest re-apply a master can make
                for (int i = 0; i < 2; i++) begin
                    int refused;
                    request_apply(response);
                    next_set = (next_set + 1) % set_count;
                    write_set(next_set);
                    refused = 0;
                    do begin
                        request_apply(response);
                        refused += (response === SLVERR);
                    end while (response !== OKAY && refused < 1000);
                    $display("[%0d] apply: APPLY refused %0d times while busy, then taken", cycle, refused);
                    next_set = (next_set + 1) % set_count;
                    write_set(next_set);
                    wait_busy_clear(4000);
                end
            end

            while (adc.index + 16 * 26 < beat_count && pending > 0) begin
                int wanted;
                wanted = 0;
                while (covered[wanted])
                    wanted++;
                apply_at_offset(wanted, achieved);
                if (achieved < -100)
                    break;
                if (achieved >= 0 && achieved <= 20 && !covered[achieved]) begin
                    covered[achieved] = 1'b1;
                    pending--;
                end

                // Shadow writes while the apply is in flight
                next_set = (next_set + 1) % set_count;
                write_set(next_set);
                wait_busy_clear(4000);
            end

            wait_sent(beat_count);
            drain($sformatf("apply pass %0d", pass));
        end
        if (pending > 0)
            fail($sformatf("%0d apply offsets of 0 to 20 could not be placed", pending));
        else
            $display("[%0d] apply: every offset from 0 to 20 cycles placed", cycle);
        check_sets_taken("apply");
    endtask

    // Every set of the case must have been taken by some block after an apply
    task automatic check_sets_taken(input string label);
        for (int k = 0; k < set_count; k++)
            if (!sets_taken[k])
                fail($sformatf("%s: no block took set %0d after an apply", label, k));
        $display("[%0d] %s: sets taken after an apply %b", cycle, label, sets_taken);
    endtask

    task automatic run_apply_busy();
        logic [1:0] response;
        reset_all();
        write_set(1);
        request_apply(response);
        $display("[%0d] apply_busy: first APPLY with the ADC silent answered %b", cycle, response);
        request_apply(response);
        if (response !== SLVERR)
            fail("second APPLY while busy was not refused");
        read_status();
        if (last_status[0] !== 1'b1)
            fail("busy clear right after an accepted APPLY");
        write_set(2);
        request_apply(response);
        if (response !== SLVERR)
            fail("APPLY while busy after shadow writes was not refused");

        // The bus answers with no ADC traffic at all
        for (int i = 0; i < 20; i++) begin
            step(100);
            read_status();
            if (last_status[0] !== 1'b1)
                fail("busy cleared with the ADC silent");
        end
        $display("[%0d] apply_busy: still busy after 2000 silent cycles, bus answering; stream starts", cycle);

        start_stream(SUSTAINED_NUMERATOR, SUSTAINED_DENOMINATOR, beat_count);
        wait_busy_clear(4000);
        $display("[%0d] apply_busy: busy clear after %0d beats", cycle, adc.index);

        // No apply may follow from the refused writes
        wait_sent(16 * 30);
        request_apply(response);
        if (response !== OKAY)
            fail("APPLY refused after busy cleared");
        wait_sent(beat_count);
        drain("apply_busy");
        if (sequence_position != 2)
            fail($sformatf("expected set 1 then set 2, the stream ended on entry %0d", sequence_position));
    endtask

    task automatic run_axi_reset_apply();
        int delays [24];
        int delay_count;
        int index;
        int next_set;
        int pass;
        logic [1:0] response;
        logic [31:0] data;
        delay_count = 0;
        for (int d = 0; d <= 14; d++)
            delays[delay_count++] = d;
        for (int d = 2; d <= 34; d += 4)
            delays[delay_count++] = 100 + d;
        index = 0;
        pass = 0;
        while (index < delay_count && pass < 5) begin
            reset_all();
            pass++;
            next_set = 1;
            start_stream(SUSTAINED_NUMERATOR, SUSTAINED_DENOMINATOR, beat_count);
            while (index < delay_count && adc.index + 16 * 30 < beat_count) begin
                int delay;
                delay = delays[index];
                write_set(next_set);
                if (delay < 100) begin
                    apply_with_reset(1'b0, 1'b1, delay);
                end else begin
                    request_apply(response);
                    if (response !== OKAY)
                        fail("APPLY refused while not busy");
                    while (next_edge() < last_response_edge + delay - 100)
                        step(1);
                    assert_resets(1'b0, 1'b1);
                    step(AXI_RST_N_MIN_CYCLES);
                    release_resets(1'b0, 1'b1);
                end
                if (delay < 100)
                    $display("[%0d] axi_reset_apply: axi_rst_n seen %0d cycles after the APPLY can be taken (set %0d)",
                             cycle, delay, next_set);
                else
                    $display("[%0d] axi_reset_apply: axi_rst_n seen %0d cycles after the APPLY response (set %0d)",
                             cycle, delay - 100, next_set);

                // Shadows are back at their defaults, the apply goes on
                read_register(0, data);
                read_register(4 * (coefficient_count - 1), data);
                wait_busy_clear(4000);
                next_set = (next_set + 1) % set_count;
                index++;
            end
            wait_sent(beat_count);
            drain($sformatf("axi_reset_apply pass %0d", pass));
        end
        if (index < delay_count)
            fail("not every reset delay was run");
        check_sets_taken("axi_reset_apply");
    endtask

    task automatic run_axi_phase();
        logic [1:0] response;
        logic [31:0] data;
        reset_all();
        for (int slip = 0; slip < 2; slip++)
            for (int parity = 0; parity < 2; parity++)
                for (int domain = 0; domain < 2; domain++) begin
                    @(tick);
                    assert_resets(domain == 0, domain == 1);
                    step(RST_N_MIN_CYCLES);
                    if (slip != 0)
                        soc_slip = 1'b1;
                    step(3);
                    while (axi_clk_phase != (parity == 0))
                        step(1);
                    release_resets(domain == 0, domain == 1);
                    $display("[%0d] axi_phase: %s released %s an axi_clk edge, bus clock %s", cycle,
                             domain == 0 ? "rst_n" : "axi_rst_n", parity == 0 ? "on" : "between",
                             slip != 0 ? "moved by one cycle" : "unmoved");

                    // Traffic from the first bus cycle
                    for (int i = 0; i < 6; i++) begin
                        int outcome_write;
                        int outcome_read;
                        logic [1:0] read_response;
                        fork
                            axi_write(4 * ((i * 5 + parity) % coefficient_count), $urandom, 4'hf, 0, 0, response,
                                      outcome_write);
                            axi_read(4 * ((i * 7 + slip) % coefficient_count), 0, data, read_response, outcome_read);
                        join
                    end
                    read_register(INFO_ADDRESS, data);
                    read_status();
                end

        // The core still decodes on the bus clock's new phase
        start_stream(SUSTAINED_NUMERATOR, SUSTAINED_DENOMINATOR, 16 * 6 + 2);
        wait_sent(16 * 6 + 2);
        drain("axi_phase");
        run_test_mode_bus();
    endtask

    // Set test_mode inside both resets, since it is static, and keep axi_clk_phase toggling
    task automatic set_test_mode(input bit value);
        @(tick);
        assert_resets(1'b1, 1'b1);
        test_mode = value;
        bus_on_clk = value;
        write_latency = -1;
        read_latency = -1;
        step(RST_N_MIN_CYCLES);
        release_resets(1'b1, 1'b1);
        step(ADC_FIRST_EDGE + 4);
    endtask

    // With test_mode high and scan_en low, axi_clk is clk, so every handshake and response
    // step of the bus takes one clk cycle. The ADC stays silent, because the tiles open their
    // clock gates in test mode.
    task automatic run_test_mode_bus();
        logic [1:0] response;
        logic [31:0] data;
        int outcome_write;
        int outcome_read;
        int transfers;
        int steps_before;
        set_test_mode(1'b1);
        $display("[%0d] axi_phase: test_mode high, scan_en low, master on every clk edge", cycle);

        // Transfers on clk, the read beside a write
        steps_before = test_mode_steps;
        transfers = 0;
        for (int i = 0; i < 8; i++) begin
            logic [1:0] read_response;
            fork
                axi_write(4 * ((i * 3 + 1) % coefficient_count), $urandom, 4'hf, 0, 0, response, outcome_write);
                axi_read(4 * ((i * 5 + 2) % coefficient_count), 0, data, read_response, outcome_read);
            join
            transfers += 2;
        end
        for (int i = 0; i < coefficient_count; i++) begin
            read_register(4 * i, data);
            transfers++;
        end
        read_register(INFO_ADDRESS, data);
        read_status();
        write_register(4 * 9, 32'h5a, response);
        read_register(4 * 9, data);
        transfers += 4;
        if (test_mode_steps - steps_before != 2 * transfers)
            fail($sformatf("test mode: %0d handshake and response steps checked, expected %0d",
                           test_mode_steps - steps_before, 2 * transfers));
        $display("[%0d] axi_phase: %0d transfers in test mode, each handshake and response one clk cycle after its request",
                 cycle, transfers);

        // Functional mode again
        set_test_mode(1'b0);
        write_register(4 * 9, 32'ha5, response);
        read_register(4 * 9, data);
        read_register(INFO_ADDRESS, data);
        start_stream(SUSTAINED_NUMERATOR, SUSTAINED_DENOMINATOR, 16 * 2 + 2);
        wait_sent(16 * 2 + 2);
        drain("axi_phase, after test mode");
    endtask

    // A transfer cut by a reset at `offset` cycles after it opens, then an access in the first bus cycle
    task automatic reset_in_transfer(input bit core, input bit bus, input bit is_write, input int offset);
        logic [1:0] response;
        logic [31:0] data;
        int outcome;
        int register_index;
        register_index = 5;
        fork
            begin
                if (is_write)
                    axi_write(4 * register_index, $urandom, 4'hf, offset % 3 - 1, 2, response, outcome);
                else
                    axi_read((offset % 2 == 1) ? STATUS_ADDRESS : 4 * register_index, 2, data, response, outcome);
            end
            begin
                bus_step();
                step(offset);
                assert_resets(core, bus);
                step(core ? RST_N_MIN_CYCLES : AXI_RST_N_MIN_CYCLES);
                release_resets(core, bus);
            end
        join
        axi_write(4 * (register_index + 1), $urandom, 4'hf, 0, 0, response, outcome);
        read_register(4 * register_index, data);
        read_register(4 * (register_index + 1), data);
    endtask

    task automatic run_resets();
        logic [1:0] response;
        logic [31:0] data;
        reset_all();

        // Each reset in every phase of a read and a write
        for (int core = 0; core < 2; core++)
            for (int is_write = 0; is_write < 2; is_write++) begin
                for (int offset = 0; offset < 12; offset++)
                    reset_in_transfer(core == 1, core == 0, is_write == 1, offset);
                $display("[%0d] resets: %s in every phase of a %s", cycle, core ? "rst_n" : "axi_rst_n",
                         is_write ? "write" : "read");
            end

        // A request held through a reset is taken after it
        for (int core = 0; core < 2; core++)
            for (int is_write = 0; is_write < 2; is_write++) begin
                int outcome;
                logic [1:0] read_response;
                keep_master = 1'b1;
                @(tick);
                assert_resets(core == 1, core == 0);
                keep_master = 1'b0;
                step(2 * AXI_RESET_ENTRY_EDGES + 1);
                fork
                    begin
                        if (is_write == 1)
                            axi_write(4 * 7, $urandom, 4'hf, 0, 0, response, outcome);
                        else
                            axi_read(4 * 7, 0, data, read_response, outcome);
                        if (outcome != AXI_DONE)
                            fail("request held through a reset was not answered");
                    end
                    begin
                        step((core == 1 ? RST_N_MIN_CYCLES : AXI_RST_N_MIN_CYCLES));
                        release_resets(core == 1, core == 0);
                    end
                join
                read_register(4 * 7, data);
            end
        $display("[%0d] resets: requests held through each reset taken after it", cycle);

        // Each reset alone in mid-traffic
        reset_all();
        start_stream(SUSTAINED_NUMERATOR, SUSTAINED_DENOMINATOR, beat_count);
        fork
            begin
                wait_sent(16 * 8 + 5);
                pulse_resets(1'b0, 1'b1, AXI_RST_N_MIN_CYCLES);
                $display("[%0d] resets: axi_rst_n alone mid-stream", cycle);
                wait_sent(16 * 14);
            end
            begin
                for (int i = 0; i < 60; i++) begin
                    read_status();
                    read_register(4 * (i % coefficient_count), data);
                end
            end
        join
        drain("resets, axi_rst_n mid-stream");
        start_stream(SUSTAINED_NUMERATOR, SUSTAINED_DENOMINATOR, beat_count);
        wait_sent(16 * 3 + 9);
        pulse_resets(1'b1, 1'b0, RST_N_MIN_CYCLES);
        $display("[%0d] resets: rst_n alone mid-stream, stream restarts at the first edge", cycle);
        start_stream(SUSTAINED_NUMERATOR, SUSTAINED_DENOMINATOR, 16 * 4 + 2);
        wait_sent(16 * 4 + 2);
        drain("resets, after rst_n mid-stream");

        // Minimum lengths, alone and together, on a busy apply; first-cycle accesses after
        for (int kind = 0; kind < 3; kind++) begin
            bit core;
            bit bus;
            core = (kind != 1);
            bus = (kind != 0);
            reset_all();
            write_set(1);
            request_apply(response);
            @(tick);
            assert_resets(core, bus);
            step(core ? RST_N_MIN_CYCLES : AXI_RST_N_MIN_CYCLES);
            release_resets(core, bus);
            start_stream(1, 1, 16 * 2 + 2);
            read_status();
            if (last_status[0] !== (core ? 1'b0 : 1'b1))
                fail($sformatf("STATUS %h after %s at its minimum length on a busy apply", last_status,
                               kind == 0 ? "rst_n" : kind == 1 ? "axi_rst_n" : "both resets"));
            read_register(0, data);
            wait_sent(16 * 2 + 2);
            drain($sformatf("resets, %s at minimum length", kind == 0 ? "rst_n" : kind == 1 ? "axi_rst_n" : "both"));
        end

        // Each cycle of the APPLY request's crossing
        for (int kind = 0; kind < 3; kind++) begin
            bit core;
            bit bus;
            core = (kind != 1);
            bus = (kind != 0);
            for (int offset = 0; offset <= 12; offset++) begin
                reset_all();
                write_set(1);
                apply_with_reset(core, bus, offset);
                start_stream(SUSTAINED_NUMERATOR, SUSTAINED_DENOMINATOR, 16 * 2 + 2);
                read_status();
                wait_sent(16 * 2 + 2);
                drain($sformatf("resets, %s %0d cycles after the APPLY",
                                kind == 0 ? "rst_n" : kind == 1 ? "axi_rst_n" : "both", offset));
            end
        end

        // rst_n in mid-block once every tile decodes with set 4
        for (int round = 0; round < 2; round++)
            reset_after_set(4, 5 + 6 * round, 7 * round);
    endtask

    // Every coefficient of the applied set must differ from its default, so that one register left
    // at its applied value through the reset shows in the blocks of its own tile. The sixteen blocks
    // after the reset cover every tile and must match the defaults.
    task automatic reset_after_set(input int set, input int beats_into_block, input int extra_cycles);
        logic [1:0] response;
        int same;
        if (set >= set_count) begin
            fail($sformatf("the case has no set %0d", set));
            return;
        end
        same = 0;
        for (int i = 0; i < coefficient_count; i++)
            if (coefficient_sets[set * MAX_COEFFICIENTS + i] === defaults[i])
                same++;
        if (same != 0)
            fail($sformatf("set %0d equals the defaults at %0d indexes", set, same));

        // Apply, then run until busy reads clear, when every tile holds the set in every stage
        reset_all();
        write_set(set);
        request_apply(response);
        if (response !== OKAY)
            fail("APPLY refused while not busy");
        start_stream(SUSTAINED_NUMERATOR, SUSTAINED_DENOMINATOR, beat_count);
        wait_busy_clear(4000);
        while (sequence_set[sequence_position] != set && adc.index + 16 * 4 < beat_count)
            step(1);
        if (sequence_set[sequence_position] != set || last_status[0] !== 1'b0) begin
            fail($sformatf("no block left with set %0d before the reset", set));
            return;
        end
        wait_sent(16 * (adc.index / 16) + 16 + beats_into_block);
        step(extra_cycles);

        // Minimum-length rst_n, then one block per tile with no write or apply
        $display("[%0d] resets: rst_n for %0d cycles after beat %0d, with busy clear and %0d blocks left with set %0d",
                 cycle, RST_N_MIN_CYCLES, adc.index - 1, sequence_blocks[sequence_position], set);
        pulse_resets(1'b1, 1'b0, RST_N_MIN_CYCLES);
        start_stream(SUSTAINED_NUMERATOR, SUSTAINED_DENOMINATOR, 16 * TILE_COUNT + 2);
        wait_sent(16 * TILE_COUNT + 2);
        drain($sformatf("resets, defaults in every tile after set %0d", set));
        if (block_count < TILE_COUNT)
            fail($sformatf("only %0d blocks after the reset, one per tile needed", block_count));
    endtask

    task automatic run_overflow();
        reset_all();
        start_stream(SUSTAINED_NUMERATOR, SUSTAINED_DENOMINATOR, 16 * 12 + 2);
        wait_sent(16 * 12 + 2);
        drain("overflow, before");
        read_status();

        // Full rate well past the ring's depth; decisions are not judged from here until rst_n
        $display("[%0d] overflow: one beat every cycle for 1200 cycles", cycle);
        judge_blocks = 1'b0;
        over_rate_driven = 1'b1;
        beyond_burst_bound = 1'b1;
        start_stream(1, 1, adc.index + 1200);
        wait_sent(stream_limit);
        read_status();
        if (last_status[1] !== 1'b1)
            fail("overflow bit not set after 1200 beats at one per cycle");
        step(2000);
        read_status();
        pulse_resets(1'b0, 1'b1, AXI_RST_N_MIN_CYCLES);
        read_status();
        if (last_status[1] !== 1'b1)
            fail("overflow bit lost through axi_rst_n");
        $display("[%0d] overflow: bit held through 2000 cycles and axi_rst_n; rst_n now", cycle);
        pulse_resets(1'b1, 1'b0, RST_N_MIN_CYCLES);
        beyond_burst_bound = 1'b0;
        step(ADC_FIRST_EDGE + 4);
        read_status();
        if (last_status[1] !== 1'b0)
            fail("overflow bit still set after rst_n");
        start_stream(SUSTAINED_NUMERATOR, SUSTAINED_DENOMINATOR, 16 * 12 + 2);
        wait_sent(16 * 12 + 2);
        drain("overflow, after rst_n");
        read_status();
    endtask

    task automatic run_regmap();
        logic [1:0] response;
        logic [31:0] data;
        int outcome;
        int unmapped [16];
        reset_all();

        // Reset values
        for (int i = 0; i < coefficient_count; i++)
            read_register(4 * i, data);
        read_register(APPLY_ADDRESS, data);
        read_status();
        read_register(INFO_ADDRESS, data);
        $display("[%0d] regmap: reset values read, INFO %h", cycle, data);

        // Every coefficient, every strobe
        for (int i = 0; i < coefficient_count; i++) begin
            axi_write(4 * i, $urandom, 4'hf, 0, 0, response, outcome);
            read_register(4 * i, data);
            for (int strobe = 0; strobe < 16; strobe++) begin
                axi_write(4 * i + (strobe % 4), $urandom, 4'(strobe), 0, 0, response, outcome);
                read_register(4 * i + ((strobe + 1) % 4), data);
            end
        end
        $display("[%0d] regmap: coefficients written with every strobe and low address bits", cycle);

        // Unmapped addresses and read-only registers
        // With 32 coefficients the first address past the set is APPLY itself
        unmapped[0] = (coefficient_count < 32) ? 4 * coefficient_count : 'h0f8;
        unmapped[1] = (coefficient_count < 32) ? 'h07c : 'h0f4;
        unmapped[2] = 'h08c;
        unmapped[3] = 'h090;
        unmapped[4] = 'h0fc;
        unmapped[5] = 'h100;
        unmapped[6] = 'h180;
        unmapped[7] = 'h400;
        unmapped[8] = 'h800;
        unmapped[9] = 'hffc;
        for (int i = 10; i < 16; i++)
            unmapped[i] = 4 * $urandom_range(1023, 35);
        for (int i = 0; i < 16; i++) begin
            axi_write(unmapped[i], $urandom, 4'hf, 0, 0, response, outcome);
            read_register(unmapped[i], data);
        end
        axi_write(STATUS_ADDRESS, 32'hffff_ffff, 4'hf, 0, 0, response, outcome);
        axi_write(INFO_ADDRESS, 32'hffff_ffff, 4'hf, 0, 0, response, outcome);
        read_status();
        read_register(INFO_ADDRESS, data);
        for (int i = 0; i < coefficient_count; i++)
            read_register(4 * i, data);
        $display("[%0d] regmap: unmapped and read-only addresses refused, nothing changed", cycle);

        // A read and a write of one register together, and of two registers
        for (int i = 0; i < 8; i++) begin
            logic [1:0] read_response;
            int read_outcome;
            fork
                axi_write(4 * (i % coefficient_count), $urandom, 4'hf, 0, i % 3, response, outcome);
                axi_read(4 * ((i < 4) ? (i % coefficient_count) : ((i + 1) % coefficient_count)), i % 2, data,
                         read_response, read_outcome);
            join
            read_register(4 * (i % coefficient_count), data);
        end
        $display("[%0d] regmap: simultaneous read and write checked", cycle);

        // Second request presented while the first response is held
        pipelined_pair(1'b1, 4 * 2, 4 * 3);
        pipelined_pair(1'b0, 4 * 2, INFO_ADDRESS);
        read_register(4 * 2, data);
        read_register(4 * 3, data);
        $display("[%0d] regmap: second write and second read held off until the first response", cycle);

        // APPLY with bit 0 or wstrb[0] clear starts nothing; with both set, busy shows
        write_register(APPLY_ADDRESS, 32'hffff_fffe, response);
        read_status();
        if (last_status[0] !== 1'b0)
            fail("APPLY with bit 0 clear set busy");
        axi_write(APPLY_ADDRESS, 32'hffff_ffff, 4'he, 0, 0, response, outcome);
        read_status();
        if (last_status[0] !== 1'b0)
            fail("APPLY with wstrb[0] clear set busy");
        // A STATUS read taken with the APPLY write reads busy from before it
        write_set(1);
        fork
            request_apply(response);
            read_status();
        join
        if (response !== OKAY)
            fail("APPLY refused while not busy");
        read_status();
        read_register(APPLY_ADDRESS, data);
        write_set(2);
        $display("[%0d] regmap: APPLY, STATUS and shadow writes while busy checked", cycle);
    endtask

    task automatic run_passthrough();
        logic [31:0] data;
        reset_all();
        start_stream(SUSTAINED_NUMERATOR, SUSTAINED_DENOMINATOR, beat_count);

        // Patterns that show a swapped or stuck bit
        dac_mode = 1;
        fork
            begin
                step(512);
                dac_mode = 2;
                step(20);
                dac_mode = 3;
                step(20);
                dac_mode = 0;
            end
            begin
                for (int i = 0; i < 20; i++)
                    read_register(4 * (i % coefficient_count), data);
            end
        join
        $display("[%0d] passthrough: walking one, all ones and all zeros passed", cycle);

        // Resets of every kind and length while the pass-through runs
        pulse_resets(1'b1, 1'b0, RST_N_MIN_CYCLES);
        step(37);
        pulse_resets(1'b0, 1'b1, AXI_RST_N_MIN_CYCLES);
        step(11);
        pulse_resets(1'b1, 1'b1, 300);
        step(3);
        pulse_resets(1'b1, 1'b0, 1);
        step(1);
        pulse_resets(1'b0, 1'b1, 1);
        step(50);
        $display("[%0d] passthrough: through rst_n, axi_rst_n and both, short and long", cycle);
        reset_all();
        start_stream(SUSTAINED_NUMERATOR, SUSTAINED_DENOMINATOR, 16 * 6 + 2);
        wait_sent(16 * 6 + 2);
        drain("passthrough");
    endtask

    // Watchdog, about twice each run's length
    initial begin
        int limit;
        @(tick);
        case (test_name)
            "apply", "axi_reset_apply": limit = 40000;
            "resets": limit = 100000;
            default: limit = 20000;
        endcase
        repeat (limit) @(posedge clk);
        fail($sformatf("watchdog: %0d cycles without an end", limit));
        finish_run();
    end

    task automatic run_selected();
        if (test_name == "workload" || test_name == "apply" || test_name == "axi_reset_apply")
            load_case("stream");
        else
            load_case("short");
        if (finished)
            return;
        case (test_name)
            "workload": run_workload();
            "late_start": run_late_start();
            "gaps": run_gaps();
            "apply": run_apply();
            "apply_busy": run_apply_busy();
            "axi_reset_apply": run_axi_reset_apply();
            "axi_phase": run_axi_phase();
            "resets": run_resets();
            "overflow": run_overflow();
            "regmap": run_regmap();
            "passthrough": run_passthrough();
            default: fail({"unknown test ", test_name});
        endcase
    endtask

    // Main
    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", cases_root));
        void'($value$plusargs("trace_from=%d", trace_from));
        void'($value$plusargs("trace_to=%d", trace_to));
        void'($value$plusargs("start_reset=%s", start_reset));
        if (start_reset == "core")
            axi_rst_n = 1'b1;
        if (start_reset == "bus")
            rst_n = 1'b1;
        for (int i = 0; i < 8; i++)
            dac_in_data[32 * i +: 32] = $urandom;
        $display("[%0d] test %s, clk period %0.3f ns", cycle, test_name, period_ns);
        run_selected();
        step(20);
        finish_run();
    end

endmodule
