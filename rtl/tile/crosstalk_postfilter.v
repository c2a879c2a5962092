// Crosstalk canceller and post-filter

module crosstalk_postfilter (
  input             clk,
  input             rst_n,
  input             test_enable,
  input             apply_early,
  input      [31:0] pending,
  input             in_valid,
  input             in_first,
  input             in_apply,
  input      [7:0]  in_sample0,
  input      [7:0]  in_sample1,
  output reg        out_valid,
  output reg        out_first,
  output reg        out_apply,
  output reg [7:0]  out_sample0,
  output reg [7:0]  out_sample1
);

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

  // Slice to a PAM4 code
  function [1:0] level_code;
    input signed [7:0] sample;
    begin
      if (sample >= 8'sd32)
        level_code = 2'd3;
      else if (sample >= 8'sd0)
        level_code = 2'd2;
      else if (sample >= -8'sd32)
        level_code = 2'd1;
      else
        level_code = 2'd0;
    end
  endfunction

  // Scale a crosstalk coefficient by the level in units of 16
  function [9:0] crosstalk_term;
    input [7:0] coefficient;
    input [1:0] code;
    reg   [9:0] single;
    reg   [9:0] triple;
    begin
      single = {{2{coefficient[7]}}, coefficient};
      triple = single + {single[8:0], 1'b0};
      case (code)
        2'd3:    crosstalk_term = triple;
        2'd2:    crosstalk_term = single;
        2'd1:    crosstalk_term = -single;
        default: crosstalk_term = -triple;
      endcase
    end
  endfunction

  // Copy the crosstalk pair one cycle ahead of the marker
  wire        crosstalk_clk;
  reg  [15:0] crosstalk;

  clock_gate u_crosstalk_gate (
    .clk         (clk),
    .enable      (apply_early | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (crosstalk_clk)
  );

  always @(posedge crosstalk_clk) begin
    if (!rst_n)
      crosstalk <= 16'd0;
    else
      crosstalk <= pending[31:16];
  end

  // Form each tributary's crosstalk term from the other's decision
  wire [1:0] code0 = level_code(in_sample0);
  wire [1:0] code1 = level_code(in_sample1);
  reg  [7:0] sample0_d;
  reg  [7:0] sample1_d;
  reg  [9:0] term0;
  reg  [9:0] term1;
  reg        term_valid;
  reg        term_first;
  reg        term_apply;

  always @(posedge clk) begin
    sample0_d <= in_sample0;
    sample1_d <= in_sample1;
    term0 <= crosstalk_term(crosstalk[7:0], code1);
    term1 <= crosstalk_term(crosstalk[15:8], code0);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_apply <= 1'b0;
    end else begin
      term_valid <= in_valid;
      term_first <= in_valid & in_first;
      term_apply <= in_valid & in_first & in_apply;
    end
  end

  // Subtract the crosstalk
  wire [15:0] cancel0 = {{2{sample0_d[7]}}, sample0_d, 6'd0} - {{2{term0[9]}}, term0, 4'd0};
  wire [15:0] cancel1 = {{2{sample1_d[7]}}, sample1_d, 6'd0} - {{2{term1[9]}}, term1, 4'd0};
  reg  [7:0]  cancelled0;
  reg  [7:0]  cancelled1;
  reg         cancelled_valid;
  reg         cancelled_first;
  reg         cancelled_apply;

  always @(posedge clk) begin
    cancelled0 <= round_sat({{8{cancel0[15]}}, cancel0});
    cancelled1 <= round_sat({{8{cancel1[15]}}, cancel1});
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cancelled_valid <= 1'b0;
      cancelled_first <= 1'b0;
      cancelled_apply <= 1'b0;
    end else begin
      cancelled_valid <= term_valid;
      cancelled_first <= term_first;
      cancelled_apply <= term_apply;
    end
  end

  // Copy the post-filter pair as the marker passes
  // The first product of a block is forced to zero, so the new pair is first used on position 1.
  wire        take_alpha = cancelled_valid & cancelled_first & cancelled_apply;
  wire        alpha_clk;
  reg  [15:0] alpha;

  clock_gate u_alpha_gate (
    .clk         (clk),
    .enable      (take_alpha | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (alpha_clk)
  );

  always @(posedge alpha_clk) begin
    if (!rst_n)
      alpha <= 16'd0;
    else
      alpha <= pending[15:0];
  end

  // Keep the previous cancelled sample
  // Reset it as well, so the steps ahead of the first marker after a reset stay known.
  reg [7:0] previous0;
  reg [7:0] previous1;

  always @(posedge clk) begin
    if (!rst_n) begin
      previous0 <= 8'd0;
      previous1 <= 8'd0;
    end else if (cancelled_valid) begin
      previous0 <= cancelled0;
      previous1 <= cancelled1;
    end
  end

  // Multiply the previous sample by alpha
  reg signed [15:0] product0;
  reg signed [15:0] product1;
  reg        [7:0]  current0;
  reg        [7:0]  current1;
  reg               product_valid;
  reg               product_first;
  reg               product_apply;

  always @(posedge clk) begin
    current0 <= cancelled0;
    current1 <= cancelled1;
    product0 <= cancelled_first ? 16'sd0 : $signed(alpha[7:0]) * $signed(previous0);
    product1 <= cancelled_first ? 16'sd0 : $signed(alpha[15:8]) * $signed(previous1);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_apply <= 1'b0;
    end else begin
      product_valid <= cancelled_valid;
      product_first <= cancelled_first;
      product_apply <= cancelled_apply;
    end
  end

  // Add the delayed term
  wire [16:0] filtered0 = {{3{current0[7]}}, current0, 6'd0} + {product0[15], product0};
  wire [16:0] filtered1 = {{3{current1[7]}}, current1, 6'd0} + {product1[15], product1};

  always @(posedge clk) begin
    out_sample0 <= round_sat({{7{filtered0[16]}}, filtered0});
    out_sample1 <= round_sat({{7{filtered1[16]}}, filtered1});
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_apply <= 1'b0;
    end else begin
      out_valid <= product_valid;
      out_first <= product_first;
      out_apply <= product_apply;
    end
  end

endmodule
