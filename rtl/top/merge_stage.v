// Decision merge stage for one tile column

module merge_stage #(
    parameter COLUMN = 0
) (
    input         clk,
    input         reset_n,
    input  [63:0] word_data_in,
    input         word_valid_in,
    input  [3:0]  word_tile_in,
    input  [63:0] north_data,
    input         north_valid,
    input  [63:0] south_data,
    input         south_valid,
    output [63:0] word_data,
    output        word_valid,
    output [3:0]  word_tile
);

    localparam [3:0] NORTH_TILE = COLUMN;
    localparam [3:0] SOUTH_TILE = COLUMN + 8;

    // Merge without arbitration
    // Every tile answers at its own frame phase, so at most one source is valid. A word
    // field is zero whenever its valid is low, which the OR relies on.
    wire [63:0] north_word = north_data & {64{north_valid}};
    wire [63:0] south_word = south_data & {64{south_valid}};
    wire [3:0]  north_tile = NORTH_TILE & {4{north_valid}};
    wire [3:0]  south_tile = SOUTH_TILE & {4{south_valid}};

    reg [63:0] data_q;
    reg        valid_q;
    reg [3:0]  tile_q;

    always @(posedge clk) begin
        data_q <= word_data_in | north_word | south_word;
        tile_q <= word_tile_in | north_tile | south_tile;
    end

    always @(posedge clk) begin
        if (!reset_n)
            valid_q <= 1'b0;
        else
            valid_q <= word_valid_in | north_valid | south_valid;
    end

    assign word_data = data_q;
    assign word_valid = valid_q;
    assign word_tile = tile_q;

endmodule
