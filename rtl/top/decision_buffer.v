// Decision buffer

module decision_buffer (
    input         clk,
    input         reset_n,
    input  [63:0] word_data,
    input         word_valid,
    input  [3:0]  word_tile,
    input         read_enable,
    input  [7:0]  read_address,
    output [63:0] read_data,
    output        block_written,
    output [3:0]  block_tile
);

    // Count the words of each tile's block
    wire [16*4-1:0] word_count;
    wire [3:0]      word_index = word_count[4*word_tile +: 4];

    genvar tile;

    generate
        for (tile = 0; tile < 16; tile = tile + 1) begin : tile_words
            reg [3:0] word_index_q;

            always @(posedge clk) begin
                if (!reset_n)
                    word_index_q <= 4'd0;
                else if (word_valid & (word_tile == tile))
                    word_index_q <= word_index_q + 4'd1;
            end

            assign word_count[4*tile +: 4] = word_index_q;
        end
    endgenerate

    // Register the write, word i of tile k at address 16k + i
    reg        write_low_q;
    reg        write_high_q;
    reg [6:0]  write_address_q;
    reg [63:0] write_data_q;
    reg        block_written_q;
    reg [3:0]  block_tile_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            write_low_q <= 1'b0;
            write_high_q <= 1'b0;
            block_written_q <= 1'b0;
        end else begin
            write_low_q <= word_valid & ~word_tile[3];
            write_high_q <= word_valid & word_tile[3];
            block_written_q <= word_valid & (word_index == 4'd15);
        end
    end

    always @(posedge clk) begin
        write_address_q <= {word_tile[2:0], word_index};
        write_data_q <= word_data;
        block_tile_q <= word_tile;
    end

    // Two macros, tiles 0 to 7 in the low one
    wire [63:0] low_data;
    wire [63:0] high_data;

    sram_2p_128x64 u_low (
        .clk           (clk),
        .read_enable   (read_enable & ~read_address[7]),
        .read_address  (read_address[6:0]),
        .read_data     (low_data),
        .write_enable  (write_low_q),
        .write_address (write_address_q),
        .write_data    (write_data_q),
        .write_mask    ({64{1'b1}})
    );

    sram_2p_128x64 u_high (
        .clk           (clk),
        .read_enable   (read_enable & read_address[7]),
        .read_address  (read_address[6:0]),
        .read_data     (high_data),
        .write_enable  (write_high_q),
        .write_address (write_address_q),
        .write_data    (write_data_q),
        .write_mask    ({64{1'b1}})
    );

    // Select the macro that was read
    reg read_high_q;

    always @(posedge clk)
        read_high_q <= read_address[7];

    assign read_data = read_high_q ? high_data : low_data;
    assign block_written = block_written_q;
    assign block_tile = block_tile_q;

endmodule
