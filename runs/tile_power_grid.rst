Tile power grid
===============

Run T4 routed the tile on the platform's strap pitches, M5 every 5.4 um and
M6 every 10.8 um, and its static drop came out above the tile's 0.8 % share.
The drop was estimated with ``flow/ir_tile.tcl``: typical corner, every input
toggling at 0.2 of the clock, the supply fed over the M6 straps that form the
tile's pins. That activity is a guess, higher than the workload's.

Cause and fix
-------------

The worst point lay on the M1 and M2 rails between the M5 straps, which
carry the current of a whole column of rows to the M6 straps. Halving the M6
pitch (T5) and then the M5 pitch (T6) brought the drop well under the share.
Both sets of straps are of the platform's widths, and detailed routing stayed
free of violations.

====  ==========  ==========  ==========  ============  ==================
Run   M5 pitch    M6 pitch    Power       Worst drop    Setup slack, slow
====  ==========  ==========  ==========  ============  ==================
T4    5.4 um      10.8 um     32 mW       1.30 %        +35.1 ps
T5    5.4 um      5.4 um      32 mW       0.70 %        +33.0 ps
T6    2.7 um      5.4 um      32 mW       0.50 %        +49.7 ps
T9    2.7 um      5.4 um      34 mW       0.40 %        +53.2 ps
T10   2.7 um      5.4 um      34 mW       0.42 %        +43.0 ps
====  ==========  ==========  ==========  ============  ==================

From the T4 and T6 reports::

   Worstcase IR drop: 9.09e-03 V
   Percentage drop  : 1.30 %

   Worstcase IR drop: 3.49e-03 V
   Percentage drop  : 0.50 %

Sign-off's own drop check with the testbench's workload read 0.16 % on T9
and 0.20 % on T10 (8.6 mW). The estimate here stays the figure to design by, since the
workload may not show the tile's busiest traffic.
