// Receive DSP top

module rxdsp_top #(
    parameter FFE_TAPS = 11
) (
    input          clk,
    input          rst_n,
    input          axi_rst_n,
    input          axi_clk_phase,
    input  [287:0] adc_data,
    input          adc_valid,
    output [63:0]  fec_data,
    output         fec_valid,
    input  [255:0] dac_in_data,
    input          dac_in_valid,
    output [255:0] dac_out_data,
    output         dac_out_valid,
    input  [11:0]  s_axi_awaddr,
    input          s_axi_awvalid,
    output         s_axi_awready,
    input  [31:0]  s_axi_wdata,
    input  [3:0]   s_axi_wstrb,
    input          s_axi_wvalid,
    output         s_axi_wready,
    output [1:0]   s_axi_bresp,
    output         s_axi_bvalid,
    input          s_axi_bready,
    input  [11:0]  s_axi_araddr,
    input          s_axi_arvalid,
    output         s_axi_arready,
    output [31:0]  s_axi_rdata,
    output [1:0]   s_axi_rresp,
    output         s_axi_rvalid,
    input          s_axi_rready,
    input          scan_en,
    input          test_mode,
    input  [15:0]  scan_in,
    output [15:0]  scan_out
);

    // FFE_TAPS must equal the tile's own default, because the tiles take no override.
    localparam COEF_COUNT = 10 + 2 * FFE_TAPS;
    localparam COLUMNS = 8;
    localparam TILES = 16;

    // The hold-off after the sixteenth flagged block start covers the broadcast to the
    // last column, the tile's marker latency and two cycles of margin. The marker latency
    // counts from beat_first at the tile's pins to the first cycle in which the tile's
    // last coefficient stage holds the new set.
    localparam TILE_APPLY_LATENCY = 14 + (FFE_TAPS - 1) / 2;
    localparam DRAIN_CYCLES = COLUMNS + TILE_APPLY_LATENCY + 2;

    function [8*COEF_COUNT-1:0] default_set;
        input integer taps;
        integer middle;
        begin
            middle = (taps - 1) / 2;
            default_set = {8*COEF_COUNT{1'b0}};
            default_set[0 +: 8] = 8'd64;
            default_set[32 +: 8] = 8'd64;
            default_set[8*(6+middle) +: 8] = 8'd64;
            default_set[8*(6+taps+middle) +: 8] = 8'd64;
        end
    endfunction

    localparam [8*COEF_COUNT-1:0] COEF_DEFAULTS = default_set(FFE_TAPS);

    // Clocks and resets
    wire               axi_clk;
    wire               core_reset_n;
    wire               axi_reset_n;
    wire               axi_first_half;
    wire [COLUMNS-1:0] column_reset_n;

    clock_reset #(
        .COLUMNS (COLUMNS)
    ) u_clock_reset (
        .clk            (clk),
        .rst_n          (rst_n),
        .axi_rst_n      (axi_rst_n),
        .axi_clk_phase  (axi_clk_phase),
        .test_mode      (test_mode),
        .axi_clk        (axi_clk),
        .core_reset_n   (core_reset_n),
        .axi_reset_n    (axi_reset_n),
        .axi_first_half (axi_first_half),
        .column_reset_n (column_reset_n)
    );

    // ADC capture
    wire [287:0] captured_data;
    wire         captured_valid;

    adc_capture u_adc_capture (
        .clk        (clk),
        .reset_n    (core_reset_n),
        .adc_data   (adc_data),
        .adc_valid  (adc_valid),
        .beat_data  (captured_data),
        .beat_valid (captured_valid)
    );

    // Dispatcher and ring
    wire [7:0] write_beat;
    wire       read_enable;
    wire [7:0] read_beat;
    wire       send_valid;
    wire [3:0] send_tile;
    wire       send_first;
    wire       send_zero;
    wire       ring_overflow;

    dispatcher u_dispatcher (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .write_valid (captured_valid),
        .write_beat  (write_beat),
        .read_enable (read_enable),
        .read_beat   (read_beat),
        .send_valid  (send_valid),
        .send_tile   (send_tile),
        .send_first  (send_first),
        .send_zero   (send_zero),
        .overflow    (ring_overflow)
    );

    wire [287:0] ring_data;
    wire         ring_valid;
    wire [3:0]   ring_tile;
    wire         ring_first;

    beat_ring u_beat_ring (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .write_valid (captured_valid),
        .write_beat  (write_beat),
        .write_data  (captured_data),
        .read_enable (read_enable),
        .read_beat   (read_beat),
        .send_valid  (send_valid),
        .send_tile   (send_tile),
        .send_first  (send_first),
        .send_zero   (send_zero),
        .beat_data   (ring_data),
        .beat_valid  (ring_valid),
        .beat_tile   (ring_tile),
        .beat_first  (ring_first)
    );

    // Register interface
    wire                    apply_busy;
    wire                    apply_request;
    wire [8*COEF_COUNT-1:0] shadow;

    axi_lite_slave #(
        .FFE_TAPS      (FFE_TAPS),
        .COEF_COUNT    (COEF_COUNT),
        .TILES         (TILES),
        .COEF_DEFAULTS (COEF_DEFAULTS)
    ) u_axi (
        .clk            (clk),
        .axi_first_half (axi_first_half),
        .axi_clk        (axi_clk),
        .reset_n        (axi_reset_n),
        .test_enable    (scan_en),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .apply_busy     (apply_busy),
        .ring_overflow  (ring_overflow),
        .apply_request  (apply_request),
        .shadow         (shadow)
    );

    // Coefficient loader
    wire       coef_write;
    wire [4:0] coef_index;
    wire [7:0] coef_value;
    wire       coef_apply;

    coefficient_loader #(
        .COEF_COUNT    (COEF_COUNT),
        .DRAIN_CYCLES  (DRAIN_CYCLES),
        .COEF_DEFAULTS (COEF_DEFAULTS)
    ) u_coefficient_loader (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .test_enable   (scan_en),
        .apply_request (apply_request),
        .shadow        (shadow),
        .block_start   (ring_valid & ring_first),
        .coef_write    (coef_write),
        .coef_index    (coef_index),
        .coef_value    (coef_value),
        .coef_apply    (coef_apply),
        .busy          (apply_busy)
    );

    // Broadcast to the tile columns
    wire [288*COLUMNS-1:0] column_beat_data;
    wire [TILES-1:0]       tile_beat_valid;
    wire [TILES-1:0]       tile_beat_first;
    wire [COLUMNS-1:0]     column_coef_write;
    wire [5*COLUMNS-1:0]   column_coef_index;
    wire [8*COLUMNS-1:0]   column_coef_value;
    wire [COLUMNS-1:0]     column_coef_apply;

    broadcast_pipeline #(
        .COLUMNS (COLUMNS)
    ) u_broadcast (
        .clk               (clk),
        .column_reset_n    (column_reset_n),
        .beat_data         (ring_data),
        .beat_valid        (ring_valid),
        .beat_tile         (ring_tile),
        .beat_first        (ring_first),
        .coef_write        (coef_write),
        .coef_index        (coef_index),
        .coef_value        (coef_value),
        .coef_apply        (coef_apply),
        .column_beat_data  (column_beat_data),
        .tile_beat_valid   (tile_beat_valid),
        .tile_beat_first   (tile_beat_first),
        .column_coef_write (column_coef_write),
        .column_coef_index (column_coef_index),
        .column_coef_value (column_coef_value),
        .column_coef_apply (column_coef_apply)
    );

    // Tiles, north row 0 to 7 and south row 8 to 15, west to east
    wire [64*TILES-1:0]  tile_dec_data;
    wire [TILES-1:0]     tile_dec_valid;
    wire [128*7-1:0]     north_pass_data;
    wire [6:0]           north_pass_valid;
    wire [128*7-1:0]     south_pass_data;
    wire [6:0]           south_pass_valid;
    wire [4*TILES-1:0]   tile_scan_out;

    rxdsp_tile u_tile_0 (
        .clk           (clk),
        .rst_n         (column_reset_n[0]),
        .beat_data     (column_beat_data[288*0 +: 288]),
        .beat_valid    (tile_beat_valid[0]),
        .beat_first    (tile_beat_first[0]),
        .coef_write    (column_coef_write[0]),
        .coef_index    (column_coef_index[5*0 +: 5]),
        .coef_value    (column_coef_value[8*0 +: 8]),
        .coef_apply    (column_coef_apply[0]),
        .dec_data      (tile_dec_data[64*0 +: 64]),
        .dec_valid     (tile_dec_valid[0]),
        .dac_in_data   (dac_in_data[127:0]),
        .dac_in_valid  (dac_in_valid),
        .dac_out_data  (north_pass_data[128*0 +: 128]),
        .dac_out_valid (north_pass_valid[0]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({tile_scan_out[0+2:0], scan_in[0]}),
        .scan_out      (tile_scan_out[0+3:0])
    );

    rxdsp_tile u_tile_1 (
        .clk           (clk),
        .rst_n         (column_reset_n[1]),
        .beat_data     (column_beat_data[288*1 +: 288]),
        .beat_valid    (tile_beat_valid[1]),
        .beat_first    (tile_beat_first[1]),
        .coef_write    (column_coef_write[1]),
        .coef_index    (column_coef_index[5*1 +: 5]),
        .coef_value    (column_coef_value[8*1 +: 8]),
        .coef_apply    (column_coef_apply[1]),
        .dec_data      (tile_dec_data[64*1 +: 64]),
        .dec_valid     (tile_dec_valid[1]),
        .dac_in_data   (north_pass_data[128*0 +: 128]),
        .dac_in_valid  (north_pass_valid[0]),
        .dac_out_data  (north_pass_data[128*1 +: 128]),
        .dac_out_valid (north_pass_valid[1]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({tile_scan_out[4+2:4], scan_in[1]}),
        .scan_out      (tile_scan_out[4+3:4])
    );

    rxdsp_tile u_tile_2 (
        .clk           (clk),
        .rst_n         (column_reset_n[2]),
        .beat_data     (column_beat_data[288*2 +: 288]),
        .beat_valid    (tile_beat_valid[2]),
        .beat_first    (tile_beat_first[2]),
        .coef_write    (column_coef_write[2]),
        .coef_index    (column_coef_index[5*2 +: 5]),
        .coef_value    (column_coef_value[8*2 +: 8]),
        .coef_apply    (column_coef_apply[2]),
        .dec_data      (tile_dec_data[64*2 +: 64]),
        .dec_valid     (tile_dec_valid[2]),
        .dac_in_data   (north_pass_data[128*1 +: 128]),
        .dac_in_valid  (north_pass_valid[1]),
        .dac_out_data  (north_pass_data[128*2 +: 128]),
        .dac_out_valid (north_pass_valid[2]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({tile_scan_out[8+2:8], scan_in[2]}),
        .scan_out      (tile_scan_out[8+3:8])
    );

    rxdsp_tile u_tile_3 (
        .clk           (clk),
        .rst_n         (column_reset_n[3]),
        .beat_data     (column_beat_data[288*3 +: 288]),
        .beat_valid    (tile_beat_valid[3]),
        .beat_first    (tile_beat_first[3]),
        .coef_write    (column_coef_write[3]),
        .coef_index    (column_coef_index[5*3 +: 5]),
        .coef_value    (column_coef_value[8*3 +: 8]),
        .coef_apply    (column_coef_apply[3]),
        .dec_data      (tile_dec_data[64*3 +: 64]),
        .dec_valid     (tile_dec_valid[3]),
        .dac_in_data   (north_pass_data[128*2 +: 128]),
        .dac_in_valid  (north_pass_valid[2]),
        .dac_out_data  (north_pass_data[128*3 +: 128]),
        .dac_out_valid (north_pass_valid[3]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({tile_scan_out[12+2:12], scan_in[3]}),
        .scan_out      (tile_scan_out[12+3:12])
    );

    rxdsp_tile u_tile_4 (
        .clk           (clk),
        .rst_n         (column_reset_n[4]),
        .beat_data     (column_beat_data[288*4 +: 288]),
        .beat_valid    (tile_beat_valid[4]),
        .beat_first    (tile_beat_first[4]),
        .coef_write    (column_coef_write[4]),
        .coef_index    (column_coef_index[5*4 +: 5]),
        .coef_value    (column_coef_value[8*4 +: 8]),
        .coef_apply    (column_coef_apply[4]),
        .dec_data      (tile_dec_data[64*4 +: 64]),
        .dec_valid     (tile_dec_valid[4]),
        .dac_in_data   (north_pass_data[128*3 +: 128]),
        .dac_in_valid  (north_pass_valid[3]),
        .dac_out_data  (north_pass_data[128*4 +: 128]),
        .dac_out_valid (north_pass_valid[4]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({tile_scan_out[16+2:16], scan_in[4]}),
        .scan_out      (tile_scan_out[16+3:16])
    );

    rxdsp_tile u_tile_5 (
        .clk           (clk),
        .rst_n         (column_reset_n[5]),
        .beat_data     (column_beat_data[288*5 +: 288]),
        .beat_valid    (tile_beat_valid[5]),
        .beat_first    (tile_beat_first[5]),
        .coef_write    (column_coef_write[5]),
        .coef_index    (column_coef_index[5*5 +: 5]),
        .coef_value    (column_coef_value[8*5 +: 8]),
        .coef_apply    (column_coef_apply[5]),
        .dec_data      (tile_dec_data[64*5 +: 64]),
        .dec_valid     (tile_dec_valid[5]),
        .dac_in_data   (north_pass_data[128*4 +: 128]),
        .dac_in_valid  (north_pass_valid[4]),
        .dac_out_data  (north_pass_data[128*5 +: 128]),
        .dac_out_valid (north_pass_valid[5]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({tile_scan_out[20+2:20], scan_in[5]}),
        .scan_out      (tile_scan_out[20+3:20])
    );

    rxdsp_tile u_tile_6 (
        .clk           (clk),
        .rst_n         (column_reset_n[6]),
        .beat_data     (column_beat_data[288*6 +: 288]),
        .beat_valid    (tile_beat_valid[6]),
        .beat_first    (tile_beat_first[6]),
        .coef_write    (column_coef_write[6]),
        .coef_index    (column_coef_index[5*6 +: 5]),
        .coef_value    (column_coef_value[8*6 +: 8]),
        .coef_apply    (column_coef_apply[6]),
        .dec_data      (tile_dec_data[64*6 +: 64]),
        .dec_valid     (tile_dec_valid[6]),
        .dac_in_data   (north_pass_data[128*5 +: 128]),
        .dac_in_valid  (north_pass_valid[5]),
        .dac_out_data  (north_pass_data[128*6 +: 128]),
        .dac_out_valid (north_pass_valid[6]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({tile_scan_out[24+2:24], scan_in[6]}),
        .scan_out      (tile_scan_out[24+3:24])
    );

    rxdsp_tile u_tile_7 (
        .clk           (clk),
        .rst_n         (column_reset_n[7]),
        .beat_data     (column_beat_data[288*7 +: 288]),
        .beat_valid    (tile_beat_valid[7]),
        .beat_first    (tile_beat_first[7]),
        .coef_write    (column_coef_write[7]),
        .coef_index    (column_coef_index[5*7 +: 5]),
        .coef_value    (column_coef_value[8*7 +: 8]),
        .coef_apply    (column_coef_apply[7]),
        .dec_data      (tile_dec_data[64*7 +: 64]),
        .dec_valid     (tile_dec_valid[7]),
        .dac_in_data   (north_pass_data[128*6 +: 128]),
        .dac_in_valid  (north_pass_valid[6]),
        .dac_out_data  (dac_out_data[127:0]),
        .dac_out_valid (dac_out_valid),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({tile_scan_out[28+2:28], scan_in[7]}),
        .scan_out      (tile_scan_out[28+3:28])
    );

    rxdsp_tile u_tile_8 (
        .clk           (clk),
        .rst_n         (column_reset_n[0]),
        .beat_data     (column_beat_data[288*0 +: 288]),
        .beat_valid    (tile_beat_valid[8]),
        .beat_first    (tile_beat_first[8]),
        .coef_write    (column_coef_write[0]),
        .coef_index    (column_coef_index[5*0 +: 5]),
        .coef_value    (column_coef_value[8*0 +: 8]),
        .coef_apply    (column_coef_apply[0]),
        .dec_data      (tile_dec_data[64*8 +: 64]),
        .dec_valid     (tile_dec_valid[8]),
        .dac_in_data   (dac_in_data[255:128]),
        .dac_in_valid  (dac_in_valid),
        .dac_out_data  (south_pass_data[128*0 +: 128]),
        .dac_out_valid (south_pass_valid[0]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({tile_scan_out[32+2:32], scan_in[8]}),
        .scan_out      (tile_scan_out[32+3:32])
    );

    rxdsp_tile u_tile_9 (
        .clk           (clk),
        .rst_n         (column_reset_n[1]),
        .beat_data     (column_beat_data[288*1 +: 288]),
        .beat_valid    (tile_beat_valid[9]),
        .beat_first    (tile_beat_first[9]),
        .coef_write    (column_coef_write[1]),
        .coef_index    (column_coef_index[5*1 +: 5]),
        .coef_value    (column_coef_value[8*1 +: 8]),
        .coef_apply    (column_coef_apply[1]),
        .dec_data      (tile_dec_data[64*9 +: 64]),
        .dec_valid     (tile_dec_valid[9]),
        .dac_in_data   (south_pass_data[128*0 +: 128]),
        .dac_in_valid  (south_pass_valid[0]),
        .dac_out_data  (south_pass_data[128*1 +: 128]),
        .dac_out_valid (south_pass_valid[1]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({tile_scan_out[36+2:36], scan_in[9]}),
        .scan_out      (tile_scan_out[36+3:36])
    );

    rxdsp_tile u_tile_10 (
        .clk           (clk),
        .rst_n         (column_reset_n[2]),
        .beat_data     (column_beat_data[288*2 +: 288]),
        .beat_valid    (tile_beat_valid[10]),
        .beat_first    (tile_beat_first[10]),
        .coef_write    (column_coef_write[2]),
        .coef_index    (column_coef_index[5*2 +: 5]),
        .coef_value    (column_coef_value[8*2 +: 8]),
        .coef_apply    (column_coef_apply[2]),
        .dec_data      (tile_dec_data[64*10 +: 64]),
        .dec_valid     (tile_dec_valid[10]),
        .dac_in_data   (south_pass_data[128*1 +: 128]),
        .dac_in_valid  (south_pass_valid[1]),
        .dac_out_data  (south_pass_data[128*2 +: 128]),
        .dac_out_valid (south_pass_valid[2]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({tile_scan_out[40+2:40], scan_in[10]}),
        .scan_out      (tile_scan_out[40+3:40])
    );

    rxdsp_tile u_tile_11 (
        .clk           (clk),
        .rst_n         (column_reset_n[3]),
        .beat_data     (column_beat_data[288*3 +: 288]),
        .beat_valid    (tile_beat_valid[11]),
        .beat_first    (tile_beat_first[11]),
        .coef_write    (column_coef_write[3]),
        .coef_index    (column_coef_index[5*3 +: 5]),
        .coef_value    (column_coef_value[8*3 +: 8]),
        .coef_apply    (column_coef_apply[3]),
        .dec_data      (tile_dec_data[64*11 +: 64]),
        .dec_valid     (tile_dec_valid[11]),
        .dac_in_data   (south_pass_data[128*2 +: 128]),
        .dac_in_valid  (south_pass_valid[2]),
        .dac_out_data  (south_pass_data[128*3 +: 128]),
        .dac_out_valid (south_pass_valid[3]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({tile_scan_out[44+2:44], scan_in[11]}),
        .scan_out      (tile_scan_out[44+3:44])
    );

    rxdsp_tile u_tile_12 (
        .clk           (clk),
        .rst_n         (column_reset_n[4]),
        .beat_data     (column_beat_data[288*4 +: 288]),
        .beat_valid    (tile_beat_valid[12]),
        .beat_first    (tile_beat_first[12]),
        .coef_write    (column_coef_write[4]),
        .coef_index    (column_coef_index[5*4 +: 5]),
        .coef_value    (column_coef_value[8*4 +: 8]),
        .coef_apply    (column_coef_apply[4]),
        .dec_data      (tile_dec_data[64*12 +: 64]),
        .dec_valid     (tile_dec_valid[12]),
        .dac_in_data   (south_pass_data[128*3 +: 128]),
        .dac_in_valid  (south_pass_valid[3]),
        .dac_out_data  (south_pass_data[128*4 +: 128]),
        .dac_out_valid (south_pass_valid[4]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({tile_scan_out[48+2:48], scan_in[12]}),
        .scan_out      (tile_scan_out[48+3:48])
    );

    rxdsp_tile u_tile_13 (
        .clk           (clk),
        .rst_n         (column_reset_n[5]),
        .beat_data     (column_beat_data[288*5 +: 288]),
        .beat_valid    (tile_beat_valid[13]),
        .beat_first    (tile_beat_first[13]),
        .coef_write    (column_coef_write[5]),
        .coef_index    (column_coef_index[5*5 +: 5]),
        .coef_value    (column_coef_value[8*5 +: 8]),
        .coef_apply    (column_coef_apply[5]),
        .dec_data      (tile_dec_data[64*13 +: 64]),
        .dec_valid     (tile_dec_valid[13]),
        .dac_in_data   (south_pass_data[128*4 +: 128]),
        .dac_in_valid  (south_pass_valid[4]),
        .dac_out_data  (south_pass_data[128*5 +: 128]),
        .dac_out_valid (south_pass_valid[5]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({tile_scan_out[52+2:52], scan_in[13]}),
        .scan_out      (tile_scan_out[52+3:52])
    );

    rxdsp_tile u_tile_14 (
        .clk           (clk),
        .rst_n         (column_reset_n[6]),
        .beat_data     (column_beat_data[288*6 +: 288]),
        .beat_valid    (tile_beat_valid[14]),
        .beat_first    (tile_beat_first[14]),
        .coef_write    (column_coef_write[6]),
        .coef_index    (column_coef_index[5*6 +: 5]),
        .coef_value    (column_coef_value[8*6 +: 8]),
        .coef_apply    (column_coef_apply[6]),
        .dec_data      (tile_dec_data[64*14 +: 64]),
        .dec_valid     (tile_dec_valid[14]),
        .dac_in_data   (south_pass_data[128*5 +: 128]),
        .dac_in_valid  (south_pass_valid[5]),
        .dac_out_data  (south_pass_data[128*6 +: 128]),
        .dac_out_valid (south_pass_valid[6]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({tile_scan_out[56+2:56], scan_in[14]}),
        .scan_out      (tile_scan_out[56+3:56])
    );

    rxdsp_tile u_tile_15 (
        .clk           (clk),
        .rst_n         (column_reset_n[7]),
        .beat_data     (column_beat_data[288*7 +: 288]),
        .beat_valid    (tile_beat_valid[15]),
        .beat_first    (tile_beat_first[15]),
        .coef_write    (column_coef_write[7]),
        .coef_index    (column_coef_index[5*7 +: 5]),
        .coef_value    (column_coef_value[8*7 +: 8]),
        .coef_apply    (column_coef_apply[7]),
        .dec_data      (tile_dec_data[64*15 +: 64]),
        .dec_valid     (tile_dec_valid[15]),
        .dac_in_data   (south_pass_data[128*6 +: 128]),
        .dac_in_valid  (south_pass_valid[6]),
        .dac_out_data  (dac_out_data[255:128]),
        .dac_out_valid (),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({tile_scan_out[60+2:60], scan_in[15]}),
        .scan_out      (tile_scan_out[60+3:60])
    );

    // Close each top scan chain after its tile's four chains
    assign scan_out = {tile_scan_out[63], tile_scan_out[59], tile_scan_out[55], tile_scan_out[51],
                       tile_scan_out[47], tile_scan_out[43], tile_scan_out[39], tile_scan_out[35],
                       tile_scan_out[31], tile_scan_out[27], tile_scan_out[23], tile_scan_out[19],
                       tile_scan_out[15], tile_scan_out[11], tile_scan_out[7], tile_scan_out[3]};

    // Merge the decisions back along the spine
    wire [63:0] merged_data;
    wire        merged_valid;
    wire [3:0]  merged_tile;

    decision_merge #(
        .COLUMNS (COLUMNS)
    ) u_merge (
        .clk            (clk),
        .column_reset_n (column_reset_n),
        .tile_dec_data  (tile_dec_data),
        .tile_dec_valid (tile_dec_valid),
        .word_data      (merged_data),
        .word_valid     (merged_valid),
        .word_tile      (merged_tile)
    );

    // Decision buffer and FEC output
    wire        fec_read_enable;
    wire [7:0]  fec_read_address;
    wire [63:0] fec_read_data;
    wire        block_written;
    wire [3:0]  block_tile;

    decision_buffer u_decision_buffer (
        .clk           (clk),
        .reset_n       (column_reset_n[COLUMNS-1]),
        .word_data     (merged_data),
        .word_valid    (merged_valid),
        .word_tile     (merged_tile),
        .read_enable   (fec_read_enable),
        .read_address  (fec_read_address),
        .read_data     (fec_read_data),
        .block_written (block_written),
        .block_tile    (block_tile)
    );

    fec_output u_fec_output (
        .clk           (clk),
        .reset_n       (column_reset_n[COLUMNS-1]),
        .block_written (block_written),
        .block_tile    (block_tile),
        .read_enable   (fec_read_enable),
        .read_address  (fec_read_address),
        .read_data     (fec_read_data),
        .fec_data      (fec_data),
        .fec_valid     (fec_valid)
    );

endmodule
