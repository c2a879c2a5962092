// Control outputs after reset

`timescale 1ns/10ps

module four_state_tb;

`include "dut.svh"

  localparam int RESET_CYCLES = 32;
  localparam int CHECK_CYCLES = 200;

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // The divided AXI clock follows the phase input, high every other cycle
`ifdef HAS_axi_clk_phase
  initial axi_clk_phase = 1'b0;
  always @(posedge clk) axi_clk_phase <= ~axi_clk_phase;
`endif

  int unknown_cycles;
  logic [CONTROL_BITS-1:0] seen_unknown;

  initial begin
    unknown_cycles = 0;
    seen_unknown = '0;

    // Idle inputs, functional mode, resets asserted
    tie_inputs();
`ifdef HAS_test_mode
    test_mode = 1'b0;
`endif
`ifdef HAS_scan_en
    scan_en = 1'b0;
`endif
`ifdef HAS_rst_n
    rst_n = 1'b0;
`endif
`ifdef HAS_axi_rst_n
    axi_rst_n = 1'b0;
`endif
    $display("four_state_tb: reset for %0d cycles, then %0d cycles checked", RESET_CYCLES, CHECK_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);

    // Release the resets and watch every control output
    for (int cycle = -1; cycle < CHECK_CYCLES; cycle++) begin
      if (cycle == 0) begin
`ifdef HAS_rst_n
        rst_n = 1'b1;
`endif
`ifdef HAS_axi_rst_n
        axi_rst_n = 1'b1;
`endif
      end
      @(negedge clk);
      if ($isunknown(control_outputs)) begin
        unknown_cycles++;
        for (int bit_index = 0; bit_index < CONTROL_BITS; bit_index++) begin
          if ($isunknown(control_outputs[CONTROL_BITS - 1 - bit_index]) && !seen_unknown[bit_index]) begin
            seen_unknown[bit_index] = 1'b1;
            $display("four_state_tb: %s is %b in cycle %0d after reset", CONTROL_NAMES[bit_index],
                     control_outputs[CONTROL_BITS - 1 - bit_index], cycle);
          end
        end
      end
    end

    if (unknown_cycles != 0) begin
      $error("four_state_tb: control outputs unknown in %0d cycles", unknown_cycles);
      $display("four_state_tb: FAIL");
    end else begin
      $display("four_state_tb: %0d control outputs known in every cycle", CONTROL_BITS);
      $display("four_state_tb: PASS");
    end
    $finish;
  end

endmodule
