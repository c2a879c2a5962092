Top ECO, release 1.2
====================

Release 1.2 adds STATUS bit 2, the overflow event bit, to release 1.1's routed
top as a functional ECO. The RTL, testbench and document change is
``eco/status_event.patch``, the netlist patch ``eco/status_event.tcl``, and
the stage ``flow/eco.tcl`` (``doc/flow.rst``, section Functional ECO of the
top). Every run started from ``build/top/6_final.odb`` of release 1.1, whose
DEF equals the released one (md5 44cee467...).

The patch
---------

The RTL patch adds three registers and their logic. The netlist patch builds
the same logic from the start's nets, found by the registers' and ports' names:

=============================================  =======================================
New register (name as synthesis gives it)      Logic
=============================================  =======================================
``u_dispatcher.overflow_event_q``              set by any ``lost_q`` bit, cleared by
(``clk``)                                      the clear pulse, reset by ``rst_n``: an
                                               AND tree of the 18 inverted ``lost_q``
                                               outputs, OA21, NOR2
``u_axi.event_clear_q`` (``axi_clk``)          a STATUS write with ``wstrb[0]`` and
                                               data bit 2, in the AXI domain's reset:
                                               address decode of ``awaddr[11:2]`` =
                                               0x021 with the valids and ready (OR4,
                                               OR4, NAND3, OR4, INV, NOR2), AND4
``u_axi.overflow_event_q`` (``clk``, copy)     loaded while ``axi_first_half`` is high:
                                               OAI22
=============================================  =======================================

The clear pulse is ``event_clear_q & axi_first_half`` (NOR2 of the inverted
outputs). Two start registers take a new gate in front of their D pin: ``bresp_q[1]``
(AND2, so that a STATUS write is answered OKAY) and ``rdata_q[2]`` (OR2 of the
STATUS read term: araddr decode, ``read_ready_q`` and the copy). In all, 25 gates
and 3 scan flops.

Runs
----

=====  ===========================================  ========  =======  ======  ========  =====
Run    Change                                       Reached   Cells    Fill    Nets      Start
                                                              added    out     rerouted  moved
=====  ===========================================  ========  =======  ======  ========  =====
P1     first stage: constraints read without the    repair    1,686    --      --        --
       built tree, hold padded on every path
P2     each corner's extraction read, padding on    repair    54       --      --        2
       the patch's paths alone
P3     tree marked built, scan-port paths left out  repair    32       --      --        2
P4     start cells locked around ``insert_buffer``  final     32       151     --        0
P5     repeaters every 40 um, gates across the      final     45       204     --        0
       die aimed at their register
P6     hold margin read in ps                       final     46       207     114       0
P7     new nets named apart from new cells          final     46       207     114       0
P8     clear gate beside the slave, no splice       final     41       189     --        0
       behind the divider or phase register
P9     wires kept on nets that only gained pins     final     41       189     107       0
P10    no new cell in the box around the            final     41       187     106       0
       ``axi_clk`` divider and clock mux
=====  ===========================================  ========  =======  ======  ========  =====

P1 read the layout constraints without the tree marked as built, so the port
budgets counted from an ideal clock. The flow then saw 1,658 hold misses
(worst -246.6 ps) on the start's own paths and padded all of them, which
made a setup miss and stopped the stage. P2 read the extraction at each
corner, as the final stage does, but still without the built tree, and
padded the scan enable's paths into the new flops. From P3 on, the stage sees
the start's timing as release 1.1's final stage does (worst setup +68.8 ps,
hold +13.3 ps), and it pads only paths through the patch that do not start at
a scan port, whose timing sign-off judges in the shift mode alone.

In P2 and P3 the router's ``insert_buffer`` shifted two start gates
(``_19414_`` and ``_19416_``) by one site to make room for the delay cells.
From P4 on, every start and fill cell is locked while cells are inserted, and
the stage checks the start cells' places after each step.

P4 left five slew misses (up to 683 ps against 320 ps) on the two nets that
cross from the dispatcher to the AXI slave, about 190 um: the event flop's
output to the status copy and the clear to the dispatcher. The placement at
the middle of the connected cells had also pulled the dispatcher's gates
halfway across. P5 aims those gates at their register and adds repeaters
(BUFx4f) every 40 um, as the flow's design repair spaces them: 13 on the two
nets. No slew or capacitance miss is left. P5 read the hold margin in seconds
where the timer takes ps, so a path at +11.2 ps went unpadded. P6 pads it.

P6's netlist named each new net after its gate (``eco_axi_reset_n``), which
the sign-off command's netlist reader refuses, so ``rtl``, ``equiv``,
``structure`` and ``crossings`` could not run. P7 gives the nets a ``_net``
suffix. Each layout repeats exactly: P6 in a scratch folder and in
``build/eco/top`` gave the same DEF.

P7 passed sign-off (S1, S2 below), but the project's flat skew check read
85.7 ps at the slow corner, against 85.2 ps for release 1.1, and 45.4 ps
against 45.3 ps at the fast corner. The latest register is an ``axi_clk``
shadow register, and every ``axi_clk`` register arrived 0.5 ps later: the
divider's clock-to-output rose by 0.14 ps and its inverter by 0.28 ps, with
no new load on either. The extracted capacitance of the inverter's output
rose from 1.697 to 1.733 fF, coupling from new wires beside it. P7 had put
the status copy's gate next to the divider, spliced the copy flop between
the phase register and the divider, and run the phase register's inverted
output 190 um to the clear gate at the dispatcher. Three changes followed,
each judged by the flat skew check:

=====  ==================================================  ===========  ===========
Run    Change                                              Slow (ps)    Fast (ps)
=====  ==================================================  ===========  ===========
1.1    release 1.1 (U10)                                   85.2         45.3
P7     as above                                            85.7         45.4
P8     the clear gate beside the slave, so that only the   86.0         45.3
       clear pulse crosses to the dispatcher, and no
       splice behind the divider or phase register
P9     P8, and nets that only gained pins keep their       85.9         45.3
       wires for the router to extend
P10    P9, and no new cell within 1.5 um of the box        85.6         45.3
       around the divider and the clock mux
=====  ==================================================  ===========  ===========

P10 is the layout of release 1.2. Its slow-corner skew stays 0.4 ps above
release 1.1's. The status copy and the clear need the phase register's
value, and the phase register stands next to the divider, so the new
branches of its two output nets start beside the divider's inverter.

Timing of the patch
-------------------

The stage times the routed patch on extracted wires with the flow's
constraints before and after its repair (P10, ``build/eco/top/logs/6_eco.log``):

=======================================  ==============  ==============
Path (end)                               Before repair   After repair
=======================================  ==============  ==============
``u_axi.event_clear_q`` D, hold          -33.4 ps        +30.9 ps
``u_axi.bresp_q[1]`` D, hold             -11.2 ps        +27.9 ps
``u_axi.rdata_q[2]`` D, hold             +12.2 ps        +43.2 ps
``u_dispatcher.overflow_event_q`` D,     +367.2 ps       +367.2 ps
setup
``u_axi.overflow_event_q`` D, setup      +495.3 ps       +495.3 ps
``u_axi.rdata_q[2]`` D, setup            +415.4 ps       +416.2 ps
Whole top, setup outside the scan ports  +68.8 ps        +68.8 ps
Whole top, hold                          -36.4 ps        +13.4 ps
=======================================  ==============  ==============

The repair put 2, 2 and 1 HB3 delay cells on the new inputs from the AXI
ports, which have no minimum delay outside the block, the last one to lift
+12.2 ps over the flow's margin of 15 ps.

Changes against the start
-------------------------

``make eco-report`` (``scripts/eco_compare.py``) on P10:

::

    eco compare: DIEAREA unchanged
    eco compare: PINS unchanged
    eco compare: ROW unchanged
    eco compare: SPECIALNETS unchanged
    eco compare: cells added 41
    eco compare: fill cells added 21
    eco compare: fill cells removed 187
    eco compare: cells removed 0, resized 0, moved 0
    eco compare: nets rerouted whose pins changed 60
    eco compare: nets rerouted by the router alone 5
    eco compare: nets added 41

The 41 cells are the 28 of the patch, 8 repeaters on the two nets that cross
from the dispatcher to the AXI slave, and 5 delay cells. The incremental
router session still dropped and rerouted the wires of 8 of the 55 nets that
only gained pins. Ports, pins, pin order, outline, placement, clock tree
(with the three new flops as the only new sinks) and the M8, V8 and M9
wiring are unchanged (sign-off ``frozen``).

Sign-off
--------

The sign-off runs carry the numbers of the run table. U11 is the sign-off of P7 in the working
build. Every check but two passed: ``frozen`` failed on its ``except`` list, which also named
``FILLER_*``, and fill cells are not counted as start cells, so that name matched nothing.
``record`` failed because ``runs/signoff.csv`` had no row for the ECO's configuration. The list
now names the three new flops alone, and U12 wrote the row (``--record``) with SIGNOFF PASS and 30
checks (excerpt ``runs/signoff/rxdsp_top_eco_record.txt``):

::

    PASS  equiv        6 of 6 items passed      (4,827 registers' next states, clocks and resets)
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed      (lines 672 of 672, branches 248 of 248)
    PASS  frozen       10 of 10 items passed    (cells added 46, moved 0, nets rerouted 114)
    PASS  slack        36 of 36 items passed    (setup +74.0 ps, hold +9.2 ps)
    PASS  power        3 of 3 items passed      (228.5 mW, test=workload, TT)
    SIGNOFF PASS rxdsp_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

U13 (P10 in the working build) and U14 (the first clean build of the release) stopped when the
disk filled up, in the DRC check, after every earlier check had passed. Old build folders were
removed, and U15 and U16 each ran ``make signoff`` from a fresh clone. Both gave SIGNOFF PASS for
the tile (28 checks) and for the ECO'd top (31 checks, ``frozen`` among them), with the same
figures: setup +74.3 ps, hold +9.3 ps, 228.5 mW, IR drop 0.72 and 0.94 %, no judged DRC marker
on 285 of the 1,424 windows, and ``frozen`` with cells_added 41, cells_removed 0, cells_resized
0, cells_moved 0 and nets_rerouted 106 (41 new, 60 whose pins changed and 5 that the router
moved). U16 is the release's run (excerpts ``runs/signoff/*_clean_1_2.txt``).

The mutation check draws its mutants from each expression's own text, so its default draw is
release 1.1's and lands nothing in the changed lines (29 of 30 and 19 of 20, the same survivors
in the tiles). Eight further draws (``--seed`` 1 to 8, on the patched copy's bench) passed their
bars, and one mutant landed in the new logic: seed 6, number 13, the new status copy stuck at 1
(``axi_lite_slave.v`` line 57), caught by the ``axi_phase`` run through the scoreboard of bit 2.
The other survivors of those draws lie in unchanged lines: the detector's lower bound in
``dispatcher.v`` (seed 5 number 16, seed 6 number 10), which no port-level test reaches because
a lagging beat only stops moving once it is already past 256 behind, ``dispatcher.v`` lines 85
and 156 (seed 4 numbers 15 and 107), and cells of the tiles, memories and clock gates. 23
mutants of the new logic made by hand were also run on the simulator: 22 failed the bench and
one changes nothing by construction.

What was not checked
--------------------

- The flat skew check reads the ECO'd top 0.4 ps worse at the slow corner than release 1.1
  (``signoff/pending``, row eco-core-skew).
- A clear of STATUS bit 2 in test mode, which the specification describes, is not tested,
  because the ADC stream is not run in test mode.
- The stimulus of the ``status_event`` run (the overrun's length and pause) was tuned on a trace
  of the RTL's inner signals. The run checks its own starting conditions at the ports and fails
  if they do not hold.
