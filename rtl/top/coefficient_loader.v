// Coefficient loader

module coefficient_loader #(
    parameter COEF_COUNT = 28,
    parameter DRAIN_CYCLES = 32,
    parameter [8*COEF_COUNT-1:0] COEF_DEFAULTS = {8*COEF_COUNT{1'b0}}
) (
    input                     clk,
    input                     reset_n,
    input                     test_enable,
    input                     apply_request,
    input  [8*COEF_COUNT-1:0] shadow,
    input                     block_start,
    output                    coef_write,
    output [4:0]              coef_index,
    output [7:0]              coef_value,
    output                    coef_apply,
    output                    busy
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] STREAM = 3'd1;
    localparam [2:0] APPLY = 3'd2;
    localparam [2:0] COUNT = 3'd3;
    localparam [2:0] DRAIN = 3'd4;
    localparam [4:0] LAST_INDEX = COEF_COUNT[4:0] - 5'd1;
    localparam [7:0] LAST_DRAIN = DRAIN_CYCLES[7:0] - 8'd1;

    // Catch the rising edge of the request
    // The request is one axi_clk cycle long, so the core clock sees it twice.
    reg request_q;

    always @(posedge clk) begin
        if (!reset_n)
            request_q <= 1'b0;
        else
            request_q <= apply_request;
    end

    reg [2:0] state_q;

    wire start = apply_request & ~request_q & (state_q == IDLE);

    // Snapshot the shadow set
    wire snapshot_clk;

    clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (start | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (snapshot_clk)
    );

    reg [8*COEF_COUNT-1:0] snapshot_q;

    always @(posedge snapshot_clk) begin
        if (!reset_n)
            snapshot_q <= COEF_DEFAULTS;
        else
            snapshot_q <= shadow;
    end

    // Sequence the stream, the apply, the block count and the drain
    reg [4:0] index_q;
    reg [3:0] starts_q;
    reg [7:0] drain_q;
    reg       busy_q;
    reg       write_q;
    reg       apply_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            state_q <= IDLE;
            index_q <= 5'd0;
            starts_q <= 4'd0;
            drain_q <= 8'd0;
            busy_q <= 1'b0;
            write_q <= 1'b0;
            apply_q <= 1'b0;
        end else begin
            write_q <= (state_q == STREAM);
            apply_q <= (state_q == APPLY);
            case (state_q)
                IDLE: begin
                    if (start) begin
                        state_q <= STREAM;
                        busy_q <= 1'b1;
                        index_q <= 5'd0;
                    end
                end
                STREAM: begin
                    index_q <= index_q + 5'd1;
                    if (index_q == LAST_INDEX)
                        state_q <= APPLY;
                end
                APPLY: begin
                    state_q <= COUNT;
                    starts_q <= 4'd0;
                end
                COUNT: begin
                    // A block start beside coef_apply in the first cycle counts, as it takes the new set
                    if (block_start) begin
                        starts_q <= starts_q + 4'd1;
                        if (starts_q == 4'd15) begin
                            state_q <= DRAIN;
                            drain_q <= 8'd0;
                        end
                    end
                end
                default: begin
                    drain_q <= drain_q + 8'd1;
                    if (drain_q == LAST_DRAIN) begin
                        state_q <= IDLE;
                        busy_q <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Send one coefficient per cycle
    reg [4:0] index_out_q;
    reg [7:0] value_q;
    reg [7:0] snapshot_value;
    integer   coef;

    always @(*) begin
        snapshot_value = 8'd0;
        for (coef = 0; coef < COEF_COUNT; coef = coef + 1) begin
            if (index_q == coef[4:0])
                snapshot_value = snapshot_q[8*coef +: 8];
        end
    end

    always @(posedge clk) begin
        index_out_q <= index_q;
        value_q <= snapshot_value;
    end

    assign coef_write = write_q;
    assign coef_index = index_out_q;
    assign coef_value = value_q;
    assign coef_apply = apply_q;
    assign busy = busy_q;

endmodule
