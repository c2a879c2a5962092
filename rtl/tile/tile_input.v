// Tile input and symbol select

module tile_input (
  input          clk,
  input          rst_n,
  input          test_enable,
  input  [287:0] beat_data,
  input          beat_valid,
  input          beat_first,
  input          coef_apply,
  output [3:0]   phase,
  output reg     apply_early,
  output reg     sym_valid,
  output reg     sym_first,
  output reg     sym_apply,
  output reg [17:0] sym_data
);

  // Hold the beat for its sixteen symbols
  wire           beat_clk;
  reg    [287:0] beat;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always @(posedge beat_clk)
    beat <= beat_data;

  // Count the frame phase
  // The count is 1 in the cycle after a beat, so the symbol index is the count minus one.
  reg [3:0] phase_count;

  always @(posedge clk) begin
    if (!rst_n)
      phase_count <= 4'd0;
    else if (beat_valid)
      phase_count <= 4'd1;
    else
      phase_count <= phase_count + 4'd1;
  end

  assign phase = beat_valid ? 4'd0 : phase_count;

  // Feed one symbol per cycle after each beat
  reg        feeding;
  wire [3:0] symbol_index = phase_count - 4'd1;

  always @(posedge clk) begin
    if (!rst_n)
      feeding <= 1'b0;
    else if (beat_valid)
      feeding <= 1'b1;
    else if (phase_count == 4'd0)
      feeding <= 1'b0;
  end

  always @(posedge clk)
    sym_data <= beat[18*symbol_index +: 18];

  // Arm an apply for the next block start
  reg  armed;
  reg  marker;
  wire block_start = beat_valid & beat_first;

  always @(posedge clk) begin
    if (!rst_n)
      armed <= 1'b0;
    else if (block_start)
      armed <= 1'b0;
    else if (coef_apply)
      armed <= 1'b1;
  end

  // Mark symbol 0 of the block
  always @(posedge clk) begin
    if (!rst_n) begin
      marker <= 1'b0;
      apply_early <= 1'b0;
      sym_valid <= 1'b0;
      sym_first <= 1'b0;
      sym_apply <= 1'b0;
    end else begin
      marker <= block_start;
      apply_early <= block_start & (armed | coef_apply);
      sym_valid <= feeding;
      sym_first <= marker;
      sym_apply <= apply_early;
    end
  end

endmodule
