// Decision packer
module decision_packer (
  input         clk,
  input         rst_n,
  input         in_valid,
  input         in_first,
  input  [1:0]  code0,
  input  [1:0]  code1,
  input  [3:0]  phase,
  output [63:0] dec_data,
  output        dec_valid
);

  localparam [3:0] DEC_PHASE = 4'd11;
  localparam [3:0] LOAD_PHASE = DEC_PHASE - 4'd1;

  reg  [3:0]  count_q;
  reg  [29:0] shift0_q;
  reg  [29:0] shift1_q;
  reg  [63:0] word_q;
  reg         pending_q;
  reg         dec_valid_q;

  wire [3:0] slot = in_first ? 4'd0 : count_q;
  wire       word_done = in_valid && slot == 4'd15;
  wire       send = (pending_q || word_done) && phase == LOAD_PHASE;

  // Collect fifteen codes per tributary, oldest at the bottom
  always @(posedge clk) begin
    if (!rst_n)
      count_q <= 4'd0;
    else if (in_valid)
      count_q <= slot + 4'd1;
  end

  always @(posedge clk) begin
    if (in_valid) begin
      shift0_q <= {code0, shift0_q[29:2]};
      shift1_q <= {code1, shift1_q[29:2]};
    end
  end

  // Hold the finished word on the output
  always @(posedge clk) begin
    if (word_done)
      word_q <= {code1, shift1_q, code0, shift0_q};
  end

  // Pulse valid in the tile's own phase
  // The load happens one cycle early because the valid pulse itself must fall on DEC_PHASE.
  always @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      dec_valid_q <= 1'b0;
    end else begin
      pending_q <= (pending_q || word_done) && !send;
      dec_valid_q <= send;
    end
  end

  assign dec_data = word_q;
  assign dec_valid = dec_valid_q;

endmodule
