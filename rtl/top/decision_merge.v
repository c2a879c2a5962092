// Decision merge along the spine

module decision_merge #(
    parameter COLUMNS = 8
) (
    input                   clk,
    input  [COLUMNS-1:0]    column_reset_n,
    input  [128*COLUMNS-1:0] tile_dec_data,
    input  [2*COLUMNS-1:0]  tile_dec_valid,
    output [63:0]           word_data,
    output                  word_valid,
    output [3:0]            word_tile
);

    wire [64*COLUMNS-1:0] chain_data;
    wire [COLUMNS-1:0]    chain_valid;
    wire [4*COLUMNS-1:0]  chain_tile;

    genvar column;

    generate
        for (column = 0; column < COLUMNS; column = column + 1) begin : stage
            wire [63:0] data_in;
            wire        valid_in;
            wire [3:0]  tile_in;

            if (column == 0) begin : first_column
                assign data_in = 64'd0;
                assign valid_in = 1'b0;
                assign tile_in = 4'd0;
            end else begin : from_previous
                assign data_in = chain_data[64*(column-1) +: 64];
                assign valid_in = chain_valid[column-1];
                assign tile_in = chain_tile[4*(column-1) +: 4];
            end

            merge_stage #(
                .COLUMN (column)
            ) u_stage (
                .clk           (clk),
                .reset_n       (column_reset_n[column]),
                .word_data_in  (data_in),
                .word_valid_in (valid_in),
                .word_tile_in  (tile_in),
                .north_data    (tile_dec_data[64*column +: 64]),
                .north_valid   (tile_dec_valid[column]),
                .south_data    (tile_dec_data[64*(column+COLUMNS) +: 64]),
                .south_valid   (tile_dec_valid[column+COLUMNS]),
                .word_data     (chain_data[64*column +: 64]),
                .word_valid    (chain_valid[column]),
                .word_tile     (chain_tile[4*column +: 4])
            );
        end
    endgenerate

    assign word_data = chain_data[64*(COLUMNS-1) +: 64];
    assign word_valid = chain_valid[COLUMNS-1];
    assign word_tile = chain_tile[4*(COLUMNS-1) +: 4];

endmodule
