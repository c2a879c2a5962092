// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

`include "dut.svh"
`include "chains.svh"

  localparam int EXTRA = 64;
  localparam int CYCLES = MAX_LENGTH + EXTRA;

  // Shift clock at 100 MHz
  initial clk = 1'b0;
  always #5 clk = ~clk;

  bit pattern [CHAINS][CYCLES];
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) pattern[chain][cycle] = $urandom_range(1, 0);
      errors[chain] = 0;
      checked[chain] = 0;
    end

    // Hold the block in shift mode
    tie_inputs();
    scan_en = 1'b1;
    test_mode = 1'b1;
`ifdef HAS_rst_n
    rst_n = 1'b1;
`endif
`ifdef HAS_axi_rst_n
    axi_rst_n = 1'b1;
`endif
    $display("scan_shift_tb: %0d chains, longest %0d flops, %0d cycles", CHAINS, MAX_LENGTH, CYCLES);

    // Compare each output with the bit shifted in exactly LENGTH cycles before
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + EXTRA) begin
          logic expected;
          expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4)
              $display("scan_shift_tb: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 1000 == 999) $display("scan_shift_tb: %0d cycles shifted", cycle + 1);
    end

    // Report each chain
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("scan_shift_tb: chain %0d length %0d inverted %0d: %0d of %0d bits wrong", chain,
                 LENGTH[chain], INVERTED[chain], errors[chain], checked[chain]);
        if (errors[chain] != 0 || checked[chain] != EXTRA) failed++;
      end
      if (failed != 0) begin
        $error("scan_shift_tb: %0d chains failed", failed);
        $display("scan_shift_tb: FAIL");
      end else begin
        $display("scan_shift_tb: PASS");
      end
    end
    $finish;
  end

endmodule
