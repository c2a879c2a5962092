// Beat ring

module beat_ring (
    input          clk,
    input          reset_n,
    input          write_valid,
    input  [7:0]   write_beat,
    input  [287:0] write_data,
    input          read_enable,
    input  [7:0]   read_beat,
    input          send_valid,
    input  [3:0]   send_tile,
    input          send_first,
    input          send_zero,
    output [287:0] beat_data,
    output         beat_valid,
    output [3:0]   beat_tile,
    output         beat_first
);

    // Split each beat over the five macros of its bank
    // Bits 32 to 63 of the fifth macro are unused and never written.
    wire [319:0] write_word = {32'd0, write_data};
    wire [319:0] write_mask = {32'd0, {288{1'b1}}};
    wire [319:0] even_word;
    wire [319:0] odd_word;

    wire write_even = write_valid & ~write_beat[0];
    wire write_odd = write_valid & write_beat[0];
    wire read_even = read_enable & ~read_beat[0];
    wire read_odd = read_enable & read_beat[0];

    genvar slice;

    generate
        for (slice = 0; slice < 5; slice = slice + 1) begin : bank
            sram_2p_128x64 u_even (
                .clk           (clk),
                .read_enable   (read_even),
                .read_address  (read_beat[7:1]),
                .read_data     (even_word[64*slice +: 64]),
                .write_enable  (write_even),
                .write_address (write_beat[7:1]),
                .write_data    (write_word[64*slice +: 64]),
                .write_mask    (write_mask[64*slice +: 64])
            );

            sram_2p_128x64 u_odd (
                .clk           (clk),
                .read_enable   (read_odd),
                .read_address  (read_beat[7:1]),
                .read_data     (odd_word[64*slice +: 64]),
                .write_enable  (write_odd),
                .write_address (write_beat[7:1]),
                .write_data    (write_word[64*slice +: 64]),
                .write_mask    (write_mask[64*slice +: 64])
            );
        end
    endgenerate

    // Carry the send tag through the read cycle
    reg       tag_valid_q;
    reg [3:0] tag_tile_q;
    reg       tag_first_q;
    reg       tag_zero_q;
    reg       tag_odd_q;

    always @(posedge clk) begin
        if (!reset_n)
            tag_valid_q <= 1'b0;
        else
            tag_valid_q <= send_valid;
    end

    always @(posedge clk) begin
        tag_tile_q <= send_tile;
        tag_first_q <= send_first;
        tag_zero_q <= send_zero;
        tag_odd_q <= read_beat[0];
    end

    // Register the beat leaving the ring
    reg [287:0] beat_q;
    reg         valid_q;
    reg [3:0]   tile_q;
    reg         first_q;

    always @(posedge clk) begin
        if (!reset_n)
            valid_q <= 1'b0;
        else
            valid_q <= tag_valid_q;
    end

    always @(posedge clk) begin
        tile_q <= tag_tile_q;
        first_q <= tag_first_q;
        if (tag_zero_q)
            beat_q <= 288'd0;
        else if (tag_odd_q)
            beat_q <= odd_word[287:0];
        else
            beat_q <= even_word[287:0];
    end

    assign beat_data = beat_q;
    assign beat_valid = valid_q;
    assign beat_tile = tile_q;
    assign beat_first = first_q;

endmodule
