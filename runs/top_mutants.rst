Top mutation check
==================

The top's mutation check had not built its bench in any earlier sign-off run.
Verilator refused the mutated netlist that the command writes::

   ERROR mutants    the bench does not build: %Error-BLKANDNBLK: .../mutated.v:10722:13:
                    Blocking and non-blocking assignments to potentially overlapping bits
                    of same packed variable: 'rxdsp_tb.dut._10651_'

Cause
-----

The net was the dispatcher's age of tile 15's next beat, the argument of the
function ``lost()``. The command elaborates the RTL with Yosys before drawing
mutants, and its ``rtl.json`` already held ten bits with two drivers each::

   128228 [('$467', 'Y'), ('$driver$u_dispatcher.lost.age', 'Q')]

``lost()`` was a static function, called from the combinational block that
forms the per-tile loss flags and from the clocked block that registers them.
Elaboration made its argument one variable of the module, written by both
blocks, so the subtraction of one call and a register for the other drove the
same net. The smallest construct that shows the fault is a static function
with one argument, called once in an ``always @(*)`` block and once in an
``always @(posedge clk)`` block.

The dispatcher's and the decision buffer's per-tile state were register
arrays written at a variable index, which elaboration read as memories with
many write ports. They were rewritten first, as sixteen registers each in a
generate loop with a write enable per tile, and the same error came back on
another net number (``_10738_``, the same age). Declaring both functions
``automatic`` removed it.

Both changed modules are proved equal to their RTL at the freeze (f17a1ab) by
``make check-rtl-frozen``. The check proves a netlist of the new RTL against
references of both the frozen and the new RTL, with registers free from the
first clock edge. It failed, as it should, on a copy whose word count stepped
by two (``NOT-EQUIVALENT``).

Result
------

``signoff run signoff/rxdsp_top.toml --only bench,mutants`` on commit 79047a8::

   PASS  bench        14 of 14 items passed, 84 s
   PASS  mutants      2 of 2 items passed, 739 s
   all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The pending row of the mutation check was removed. Three mutants survived:

.. list-table::
   :header-rows: 1
   :widths: 8 10 52 30

   * - Mutant
     - Draw
     - Change
     - Status
   * - 5
     - all
     - ``!rst_n`` stuck at 0 in the clock gate enable of coefficient 17 of
       tile 15 (``coefficient_bank.v`` line 39), so that a reset does not load
       the default coefficient
     - needs a test that resets the core after a non-default set was applied
   * - 24
     - all
     - the AXI clock mux's select stuck at 0 at its inverter
       (``clock_mux.v`` line 12), which only changes ``axi_clk`` with
       ``test_mode`` high
     - needs a test with ``test_mode`` high
   * - 106
     - control
     - the reset of the branch metric's valid flag in tile 6, detector 0,
       stuck inactive (``branch_metric.v`` line 87)
     - needs a reset in mid-block whose checks see a stale flag

Mutant 103 (the branch metric's sample valid stuck at 1 as the enable of the
metric register) was proved equivalent by the command.

Survivors
=========

The three survivors of the check above were answered in the top's testbench.
A mutant model below is a copy of the RTL with the one change, built and run
with ``tb/run_all.sh`` in ``build/topmut_work``. The copies are not committed.

AXI clock mux in test mode (24)
-------------------------------

The mux forms ``axi_clk`` as ``clk`` AND ``select`` OR ``axi_div_q`` AND NOT
``select``. The mutant ties the inverter's input to 0, so with ``test_mode``
high the output is ``clk`` OR ``axi_div_q``. That clock rises only with
``axi_div_q``, every second ``clk`` edge, while ``axi_clk_phase`` toggles. With
``test_mode`` low it equals the RTL's clock, and no run raised ``test_mode``.

The specification (section Clocks and modes) said that the mux selects
``clk`` in test mode, but its table of modes has only func and shift. It now
also states that ``test_mode`` alone switches the mux, so ``axi_clk`` is
``clk`` with ``scan_en`` low too, and each handshake and response step that
the interface description gives in ``axi_clk`` cycles takes one ``clk``
cycle.

``axi_phase`` now ends in test mode. Both resets are asserted, ``test_mode``
is raised with ``scan_en`` low, and after the resets the SoC master drives
every ``clk`` edge while ``axi_clk_phase`` keeps toggling. The monitor
requires every ready one ``clk`` cycle after the first edge that sees the
request, and every ``bvalid`` or ``rvalid`` one cycle after the handshake.
It counts these steps, and the run fails unless all 104 of its 52 transfers
were checked. Both resets then return the block to func mode, and two blocks
are decoded. The ADC stays silent in test mode, because the tile opens every
clock gate on ``test_mode`` as well as on ``scan_en``, which the
specification does not describe.

The RTL passes::

   [1656] axi_phase: 52 transfers in test mode, each handshake and response one clk cycle after its request

The mutant model fails ``axi_phase`` and passes the other ten runs::

   [1440] ERROR test mode: read of 0x008 taken 2 clk cycles after the slave first saw it, expected 1
   [1474] ERROR write to 0x004 got no response in 32 bus cycles

Coefficient reset in tile 15 (5)
--------------------------------

The mutant drops ``!rst_n`` from the enable of the clock gate of pending
coefficient 17 (F1[0]) in tile 15, so that register keeps its value through
a core reset. ``resets`` now ends with two rounds. Each writes set 4, applies
it and waits for busy to read clear, when every tile holds set 4 in every
stage. It then asserts ``rst_n`` for 8 cycles in mid-block (after beats 356
and 368) and decodes one block per tile with no write or apply, each of which
must match set 0. The bench checks that every coefficient of set 4 differs
from its default. F1[0] is 0 by default and -94 in set 4. In the reference
model, any one coefficient of the default set replaced by its set-4 value
changes all 40 blocks of the short case. That was a one-off script over the
32 indexes, which is not kept. Set 3 was not used, because its values at
indexes 4 and 11 change only 7 blocks.

The mutant model passes every run, and no port can observe the mutant. Every
active copy resets to the defaults through its own gate, not from the
pending registers, so the blocks after a reset use the defaults whatever the
pending registers hold. A pending register is read only when a marker with
the apply bit passes a stage. That marker needs ``coef_apply``, which the
loader pulses only after streaming all 32 indexes in order, and the stream
and the apply pass through the same broadcast stages. Index 17 is therefore
rewritten in every tile before any apply after the reset can read it, and
the reset of the broadcast stages and of the tile's input registers clears
any write or apply in flight. A probe in a copy of the bench read the
registers 20 cycles after each reset::

   mutant  probe: tile 15 pending[17] a2 active F1[0] 00, tile 14 pending[17] 00 active F1[0] 00
   RTL     probe: tile 15 pending[17] 00 active F1[0] 00, tile 14 pending[17] 00 active F1[0] 00

The sixteen blocks after each reset matched set 0 on both. The survivor
stays, with this reason. The new rounds still hold the RTL to the rule that
a core reset returns the active coefficients of every tile to the defaults.
A copy in which the FFE of tributary 1 in tile 15 keeps its active taps
through a reset (gate enable ``take`` alone) fails them::

   [49475] ERROR block 15 word 0 is 344501005555695a, set 0 gives 9666555a5555695a (block matches sets 00000, ...)

That copy also fails four other runs, because from a zero start its cursor
tap never loads 64.

Branch metric valid reset (106)
-------------------------------

No port can observe this mutant, for the reason given for the tile's
line-valid flag (the record Tile mutants, section Line-valid reset). In tile
6, detector 0, ``metric_valid_q`` is a copy of ``sample_valid_q`` one cycle
late, and ``sample_valid_q`` is cleared at the first edge of a reset. Without
its own reset the flag is therefore stale for one edge only. For a tile reset
of two cycles or more its readers in the add-compare-select are still in
reset then, and only the path metrics and decisions take one extra step.
The next block's marker clears the path metrics one cycle ahead of its first
step, and a decision is read only in the cycle after it was written. After a
one-cycle reset, one step runs with no marker. The step count is then idle
after the reset, so no decision is emitted, and the survivors are replaced
within the 24 steps before a block's first decision at step 39. The top holds
the tile in reset for at least 8 cycles.

The new rounds of ``resets`` assert ``rst_n`` while tile 6 is decoding,
since every tile is busy at the sustained rate. The checks that stay armed
reject any FEC word before its block's trail beat is sent and compare every
word with the model. A probe in a copy of the bench printed the flag while
tile 6 was in reset, and any step of detector 0 with an idle count::

   mutant, 8 cycles   [50564] probe: tile 6 in reset, sample_valid_q 0 metric_valid_q 1 decision_valid_q 0
   mutant, 1 cycle    [50559] probe: tile 6 detector 0 steps with no block marker

The RTL printed neither line. The mutant model passed ``resets`` with resets
of 8, 2 and 1 cycles, all 16 blocks after each reset matched, and it passed
all eleven runs of the committed bench. The survivor stays, with this reason.

Result after
------------

``signoff run signoff/rxdsp_top.toml --only bench,mutants -j 3 --out
build/topmut_work/signoff`` on commit 8ff5af3::

   PASS  bench        14 of 14 items passed, 137 s
   PASS  mutants      2 of 2 items passed, 814 s
   all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   24,all,caught,test=axi_phase,rtl/common/clock_mux.v:12: ...

============================  =================  ==================================
Mutant                        Before             Now
============================  =================  ==================================
5, coefficient 17 reset       survived           survived, no port observes it
24, AXI clock mux select      survived           caught by ``axi_phase``
106, branch metric valid      survived           survived, no port observes it
All modules                   28 of 30           29 of 30
Control logic                 19 of 20           19 of 20
============================  =================  ==================================

The workload run still measures 13.474 symbols per tributary per cycle.
The eleven runs take 18 s together in Verilator, and ``make test`` passes,
including the 27 random-start runs.

Not checked
-----------

The test-mode part was not run on the netlists, because the gate-level check
was not part of this run, and coverage was not run. The bench never decodes
with ``test_mode`` high, and it checks test mode only while ``axi_clk_phase``
toggles. With the phase held low the mutant's clock equals ``clk``, and no
run would see it. The probes for mutants 5 and 106 read internal registers
and are not part of the bench.
