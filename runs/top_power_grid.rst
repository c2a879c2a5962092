=====================
Top power grid sizing
=====================

The top's share of the static drop is 2.2 % of the supply. The first grid, with M8 and M9
straps of 1.6 um at a 20 um pitch and one feed point for each bump at a 40 um pitch, read more
than 15 % of drop. M8 and M9 take about 0.35 ohm a square in the flow's values, so a 1.6 um
strap has 0.22 ohm per micron, and the 35 mA that a bump feeds uses up the whole share within
a few microns of strap. The fix widened M8 and M9 to 2.0 um straps at a 6.0 um pitch (a third of each layer
for each net), fed every strap under a 16 um pad, halved the M7 pitch and moved the bumps to a
30 um checkerboard.

Runs 1 to 5 were trial runs on the top's RTL netlist with a provisional tile abstract of the
same outline and trial constraints, before the project's layout constraints existed. Run 6 is
the placement of the top's first placement record, with the tile's own views. Every run reads
the typical corner, with 40 mW for each tile (the tile has no power run yet) and the Liberty
power of the cells and SRAMs at the default activity, 0.74 W in all, with ``flow/top_ir.tcl``.

===  ============================  =================  ==============  ==========  ==========
Run  M8 and M9 straps              M7 pitch           Bumps           VDD drop    VSS drop
===  ============================  =================  ==============  ==========  ==========
1    1.6 um at 20 um, one point    10.8 um            40 um           15.27 %     16.32 %
2    2.0 um at 6.0 um, pad points  10.8 um            40 um           3.51 %      3.00 %
3    2.0 um at 6.0 um, pad points  5.4 um             40 um           2.71 %      2.55 %
4    2.0 um at 6.0 um, pad points  10.8 um            30 um           1.99 %      1.61 %
5    2.0 um at 6.0 um, pad points  5.4 um             30 um           0.89 %      0.93 %
6    as run 5                      5.4 um             30 um           1.01 %      1.01 %
===  ============================  =================  ==============  ==========  ==========

In run 2 the largest drops were at the tiles far from a bump (24.6 mV) and at the cells in the
die's corners (17.7 mV). With a 40 um pitch only three rows of bumps fit the die's 151 um
height, and the cells nearest the north and south edges are far from all of them. In run 6 the
largest drop is at the SRAMs (7.1 mV), then the tiles (6.5 mV) and the cells (5.2 mV).

What is not checked
===================

- The tile's power is assumed. The drop grows about in proportion to it, so the margin covers
  about twice the assumed 40 mW.
- Sign-off reads the kit's own resistances, which may differ from the flow's values for M8
  and M9 (8.4 and 8.9 mohm per um). Sign-off's drop has not been run.
- The feed points that ``flow/top_ir.tcl`` prints still have to be entered as sign-off's power
  sources.
- The via cut pitches between M6 and M7 (0.078 um) and M8 and M9 (0.114 um) are the closing
  notes' values. The kit's DRC deck has not been run on this grid.
