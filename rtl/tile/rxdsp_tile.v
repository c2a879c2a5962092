// Receive tile

module rxdsp_tile #(
  parameter FFE_TAPS = 11
) (
  input              clk,
  input              rst_n,
  input      [287:0] beat_data,
  input              beat_valid,
  input              beat_first,
  input              coef_write,
  input      [4:0]   coef_index,
  input      [7:0]   coef_value,
  input              coef_apply,
  output     [63:0]  dec_data,
  output             dec_valid,
  input      [127:0] dac_in_data,
  input              dac_in_valid,
  output reg [127:0] dac_out_data,
  output reg         dac_out_valid,
  input              scan_en,
  input              test_mode,
  input      [3:0]   scan_in,
  output     [3:0]   scan_out
);

  localparam COUNT = 10 + 2 * FFE_TAPS;
  localparam FFE0 = 8 * 6;
  localparam FFE1 = 8 * (6 + FFE_TAPS);
  localparam ALPHA = 8 * (6 + 2 * FFE_TAPS);

  // Pass the transmit bus through
  always @(posedge clk) begin
    dac_out_data <= dac_in_data;
    dac_out_valid <= dac_in_valid;
  end

  // Register the ports
  reg         reset_n;
  reg [287:0] beat_data_q;
  reg         beat_valid_q;
  reg         beat_first_q;
  reg         coef_write_q;
  reg [4:0]   coef_index_q;
  reg [7:0]   coef_value_q;
  reg         coef_apply_q;

  always @(posedge clk) begin
    reset_n <= rst_n;
    beat_data_q <= beat_data;
    coef_index_q <= coef_index;
    coef_value_q <= coef_value;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      beat_valid_q <= 1'b0;
      beat_first_q <= 1'b0;
      coef_write_q <= 1'b0;
      coef_apply_q <= 1'b0;
    end else begin
      beat_valid_q <= beat_valid;
      beat_first_q <= beat_first;
      coef_write_q <= coef_write;
      coef_apply_q <= coef_apply;
    end
  end

  // Open every clock gate in test
  wire gate_test = scan_en | test_mode;

  assign scan_out = 4'b0000;

  // Pending coefficients
  wire [8*COUNT-1:0] pending;

  coefficient_bank #(
    .FFE_TAPS (FFE_TAPS)
  ) u_bank (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (gate_test),
    .coef_write  (coef_write_q),
    .coef_index  (coef_index_q),
    .coef_value  (coef_value_q),
    .pending     (pending)
  );

  // Symbol select
  wire [3:0]  phase;
  wire        rotation_take;
  wire        symbol_valid;
  wire        symbol_first;
  wire        symbol_apply;
  wire [17:0] symbol;

  tile_input u_input (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (gate_test),
    .beat_data   (beat_data_q),
    .beat_valid  (beat_valid_q),
    .beat_first  (beat_first_q),
    .coef_apply  (coef_apply_q),
    .phase       (phase),
    .apply_early (rotation_take),
    .sym_valid   (symbol_valid),
    .sym_first   (symbol_first),
    .sym_apply   (symbol_apply),
    .sym_data    (symbol)
  );

  // Rotation
  wire       rotated_valid;
  wire       rotated_first;
  wire       rotated_apply;
  wire [7:0] rotated0;
  wire [7:0] rotated1;

  stokes_rotation u_rotation (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (gate_test),
    .apply_early (rotation_take),
    .pending     (pending[47:0]),
    .in_valid    (symbol_valid),
    .in_first    (symbol_first),
    .in_apply    (symbol_apply),
    .in_symbol   (symbol),
    .out_valid   (rotated_valid),
    .out_first   (rotated_first),
    .out_apply   (rotated_apply),
    .out_sample0 (rotated0),
    .out_sample1 (rotated1)
  );

  // Equalizers
  wire       equalized_valid;
  wire       equalized_first;
  wire       equalized_apply;
  wire [7:0] equalized0;
  wire [7:0] equalized1;
  wire       crosstalk_take;
  wire       unused_valid;
  wire       unused_first;
  wire       unused_apply;
  wire       unused_take;

  feed_forward_equalizer #(
    .FFE_TAPS (FFE_TAPS)
  ) u_ffe_0 (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (gate_test),
    .pending     (pending[FFE0 +: 8*FFE_TAPS]),
    .in_valid    (rotated_valid),
    .in_first    (rotated_first),
    .in_apply    (rotated_apply),
    .in_sample   (rotated0),
    .out_valid   (equalized_valid),
    .out_first   (equalized_first),
    .out_apply   (equalized_apply),
    .out_sample  (equalized0),
    .apply_early (crosstalk_take)
  );

  feed_forward_equalizer #(
    .FFE_TAPS (FFE_TAPS)
  ) u_ffe_1 (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (gate_test),
    .pending     (pending[FFE1 +: 8*FFE_TAPS]),
    .in_valid    (rotated_valid),
    .in_first    (rotated_first),
    .in_apply    (rotated_apply),
    .in_sample   (rotated1),
    .out_valid   (unused_valid),
    .out_first   (unused_first),
    .out_apply   (unused_apply),
    .out_sample  (equalized1),
    .apply_early (unused_take)
  );

  // Crosstalk and post-filter
  wire       filtered_valid;
  wire       filtered_first;
  wire       filtered_apply;
  wire [7:0] filtered0;
  wire [7:0] filtered1;

  crosstalk_postfilter u_postfilter (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (gate_test),
    .apply_early (crosstalk_take),
    .pending     (pending[ALPHA +: 32]),
    .in_valid    (equalized_valid),
    .in_first    (equalized_first),
    .in_apply    (equalized_apply),
    .in_sample0  (equalized0),
    .in_sample1  (equalized1),
    .out_valid   (filtered_valid),
    .out_first   (filtered_first),
    .out_apply   (filtered_apply),
    .out_sample0 (filtered0),
    .out_sample1 (filtered1)
  );

  // Detectors
  wire       decided_valid;
  wire       decided_first;
  wire [1:0] code0;
  wire       unused_decided_valid;
  wire       unused_decided_first;
  wire [1:0] code1;

  viterbi_detector u_detector_0 (
    .clk           (clk),
    .rst_n         (reset_n),
    .in_valid      (filtered_valid),
    .in_first      (filtered_first),
    .in_apply      (filtered_apply),
    .in_sample     (filtered0),
    .alpha_pending (pending[ALPHA +: 8]),
    .out_valid     (decided_valid),
    .out_first     (decided_first),
    .out_code      (code0)
  );

  viterbi_detector u_detector_1 (
    .clk           (clk),
    .rst_n         (reset_n),
    .in_valid      (filtered_valid),
    .in_first      (filtered_first),
    .in_apply      (filtered_apply),
    .in_sample     (filtered1),
    .alpha_pending (pending[ALPHA + 8 +: 8]),
    .out_valid     (unused_decided_valid),
    .out_first     (unused_decided_first),
    .out_code      (code1)
  );

  // Decision words
  decision_packer u_packer (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (decided_valid),
    .in_first  (decided_first),
    .code0     (code0),
    .code1     (code1),
    .phase     (phase),
    .dec_data  (dec_data),
    .dec_valid (dec_valid)
  );

endmodule
