// Register-file macro model

module fakeregfile_128x64 (
    input             rclk,
    input             wclk,
    input             ren_in,
    input      [6:0]  raddr_in,
    output     [63:0] rdata_out,
    input             wen_in,
    input      [6:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

    reg [63:0] memory [0:127];
    reg [63:0] read_q;

    // Read one cycle after ren_in, hold until the next read
    always @(posedge rclk) begin
        if (ren_in)
            read_q <= memory[raddr_in];
    end

    // Write the masked bits
    always @(posedge wclk) begin
        if (wen_in)
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

    assign rdata_out = read_q;

endmodule
