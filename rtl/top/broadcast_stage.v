// Broadcast stage for one tile column

module broadcast_stage #(
    parameter COLUMN = 0
) (
    input          clk,
    input          reset_n,
    input  [287:0] beat_data_in,
    input          beat_valid_in,
    input  [3:0]   beat_tile_in,
    input          beat_first_in,
    input          coef_write_in,
    input  [4:0]   coef_index_in,
    input  [7:0]   coef_value_in,
    input          coef_apply_in,
    output [287:0] beat_data,
    output         north_valid,
    output         north_first,
    output         south_valid,
    output         south_first,
    output         coef_write,
    output [4:0]   coef_index,
    output [7:0]   coef_value,
    output         coef_apply
);

    localparam [3:0] NORTH_TILE = COLUMN;
    localparam [3:0] SOUTH_TILE = COLUMN + 8;

    // Register the shared beat and coefficient fields
    reg [287:0] beat_q;
    reg [4:0]   index_q;
    reg [7:0]   value_q;
    reg         write_q;
    reg         apply_q;

    always @(posedge clk) begin
        beat_q <= beat_data_in;
        index_q <= coef_index_in;
        value_q <= coef_value_in;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            write_q <= 1'b0;
            apply_q <= 1'b0;
        end else begin
            write_q <= coef_write_in;
            apply_q <= coef_apply_in;
        end
    end

    // Decode the valid and first flags of this column's two tiles
    wire north_hit = beat_valid_in & (beat_tile_in == NORTH_TILE);
    wire south_hit = beat_valid_in & (beat_tile_in == SOUTH_TILE);

    reg north_valid_q;
    reg north_first_q;
    reg south_valid_q;
    reg south_first_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            north_valid_q <= 1'b0;
            north_first_q <= 1'b0;
            south_valid_q <= 1'b0;
            south_first_q <= 1'b0;
        end else begin
            north_valid_q <= north_hit;
            north_first_q <= north_hit & beat_first_in;
            south_valid_q <= south_hit;
            south_first_q <= south_hit & beat_first_in;
        end
    end

    assign beat_data = beat_q;
    assign north_valid = north_valid_q;
    assign north_first = north_first_q;
    assign south_valid = south_valid_q;
    assign south_first = south_first_q;
    assign coef_write = write_q;
    assign coef_index = index_q;
    assign coef_value = value_q;
    assign coef_apply = apply_q;

endmodule
