// ADC capture

module adc_capture (
    input          clk,
    input          reset_n,
    input  [287:0] adc_data,
    input          adc_valid,
    output [287:0] beat_data,
    output         beat_valid
);

    reg [287:0] data_q;
    reg         valid_q;

    always @(posedge clk)
        data_q <= adc_data;

    // Ignore the ADC while the core is in reset
    always @(posedge clk) begin
        if (!reset_n)
            valid_q <= 1'b0;
        else
            valid_q <= adc_valid;
    end

    assign beat_data = data_q;
    assign beat_valid = valid_q;

endmodule
