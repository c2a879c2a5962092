// Add-compare-select
module add_compare_select (
  input         clk,
  input         rst_n,
  input         in_valid,
  input         in_first,
  input         in_first_next,
  input  [95:0] in_metric,
  output        out_valid,
  output        out_first,
  output [7:0]  out_decision
);

  wire [31:0] path;
  reg         decision_valid_q;
  reg         decision_first_q;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_state
      wire [7:0] cand0 = path[7:0]   + {2'b00, in_metric[6*(0+b) +: 6]};
      wire [7:0] cand1 = path[15:8]  + {2'b00, in_metric[6*(4+b) +: 6]};
      wire [7:0] cand2 = path[23:16] + {2'b00, in_metric[6*(8+b) +: 6]};
      wire [7:0] cand3 = path[31:24] + {2'b00, in_metric[6*(12+b) +: 6]};

      // Compare every pair by the sign of the modulo difference
      // A bit is set only when the higher index is strictly smaller, so the lower index wins a tie.
      wire [7:0] diff10 = cand1 - cand0;
      wire [7:0] diff20 = cand2 - cand0;
      wire [7:0] diff30 = cand3 - cand0;
      wire [7:0] diff21 = cand2 - cand1;
      wire [7:0] diff31 = cand3 - cand1;
      wire [7:0] diff32 = cand3 - cand2;
      wire       before10 = diff10[7];
      wire       before20 = diff20[7];
      wire       before30 = diff30[7];
      wire       before21 = diff21[7];
      wire       before31 = diff31[7];
      wire       before32 = diff32[7];

      // Select the winner one-hot
      wire sel0 = ~before10 & ~before20 & ~before30;
      wire sel1 =  before10 & ~before21 & ~before31;
      wire sel2 =  before20 &  before21 & ~before32;
      wire sel3 =  before30 &  before31 &  before32;

      wire [7:0] winner = ({8{sel0}} & cand0) |
                          ({8{sel1}} & cand1) |
                          ({8{sel2}} & cand2) |
                          ({8{sel3}} & cand3);

      reg [7:0] path_q;
      reg [1:0] decision_q;

      // Clear the path metrics one cycle ahead of a block marker
      // The clear replaces the result of the last step of the block before, which nothing reads, and keeps the
      // marker out of the add-compare-select loop.
      always @(posedge clk) begin
        if (in_first_next)
          path_q <= 8'd0;
        else if (in_valid)
          path_q <= winner;
      end

      always @(posedge clk) begin
        if (in_valid)
          decision_q <= {sel2 | sel3, sel1 | sel3};
      end

      assign path[8*b +: 8] = path_q;
      assign out_decision[2*b +: 2] = decision_q;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      decision_valid_q <= 1'b0;
      decision_first_q <= 1'b0;
    end else begin
      decision_valid_q <= in_valid;
      decision_first_q <= in_valid & in_first;
    end
  end

  assign out_valid = decision_valid_q;
  assign out_first = decision_first_q;

endmodule
