// Viterbi detector and decision packer unit testbench
`timescale 1ns/1ps

module viterbi_unit_tb;

  localparam integer WINDOW = 304;
  localparam integer BLOCK = 256;
  localparam integer FIRST_STEP = 39;
  localparam integer LAST_STEP = 294;
  localparam integer DEPTH = 24;
  localparam integer LATENCY = 4;
  localparam integer DEC_PHASE = 11;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  reg         rst_n = 1'b0;
  reg         in_valid = 1'b0;
  reg         in_first = 1'b0;
  reg         in_apply = 1'b0;
  reg  [7:0]  sample0 = 8'd0;
  reg  [7:0]  sample1 = 8'd0;
  reg  [7:0]  alpha0 = 8'd0;
  reg  [7:0]  alpha1 = 8'd0;
  reg  [3:0]  phase = 4'd0;
  integer     drive_p = 0;

  wire        out_valid0;
  wire        out_first0;
  wire [1:0]  out_code0;
  wire        out_valid1;
  wire        out_first1;
  wire [1:0]  out_code1;
  wire [63:0] dec_data;
  wire        dec_valid;

  viterbi_detector u_detector0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_apply      (in_apply),
    .in_sample     (sample0),
    .alpha_pending (alpha0),
    .out_valid     (out_valid0),
    .out_first     (out_first0),
    .out_code      (out_code0)
  );

  viterbi_detector u_detector1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_apply      (in_apply),
    .in_sample     (sample1),
    .alpha_pending (alpha1),
    .out_valid     (out_valid1),
    .out_first     (out_first1),
    .out_code      (out_code1)
  );

  decision_packer u_packer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (out_valid0),
    .in_first  (out_first0),
    .code0     (out_code0),
    .code1     (out_code1),
    .phase     (phase),
    .dec_data  (dec_data),
    .dec_valid (dec_valid)
  );

  // Count cycles and the tile phase
  longint cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    phase <= phase + 4'd1;
  end

  integer errors = 0;
  integer ties = 0;
  integer saturated_levels = 0;
  integer codes_checked = 0;
  integer words_checked = 0;
  integer latency_checked = 0;
  integer applies = 0;
  integer back_to_back = 0;
  integer long_gaps = 0;
  integer resets = 0;
  integer clean_blocks = 0;
  integer shortest_waits = 0;
  integer longest_waits = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Reference arithmetic
  function automatic integer round_sat(input integer sum);
    integer r;
    if (sum >= 0)
      r = (sum + 32) / 64;
    else
      r = -((-sum + 32) / 64);
    if (r > 127)
      r = 127;
    if (r < -128)
      r = -128;
    return r;
  endfunction

  function automatic integer level(input integer code);
    return 32 * code - 48;
  endfunction

  function automatic integer to_signed8(input integer value);
    return (value & 255) >= 128 ? (value & 255) - 256 : (value & 255);
  endfunction

  integer window [0:1][0:WINDOW-1];
  integer sent_code [0:1][0:WINDOW-1];
  integer decided [0:1][0:BLOCK-1];

  // Decode one block bit for bit
  task automatic reference_decode(input integer t, input integer alpha);
    integer expected [0:3][0:3];
    integer metric [0:3][0:3];
    integer path [0:3];
    integer path_next [0:3];
    integer survivor [0:3][0:DEPTH-1];
    integer survivor_next [0:3][0:DEPTH-1];
    integer cand [0:3];
    integer winner;
    integer ok;
    integer magnitude;
    integer equal;
    integer sum;

    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++) begin
        sum = 64 * level(b) + alpha * level(a);
        expected[a][b] = round_sat(sum);
        if (expected[a][b] == 127 || expected[a][b] == -128)
          saturated_levels = saturated_levels + 1;
      end

    for (int b = 0; b < 4; b++) begin
      path[b] = 0;
      for (int k = 0; k < DEPTH; k++)
        survivor[b][k] = 0;
    end

    for (int p = 0; p < WINDOW; p++) begin
      for (int a = 0; a < 4; a++)
        for (int b = 0; b < 4; b++) begin
          magnitude = window[t][p] - expected[a][b];
          if (magnitude < 0)
            magnitude = -magnitude;
          metric[a][b] = magnitude > 63 ? 63 : magnitude;
        end

      for (int b = 0; b < 4; b++) begin
        for (int a = 0; a < 4; a++)
          cand[a] = (path[a] + metric[a][b]) & 255;

        winner = -1;
        for (int a = 0; a < 4; a++) begin
          ok = 1;
          for (int j = 0; j < 4; j++)
            if (j != a && ((cand[j] - cand[a]) & 255) >= 128)
              ok = 0;
          if (ok == 1 && winner < 0)
            winner = a;
        end
        if (winner < 0) begin
          fail($sformatf("reference found no winner, tributary %0d step %0d", t, p));
          winner = 0;
        end

        equal = 0;
        for (int a = 0; a < 4; a++)
          if (cand[a] == cand[winner])
            equal = equal + 1;
        if (equal > 1)
          ties = ties + 1;

        path_next[b] = cand[winner];
        for (int k = 0; k < DEPTH - 1; k++)
          survivor_next[b][k] = survivor[winner][k+1];
        survivor_next[b][DEPTH-1] = b;
      end

      for (int b = 0; b < 4; b++) begin
        path[b] = path_next[b];
        for (int k = 0; k < DEPTH; k++)
          survivor[b][k] = survivor_next[b][k];
      end

      if (p >= FIRST_STEP && p <= LAST_STEP)
        decided[t][p - FIRST_STEP] = survivor[0][0];
    end
  endtask

  // Expected outputs, oldest first
  int          expect_code0 [$];
  int          expect_code1 [$];
  bit          expect_first [$];
  logic [63:0] expect_word [$];
  longint      input_cycle [$];
  longint      done_cycle [$];

  task automatic push_expected();
    logic [63:0] word;
    for (int s = 0; s < BLOCK; s++) begin
      expect_code0.push_back(decided[0][s]);
      expect_code1.push_back(decided[1][s]);
      expect_first.push_back(s == 0);
    end
    for (int i = 0; i < BLOCK / 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        word[2*j +: 2] = decided[0][16*i + j];
        word[32 + 2*j +: 2] = decided[1][16*i + j];
      end
      expect_word.push_back(word);
    end
  endtask

  // Check decisions, words and their timing
  integer words_done = 0;
  integer words_sent = 0;
  integer codes_in_word = 0;
  longint pulse_wait;
  integer got_code0;
  integer got_code1;

  always @(posedge clk) begin
    if (rst_n) begin
      if (in_valid && drive_p >= FIRST_STEP && drive_p <= LAST_STEP)
        input_cycle.push_back(cycle);

      if (out_valid0 !== 1'b0 && out_valid0 !== 1'b1)
        fail("out_valid of tributary 0 is unknown");
      if (dec_valid !== 1'b0 && dec_valid !== 1'b1)
        fail("dec_valid is unknown");
      if (out_valid0 !== out_valid1 || out_first0 !== out_first1)
        fail("the two detectors are out of step");

      if (dec_valid === 1'b1) begin
        if (phase != DEC_PHASE[3:0])
          fail($sformatf("dec_valid in phase %0d", phase));
        if (expect_word.size() == 0)
          fail("unexpected decision word");
        else begin
          if (dec_data !== expect_word[0])
            fail($sformatf("word %0d is %h, expected %h", words_sent, dec_data, expect_word[0]));
          void'(expect_word.pop_front());
          words_checked = words_checked + 1;
        end
        if (done_cycle.size() == 0)
          fail("decision word sent before it was complete");
        else begin
          pulse_wait = cycle - done_cycle.pop_front();
          if (pulse_wait < 1 || pulse_wait > 16)
            fail($sformatf("decision word pulsed %0d cycles after it completed", pulse_wait));
          if (pulse_wait == 1)
            shortest_waits = shortest_waits + 1;
          if (pulse_wait == 16)
            longest_waits = longest_waits + 1;
        end
        words_sent = words_sent + 1;
      end

      if (out_valid0 === 1'b1) begin
        if (expect_code0.size() == 0)
          fail("unexpected decision");
        else begin
          got_code0 = out_code0;
          got_code1 = out_code1;
          if (out_code0 !== expect_code0[0][1:0] || out_code1 !== expect_code1[0][1:0])
            fail($sformatf("decision %0d is %0d/%0d, expected %0d/%0d", codes_checked,
                           got_code0, got_code1, expect_code0[0], expect_code1[0]));
          if (out_first0 !== expect_first[0])
            fail($sformatf("out_first is %b at decision %0d", out_first0, codes_checked));
          void'(expect_code0.pop_front());
          void'(expect_code1.pop_front());
          void'(expect_first.pop_front());
          codes_checked = codes_checked + 1;
        end

        if (input_cycle.size() == 0)
          fail("decision without an input symbol");
        else begin
          if (cycle != input_cycle[0] + LATENCY)
            fail($sformatf("decision %0d cycles after its step, expected %0d",
                           cycle - input_cycle[0], LATENCY));
          void'(input_cycle.pop_front());
          latency_checked = latency_checked + 1;
        end

        codes_in_word = out_first0 ? 1 : codes_in_word + 1;
        if (codes_in_word == 16) begin
          codes_in_word = 0;
          hold_register_free: assert (words_sent == words_done)
            else fail($sformatf("word %0d completed while word %0d still waits", words_done, words_sent));
          words_done = words_done + 1;
          done_cycle.push_back(cycle);
        end
      end
    end
  end

  // Drive the detector inputs
  task automatic idle(input integer cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_first = $urandom % 2;
      in_apply = $urandom % 2;
      sample0 = $urandom;
      sample1 = $urandom;
      if ($urandom % 8 == 0) begin
        alpha0 = $urandom;
        alpha1 = $urandom;
      end
    end
  endtask

  integer active_alpha0 = 0;
  integer active_alpha1 = 0;

  // Build a window of samples
  // Modes are 0 noise-free channel, 1 noisy channel, 2 uniform, 3 values that make ties, and
  // 4 a flat trellis for A = -64, which carries the metrics of step 0 unchanged to a saturated sample at step 60
  // and so shows any metric left from the block before or lost at the marker.
  task automatic make_window(input integer mode, input integer alpha_a, input integer alpha_b);
    integer alpha;
    integer previous;
    integer noise;
    integer value;
    integer tie_values [0:10];
    tie_values = '{0, 16, -16, 32, -32, 48, -48, 64, -64, 127, -128};
    for (int t = 0; t < 2; t++) begin
      alpha = t == 0 ? alpha_a : alpha_b;
      previous = 0;
      for (int p = 0; p < WINDOW; p++) begin
        sent_code[t][p] = $urandom % 4;
        case (mode)
          0, 1: begin
            noise = mode == 0 ? 0 : int'($urandom % 33) - 16;
            value = round_sat(64 * level(sent_code[t][p]) + alpha * level(previous)) + noise;
            value = value > 127 ? 127 : (value < -128 ? -128 : value);
          end
          2: value = to_signed8($urandom);
          4: value = p == 60 ? 127 : (p == 0 ? 48 : 0);
          default: value = tie_values[$urandom % 11];
        endcase
        window[t][p] = value;
        previous = sent_code[t][p];
      end
    end
  endtask

  // Run one block, optionally cut short by a reset
  task automatic run_block(input integer mode, input bit apply, input integer alpha_a,
                           input integer alpha_b, input integer gap_mode, input integer stop_at);
    if (apply) begin
      active_alpha0 = alpha_a;
      active_alpha1 = alpha_b;
      applies = applies + 1;
    end
    make_window(mode, active_alpha0, active_alpha1);
    reference_decode(0, active_alpha0);
    reference_decode(1, active_alpha1);

    if (mode == 0 && active_alpha0 > -24 && active_alpha0 < 24 &&
        active_alpha1 > -24 && active_alpha1 < 24) begin
      for (int t = 0; t < 2; t++)
        for (int s = 0; s < BLOCK; s++)
          if (decided[t][s] != sent_code[t][s + 16])
            fail($sformatf("reference misdecodes a clean block, tributary %0d symbol %0d", t, s));
      clean_blocks = clean_blocks + 1;
    end

    push_expected();

    for (int p = 0; p < WINDOW; p++) begin
      if (p == stop_at)
        return;
      case (gap_mode)
        1: if ($urandom % 4 == 0) idle(1 + $urandom % 3);
        2: if ($urandom % 64 == 0) begin
             idle(15 + $urandom % 26);
             long_gaps = long_gaps + 1;
           end
        default: ;
      endcase
      @(negedge clk);
      in_valid = 1'b1;
      in_first = p == 0;
      in_apply = p == 0 && apply;
      sample0 = window[0][p][7:0];
      sample1 = window[1][p][7:0];
      drive_p = p;
      if (p == 0 && apply) begin
        alpha0 = alpha_a[7:0];
        alpha1 = alpha_b[7:0];
      end else if ($urandom % 8 == 0) begin
        alpha0 = $urandom;
        alpha1 = $urandom;
      end
    end
  endtask

  // Send symbols that no marker opens
  task automatic send_unmarked(input integer count);
    repeat (count) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_first = 1'b0;
      in_apply = $urandom % 2;
      sample0 = $urandom;
      sample1 = $urandom;
      drive_p = -1;
    end
  endtask

  // Reset in the middle of traffic
  task automatic pulse_reset();
    @(negedge clk);
    in_valid = 1'b0;
    in_first = 1'b0;
    in_apply = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    expect_code0.delete();
    expect_code1.delete();
    expect_first.delete();
    expect_word.delete();
    input_cycle.delete();
    done_cycle.delete();
    words_done = 0;
    words_sent = 0;
    codes_in_word = 0;
    active_alpha0 = 0;
    active_alpha1 = 0;
    rst_n = 1'b1;
    resets = resets + 1;
  endtask

  function automatic integer random_alpha(input integer range);
    return int'($urandom % (2 * range)) - range;
  endfunction

  // Watchdog
  initial begin
    #2000000;
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  integer seed = 1;
  integer blocks = 40;
  integer gap;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));
    void'($value$plusargs("blocks=%d", blocks));

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    idle(3);

    $display("defaults after reset, full rate");
    run_block(0, 1'b0, 0, 0, 0, WINDOW);

    $display("apply with short gaps, then back-to-back blocks");
    run_block(0, 1'b1, 20, -13, 1, WINDOW);
    run_block(1, 1'b0, 0, 0, 0, WINDOW);
    back_to_back = back_to_back + 1;
    run_block(1, 1'b1, -9, 17, 0, WINDOW);
    back_to_back = back_to_back + 1;

    $display("long gaps");
    run_block(1, 1'b1, 5, 30, 2, WINDOW);
    idle(40);

    $display("ties");
    run_block(3, 1'b1, 0, 0, 0, WINDOW);
    back_to_back = back_to_back + 1;
    run_block(3, 1'b1, 32, -64, 1, WINDOW);
    back_to_back = back_to_back + 1;

    $display("saturated levels");
    run_block(2, 1'b1, 127, -128, 1, WINDOW);
    back_to_back = back_to_back + 1;
    run_block(1, 1'b1, -128, 127, 0, WINDOW);
    back_to_back = back_to_back + 1;

    $display("path metrics start equal");
    for (int n = 0; n < 4; n++) begin
      run_block(2, 1'b1, random_alpha(128), random_alpha(128), 0, WINDOW);
      run_block(4, 1'b1, -64, -64, n % 2, WINDOW);
    end

    $display("reset in mid-block, then symbols without a marker");
    run_block(1, 1'b1, 12, 12, 0, 150);
    pulse_reset();
    idle(2);
    send_unmarked(600);
    idle(20);
    pulse_reset();
    run_block(0, 1'b0, 0, 0, 1, WINDOW);

    $display("%0d random blocks", blocks);
    for (int n = 0; n < blocks; n++) begin
      gap = $urandom % 3;
      if (gap == 0)
        back_to_back = back_to_back + 1;
      else
        idle(gap == 1 ? 1 + $urandom % 5 : 16 + $urandom % 60);
      run_block($urandom % 4, $urandom % 3 == 0, random_alpha($urandom % 2 == 0 ? 32 : 128),
                random_alpha($urandom % 2 == 0 ? 32 : 128), $urandom % 3, WINDOW);
    end

    idle(60);

    if (expect_code0.size() != 0 || expect_word.size() != 0)
      fail($sformatf("%0d decisions and %0d words never came out", expect_code0.size(), expect_word.size()));
    if (ties == 0 || saturated_levels == 0 || clean_blocks == 0 || long_gaps == 0 || applies == 0 || resets == 0 ||
        shortest_waits == 0 || longest_waits == 0)
      fail("a planned case was not reached");
    if (words_checked < 16 * (blocks + 18))
      fail($sformatf("only %0d words checked", words_checked));

    $display("decisions %0d, words %0d, latency checks %0d", codes_checked, words_checked, latency_checked);
    $display("words sent one cycle after completion %0d, sixteen cycles after %0d", shortest_waits, longest_waits);
    $display("ties %0d, saturated levels %0d, clean blocks %0d, applies %0d, back-to-back %0d, long gaps %0d",
             ties, saturated_levels, clean_blocks, applies, back_to_back, long_gaps);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
