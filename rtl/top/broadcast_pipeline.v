// Broadcast pipeline along the spine

module broadcast_pipeline #(
    parameter COLUMNS = 8
) (
    input                    clk,
    input  [COLUMNS-1:0]     column_reset_n,
    input  [287:0]           beat_data,
    input                    beat_valid,
    input  [3:0]             beat_tile,
    input                    beat_first,
    input                    coef_write,
    input  [4:0]             coef_index,
    input  [7:0]             coef_value,
    input                    coef_apply,
    output [288*COLUMNS-1:0] column_beat_data,
    output [2*COLUMNS-1:0]   tile_beat_valid,
    output [2*COLUMNS-1:0]   tile_beat_first,
    output [COLUMNS-1:0]     column_coef_write,
    output [5*COLUMNS-1:0]   column_coef_index,
    output [8*COLUMNS-1:0]   column_coef_value,
    output [COLUMNS-1:0]     column_coef_apply
);

    // Control fields that only the next column needs
    reg       control_valid_q [0:COLUMNS-2];
    reg [3:0] control_tile_q [0:COLUMNS-2];
    reg       control_first_q [0:COLUMNS-2];

    genvar column;

    generate
        for (column = 0; column < COLUMNS; column = column + 1) begin : stage
            wire [287:0] data_in;
            wire         valid_in;
            wire [3:0]   tile_in;
            wire         first_in;
            wire         write_in;
            wire [4:0]   index_in;
            wire [7:0]   value_in;
            wire         apply_in;

            if (column == 0) begin : from_ring
                assign data_in = beat_data;
                assign valid_in = beat_valid;
                assign tile_in = beat_tile;
                assign first_in = beat_first;
                assign write_in = coef_write;
                assign index_in = coef_index;
                assign value_in = coef_value;
                assign apply_in = coef_apply;
            end else begin : from_previous
                assign data_in = column_beat_data[288*(column-1) +: 288];
                assign valid_in = control_valid_q[column-1];
                assign tile_in = control_tile_q[column-1];
                assign first_in = control_first_q[column-1];
                assign write_in = column_coef_write[column-1];
                assign index_in = column_coef_index[5*(column-1) +: 5];
                assign value_in = column_coef_value[8*(column-1) +: 8];
                assign apply_in = column_coef_apply[column-1];
            end

            broadcast_stage #(
                .COLUMN (column)
            ) u_stage (
                .clk           (clk),
                .reset_n       (column_reset_n[column]),
                .beat_data_in  (data_in),
                .beat_valid_in (valid_in),
                .beat_tile_in  (tile_in),
                .beat_first_in (first_in),
                .coef_write_in (write_in),
                .coef_index_in (index_in),
                .coef_value_in (value_in),
                .coef_apply_in (apply_in),
                .beat_data     (column_beat_data[288*column +: 288]),
                .north_valid   (tile_beat_valid[column]),
                .north_first   (tile_beat_first[column]),
                .south_valid   (tile_beat_valid[column+COLUMNS]),
                .south_first   (tile_beat_first[column+COLUMNS]),
                .coef_write    (column_coef_write[column]),
                .coef_index    (column_coef_index[5*column +: 5]),
                .coef_value    (column_coef_value[8*column +: 8]),
                .coef_apply    (column_coef_apply[column])
            );

            // Forward the tile number and flags to the next column
            if (column < COLUMNS - 1) begin : forward
                always @(posedge clk) begin
                    if (!column_reset_n[column])
                        control_valid_q[column] <= 1'b0;
                    else
                        control_valid_q[column] <= valid_in;
                end

                always @(posedge clk) begin
                    control_tile_q[column] <= tile_in;
                    control_first_q[column] <= first_in;
                end
            end
        end
    endgenerate

endmodule
