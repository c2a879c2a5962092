// Tile with an unreset valid flag

module rxdsp_tile (
  input      clk,
  input      rst_n,
  input      beat_valid,
  output reg dec_valid
);

  always @(posedge clk) begin
    if (beat_valid) dec_valid <= 1'b1;
  end

endmodule
