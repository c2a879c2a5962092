// Viterbi detector, one tributary
module viterbi_detector (
  input        clk,
  input        rst_n,
  input        in_valid,
  input        in_first,
  input        in_apply,
  input  [7:0] in_sample,
  input  [7:0] alpha_pending,
  output       out_valid,
  output       out_first,
  output [1:0] out_code
);

  localparam [8:0] FIRST_DECISION = 9'd39;
  localparam [8:0] LAST_DECISION = 9'd294;
  localparam [8:0] STEP_IDLE = 9'd511;

  wire        metric_valid;
  wire        metric_first;
  wire        metric_first_next;
  wire [95:0] metric;
  wire        decision_valid;
  wire        decision_first;
  wire [7:0]  decision;

  branch_metric u_branch_metric (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_apply       (in_apply),
    .in_sample      (in_sample),
    .alpha_pending  (alpha_pending),
    .out_valid      (metric_valid),
    .out_first      (metric_first),
    .out_first_next (metric_first_next),
    .out_metric     (metric)
  );

  add_compare_select u_add_compare_select (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (metric_valid),
    .in_first      (metric_first),
    .in_first_next (metric_first_next),
    .in_metric     (metric),
    .out_valid     (decision_valid),
    .out_first     (decision_first),
    .out_decision  (decision)
  );

  survivor_exchange u_survivor_exchange (
    .clk         (clk),
    .in_valid    (decision_valid),
    .in_decision (decision),
    .out_code    (out_code)
  );

  // Count trellis steps beside the survivor update
  // The count saturates so that symbols without a marker, as after a reset, never emit a decision.
  reg  [8:0] step_q;
  reg        emit_q;
  reg        emit_first_q;
  wire [8:0] step = decision_first ? 9'd0 : step_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      step_q <= STEP_IDLE;
      emit_q <= 1'b0;
      emit_first_q <= 1'b0;
    end else begin
      if (decision_valid && step != STEP_IDLE)
        step_q <= step + 9'd1;
      emit_q <= decision_valid && step >= FIRST_DECISION && step <= LAST_DECISION;
      emit_first_q <= decision_valid && step == FIRST_DECISION;
    end
  end

  assign out_valid = emit_q;
  assign out_first = emit_first_q;

endmodule
