// Two-flop synchronizer

module sync_2ff (
    input  clk,
    input  data_in,
    output data_out
);

    reg first_q;
    reg second_q;

    always @(posedge clk) begin
        first_q  <= data_in;
        second_q <= first_q;
    end

    assign data_out = second_q;

endmodule
