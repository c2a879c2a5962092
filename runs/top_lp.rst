Top with gated SRAM clocks, release 1.5
=======================================

``rxdsp_top_lp`` is the 1.0 GHz top laid out anew from the third copy of the
sources, in which a clock gate stands in front of each of the 24 SRAM clock
pins (specification, section Gated memory clocks). The runs below were made
on the working build with 8 threads, in the order given. Release 1.4's metal
top is the reference for every figure named "start".

======  ==============================================  ==========================================
Run     Change                                          Result
======  ==============================================  ==========================================
L1      first layout with ``VARIANT=lp``                stopped in the clock tree stage
L2      gate loop's variable renamed                    routed: setup +90.1 ps, hold +11.4 ps
                                                        (func), 2,217 hold cells, pins within
                                                        9.4 ps of the start at both corners;
                                                        spares: one control register at 53.2 um
L3      ``spare_cover`` of 40 um                        19 clusters, 304 spares (1.56 %),
                                                        worst register 40.75 um; released spare
                                                        top and metal top rebuilt with the new
                                                        top's settings (see below)
L4      the released spare and metal tops rebuilt       md5 as released (4855af74..., 4f9ecf92...)
        alone
P1      sign-off ``--only power`` on L3                 SRAMs' own power 27.461 mW, 2.104 to
                                                        2.379 mW each; tiles counted 0
U30     sign-off of the spare tile again                SIGNOFF PASS, 29 checks, as release 1.4
U31     sign-off of L3 with ``--record``                SIGNOFF PASS, 29 checks: setup +101.3 ps,
                                                        hold +9.1 ps, 205.914 mW, drop 0.63 /
                                                        0.75 %
L5      L3 built again after the specification changed  DEFs and netlist equal to L3's by md5
======  ==============================================  ==========================================

L1: the clock tree stage
------------------------

The first run stopped where ``flow/sram_gates.tcl`` loops over the gates:
the stage already holds an array named ``target`` for the clock gates'
lifts, and the loop used the same name for a scalar. The loop's variable was
renamed. The step before it had worked: 24 gates were taken off the clock
net ahead of the tree and hung beside their pins on the released top's
branches (``cts: ... gated by ... from clknet_leaf_9_clk``).

L2: the layout
--------------

Synthesis of the third copy gave 12,371 cells, with 24 ``ICGx4`` kept as
written. The clock tree stage chose, for each gate, one of four levels above
the nearest register's leaf and one of six gate cells:

==========================  =======  ==================  =========  =========
SRAM (both pins alike but   Level    Cell                Lead (ps)  Aim (ps)
where named)
==========================  =======  ==================  =========  =========
ring 0 even, rclk           1        ``ICGx5`` SLVT      4.5        7.0
ring 0 even, wclk           2        ``ICGx5`` RVT       4.9        7.0
ring 0 odd                  2        ``ICGx4`` RVT       1.2        1.5
ring 1 even                 2        ``ICGx4`` LVT       26.4       20.5
ring 1 odd                  2        ``ICGx4`` LVT       19.8       20.3
ring 2 even, odd            2        ``ICGx5`` LVT       20.9, 18.2 22.6, 19.1
ring 3 even                 2        ``ICGx5`` LVT       20.8       19.6
ring 3 odd                  2        ``ICGx5`` SLVT      33.7       33.4
ring 4 even                 2        ``ICGx5`` SLVT      33.1       35.3
ring 4 odd, rclk            1        ``ICGx5`` SLVT      -3.4       3.5
ring 4 odd, wclk            2        ``ICGx5`` RVT       -1.7       3.5
decision high, low          2        ``ICGx4`` RVT       14.9, 15.8 15.0, 15.3
==========================  =======  ==================  =========  =========

The aims are the released top's leads at the same point of its stage
(``flow/sram_lead_reference.tsv``). The largest miss, 6.9 ps on ring 4's odd
read pin, lies between the levels and beyond the span of the cells. After
routing and extraction each pin's lead on the top's own ``clk`` registers
(``make VARIANT=lp lp-report``) stays within 9.4 ps of the start at the slow
corner (ring 4 odd, rclk, -23.5 ps against -14.1 ps) and 9.4 ps at the fast
one (ring 1 even, rclk, +2.7 ps against -6.7 ps), against limits of 10 and
15 ps. Note that the slow corner's margin is 0.6 ps, so a later layout may
need ``sram_lead_correction`` on that pin.

==================================  ===============  ===============
Figure (flow's final timing, func)  Start (1.1 top)  L2
==================================  ===============  ===============
Setup at SS                         +68.7 ps         +90.1 ps
Hold at FF                          +13.4 ps         +11.4 ps
Own placed cells, hold cells        19,128, 2,252    19,167, 2,217
Clock gates                         33               57
Core clock arrivals, slow / fast    --               55.6 / 42.1 ps
==================================  ===============  ===============

The router left no violation and no antenna fault. The LEF view equals
release 1.2's byte for byte (``make check-lp-lef``).

The spare stage put its 14 clusters in as on the released top, but one merge
register (``u_merge.stage[5].u_stage.tile_q[1]``, at x = 438.6 um) lay at the
east edge of column 3, 53.17 um from that column's cluster, which aims at the
middle of the column. The own spare check allows 50 um.

L3: the spare reach
-------------------

With ``spare_cover`` set in the new top's settings, the spare stage adds a
cluster at the control register farthest from every aim while any lies more
than 40 um away, which leaves room for a cluster to land a few microns from
its aim. Five clusters went in (``reach0`` to ``reach4``, at the merge stages
between columns and at ``u_axi.rdata_q[19]``), each within 0.7 um of its aim.
The top holds 304 spares in 19 clusters, 1.56 % of 19,499 placed cells, and
the worst control register lies 40.75 um from a cluster. No start net was
rerouted and the router left no violation.

The same make also rebuilt release 1.4's spare top and metal top, whose
stamps had changed with ``flow/spares.tcl``: the arrival report read the
metal top through a rule, so make built it as a prerequisite of a target of
the new top and handed it that target's exported settings, ``spare_cover``
among them. The spare top came out with four reach clusters (md5 9f4e3e2c...
against 4855af74...). The new top's exported settings are now private to its
own targets, and the report reads the metal top without a rule to make it.

L4: the released layouts
------------------------

The spare top and the metal top were made again by plain make, and the
released tops with the changed clock tree stage: every DEF equals its
release (``make check-released-layouts``, which now lists the spare tile,
the spare top and the metal top too).

P1: SRAM power
--------------

A sign-off run of the power check alone on L3 read each SRAM's own power in
the workload at 2.104 to 2.379 mW, 27.461 mW for the twelve, against 5.513 to
5.551 mW (66.432 mW) in the metal top. Its total counted the tiles at 0 mW,
because the spare tile's GDS had been written again in L3, and the tile's own
sign-off run had judged the earlier file (its DEF was unchanged). The tile was
therefore signed off again before the top (run U30).

U30 and U31: sign-off
---------------------

The first sign-off of L3 was started beside the tile's run and reached its
power check two minutes before the tile's run had written its report. It was
stopped, because the tile's power and the ``levels`` check of the top read
that report, and run again once U30 had passed (``make signoff`` now signs off
the tile first). U31 gave SIGNOFF PASS with 29 checks, ``frozen``, ``antenna``,
``rebuilt``, ``faults`` and ``record`` not applicable (``record`` because the
run wrote the figures). Excerpt: ``runs/signoff/rxdsp_top_lp_record.txt``.

==================================  ================  ================
Figure (sign-off)                   Metal top (U29)   Gated top (U31)
==================================  ================  ================
Setup at SS, worst of both modes    +74.3 ps          +101.3 ps
Hold at FF, worst of both modes     +9.3 ps           +9.1 ps
Workload power, tiles and addition  228.514 mW        205.914 mW
Workload power without the addition 228.514 mW        189.162 mW
SRAMs' own power                    66.432 mW         27.461 mW
Static drop, VDD / VSS              0.72 / 0.94 %     0.63 / 0.75 %
Synthesized cells                   12,337            12,343
Wire length                         687,664 um        688,104 um
==================================  ================  ================

``equiv`` proves the final netlist equal to the netlist synthesized from the
third copy, with each SRAM pin on its own gate, and ``rtl`` proves that
netlist equal to the third copy's RTL. The bench passed its 12 runs on the RTL
and ``gatesim`` its 24 on the netlists, with 13.474 symbols per cycle. The
SRAM pins' transitions lie between 44.8 and 77.4 ps at the slow corner (23.5 to 34.3 ps at the fast one), against
320 ps in the library and 227 ps at the top of the macro's tables, and
``electrical`` and ``clocks`` found no pin over a limit.

The SRAMs' own power and rates are in ``runs/top_lp_sram_power.rst``
(``make sram-power``) and the whole block by unit and class in
``runs/power_breakdown.rst``. ``make check-sram-toggles`` found every pin
clocked at its enable's rate (ratio 1.000 on all 24) and every gate's ``SE``
on ``scan_en``. Its fault, ``make fault-sram-toggle``, ties the read gate of
ring 0's even SRAM to a spare tie-high cell in a copy of the layout, runs the
sign-off's power step on it (about 5 minutes) and fails on that pin alone
(ratio 2.417).

Own checks on L3 with the spare tile (``make own-checks`` with the new top's
files): 15 of 15 passed. The four-state RTL check first failed in a run by
hand that passed the RTL list unquoted, and passed when run through make.
Core skew across both levels is 78.8 ps slow and 57.7 ps fast (release 1.4:
85.6 and 45.3 ps), flat timing +20.0 / +8.5 ps in the functional mode and
+962.0 / +8.5 ps in shift, SLVT 0.2 % of the top and 6.2 % with the tiles.

L5: rebuild
-----------

The specification's Memories and Power sections changed after L3, and the
three copies of the sources are written again from it, so make synthesized
and laid out the new top again. The synthesized netlist and both DEFs came
out equal to L3's (md5 210623d0..., e18a46f6... and 8913d9d5...), so U31 stands
for the rebuilt layout.

Not checked
-----------

- The proof of the third copy takes the clock gates as enables, a setting that
  the equivalence checker marks as one that lets something off: a gated edge
  with the enable low is taken to do nothing, which rests on the project's
  macro model (specification, section Gated memory clocks).
- The workload's rates are the locked bench's, which starts and ends idle; the
  power of a steady stream was not measured.
- No simulation with cell delays ran through the gates; the gates' latch
  timing rests on the sign-off's timing checks.
