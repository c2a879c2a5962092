Tile with a gated port register
===============================

The tile ``rxdsp_tile_lp`` keeps release 1.0's function at its ports cycle
for cycle, its outline, pins and LEF, and draws less power in the workload.
This record gives the budget of each power lever, priced before the RTL
changed, and then the runs that decided the layout.

Lever budget
------------

Each lever was priced on the spare tile with the workload activity,
typical-corner Liberty and extracted parasitics of its sign-off run U30, the
same timer that the sign-off's power step uses. ``make lever-budget``
(``scripts/lever_budget.tcl``) sums the instance table again after changing
the activity or the cell of the pins that a lever touches. It reproduces
U30's 8.5707 mW before any change. A gated register's clock pins take the
rate of a gate with the same enable, its outputs the rate of the input
stage's copy, and its share of the leaf nets (its clock pins and its part of
each leaf wire) is charged at the gate's rate. A new gate is priced as the
input stage's gate, whose enable has the same rate. The levers are applied
one after the other, so each row counts on top of the rows above it. The
table is ``runs/tile_lp_levers.tsv``.

==========================  =========  =====  =====  =======  ======  =======
Lever                       Instances  Cells  Tree   Gates    Saving  Tile
==========================  =========  =====  =====  =======  ======  =======
Start (U30)                                                            8.571
``beat_data_q`` on          288        0.448  0.081  -0.002   0.528   8.043
``beat_valid``
Detectors' ``level_q`` on   256        0.309  0.078  -0.003   0.383   7.660
``take_alpha`` or reset
Packer's ``word_q`` on      64         0.067  0.018  -0.002   0.083   7.576
``word_done``
``coef_index_q``,           13         0.016  0.004  -0.002   0.018   7.558
``coef_value_q`` on
``coef_write``
Hold cells as HB1xp67       1,497      0.239                  0.239   7.320
Data port buffers as        361        0.068                  0.068   7.251
HB1xp67
Chosen, together                                              1.320   7.251
==========================  =========  =====  =====  =======  ======  =======

All figures are mW per tile at the typical corner. The chosen levers clear
the 0.871 mW that the 7.70 mW target needs by 0.449 mW.

The port register alone saves 0.528 mW, more than its clock pins: once it
loads only in its own slot, its outputs change once a beat, so the input
stage's copy sees its D pins still too. The broadcast still changes
``beat_data`` in every cycle, so the port buffers, the hold cells of the beat
inputs and the register's D pins keep switching. Those cells are the largest
remaining lever: 792 of the tile's 1,497 hold cells delay the beat inputs
(0.273 mW) and 370 delay ``dac_in_data`` (0.147 mW), while only 276 delay scan
links (0.019 mW). HB1xp67 has within 6 % of BUFx2's delay at every corner (at
FF 17.7 against 16.8 ps, at SS 31.8 against 29.9 ps, into a BUFx2 load) for
57 % of its power per transition, and is 20 % narrower.

Each lever's cost:

* The four register groups behind new gates: five ICG cells (one in each
  detector), and an enable path from ``beat_valid`` and ``coef_write`` to a
  gate, which is timed against the gate's earlier clock. The enables inside
  the detectors and the packer come from registers.
* HB1xp67 for hold cells and data port buffers: about 5 % more delay on those
  paths, which only helps hold. The inputs have 400 ps of their 1,000 ps
  outside the tile, so setup is not at risk.

Levers priced and not taken, each on top of the chosen ones:

==============================  =========  ======  ============================
Lever                           Instances  Saving  Why not
==============================  =========  ======  ============================
SDFHx1 from LVT to RVT          395        0.024   these flops end the tile's
                                                   slowest paths (+27.3 ps)
Clock buffers from LVT to RVT   103        0.031   the tree would grow by about
                                                   a tenth, against the 5 ps
                                                   insertion limit
Gated scan links                276        0.011   upper bound before the gates'
                                                   own power, one AND on each
                                                   link's QN
Every SI pin still              3,281      0.006   the same, for all links
==============================  =========  ======  ============================

The input stage keeps its gated copy of the beat, and no saving is counted
from it. The pass-through register is not a lever, because the interface
description delays ``dac_in_data`` by exactly eight cycles whatever
``dac_in_valid`` is.

Layout runs
-----------

Every run is a whole tile layout with ``make VARIANT=lp2`` on the working build
(a scratch folder for each), each flow step at 8 threads. Arrivals are the
change of the earliest, mean and latest register arrival at the slow corner
against release 1.0's tile at the same stage (``make lp2-insertion``, limit
5 ps); the fast corner moved less in every run. Setup and hold are the
sign-off's where it ran, else the flow's final report.

====  ==============================  =====================  ==============  =====  ======  =========
Run   Change                          Arrivals at the        Setup / hold    Hold   Power   Views out
                                      tree stage (ps)        (ps)            cells  (mW)    of 5 ps
====  ==============================  =====================  ==============  =====  ======  =========
N1    five gates (with the            +6.0 / +3.8 / +7.3     +18.5 / +9.7
      coefficient port), hold cells
      and data port buffers as
      HB1xp67, release 1.0's tree
N2    N1 with leaf clusters of 30     +0.1 / -4.4 / -2.4     +20.9 / +9.5    1,518  7.149   22 of 36
N3    N2, port buffers left BUFx2     +0.1 / -4.4 / -2.7     +16.3 / +8.2    1,289          22 of 36
N4    enables kept in the level       +18.5 / +14.3 / +15.7  +21.3
      tables and the decision word,
      coefficient port ungated, N3's
      settings
N5    the port register's gate in     +3.8 / +2.0 / -1.2     +24.6 / +9.4    1,406  7.264   27 of 36
      four quarters, leaf clusters
      of 20
====  ==============================  =====================  ==============  =====  ======  =========

N5 is the layout handed off (DEF md5 ``f0b20f22...``). Its routed tile with
spares has its arrivals within +2.6, -1.5 and -2.1 ps of release 1.0's routed
tile at the slow corner and +1.9, -0.2 and 0.0 ps at the fast one.

**The tree.** With release 1.0's settings, N1 put the registers 4 to 7 ps later
at the slow corner than release 1.0's tile did. The tree builder balances every
branch to its deepest one, and the deepest now lay under the new gates. Leaf
clusters of at most 30 sinks shortened the leaves (N2). On N1's placement,
clusters of 40 and 50 missed by 5.1 and 6.9 ps, a tree without ``BUFx4``
missed by 5.2 ps, and ``-balance_levels`` gave the same tree as N1.

**The function in test (N2, sign-off U33).** N2 gated the level tables, the
decision word and the coefficient port registers with the gate alone, which
is equal at the ports with ``scan_en`` and ``test_mode`` low. The tile's own
testbench raises ``scan_en`` for one edge in mission traffic (its scan load
test), which opens every gate: the decision word then loaded outside a word
and ``dec_data`` changed twice between pulses, and the coefficient bank took
the port register's old value. Coverage and mutants failed on that test. N4
keeps the enables in the registers behind their gates and leaves the
coefficient port ungated (0.018 mW in the budget), so an open gate changes
nothing. The port register loaded in every cycle before, so its gate is
equal under ``scan_en`` too.

**The port register's gate (N4).** In N4 the tree builder put the single
gate of the 288-bit port register at the middle of the pin edge with a branch
of about 108 ps below it, and balanced every register to it: 14 to 19 ps late.
N5 gives each quarter of the register its own gate on the same enable, so each
branch spans 25 um of the edge (about 70 ps, as under the input stage's gate).
On N5's placement, release 1.0's tree settings missed by 6.3 ps, clusters of
40 by 7.8 ps and clusters of 30 by 0.3 ps. Clusters of 20 are kept, with 193
clock buffers against release 1.0's 103; the clock network still draws less
than release 1.0's.

**Hold cells.** After the swap to HB1xp67 the second repair adds 150 to 250
cells, because a chain of HB1xp67 is slightly faster than one of BUFx2. In N2
the routed repair then added 263 more, and the tile had 1,518 hold cells
against release 1.0's 1,497; N3 and N5 stay below. On N2's placement, hold
repair allowed to choose the HB cells itself inserted 963 cells (HB2xp67
alone), 1,329 (HB1xp67 alone) or 194 while resizing 412 other cells to HB
cells (all of them), each moving the input arcs further; the swap was kept.

**Port timing of the views.** No run kept every port group's arcs within
5 ps of release 1.0's views (``make check-tile-lp-views``, 36 figures per
tile over both corners). The data port buffers as HB1xp67 moved the beat
inputs' setup by 45 ps at the slow corner, so N3 and N5 keep them BUFx2. The
other groups move with their registers' place in the tree, which the tree
builder sets within its 20 to 25 ps of skew, and with the new enables:
``beat_valid`` now also reaches the four port gates, whose clock is about
70 ps earlier than a register's. The figures of N5 and what they mean for the
top are in the section Release 1.6 top below.

Power by lever, budgeted and measured
-------------------------------------

The new tile's sign-off run U35 (N5) gives 7.264 mW, against 8.571 mW in
U30. ``make lever-measure`` (``scripts/lever_measure.py``) sums each lever's
cells in the two runs' instance tables (``runs/tile_lp_lever_measure.tsv``).
Two budgeted levers were dropped on the way: the coefficient port's gate
(0.018 mW, run N2) and the data port buffers as HB1xp67 (0.068 mW, run N3).
The levers kept were budgeted at 1.233 mW, to 7.338 mW.

=============================  =============  ==========  =============================
Part                           Budget (mW)    U30 to U35  Note
                                              (mW)
=============================  =============  ==========  =============================
Port register and the input    0.448          0.507       the copy's D pins were in the
stage's copy                                              budget's cells
Detectors' level tables        0.309          0.309
Decision word                  0.067          0.067
Clock buffers                  0.177 (shares  0.059       193 buffers in N5's tree
                               of the old                 against 103
                               tree)
New clock gates                -0.008 (five)  -0.005      seven gates
Hold cells                     0.239          0.257       1,406 cells, 1,104 of them
                                                          HB1xp67
Port buffers                   not taken      -0.007
Other cells                                   0.120       the rest of the new layout
Tile                           1.233          1.307       8.571 to 7.264 mW
=============================  =============  ==========  =============================

The clock network saved less than its budget because N5's tree has leaf
clusters of 20 for the arrivals, and the other cells saved 0.12 mW that no
lever named.

Release 1.6 top
---------------

Release 1.5's top is signed off with N5's views as ``rxdsp_top_lp2``, its DEF
equal to release 1.5's (``8913d9d5...``, ``make check-released-layouts``) and
its GDS holding the new tile's. Run U36 gave SIGNOFF PASS with 184.97 mW in
the workload, +79.3 ps of setup at SS and +9.1 ps of hold at FF (U31 with the
spare tile: 205.9 mW, +101.3 and +9.1 ps). The project's own checks on the
new tile under that top (``make own-checks-lp2``, 15 of 15 and the proof)
gave, timed flat through both levels:

======================  ==================  ==================
Figure                  Release 1.5         New tile (U36)
======================  ==================  ==================
Func setup / hold       +20.0 / +8.5 ps     +16.2 / +9.6 ps
Shift setup / hold      +962.0 / +8.5 ps    +962.0 / +9.6 ps
Core skew, SS / FF      78.8 / 57.7 ps      77.4 / 57.7 ps
======================  ==================  ==================

The views' port arcs of N5 against release 1.0's, the largest change of each
group over every table point (``make check-tile-lp-views``), are in the
integration guide, section The two 1.0 GHz tiles. The inputs' setup arcs grew
by up to 34 ps at SS, which the top's setup margin absorbs, and the hold arcs
moved by -7 to +9 ps, which the flat hold above includes. The check fails and
stays in ``make signoff`` as a listed miss.
