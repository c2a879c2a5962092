// Survivor register exchange
module survivor_exchange (
  input        clk,
  input        in_valid,
  input  [7:0] in_decision,
  output [1:0] out_code
);

  wire [191:0] survivor;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_state
      localparam [1:0] STATE = b;

      wire [1:0]  from_state = in_decision[2*b +: 2];
      wire [47:0] chosen = survivor[48*from_state +: 48];

      reg [47:0] survivor_q;

      // Shift the chosen path and append this state
      always @(posedge clk) begin
        if (in_valid)
          survivor_q <= {chosen[45:0], STATE};
      end

      assign survivor[48*b +: 48] = survivor_q;
    end
  endgenerate

  assign out_code = survivor[47:46];

endmodule
