// Tile front-end unit testbench

`timescale 1ns / 1ps

module tile_front_unit_tb;

  parameter TAPS = 9;
  parameter BLOCKS = 32;

  localparam CURSOR = (TAPS - 1) / 2;
  localparam COUNT = 10 + 2 * TAPS;
  localparam STAGES = 4;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg  [287:0] beat_data = 288'd0;
  reg          beat_valid = 1'b0;
  reg          beat_first = 1'b0;
  reg          coef_write = 1'b0;
  reg  [4:0]   coef_index = 5'd0;
  reg  [7:0]   coef_value = 8'd0;
  reg          coef_apply = 1'b0;
  wire [63:0]  dec_data;
  wire         dec_valid;
  reg  [127:0] dac_in_data = 128'd0;
  reg          dac_in_valid = 1'b0;
  wire [127:0] dac_out_data;
  wire         dac_out_valid;
  wire [3:0]   scan_out;

  always #0.5 clk = ~clk;

  rxdsp_tile #(
    .FFE_TAPS (TAPS)
  ) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .beat_data     (beat_data),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .coef_write    (coef_write),
    .coef_index    (coef_index),
    .coef_value    (coef_value),
    .coef_apply    (coef_apply),
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .dac_in_data   (dac_in_data),
    .dac_in_valid  (dac_in_valid),
    .dac_out_data  (dac_out_data),
    .dac_out_valid (dac_out_valid),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'b0000),
    .scan_out      (scan_out)
  );

  // Stored stimulus and expected sets
  int symbol [BLOCKS][304][3];
  int coef [BLOCKS][32];
  bit block_apply [BLOCKS];
  int start_edge [BLOCKS];
  int pending_model [32];
  int active_model [32];
  bit armed = 1'b0;
  int started = 0;
  int cycle = 0;
  int errors = 0;
  int last_take_edge = -1000;
  bit stream_busy = 1'b0;
  int apply_mode = 0;
  int apply_target = 0;
  bit apply_waiting = 1'b0;
  bit driving_done = 1'b0;
  int applies_asked = 0;
  int mode_count [4] = '{0, 0, 0, 0};
  string mode_name [4] = '{"at a random cycle", "one cycle before a lead beat", "with a lead beat", "one cycle after a lead beat"};
  int applies_taken = 0;

  // Reference arithmetic
  function automatic int rnd(int v);
    if (v >= 0)
      return (v + 32) / 64;
    return -((-v + 32) / 64);
  endfunction

  function automatic int sat8(int v);
    if (v > 127)
      return 127;
    if (v < -128)
      return -128;
    return v;
  endfunction

  function automatic int level(int v);
    if (v >= 32)
      return 48;
    if (v >= 0)
      return 16;
    if (v >= -32)
      return -16;
    return -48;
  endfunction

  function automatic int code_of(int v);
    if (v >= 32)
      return 3;
    if (v >= 0)
      return 2;
    if (v >= -32)
      return 1;
    return 0;
  endfunction

  function automatic int ref_r(int b, int t, int p);
    int sum;
    if (p < 0)
      return 0;
    sum = 0;
    for (int j = 0; j < 3; j++)
      sum += coef[b][3 * t + j] * symbol[b][p][j];
    return sat8(rnd(sum));
  endfunction

  function automatic int ref_y(int b, int t, int p);
    int sum;
    sum = 0;
    for (int k = 0; k < TAPS; k++)
      sum += coef[b][6 + t * TAPS + k] * ref_r(b, t, p + CURSOR - k);
    return sat8(rnd(sum));
  endfunction

  function automatic int ref_z(int b, int t, int p);
    int crosstalk;
    crosstalk = coef[b][8 + 2 * TAPS + t];
    return sat8(rnd(64 * ref_y(b, t, p) - crosstalk * level(ref_y(b, 1 - t, p))));
  endfunction

  function automatic int ref_w(int b, int t, int p);
    int alpha;
    int previous;
    alpha = coef[b][6 + 2 * TAPS + t];
    previous = (p == 0) ? 0 : ref_z(b, t, p - 1);
    return sat8(rnd(64 * ref_z(b, t, p) + alpha * previous));
  endfunction

  function automatic int default_coef(int index);
    if (index == 0 || index == 4 || index == 6 + CURSOR || index == 6 + TAPS + CURSOR)
      return 64;
    return 0;
  endfunction

  function automatic int signed8(logic [7:0] v);
    return int'($signed(v));
  endfunction

  // Track pending, apply and block starts as the port registers see them
  task automatic track_ports();
    if (!rst_n) begin
      armed = 1'b0;
      return;
    end
    if (coef_write && coef_index < COUNT)
      pending_model[coef_index] = signed8(coef_value);
    if (beat_valid && beat_first) begin
      block_apply[started] = armed || coef_apply;
      if (block_apply[started]) begin
        active_model = pending_model;
        last_take_edge = cycle;
        applies_taken++;
      end
      coef[started] = active_model;
      start_edge[started] = cycle;
      $display("cycle %0d: block %0d starts, apply %0d", cycle, started, block_apply[started]);
      armed = 1'b0;
      started++;
    end else if (coef_apply) begin
      armed = 1'b1;
    end
  endtask

  // Check each stage output against the reference
  int stage_block [STAGES];
  int stage_position [STAGES];
  int stage_latency [STAGES];
  int stage_early [STAGES];
  int stage_checked [STAGES];
  int stage_tail [STAGES];
  string stage_name [STAGES] = '{"rotation", "equalizer", "crosstalk", "post-filter"};
  int copy_latency [4];
  int copy_seen [4];
  string copy_name [4] = '{"rotation", "equalizer", "crosstalk", "post-filter"};
  int slicer_checked = 0;
  int gap_cycles = 0;

  function automatic int expected(int stage, int b, int t, int p);
    case (stage)
      0: return ref_r(b, t, p);
      1: return ref_y(b, t, p);
      2: return ref_z(b, t, p);
      default: return ref_w(b, t, p);
    endcase
  endfunction

  task automatic check_stage(int stage, bit valid, bit first, bit apply, logic [7:0] out0, logic [7:0] out1);
    int b;
    int p;
    int limit;
    if (!valid)
      return;
    if (first) begin
      if (stage_block[stage] >= 0 && stage_position[stage] != 304) begin
        $display("ERROR %s: block %0d had %0d positions", stage_name[stage], stage_block[stage], stage_position[stage]);
        errors++;
      end
      stage_block[stage]++;
      stage_position[stage] = 0;
      b = stage_block[stage];
      if (b >= started) begin
        $display("ERROR %s: marker with no block started", stage_name[stage]);
        errors++;
        return;
      end
      if (apply !== block_apply[b]) begin
        $display("ERROR %s: block %0d apply bit %0b, expected %0b", stage_name[stage], b, apply, block_apply[b]);
        errors++;
      end
      if (stage_latency[stage] < 0)
        stage_latency[stage] = cycle - 1 - start_edge[b];
      else if (stage_latency[stage] != cycle - 1 - start_edge[b]) begin
        $display("ERROR %s: block %0d marker latency %0d, earlier %0d", stage_name[stage], b, cycle - 1 - start_edge[b], stage_latency[stage]);
        errors++;
      end
    end
    b = stage_block[stage];
    if (b < 0) begin
      stage_early[stage]++;
      return;
    end
    p = stage_position[stage];
    limit = (stage == 0) ? 303 : 303 - CURSOR;
    if (p <= limit) begin
      if (signed8(out0) != expected(stage, b, 0, p) || signed8(out1) != expected(stage, b, 1, p)) begin
        $display("ERROR %s: block %0d position %0d got (%0d, %0d), expected (%0d, %0d)", stage_name[stage], b, p,
                 signed8(out0), signed8(out1), expected(stage, b, 0, p), expected(stage, b, 1, p));
        errors++;
      end
      stage_checked[stage]++;
    end else begin
      stage_tail[stage]++;
    end
    stage_position[stage]++;
  endtask

  task automatic note_copy(int unit, bit take);
    int b;
    if (!take)
      return;
    b = started - 1;
    if (copy_latency[unit] < 0)
      copy_latency[unit] = cycle - start_edge[b];
    else if (copy_latency[unit] != cycle - start_edge[b]) begin
      $display("ERROR %s copy: latency %0d, earlier %0d", copy_name[unit], cycle - start_edge[b], copy_latency[unit]);
      errors++;
    end
    copy_seen[unit]++;
  endtask

  initial begin
    for (int s = 0; s < STAGES; s++) begin
      stage_block[s] = -1;
      stage_position[s] = 0;
      stage_latency[s] = -1;
      stage_early[s] = 0;
      stage_checked[s] = 0;
      stage_tail[s] = 0;
    end
    for (int u = 0; u < 4; u++) begin
      copy_latency[u] = -1;
      copy_seen[u] = 0;
    end
  end

  always @(posedge clk) begin
    track_ports();
    if (rst_n) begin
      check_stage(0, u_dut.u_rotation.out_valid, u_dut.u_rotation.out_first, u_dut.u_rotation.out_apply,
                  u_dut.u_rotation.out_sample0, u_dut.u_rotation.out_sample1);
      check_stage(1, u_dut.u_ffe_0.out_valid, u_dut.u_ffe_0.out_first, u_dut.u_ffe_0.out_apply,
                  u_dut.u_ffe_0.out_sample, u_dut.u_ffe_1.out_sample);
      check_stage(2, u_dut.u_postfilter.cancelled_valid, u_dut.u_postfilter.cancelled_first,
                  u_dut.u_postfilter.cancelled_apply, u_dut.u_postfilter.cancelled0, u_dut.u_postfilter.cancelled1);
      check_stage(3, u_dut.u_postfilter.out_valid, u_dut.u_postfilter.out_first, u_dut.u_postfilter.out_apply,
                  u_dut.u_postfilter.out_sample0, u_dut.u_postfilter.out_sample1);
      note_copy(0, u_dut.u_input.apply_early);
      note_copy(1, u_dut.u_ffe_0.take);
      note_copy(2, u_dut.u_postfilter.apply_early);
      note_copy(3, u_dut.u_postfilter.take_alpha);

      // Count idle cycles inside blocks
      if (!u_dut.u_rotation.out_valid && stage_block[0] >= 0 && stage_position[0] < 304)
        gap_cycles++;

      // Check the slicer on every equalizer output
      if (u_dut.u_ffe_0.out_valid) begin
        if (u_dut.u_postfilter.code0 != code_of(signed8(u_dut.u_ffe_0.out_sample)) ||
            u_dut.u_postfilter.code1 != code_of(signed8(u_dut.u_ffe_1.out_sample))) begin
          $display("ERROR slicer: codes %0d %0d for samples %0d %0d", u_dut.u_postfilter.code0, u_dut.u_postfilter.code1,
                   signed8(u_dut.u_ffe_0.out_sample), signed8(u_dut.u_ffe_1.out_sample));
          errors++;
        end
        slicer_checked++;
      end
    end
    cycle++;
  end

  // Count decision words from the detectors
  int words = 0;

  always @(posedge clk) begin
    if (rst_n && cycle > 2) begin
      if ($isunknown(dec_valid)) begin
        $display("ERROR dec_valid unknown at cycle %0d", cycle);
        errors++;
      end else if (dec_valid) begin
        words++;
        if ($isunknown(dec_data)) begin
          $display("ERROR dec_data unknown in word %0d", words);
          errors++;
        end
      end
    end
  end

  // Check the pass-through
  reg [127:0] dac_expected;
  reg         dac_expected_valid;

  always @(posedge clk) begin
    if (cycle > 2 && (dac_out_data !== dac_expected || dac_out_valid !== dac_expected_valid)) begin
      $display("ERROR pass-through differs at cycle %0d", cycle);
      errors++;
    end
    dac_expected <= dac_in_data;
    dac_expected_valid <= dac_in_valid;
  end

  // Pick a coefficient set
  function automatic int pick_coef(int index, int style);
    int value;
    case (style)
      0: begin
        value = default_coef(index);
        if (index < 6)
          value = $urandom_range(128) - 64;
        else if (index < 6 + 2 * TAPS)
          value = value + $urandom_range(40) - 20;
        else
          value = $urandom_range(80) - 40;
      end
      1: value = $urandom_range(255) - 128;
      default: begin
        case ($urandom_range(4))
          0: value = 32;
          1: value = -32;
          2: value = 96;
          3: value = -96;
          default: value = 0;
        endcase
        if (index >= 6 + 2 * TAPS)
          value = $urandom_range(15) * 2 - 14;
      end
    endcase
    return value;
  endfunction

  // Stream coefficient sets and ask for applies
  initial begin
    int style;
    @(posedge rst_n);
    repeat (20) @(negedge clk);
    while (!driving_done) begin
      repeat ($urandom_range(200)) @(negedge clk);
      if (driving_done)
        break;
      style = $urandom_range(2);
      for (int i = 0; i < 32; i++) begin
        coef_write = 1'b1;
        coef_index = i;
        coef_value = (i < COUNT) ? 8'(pick_coef(i, style)) : 8'($urandom_range(255));
        @(negedge clk);
      end
      coef_write = 1'b0;
      repeat ($urandom_range(3)) @(negedge clk);
      apply_mode = $urandom_range(3);
      apply_target = cycle + $urandom_range(300);
      apply_waiting = 1'b1;
      applies_asked++;
      wait (!apply_waiting);
      mode_count[apply_mode]++;
      wait ((applies_taken == applies_asked && cycle > last_take_edge + 40) || driving_done);
    end
  end

  // Send blocks, at least 16 cycles between beats
  // Spacing that is not a multiple of 16 is legal at the tile and is the only way the hold of
  // the delay line shows in the outputs, because a whole idle slot replays the last beat.
  initial begin
    int block;
    int beat;
    int next_beat;
    int lead_cycle;
    int extra;
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("tile front unit bench: %0d taps, %0d blocks, seed %0d", TAPS, BLOCKS, seed);
    void'($urandom(seed));
    for (int i = 0; i < 32; i++)
      pending_model[i] = default_coef(i);
    active_model = pending_model;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    block = 0;
    beat = 0;
    next_beat = cycle + 20;
    lead_cycle = -10;
    while (block < BLOCKS) begin
      @(negedge clk);
      beat_valid = 1'b0;
      beat_first = 1'b0;
      coef_apply = 1'b0;
      dac_in_data = {$urandom, $urandom, $urandom, $urandom};
      dac_in_valid = $urandom_range(1);

      // Apply one cycle before, with or after a lead beat, or at a random cycle
      if (apply_waiting) begin
        if ((apply_mode == 0 && cycle >= apply_target) ||
            (apply_mode == 1 && cycle == next_beat - 1 && beat == 0) ||
            (apply_mode == 2 && cycle == next_beat && beat == 0) ||
            (apply_mode == 3 && cycle == lead_cycle + 1)) begin
          coef_apply = 1'b1;
          apply_waiting = 1'b0;
        end
      end

      if (cycle == next_beat) begin
        beat_valid = 1'b1;
        beat_first = (beat == 0);
        if (beat == 0)
          lead_cycle = cycle;
        for (int j = 0; j < 16; j++) begin
          int extreme;
          extreme = (block % 4 == 3) && (beat % 3 == 1);
          for (int c = 0; c < 3; c++) begin
            int value;
            value = extreme ? ($urandom_range(1) ? 31 : -32) : $urandom_range(63) - 32;
            symbol[block][16 * beat + j][c] = value;
            beat_data[18 * j + 6 * c +: 6] = 6'(value);
          end
        end

        // Space the next beat by the block's style
        extra = 0;
        if (block % 3 == 1 && $urandom_range(99) < 20)
          extra = 16 * $urandom_range(3, 1);
        if (block % 3 == 2 && $urandom_range(99) < 60)
          extra = $urandom_range(40, 1);
        beat++;
        if (beat == 19) begin
          beat = 0;
          block++;
          if ($urandom_range(99) < 20)
            extra = extra + 16 * $urandom_range(2, 1);
        end
        next_beat = cycle + 16 + extra;
      end
    end
    @(negedge clk);
    beat_valid = 1'b0;
    beat_first = 1'b0;
    coef_apply = 1'b0;
    driving_done = 1'b1;
    repeat (100) @(negedge clk);

    // Report
    for (int s = 0; s < STAGES; s++) begin
      $display("%s: blocks %0d, positions checked %0d, tail positions skipped %0d, before first marker %0d, marker latency %0d",
               stage_name[s], stage_block[s] + 1, stage_checked[s], stage_tail[s], stage_early[s], stage_latency[s]);
      if (stage_block[s] + 1 != BLOCKS) begin
        $display("ERROR %s: saw %0d markers, expected %0d", stage_name[s], stage_block[s] + 1, BLOCKS);
        errors++;
      end
      if (stage_early[s] != ((s == 0) ? 0 : CURSOR)) begin
        $display("ERROR %s: %0d outputs before the first marker", stage_name[s], stage_early[s]);
        errors++;
      end
    end
    for (int u = 0; u < 4; u++)
      $display("%s: coefficient copies %0d, copy edge %0d cycles after the port register takes beat_first", copy_name[u],
               copy_seen[u], copy_latency[u]);
    $display("slicer outputs checked %0d", slicer_checked);
    $display("idle cycles inside blocks %0d", gap_cycles);
    $display("decision words %0d", words);
    if (words != 16 * BLOCKS) begin
      $display("ERROR %0d decision words for %0d blocks", words, BLOCKS);
      errors++;
    end
    if (gap_cycles == 0) begin
      $display("ERROR no gap inside a block");
      errors++;
    end
    begin
      int applied;
      applied = 0;
      for (int b = 0; b < BLOCKS; b++)
        applied += block_apply[b];
      $display("blocks %0d, with apply %0d", BLOCKS, applied);
      for (int u = 0; u < 4; u++)
        if (copy_seen[u] != applied) begin
          $display("ERROR %s: %0d copies for %0d applies", copy_name[u], copy_seen[u], applied);
          errors++;
        end
      for (int m = 0; m < 4; m++) begin
        $display("applies %s: %0d", mode_name[m], mode_count[m]);
        if (mode_count[m] == 0) begin
          $display("ERROR no apply %s", mode_name[m]);
          errors++;
        end
      end
      if (applied < 3) begin
        $display("ERROR only %0d blocks took an apply", applied);
        errors++;
      end
    end
    if (errors != 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "tile front unit bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
