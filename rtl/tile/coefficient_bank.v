// Pending coefficient bank

module coefficient_bank #(
  parameter FFE_TAPS = 9
) (
  input                 clk,
  input                 rst_n,
  input                 test_enable,
  input                 coef_write,
  input  [4:0]          coef_index,
  input  [7:0]          coef_value,
  output [8*(10+2*FFE_TAPS)-1:0] pending
);

  localparam CURSOR = (FFE_TAPS - 1) / 2;
  localparam COUNT = 10 + 2 * FFE_TAPS;

  // Choose each register's reset value
  function [7:0] default_value;
    input integer index;
    begin
      if (index == 0 || index == 4 || index == 6 + CURSOR || index == 6 + FFE_TAPS + CURSOR)
        default_value = 8'd64;
      else
        default_value = 8'd0;
    end
  endfunction

  // Gate one byte per index
  genvar i;
  generate
    for (i = 0; i < COUNT; i = i + 1) begin : g_coef
      localparam [4:0] INDEX = i;
      wire      write_clk;
      reg [7:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      ((coef_write && coef_index == INDEX) || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
      );

      always @(posedge write_clk) begin
        if (!rst_n)
          value <= default_value(i);
        else
          value <= coef_value;
      end

      assign pending[8*i +: 8] = value;
    end
  endgenerate

endmodule
