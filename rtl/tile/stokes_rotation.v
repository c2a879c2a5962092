// Stokes rotation

module stokes_rotation (
  input             clk,
  input             rst_n,
  input             test_enable,
  input             apply_early,
  input      [47:0] pending,
  input             in_valid,
  input             in_first,
  input             in_apply,
  input      [17:0] in_symbol,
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

  // Copy the active rows as the marker enters
  wire        coef_clk;
  reg  [47:0] active;

  clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (apply_early | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (coef_clk)
  );

  always @(posedge coef_clk) begin
    if (!rst_n)
      active <= {8'd0, 8'd64, 8'd0, 8'd0, 8'd0, 8'd64};
    else
      active <= pending;
  end

  // Multiply each row by S1, S2, S3
  reg signed [13:0] product [0:5];
  reg               product_valid;
  reg               product_first;
  reg               product_apply;
  integer           j;

  always @(posedge clk) begin
    for (j = 0; j < 6; j = j + 1)
      product[j] <= $signed(active[8*j +: 8]) * $signed(in_symbol[6*(j%3) +: 6]);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_apply <= 1'b0;
    end else begin
      product_valid <= in_valid;
      product_first <= in_valid & in_first;
      product_apply <= in_valid & in_first & in_apply;
    end
  end

  // Sum each row
  wire [15:0] sum0 = {{2{product[0][13]}}, product[0]} + {{2{product[1][13]}}, product[1]} + {{2{product[2][13]}}, product[2]};
  wire [15:0] sum1 = {{2{product[3][13]}}, product[3]} + {{2{product[4][13]}}, product[4]} + {{2{product[5][13]}}, product[5]};

  always @(posedge clk) begin
    out_sample0 <= round_sat({{8{sum0[15]}}, sum0});
    out_sample1 <= round_sat({{8{sum1[15]}}, sum1});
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
