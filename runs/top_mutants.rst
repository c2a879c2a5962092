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
