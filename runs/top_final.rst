=====================
Top on the final tile
=====================

These runs took the top to a routed, filled and extracted layout with GDS and views, on the
final tile's own views (99.900 x 51.030 um, ``FFE_TAPS`` 11). The last run went from synthesis
to the views with ``make place-top cts-top route-top gds-top views-top`` on four threads in 3
min 30 s. It read the tile's views as written after the tile's routing from M2. The earlier runs
here read the tile's views before that, with the same outline and pins and other timing. Setup
is the worst at the slow corner and hold the worst at the fast corner. The final figures are in
functional mode on the extracted SPEF (``build/top/logs/6_timing_func.log``), the others in the
layout constraints on estimated wires. The earlier runs, on a provisional tile, are in the top's
routing record.

.. image:: top_route_1_0.png

The picture is ``build/top/6_final.png`` of the last run, drawn without the supply mesh.

Results
=======

===========================================  ==================================  ==================================
Figure                                       Routing record, run 5               Last run
===========================================  ==================================  ==================================
Tile, die (um)                               92.718 x 47.520, 831.762 x 151.200  99.900 x 51.030, 889.218 x 158.220
Tree latency, tile pins to registers (slow)  427.1 to 584.9 ps                   389.8 to 561.7 ps
Hold buffers after the tree                  4,325                               1,393
Hold buffers on global routes                1,203                               507
Hold buffers on extracted wires              not run                             92
Top cells after routing                      32,435                              29,186
Global route, edges over capacity            827 over the 25 % reserve           2 over their free tracks
Router violations                            17, 4 of them shorts                0
Setup, functional paths                      -30.1 ps (global routes)            +51.8 ps (extracted)
Setup, scan input to tile                    -441 ps (global routes)             -248.1 ps (extracted)
Hold                                         +11.5 ps (global routes)            +15.0 ps (extracted)
Final database, SPEF, GDS, views             none                                written
===========================================  ==================================  ==================================

The top's cells stay under the limit of 32,000, but 82 % over the plan's 16,000. A check of the
final database with the router (``detailed_route -check_only``) found no violations, and its
wiring check no opens. The hold miss at the ADC inputs of an earlier run and the scan input
paths are discussed below.

Clock arrivals of the last run, midway between early and late, with the tiles' insertion delay
from their Liberty views:

::

    timing: clk clock arrival (slow) of 4522 registers from 511.2 to 556.0 ps
    timing: axi_clk clock arrival (slow) of 301 registers from 594.9 to 599.2 ps
    timing: tile clock arrival (slow) of 16 tiles, insertion 148.91 ps included, from 509.2 to 541.2 ps
    timing: core clock arrivals (slow) span 90.0 ps
    timing: core clock arrivals (fast) span 48.9 ps

The span stays within 100 ps, with 10 ps to spare at the slow corner. It does not count the
spread of the registers inside each tile.

Tile views
==========

The tile's LEF had no ``SYMMETRY X Y``, which the mirrored south row needs. The views script
now writes the line. The current tile LEF got the line by a text edit in place, and nothing of
the tile was run again. The top reads a copy of the tile's views in ``build/top/tile_views``, which
adds the line to an older LEF.

``scan_en`` in the layout constraints
=====================================

The layout constraints timed ``scan_en`` at the 1 ns period. Its path crossed the whole spine
to ``u_tile_7`` and ``u_tile_15`` and missed by 475 ps, which made it the worst path of every
stage, and its early arrival at the AXI registers' scan enables missed hold at 327 ends by up
to 117 ps. ``scan_en`` switches only in test, where everything shifts at the 10 ns shift
period. The layout constraints now give its setup ten periods of ``clk`` and five of
``axi_clk``, and keep its hold check at the launch edge. The first version counted the hold
cycles of ``axi_clk`` in periods of ``clk`` (the launching clock), which put the hold edge 4 ns
late and showed as hold misses of 3,964 ps. The cycles are now counted on the capturing clock.

Clock tree and hold
===================

The tree latency is set by the tile pins farthest from the clock pin, since the top's registers
wait the tiles' insertion delay behind them. On the final tile, the first tree reached the tile
pins and registers 455.9 to 615.5 ps after the clock pin, and larger buffers (``BUFx12`` to
``BUFx24``) with clock wires on M5 to M7 brought that to 383.0 to 546.6 ps (trial runs at the
clock tree stage). Most of the gain in hold buffers came from the parts that the flow builds
after the tree:

=========================================================  ==============================
Change, at the clock tree stage                            Hold buffers after the tree
=========================================================  ==============================
first tree on the final tile, ``scan_en`` relaxed          2,689
larger buffers, clock wires on M5 to M7                    2,877
divider moved up, SRAM buffers at the leaf buffers' place  3,966
SRAM buffers 2 um outside their clock pins                 2,140
HB delay cells freed for hold repair                       1,381
HB4xp67 barred again (see below)                           1,350
=========================================================  ==============================

With the SRAM clock pins hung on register leaves, as before, each pair loaded its leaf with 100
fF, which the tree builder estimated at 226 ps of slew, and the SRAMs were clocked up to 176 ps
after the registers beside them. A ``BUFx12`` for each SRAM at the place of the leaf buffer
still left 164 ps of slew through its wire to the pins. Placed 2 um outside the clock pins, it
clocks the SRAM with the registers beside it.

Moving the divider's clock pin five levels up the tree brought the ``axi_clk`` registers from
236 ps to 70 ps after the mean of the ``clk`` registers (late arrivals, derates included). A
search over all levels up to the root chose a net near the root, which slowed the whole tree and
cost 1,675 hold buffers, so the walk stops at the first level that gains nothing. In the last
run the ``axi_clk`` registers are still clocked about 70 ps after the mean of the ``clk``
registers at the slow corner, which sets most of the span above.

On global routes the repair added 1,126 and 1,978 buffers with a 15 ps margin, and 2,464 with a
5 ps margin, although only 56 ends were under it. The layout tool's hold repair also keeps slack
in hand at ends that already meet the margin. The repair hook now asks it to pad only the ends
that miss. After that the repair on global routes added 85 to 507 buffers in these runs, and the
repair on extracted wires 92 to 132.

Router violations at the SRAM pins
==================================

The violation markers of the routing record lay where the router took a pin in the row of one of
the SRAM's M4 supply rails to the M5 track 0.036 um inside the pin edge, and dropped its via
there. The via's M4 end reached the rail, which starts 0.048 um inside the pin edge. An M4
blockage from 0.048 to 0.1 um inside the edge left 5,079 violations, because every pin's wire,
which ends 0.024 um from it, then broke the M4 end-of-line rule (0.04 um). A V4 blockage from
0.04 to 0.1 um inside the edge bars the via on the inner track and keeps the cut spacing to the
outer one. That run left 6 violations, all M1 corner spacing at the input pin of ``HB4xp67`` hold
cells, which were then barred again. Detailed routing now starts at M2, as in the tile, and the
last run routed with no violations.

Final stage
===========

The timer takes extracted values only from a SPEF file. Timed in the extracting session, the
final layout read +9.5 ps of hold where the SPEF read back gave -8.8 ps, with 2 fF on clock nets
that carry 25 fF. The final stage and the timing script now read the SPEF back before they
report. The functional hold then missed at 26 ADC inputs by up to 8.8 ps: the port budgets
count from the register nearest the mean clock arrival, which the final extraction picks again.
A hold repair in the final stage with incremental routing left 1,186 M1 violations and was
dropped. The repair on extracted wires after detailed routing, in the routing stage with a
15 ps margin, closed it at +4.2 ps on the tile's earlier views and at +15.0 ps in the last
run.

Open
====

- The scan inputs miss setup in functional mode by up to 248 ps on the path from
  ``scan_in[15]`` to ``u_tile_15/scan_in[0]``, across the spine to the tiles' first scan flops.
  The functional constraints hold ``scan_en`` at 0, which the tile's timing model cannot carry
  to its scan inputs, and give the scan ports a 500 ps budget. These paths are used only in
  shift. The constraints have to treat them as they treat ``scan_en``.
- The shift mode was timed once with ``flow/top_timing.tcl`` on the final layout of the last
  run, with hold at +6.3 ps and setup met.
- No sign-off run, no KLayout DRC and no LVS of the top's GDS. The GDS merge warned that the
  DEF's units (1 nm) differ from the layout's (0.25 nm), and that the V4 blockages have no
  layer in the map, which leaves them out of the GDS as intended.
- Global routing leaves 2 gcell edges over their capacity, which detailed routing resolved.
- The static drop has not been computed again for the new die.
