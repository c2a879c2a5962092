// Clock gate of the gated SRAM wrapper

module ICGx4_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable_latch;

    // Open the latch while CLK is low
    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latch <= ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
