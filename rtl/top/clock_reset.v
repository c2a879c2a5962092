// Clocks and resets

module clock_reset #(
    parameter COLUMNS = 8
) (
    input                clk,
    input                rst_n,
    input                axi_rst_n,
    input                axi_clk_phase,
    input                test_mode,
    output               axi_clk,
    output               core_reset_n,
    output               axi_reset_n,
    output               axi_first_half,
    output [COLUMNS-1:0] column_reset_n
);

    // Divide the core clock in step with the SoC
    reg axi_divider_q;

    always @(posedge clk)
        axi_divider_q <= axi_clk_phase;

    // Mark the first clk cycle of every axi_clk cycle for the logic
    // This is a separate copy so that the divider output stays a pure clock net.
    reg axi_phase_q;

    always @(posedge clk)
        axi_phase_q <= axi_clk_phase;

    assign axi_first_half = axi_phase_q;

    // Bypass the divider in test mode
    clock_mux u_axi_clock_mux (
        .clk_a   (clk),
        .clk_b   (axi_divider_q),
        .select  (test_mode),
        .clk_out (axi_clk)
    );

    // Synchronize the block reset into the core domain
    sync_2ff u_core_reset_sync (
        .clk      (clk),
        .data_in  (rst_n),
        .data_out (core_reset_n)
    );

    // Synchronize both resets into the AXI domain
    wire axi_block_reset_n;
    wire axi_own_reset_n;

    sync_2ff u_axi_block_reset_sync (
        .clk      (axi_clk),
        .data_in  (rst_n),
        .data_out (axi_block_reset_n)
    );

    sync_2ff u_axi_own_reset_sync (
        .clk      (axi_clk),
        .data_in  (axi_rst_n),
        .data_out (axi_own_reset_n)
    );

    assign axi_reset_n = axi_block_reset_n & axi_own_reset_n;

    // Copy the core reset down the spine, one register per tile column
    reg [COLUMNS-1:0] column_reset_q;

    always @(posedge clk)
        column_reset_q <= {column_reset_q[COLUMNS-2:0], core_reset_n};

    assign column_reset_n = column_reset_q;

endmodule
