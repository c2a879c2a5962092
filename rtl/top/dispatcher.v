// Beat dispatcher

module dispatcher #(
    parameter BEAT_BITS = 10
) (
    input        clk,
    input        reset_n,
    input        write_valid,
    output [7:0] write_beat,
    output       read_enable,
    output [7:0] read_beat,
    output       send_valid,
    output [3:0] send_tile,
    output       send_first,
    output       send_zero,
    output       overflow
);

    localparam BLOCK_BITS = BEAT_BITS - 4;
    localparam [4:0] BEATS_AFTER_LEAD = 5'd18;

    // Count written beats
    reg [BEAT_BITS-1:0] beat_count_q;

    always @(posedge clk) begin
        if (!reset_n)
            beat_count_q <= {BEAT_BITS{1'b0}};
        else if (write_valid)
            beat_count_q <= beat_count_q + 1'b1;
    end

    assign write_beat = beat_count_q[7:0];

    // Run the 16-cycle frame
    reg [3:0] frame_q;

    always @(posedge clk) begin
        if (!reset_n)
            frame_q <= 4'd0;
        else
            frame_q <= frame_q + 4'd1;
    end

    // Tile state, one register set per tile
    reg  [15:0]             active_q;
    wire [16*BEAT_BITS-1:0] next_beat;
    wire [16*5-1:0]         remaining;

    // Select the state of the tile that owns the next frame cycle
    // The written checks use the beat count of this cycle, which delays every read by
    // one cycle but takes the subtractions out of the decision cycle.
    reg [BLOCK_BITS-1:0] next_block_q;
    reg                  first_block_q;
    reg                  slot_active_q;
    reg                  slot_written_q;
    reg                  start_match_q;
    reg                  start_written_q;
    reg [3:0]            slot_q;
    reg [BEAT_BITS-1:0]  slot_next_q;
    reg [4:0]            slot_remaining_q;

    wire [BEAT_BITS-1:0] block_base = {next_block_q, 4'd0};
    wire [BEAT_BITS-1:0] lead_beat = block_base - 1'b1;
    wire [BEAT_BITS-1:0] start_need = first_block_q ? {BEAT_BITS{1'b0}} : lead_beat;
    wire [BEAT_BITS-1:0] following_need = {next_block_q, 4'hf};
    wire [BEAT_BITS-1:0] frame_next = next_beat[BEAT_BITS*frame_q +: BEAT_BITS];
    wire                 start;

    always @(posedge clk) begin
        if (!reset_n) begin
            slot_active_q <= 1'b0;
            slot_written_q <= 1'b0;
            start_match_q <= 1'b0;
            start_written_q <= 1'b0;
        end else begin
            slot_active_q <= active_q[frame_q];
            slot_written_q <= written(beat_count_q - frame_next);
            start_match_q <= start | (next_block_q[3:0] == frame_q);
            start_written_q <= start ? written(beat_count_q - following_need) : written(beat_count_q - start_need);
        end
    end

    always @(posedge clk) begin
        slot_q <= frame_q;
        slot_next_q <= frame_next;
        slot_remaining_q <= remaining[5*frame_q +: 5];
    end

    // Decide whether the slot starts a block, sends a beat or idles
    wire send = slot_active_q & slot_written_q;

    assign start = ~slot_active_q & start_match_q & start_written_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            next_block_q <= {BLOCK_BITS{1'b0}};
            first_block_q <= 1'b1;
        end else if (start) begin
            next_block_q <= next_block_q + 1'b1;
            first_block_q <= 1'b0;
        end
    end

    // Update the slot's tile state
    always @(posedge clk) begin
        if (!reset_n)
            active_q <= 16'd0;
        else if (start)
            active_q[slot_q] <= 1'b1;
        else if (send)
            active_q[slot_q] <= (slot_remaining_q != 5'd1);
    end

    genvar tile;

    generate
        for (tile = 0; tile < 16; tile = tile + 1) begin : tile_state
            wire                 owns_slot = (slot_q == tile);
            reg [BEAT_BITS-1:0] next_beat_q;
            reg [4:0]           remaining_q;

            always @(posedge clk) begin
                if (!reset_n) begin
                    next_beat_q <= {BEAT_BITS{1'b0}};
                    remaining_q <= 5'd0;
                end else if (start & owns_slot) begin
                    next_beat_q <= block_base;
                    remaining_q <= BEATS_AFTER_LEAD;
                end else if (send & owns_slot) begin
                    next_beat_q <= slot_next_q + 1'b1;
                    remaining_q <= slot_remaining_q - 5'd1;
                end
            end

            assign next_beat[BEAT_BITS*tile +: BEAT_BITS] = next_beat_q;
            assign remaining[5*tile +: 5] = remaining_q;
        end
    endgenerate

    // Issue the ring read
    // The first block has no lead beat in the ring, so a zero beat is sent instead.
    reg                 read_enable_q;
    reg [BEAT_BITS-1:0] read_beat_q;
    reg                 send_valid_q;
    reg [3:0]           send_tile_q;
    reg                 send_first_q;
    reg                 send_zero_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            read_enable_q <= 1'b0;
            send_valid_q <= 1'b0;
        end else begin
            read_enable_q <= send | (start & ~first_block_q);
            send_valid_q <= send | start;
        end
    end

    always @(posedge clk) begin
        read_beat_q <= start ? lead_beat : slot_next_q;
        send_tile_q <= slot_q;
        send_first_q <= start;
        send_zero_q <= start & first_block_q;
    end

    assign read_enable = read_enable_q;
    assign read_beat = read_beat_q[7:0];
    assign send_valid = send_valid_q;
    assign send_tile = send_tile_q;
    assign send_first = send_first_q;
    assign send_zero = send_zero_q;

    // Detect a ring overflow
    // A beat is lost once the beat 256 later is written. A read in flight is also
    // flagged when the overwrite lands on its read edge, to avoid relying on the
    // macro's read-before-write order.
    localparam [BEAT_BITS-1:0] RING_BEATS = 256;

    wire [BEAT_BITS-1:0] read_age = beat_count_q - read_beat_q;
    reg  [15:0]          tile_lost;
    integer              index;

    always @(*) begin
        for (index = 0; index < 16; index = index + 1)
            tile_lost[index] = active_q[index] & lost(beat_count_q - next_beat[BEAT_BITS*index +: BEAT_BITS]);
    end

    reg [17:0] lost_q;
    reg        overflow_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            lost_q <= 18'd0;
            overflow_q <= 1'b0;
        end else begin
            lost_q[15:0] <= tile_lost;
            lost_q[16] <= lost(beat_count_q - start_need);
            lost_q[17] <= read_enable_q & (lost(read_age) | (write_valid & (read_age == RING_BEATS)));
            if (|lost_q)
                overflow_q <= 1'b1;
        end
    end

    assign overflow = overflow_q;

    // A beat counts as written when the count has passed it by 1 to half the count range
    // Both functions are automatic because lost() is called from a combinational and a
    // clocked block. A static argument would be one variable written by both, which
    // elaborates as a register and a gate driving the same net.
    function automatic written;
        input [BEAT_BITS-1:0] age;
        begin
            written = (age != {BEAT_BITS{1'b0}}) & ~age[BEAT_BITS-1];
        end
    endfunction

    function automatic lost;
        input [BEAT_BITS-1:0] age;
        begin
            lost = ~age[BEAT_BITS-1] & (age > RING_BEATS);
        end
    endfunction

endmodule
