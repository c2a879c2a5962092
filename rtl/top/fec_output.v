// FEC output

module fec_output (
    input         clk,
    input         reset_n,
    input         block_written,
    input  [3:0]  block_tile,
    output        read_enable,
    output [7:0]  read_address,
    input  [63:0] read_data,
    output [63:0] fec_data,
    output        fec_valid
);

    // Send the blocks in order, region by region
    reg [15:0] complete_q;
    reg [3:0]  region_q;
    reg [3:0]  burst_region_q;
    reg [3:0]  word_q;
    reg        bursting_q;

    wire burst_free = ~bursting_q | (word_q == 4'd15);
    wire burst_begin = burst_free & complete_q[region_q];
    wire [15:0] clear_mask = {15'd0, burst_begin} << region_q;
    wire [15:0] set_mask = {15'd0, block_written} << block_tile;

    always @(posedge clk) begin
        if (!reset_n) begin
            complete_q <= 16'd0;
            region_q <= 4'd0;
            bursting_q <= 1'b0;
            word_q <= 4'd0;
        end else begin
            complete_q <= (complete_q & ~clear_mask) | set_mask;
            if (burst_begin) begin
                region_q <= region_q + 4'd1;
                bursting_q <= 1'b1;
                word_q <= 4'd0;
            end else if (bursting_q) begin
                bursting_q <= (word_q != 4'd15);
                word_q <= word_q + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (burst_begin)
            burst_region_q <= region_q;
    end

    assign read_enable = bursting_q;
    assign read_address = {burst_region_q, word_q};

    // Register the FEC port
    reg        data_ready_q;
    reg        fec_valid_q;
    reg [63:0] fec_data_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            data_ready_q <= 1'b0;
            fec_valid_q <= 1'b0;
        end else begin
            data_ready_q <= bursting_q;
            fec_valid_q <= data_ready_q;
        end
    end

    always @(posedge clk)
        fec_data_q <= read_data;

    assign fec_data = fec_data_q;
    assign fec_valid = fec_valid_q;

endmodule
