Tile mutants
============

The tile's mutation check draws 30 mutants over all modules and 20 in control
logic, and runs the top's eleven testbench runs and the tile testbench's
three (``blocks``, ``apply_edges``, ``reset``) against each. The tile's
sign-off run (record Tile sign-off) caught 27 of the 30, and three survived:
a rounding bias of e(0,0) (5), a clock gate's test enable (10) and the reset
of the equalizer's line-valid flag (19). One of the 16 hand-made mutants of
the top also survived the top's testbench.

The check was run again on a clean export of commit 6eb7a1a, so that no
uncommitted edit of the working tree took part::

   signoff run signoff/rxdsp_tile.toml --only mutants -j 3 --out build/verif_work/tile_mutants

It drew the same 30 mutants as the sign-off run::

   PASS  mutants      2 of 2 items passed, 247 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: survivor 5 (all): rtl/tile/branch_metric.v:55: bit 0 of 'sum[15] ? 16'sd31 : 16'sd32' stuck at 0 ...
           note: survivor 19 (all): rtl/tile/feed_forward_equalizer.v:88: ... stuck at 1 in 'if (!rst_n) begin', in the logic of u_ffe_0.line_valid
   10,all,caught,rxdsp_tile_tb.test=blocks,rtl/common/clock_gate.v:10: u_bank.g_coef[0].u_gate.test_enable stuck at 0 at pin SE of u_bank.g_coef[17].u_gate.u_icg

A mutant model below is a copy of the RTL with one edit, built and run the
way ``tb/run_tile.sh`` (or ``tb/run_all.sh``) does. The copies stay in
``build/verif_work/mutants`` and are not committed.

Clock gate test enable (10)
---------------------------

The tile drives the SE pin of every clock gate from ``scan_en`` or
``test_mode``, and the mutant holds SE of the pending register of index 17
(F1[0]) at 0. Every run held ``scan_en`` low, so no run could tell an open
gate from a closed one. The specification now states the rule (section
Clocks and modes): while ``scan_en`` is high every clock gate is open, so a
gated register loads at every edge even when its gate enable is low.

The ``blocks`` run now ends with two rounds, which the new ``scan_load`` run
also gives alone. Each round writes a wrong set into the pending bank, raises
``scan_en`` for one edge with ``coef_write`` low and ``coef_value`` at 0 (then
at 64 in the second round), writes set 0 only at the indexes where it differs
from that value, applies and checks two blocks against set 0. Between them
the rounds need the scan load at each of the 32 indexes. In the reference
model, any one of those coefficients left at its wrong value changes every
one of the 40 blocks of the short case. The model of the mutant (SE of gate
17 tied to 0) fails both runs::

   gate17  +test=scan_load  BENCH FAIL  [173] ERROR block 31 word 0 is a9aa9a69a955a56a, set 0 gives aa65aa69a955a56a
   gate17  +test=blocks     BENCH FAIL  [22989] ERROR block 34 word 0 is a59b61d999aa5695, set 0 gives aa96659599aa5695

Line-valid reset (19)
---------------------

No port can observe this mutant. In ``u_ffe_0``, ``line_valid`` is a copy of
``in_valid`` one cycle late, and only ``product_valid``, ``product_first``
and ``product_apply`` read it. All three are cleared by the same reset. With
its reset lost, the flag still follows ``in_valid`` at every edge, and
``in_valid`` (the rotation's output valid) is cleared at the first edge of a
reset, so the flag differs from the RTL's only at that first edge. For a
reset of two cycles or more its readers are still in reset when it is
stale. After a one-cycle reset ``product_valid`` can take the stale 1 at the
release edge. That sends one valid symbol with no block-start marker down
the pipeline, and the next block's marker clears the delay line, the
post-filter memory, the path metrics, the survivors and the step count
before any decision depends on them. The top holds ``rst_n`` low for at
least 8 cycles.

The model of the mutant was run with a copy of the tile testbench that adds
20 resets in mid-block, 37 to 56 cycles after a lead beat (every phase of the
16-cycle frame), in each of the four cases of the ``reset`` run (in a block,
while a set is written, with an apply armed, with an apply's marker in the
tile). Each passed, at 8, 2 and 1 cycles of reset, and so did ``reset``,
``blocks`` and ``apply_edges``. The RTL passed the same runs at 8 and 1
cycles. The survivor stays, with this reason.

Rounding bias of e(0,0) (5)
---------------------------

This mutant is equivalent on every input. The expected level is formed as
``sum = 64 L[b] + A L[a]``, and every level L is a multiple of 16 (-48, -16,
16, 48), so ``sum`` is a multiple of 16 for every A. A negative sum is
rounded by adding 31 and shifting right by six, which floors. Its remainder
modulo 64 is 0, 16, 32 or 48, and any bias from 16 to 31 gives the same
floor, because only a remainder of 48 carries into the next multiple of 64.
The mutant clears bit 0 of the bias, which turns 31 into 30. A positive sum
takes 32, whose bit 0 is already 0. The sum stays within 16 bits (at most
9,216 in magnitude). A one-off enumeration in Python of the RTL expression,
over all 256 values of A and all 16 pairs (a, b), found no level that
differs between biases 30 and 31. The script is not kept in the project. No
test can kill the mutant, and it stays listed as a survivor.

Apply drain of the top (hand-made)
----------------------------------

The surviving hand-made mutant of the top ends the coefficient loader's
drain at once (``drain_q == 8'd0`` in place of ``drain_q == LAST_DRAIN``), so
busy clears one cycle after the sixteenth flagged block start at stage 0 and
not after the marker has passed the tile. The top testbench bounded busy
only from above (clear within 64 cycles of the lead beat of the sixteenth
block with the new set) and from the lead beat itself. It now also requires
busy to read set for 26 cycles after that lead beat: 6 cycles from the ADC
to stage 0, 1 to the nearest tile column and 19 through the tile, all
figures from the specification (section Latencies fixed by the RTL). On the
RTL, busy read clear 40 to 49 cycles after that lead beat in ``apply``,
``apply_busy`` and ``axi_reset_apply``. The mutant had passed all three runs,
and now fails each::

   drain0  +test=apply            BENCH FAIL  [1101] ERROR busy of the apply to set 2 was clear at edge 1038, 20 cycles after the lead beat of block 36, ...
   drain0  +test=apply_busy       BENCH FAIL  [3192] ERROR busy of the apply to set 1 was clear at edge 3124, 17 cycles after the lead beat of block 15, ...
   drain0  +test=axi_reset_apply  BENCH FAIL  [3059] ERROR busy of the apply to set 2 was clear at edge 2996, 23 cycles after the lead beat of block 154, ...

All 16 hand-made mutants were run again with the new testbench, in the
simulator and on copies of the RTL as committed at 79047a8, and every one
failed at least one of its runs. The dispatcher now keeps its per-tile state
in sixteen registers, so the extra-beat mutant was written there as
``remaining_q <= BEATS_AFTER_LEAD + 5'd1``.

Results
-------

=========================  =============  ==================================
Mutant                     Before         Now
=========================  =============  ==================================
5, bias of e(0,0)          survived       survived, equivalent
10, SE of gate 17          survived       caught by ``blocks``
19, line-valid reset       survived       survived, no port observes it
Tile, all modules          27 of 30       28 of 30
Tile, control logic        20 of 20       20 of 20
Top, hand-made             15 of 16       16 of 16
=========================  =============  ==================================

Not checked
-----------

The scan rounds check only the 32 gates of the pending bank. ``scan_en`` also
opens the gates of the active coefficient copies, the beat register and the
FFE delay lines, and no run checks that these load, because the bench has
expected words only for whole coefficient sets and the expected-level table
is not behind a gate. Mutant 10 is caught by the tile testbench, which does
not count at a release, so the figure that binds there stays at 86.7 % by
the top's testbench alone.

Release draw and the word register (30)
---------------------------------------

At the release bars the tile's mutants count only the top's testbench. The
release run on the clean build of commit be92c87 drew the same 30 mutants as
the ordinary sign-off run of that build::

   signoff run signoff/rxdsp_tile.toml --release -j 4 --out build/signoff/rxdsp_tile_release

============================  ============================  ==========================
Mutant                        Top testbench (release)       With the tile testbench
============================  ============================  ==========================
5, bias of e(0,0)             survived                      survived, equivalent
10, SE of gate 17             survived                      caught by ``blocks``
19, line-valid reset          survived                      survived
30, word register bit 38      survived                      caught by ``reset``
All modules                   26 of 30, 2 equivalent        28 of 30, 2 equivalent
============================  ============================  ==========================

Mutant 30 is listed as::

   30,all,survived,,"rtl/tile/decision_packer.v:46: bit 38 of the value after 'word_q <= {code1, shift1_q, code0, shift0_q};' inverted, in the logic of u_packer.word_q (Yosys's $mux, pin Y, bit 38 of 64)"

The inverted pin is the output of the word register's enable mux, so both
arms are hit. A word is loaded with bit 38 inverted, and while ``word_done``
is low the bit toggles at every edge. The bit is therefore wrong exactly in
the cycles that lie an odd number of edges after the load.

No top port can observe this mutant, because the top takes every word an
even number of cycles after its load. A tile receives beats only in its own
slot, a whole number of frames apart, and its phase counter restarts with
each beat (the specification, section Broadcast frame, and the interface
description, section Tile ports). Every stage from the beat register to the
packer has a fixed latency, so each word is finished at the same phase of the
tile's counter whatever the traffic. In the RTL that phase is 11, the phase
of the previous word's ``dec_valid``, so the new word is on ``dec_data`` from
15 cycles before its own pulse. The decision merge ANDs ``dec_data`` with
``dec_valid`` and registers it, so it takes the word only in the pulse cycle.
By then bit 38 has been inverted 16 times, at the load edge and at the 15
edges after it, and is correct. The other cases give the same
count:

* A gap in ``adc_valid`` delays a tile's next beat, and with it the next
  word, by whole frames only, and a held word is sent at the next phase 10
  whatever the gap.
* A core reset, at any frame phase or in mid-block, clears the packer's
  pending flag and valid, so a word loaded before or during the reset is
  never sent. The first beat after the reset sets the phase again.
* The RTL has no scan chains, so ``scan_out`` cannot show the register.

The specification (section Latencies fixed by the RTL) gives the decision
phase as 11 with "the word is loaded at phase 10". Read as the word register, that would put
the load one edge before the pulse and make the mutant visible at the top. In
the RTL, phase 10 is where the packer decides to raise ``dec_valid``, and the
word register loads at the end of phase 11 one frame earlier. The
specification was not changed here.

A monitor in a copy of ``decision_packer.v`` (``build/mut30_work/probe``, not
committed) counted the cycles from each load of the word register to each
pulse, in all 16 tiles, over the top's eleven runs. It found no other count,
and ``word_done`` was high only at phase 11:

====================  ==============  ====================
Run                   Pulses          Load to pulse
====================  ==============  ====================
workload              4,094           16 cycles in every one
late_start            838             16 cycles in every one
gaps                  640             16 cycles in every one
apply                 12,282          16 cycles in every one
apply_busy            640             16 cycles in every one
axi_reset_apply       16,376          16 cycles in every one
axi_phase             128             16 cycles in every one
resets                2,930           16 cycles in every one
overflow              1,584           16 cycles in every one
regmap                0               no beats sent
passthrough           381             16 cycles in every one
====================  ==============  ====================

A model of the mutant, a copy of the RTL whose word register loads
``(word_done ? {code1, shift1_q, code0, shift0_q} : word_q) ^ (64'd1 << 38)``
(``build/mut30_work/mutant``, not committed), passed all eleven top runs, with
``workload`` at 13.474 symbols per tributary per cycle. It failed each of the
tile testbench's three runs, all through the check that ``dec_data`` changes
at most once between two pulses::

   reset        BENCH FAIL  [111] ERROR dec_data changed twice since the pulse at cycle 109: 9666555a5555695a, 9956562995a66559, 9956566995a66559
   blocks       BENCH FAIL  [111] ERROR dec_data changed twice since the pulse at cycle 109: 9666555a5555695a, 9956562995a66559, 9956566995a66559
   apply_edges  BENCH FAIL  [111] ERROR dec_data changed twice since the pulse at cycle 109: a956a5a5a699a566, a66a9ada5a56955a, a66a9a9a5a56955a

Each run stopped at 20 errors, none of them a word compared at its pulse, so
the tile testbench also catches the mutant only between pulses. Mutant 30 stays a
survivor at the release, with this reason, and the release figure stays at
86.7 %. No check was added to the top's testbench, since it could not fail on
this mutant. The testbench is unchanged, so ``make test`` and the sign-off
command were not run again for this section.
