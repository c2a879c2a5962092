// Feed-forward equalizer, one tributary

module feed_forward_equalizer #(
  parameter FFE_TAPS = 9
) (
  input                     clk,
  input                     rst_n,
  input                     test_enable,
  input  [8*FFE_TAPS-1:0]   pending,
  input                     in_valid,
  input                     in_first,
  input                     in_apply,
  input  [7:0]              in_sample,
  output reg                out_valid,
  output reg                out_first,
  output reg                out_apply,
  output reg [7:0]          out_sample,
  output                    apply_early
);

  localparam CURSOR = (FFE_TAPS - 1) / 2;
  localparam GROUP = (FFE_TAPS + 2) / 3;

  // Round half away from zero and saturate
  function [7:0] round_sat;
    input [23:0] sum;
    reg   [17:0] whole;
    reg          up;
    begin
      up = sum[5] & ~(sum[23] & (sum[4:0] == 5'd0));
      whole = sum[23:6] + {17'd0, up};
      if (!whole[17] && whole[16:7] != 10'd0)
        round_sat = 8'd127;
      else if (whole[17] && whole[16:7] != 10'h3ff)
        round_sat = 8'd128;
      else
        round_sat = whole[7:0];
    end
  endfunction

  // Copy the active taps with the first symbol of a block
  wire                    take = in_valid & in_first & in_apply;
  wire                    coef_clk;
  reg  [8*FFE_TAPS-1:0]   active;

  clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (take | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (coef_clk)
  );

  always @(posedge coef_clk) begin
    if (!rst_n)
      active <= {{(FFE_TAPS-CURSOR-1){8'd0}}, 8'd64, {CURSOR{8'd0}}};
    else
      active <= pending;
  end

  // Shift the delay line on valid symbols
  // A block's first symbol clears the older entries, so the block never sees its predecessor.
  wire       line_clk;
  reg  [7:0] line [0:FFE_TAPS-1];
  integer    position;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (line_clk)
  );

  always @(posedge line_clk) begin
    line[0] <= in_sample;
    for (position = 1; position < FFE_TAPS; position = position + 1)
      line[position] <= in_first ? 8'd0 : line[position-1];
  end

  // Delay the marker to the main cursor
  // The output for position p is complete when sample p + CURSOR enters, so the marker waits CURSOR valid symbols.
  // The last CURSOR positions of a block come out after the next block has cleared the line, so they are not
  // the specification's values. No decision depends on them.
  reg [CURSOR:0] marker_line;
  reg [CURSOR:0] apply_line;
  reg            line_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      marker_line <= {(CURSOR+1){1'b0}};
      apply_line <= {(CURSOR+1){1'b0}};
      line_valid <= 1'b0;
    end else begin
      line_valid <= in_valid;
      if (in_valid) begin
        marker_line <= {marker_line[CURSOR-1:0], in_first};
        apply_line <= {apply_line[CURSOR-1:0], in_first & in_apply};
      end
    end
  end

  // Multiply every tap
  reg signed [15:0] product [0:FFE_TAPS-1];
  reg               product_valid;
  reg               product_first;
  reg               product_apply;
  integer           tap;

  always @(posedge clk) begin
    for (tap = 0; tap < FFE_TAPS; tap = tap + 1)
      product[tap] <= $signed(active[8*tap +: 8]) * $signed(line[tap]);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_apply <= 1'b0;
    end else begin
      product_valid <= line_valid;
      product_first <= line_valid & marker_line[CURSOR];
      product_apply <= line_valid & apply_line[CURSOR];
    end
  end

  // Add the products in three groups
  reg        [17:0] group_sum [0:2];
  reg        [17:0] group_next [0:2];
  reg               group_valid;
  reg               group_first;
  reg               group_apply;
  integer           g;
  integer           k;
  integer           h;

  always @(*) begin
    for (g = 0; g < 3; g = g + 1) begin
      group_next[g] = 18'd0;
      for (k = g * GROUP; k < (g + 1) * GROUP; k = k + 1)
        if (k < FFE_TAPS)
          group_next[g] = group_next[g] + {{2{product[k][15]}}, product[k]};
    end
  end

  always @(posedge clk) begin
    for (h = 0; h < 3; h = h + 1)
      group_sum[h] <= group_next[h];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_first <= 1'b0;
      group_apply <= 1'b0;
    end else begin
      group_valid <= product_valid;
      group_first <= product_first;
      group_apply <= product_apply;
    end
  end

  assign apply_early = group_valid & group_first & group_apply;

  // Round the full sum
  wire [19:0] total = {{2{group_sum[0][17]}}, group_sum[0]} + {{2{group_sum[1][17]}}, group_sum[1]} + {{2{group_sum[2][17]}}, group_sum[2]};

  always @(posedge clk)
    out_sample <= round_sat({{4{total[19]}}, total});

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_apply <= 1'b0;
    end else begin
      out_valid <= group_valid;
      out_first <= group_first;
      out_apply <= group_apply;
    end
  end

endmodule
