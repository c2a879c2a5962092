// AXI4-Lite register slave

module axi_lite_slave #(
    parameter FFE_TAPS = 11,
    parameter COEF_COUNT = 10 + 2 * FFE_TAPS,
    parameter TILES = 16,
    parameter [8*COEF_COUNT-1:0] COEF_DEFAULTS = {8*COEF_COUNT{1'b0}}
) (
    input                     clk,
    input                     axi_first_half,
    input                     axi_clk,
    input                     reset_n,
    input                     test_enable,
    input  [11:0]             s_axi_awaddr,
    input                     s_axi_awvalid,
    output                    s_axi_awready,
    input  [31:0]             s_axi_wdata,
    input  [3:0]              s_axi_wstrb,
    input                     s_axi_wvalid,
    output                    s_axi_wready,
    output [1:0]              s_axi_bresp,
    output                    s_axi_bvalid,
    input                     s_axi_bready,
    input  [11:0]             s_axi_araddr,
    input                     s_axi_arvalid,
    output                    s_axi_arready,
    output [31:0]             s_axi_rdata,
    output [1:0]              s_axi_rresp,
    output                    s_axi_rvalid,
    input                     s_axi_rready,
    input                     apply_busy,
    input                     ring_overflow,
    output                    apply_request,
    output [8*COEF_COUNT-1:0] shadow
);

    localparam [9:0] APPLY_WORD = 10'h020;
    localparam [9:0] STATUS_WORD = 10'h021;
    localparam [9:0] INFO_WORD = 10'h022;
    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;
    localparam [9:0] COEF_WORDS = COEF_COUNT[9:0];
    localparam [7:0] TAPS_FIELD = FFE_TAPS[7:0];
    localparam [7:0] COUNT_FIELD = COEF_COUNT[7:0];
    localparam [7:0] TILES_FIELD = TILES[7:0];

    // Sample the core status at the middle of the axi_clk cycle
    // Core registers that change on an axi_clk edge would race that edge in simulation,
    // so the AXI side reads copies that change only at the falling edge of axi_clk.
    reg busy_q;
    reg overflow_q;

    always @(posedge clk) begin
        if (axi_first_half) begin
            busy_q <= apply_busy;
            overflow_q <= ring_overflow;
        end
    end

    // Accept a write once address and data are both offered
    reg       write_ready_q;
    reg       bvalid_q;
    reg [1:0] bresp_q;
    reg       apply_request_q;

    wire [9:0] write_word = s_axi_awaddr[11:2];
    wire       write_fire = write_ready_q & s_axi_awvalid & s_axi_wvalid;
    wire       write_coef = (write_word < COEF_WORDS);
    wire       write_apply = (write_word == APPLY_WORD);
    wire       write_error = ~(write_coef | write_apply) | (write_apply & busy_q);
    wire       apply_fire = write_fire & write_apply & ~busy_q & s_axi_wstrb[0] & s_axi_wdata[0];

    always @(posedge axi_clk) begin
        if (!reset_n) begin
            write_ready_q <= 1'b0;
            bvalid_q <= 1'b0;
            apply_request_q <= 1'b0;
        end else begin
            write_ready_q <= ~write_ready_q & ~bvalid_q & s_axi_awvalid & s_axi_wvalid;
            apply_request_q <= apply_fire;
            if (write_fire)
                bvalid_q <= 1'b1;
            else if (s_axi_bready)
                bvalid_q <= 1'b0;
        end
    end

    always @(posedge axi_clk) begin
        if (!reset_n)
            bresp_q <= OKAY;
        else if (write_fire)
            bresp_q <= write_error ? SLVERR : OKAY;
    end

    // Shadow coefficient registers, one clock gate each
    // A gate also opens during reset, so the defaults load while axi_clk runs.
    genvar coef;

    generate
        for (coef = 0; coef < COEF_COUNT; coef = coef + 1) begin : shadow_register
            wire       coef_clk;
            wire       coef_load = write_fire & (write_word == coef[9:0]) & s_axi_wstrb[0];
            reg  [7:0] value_q;

            clock_gate u_gate (
                .clk         (axi_clk),
                .enable      (coef_load | ~reset_n),
                .test_enable (test_enable),
                .gated_clk   (coef_clk)
            );

            always @(posedge coef_clk) begin
                if (!reset_n)
                    value_q <= COEF_DEFAULTS[8*coef +: 8];
                else
                    value_q <= s_axi_wdata[7:0];
            end

            assign shadow[8*coef +: 8] = value_q;
        end
    endgenerate

    // Accept one read at a time
    reg        read_ready_q;
    reg        rvalid_q;
    reg [1:0]  rresp_q;
    reg [31:0] rdata_q;

    wire [9:0] read_word = s_axi_araddr[11:2];
    wire       read_fire = read_ready_q & s_axi_arvalid;

    always @(posedge axi_clk) begin
        if (!reset_n) begin
            read_ready_q <= 1'b0;
            rvalid_q <= 1'b0;
        end else begin
            read_ready_q <= ~read_ready_q & ~rvalid_q & s_axi_arvalid;
            if (read_fire)
                rvalid_q <= 1'b1;
            else if (s_axi_rready)
                rvalid_q <= 1'b0;
        end
    end

    // Decode the read address
    reg [31:0] read_value;
    reg        read_error;
    integer    index;

    always @(*) begin
        read_value = 32'd0;
        read_error = 1'b0;
        if (read_word < COEF_WORDS) begin
            for (index = 0; index < COEF_COUNT; index = index + 1) begin
                if (read_word == index[9:0])
                    read_value[7:0] = shadow[8*index +: 8];
            end
        end else if (read_word == STATUS_WORD) begin
            read_value[1:0] = {overflow_q, busy_q};
        end else if (read_word == INFO_WORD) begin
            read_value[23:0] = {TILES_FIELD, COUNT_FIELD, TAPS_FIELD};
        end else if (read_word != APPLY_WORD) begin
            read_error = 1'b1;
        end
    end

    always @(posedge axi_clk) begin
        if (read_fire)
            rdata_q <= read_value;
    end

    always @(posedge axi_clk) begin
        if (!reset_n)
            rresp_q <= OKAY;
        else if (read_fire)
            rresp_q <= read_error ? SLVERR : OKAY;
    end

    assign s_axi_awready = write_ready_q;
    assign s_axi_wready = write_ready_q;
    assign s_axi_bresp = bresp_q;
    assign s_axi_bvalid = bvalid_q;
    assign s_axi_arready = read_ready_q;
    assign s_axi_rdata = rdata_q;
    assign s_axi_rresp = rresp_q;
    assign s_axi_rvalid = rvalid_q;
    assign apply_request = apply_request_q;

endmodule
