// Branch metrics
module branch_metric (
  input         clk,
  input         rst_n,
  input         in_valid,
  input         in_first,
  input         in_apply,
  input  [7:0]  in_sample,
  input  [7:0]  alpha_pending,
  output        out_valid,
  output        out_first,
  output        out_first_next,
  output [95:0] out_metric
);

  wire signed [7:0] alpha = alpha_pending;
  wire              take_alpha = in_valid & in_first & in_apply;

  reg        sample_valid_q;
  reg        sample_first_q;
  reg [7:0]  sample_q;
  reg        metric_valid_q;
  reg        metric_first_q;

  // Register the sample and its valid
  always @(posedge clk) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
      sample_first_q <= 1'b0;
    end else begin
      sample_valid_q <= in_valid;
      sample_first_q <= in_valid & in_first;
    end
  end

  always @(posedge clk) begin
    if (in_valid)
      sample_q <= in_sample;
  end

  genvar a;
  genvar b;
  generate
    for (a = 0; a < 4; a = a + 1) begin : g_prev
      for (b = 0; b < 4; b = b + 1) begin : g_curr
        localparam integer INDEX = 4 * a + b;
        localparam signed [15:0] LEVEL_PREV = 32 * a - 48;
        localparam signed [15:0] OFFSET = 64 * (32 * b - 48);
        localparam [7:0] LEVEL_CURR = 32 * b - 48;

        reg [7:0] level_q;
        reg [5:0] metric_q;

        wire signed [15:0] sum = OFFSET + alpha * LEVEL_PREV;
        wire signed [15:0] biased = sum + (sum[15] ? 16'sd31 : 16'sd32);
        wire signed [9:0]  rounded = biased[15:6];
        wire        [7:0]  expected = (rounded > 10'sd127)  ? 8'h7f :
                                      (rounded < -10'sd128) ? 8'h80 :
                                      rounded[7:0];

        // Load the expected level with a new post-filter tap
        // The table is the active copy of A, so it resets to the levels for A = 0.
        always @(posedge clk) begin
          if (!rst_n)
            level_q <= LEVEL_CURR;
          else if (take_alpha)
            level_q <= expected;
        end

        wire signed [8:0] difference = $signed({sample_q[7], sample_q}) -
                                       $signed({level_q[7], level_q});
        wire        [8:0] magnitude = difference[8] ? -difference : difference;
        wire        [5:0] metric = (magnitude > 9'd63) ? 6'd63 : magnitude[5:0];

        // Saturate the absolute difference
        always @(posedge clk) begin
          if (sample_valid_q)
            metric_q <= metric;
        end

        assign out_metric[6*INDEX +: 6] = metric_q;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      metric_valid_q <= 1'b0;
      metric_first_q <= 1'b0;
    end else begin
      metric_valid_q <= sample_valid_q;
      metric_first_q <= sample_first_q;
    end
  end

  assign out_valid = metric_valid_q;
  assign out_first = metric_first_q;
  assign out_first_next = sample_first_q;

endmodule
