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
