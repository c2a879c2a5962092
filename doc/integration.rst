==========================
toadflax-rxdsp integration
==========================

``rxdsp_top`` is delivered as one hard block for ASAP7 at 1.0 GHz, and in a 1.1 GHz grade with
the same footprint (section Choosing a grade). It holds sixteen hardened
tiles (``rxdsp_tile``) in two rows of eight, and a spine between them with the top's own logic
and twelve 128 x 64 SRAMs. You place it as a single macro, feed it at bumps on M9, clock it
from the chip's ``clk`` tree and connect its ports at the west and east edges. The function,
the ports and the registers are in the specification and the interface description.

Release 1.5 hands off a new 1.0 GHz top, ``rxdsp_top_lp``, in place of release 1.4's
metal-ECO'd top. It has release 1.4's function (INFO reads 0x0110200B), pins and LEF view, and
release 1.4's spare tile, and it was laid out anew with a clock gate in front of each SRAM clock
pin, so that each pin sees an edge only in a cycle that uses its port (section The two 1.0 GHz
tops). The workload power falls from 228.5 mW to 205.9 mW with the sign-off's addition for the
static drop, or 189.2 mW without it. Setup is +101.3 ps and hold +9.1 ps at the top (sign-off
run U31). Nothing that you connect changes.

Release 1.4 (commit 1069f87, run U29) is release 1.2's top and release 1.0's tile with
clusters of spare cells in free sites (section Spare cells), and a metal-only ECO of the top that
sets INFO bits [31:24] to the layout revision, 0x01 (section Layout revision). No cell of
release 1.0's tile or release 1.2's top moved, was removed or resized, so the outline, the pins,
the power grid, the macros' places and the clock tree are those of release 1.2, and both LEF
views are those releases' byte for byte. The timing views, the SPEF and the GDS are written again
from the new layouts. The figures of the tables below that release 1.4 could move read the same
as release 1.2's: setup +74.3 ps and hold +9.3 ps at the top, +27.3 ps and +8.0 ps at the tile,
228.5 mW of workload power with the tiles, core skew 85.6 ps (slow) and 45.3 ps (fast), flat
timing +20.0 ps and +8.5 ps in the functional mode. The own cells placed in the top are 19,421
with the 252 spares and ties, and 18,946 in the tile with its 234.

Release 1.2 (commit d203cf0, run U16) is release 1.1's layout with a functional ECO that adds
STATUS bit 2, the overflow event bit, which firmware can clear (interface description, STATUS).
The ECO adds 41 cells in free sites and moves, removes or resizes no cell of release 1.1, so the
outline, the pins, the power grid, the macros' places and the clock tree are those of release
1.1, and the top's LEF is release 1.1's byte for byte. The timing views and the SPEF are written
again from the ECO'd layout. The figures that the ECO moved are these, measured in run U16 and
by the project's own checks in the same build:

=========================================  ===================  ===================
Figure                                     Release 1.2 (U16)    Release 1.1 (U10)
=========================================  ===================  ===================
Setup at SS, worst over both modes         +74.3 ps             +73.9 ps
Hold at FF, worst over both modes          +9.3 ps              +9.0 ps
Workload power (TT), the tiles included    228.5 mW             228.5 mW
Core skew across both levels, slow         85.6 ps              85.2 ps
Core skew across both levels, fast         45.3 ps              45.3 ps
Latest ``axi_clk`` register, slow          575.4 ps             575.1 ps
Mean arrival at the ``axi_clk`` port       557.5 ps             557.0 ps
registers, slow
Mean arrival at the ``clk`` port           519.5 ps             519.4 ps
registers, slow
Own cells placed                           19,169               19,128
=========================================  ===================  ===================

Flat timing across both levels is unchanged (setup +20.0 ps and hold +8.5 ps in the functional
mode, +958.1 ps and +8.5 ps in shift). The hand-off views of the ECO'd top were timed against its
layout at both corners (``make handoff-views``): every port to register path agrees within
0.005 ps and every register to port path reads up to 0.53 ps less slack through the view, as for
release 1.1 (record Hand-off views). The other figures below were measured on release 1.1's
layout and not again.

Unless a table says otherwise, the figures of the top's layout come from the release 1.1
layout (run V21), the top's layout at commit 776cb75, and from its sign-off run U9, which gave
SIGNOFF PASS. Release 1.1 keeps the RTL and the tile of release 1.0, so the tile's figures still
come from the clean build of commit 7961cbe, which laid out both levels from a clean tree, with
the top built from the RTL of commit 79047a8 (the dispatcher's registers, the record of the top
mutation check). Release 1.0 (commit be92c87, run U7 of the run table, the record Clean
sign-off) built the same layouts as that clean build, byte for byte, and its sign-off run gave
SIGNOFF PASS for both levels. Where a figure of the top that matters to you changed from release
1.0, the table gives the 1.0 figure beside it. The top's layout is redone when the RTL or the
flow changes, so the figures that depend on it are kept in tables and name their run.

Choosing a grade
================

Release 1.3 adds a 1.1 GHz grade of the block beside the 1.0 GHz grade of release 1.2. Both
grades have the same function (release 1.2's, STATUS bit 2 included), the same ports and
registers, and the same footprint: the top's LEF of the 1.1 GHz grade equals release 1.2's byte
for byte, and so does the tile's, so you can take either grade's views into the same floorplan.
The 1.0 GHz layouts are those of releases 1.0 to 1.2, unchanged. The 1.1 GHz figures come from
run U21 (a clean ``make signoff`` of commit 594f0db), the 1.0 GHz figures from run U16.

========================================  ======================  ======================
Item                                      1.0 GHz grade           1.1 GHz grade
========================================  ======================  ======================
``clk``, mission mode                     1,000 ps                909 ps
``axi_clk`` and the AXI4-Lite master      2,000 ps (500 MHz)      1,818 ps (550 MHz)
Scan shift                                10 ns                   10 ns
Symbols per tributary and cycle           13.474                  13.474
Symbol rate per tributary, at most        13.47 GBd               14.8 GBd
Port budgets outside the top              as below                as below, the same ps
Setup at SS / hold at FF, top             +74.3 / +9.3 ps         +27.9 / +8.4 ps
Setup at SS / hold at FF, tile            +27.3 / +8.0 ps         +20.9 / +9.7 ps
Flat timing, func, setup / hold           +20.0 / +8.5 ps         +14.8 / +9.4 ps
Workload power (TT), tiles included       228.5 mW                254.2 mW
Static IR drop, VDD / VSS, top            0.72 / 0.94 %           0.79 / 1.04 %
Core skew, slow / fast                    85.6 / 45.3 ps          68.3 / 48.2 ps
Own cells placed at the top               19,169                  19,355
Hand-off folder                           ``build/handoff``       ``build/handoff_1100``
========================================  ======================  ======================

The port budgets outside the top are the same in ps in both grades (section Port budgets), so
your side of each path is the same. What changes is the clock that they count in: the AXI4-Lite
master runs at 550 MHz from your copy of the 1.1 GHz clock, divided by two in step with
``axi_clk_phase`` as at 1.0 GHz, and its part of every AXI4-Lite path must fit in 800 ps of
the 1,818 ps period. The 1.1 GHz grade's hand-off SDCs (``build/handoff_1100``) declare
``clk`` at 909 ps and ``axi_clk`` at 1,818 ps. Take the views, the SDCs and the SPEF of one
grade together, never mixed, because the Liberty views of each grade are timed against that
grade's own layout. The rest of this guide gives the 1.0 GHz figures unless a table names the
1.1 GHz grade.

The two 1.0 GHz tops
====================

Two 1.0 GHz tops share the same LEF view, function and registers. Take the one that your
hand-off names, with its own timing views, SPEF and GDS, and never mix their files.

=========================================  ===========================  ===========================
Item                                       Release 1.4, metal ECO       Release 1.5, gated SRAMs
=========================================  ===========================  ===========================
Sign-off configuration                     ``rxdsp_top_metal``          ``rxdsp_top_lp``
Layout in the build, DEF md5               ``metal/top``, 4f9ecf92...   ``lp/spare``
Hand-off manifest's top layout             ``metal/top``                ``lp/spare``
SRAM clock pins                            both pins of an SRAM on one  each pin on its own gate
                                           ``BUFx16f``, every cycle     (``ICGx4`` or ``ICGx5``)
Clock gates in the top                     33                           57
INFO                                       0x0110200B                   0x0110200B
Spare clusters in the top                  14 (224 spares)              19 (304 spares)
Workload power, with the addition          228.5 mW                     205.9 mW
Twelve SRAMs' own power                    66.4 mW                      27.5 mW
Setup at SS / hold at FF                   +74.3 / +9.3 ps              +101.3 / +9.1 ps
Core skew, slow / fast                     85.6 / 45.3 ps               78.8 / 57.7 ps
Static drop, VDD / VSS                     0.72 / 0.94 %                0.63 / 0.75 %
=========================================  ===========================  ===========================

Firmware cannot tell them apart, because INFO is the same. The hand-off manifest names the
layout folder that its files came from, and the GDS and the Liberty views differ. The figures
of release 1.5 come from sign-off run U31 and the project's own checks on the same layout, those
of release 1.4 from run U29.

The gates are open while ``scan_en`` is high, so scan shifts the SRAMs' clocks as before. In
mission mode an SRAM pin is clocked only with its enable, and its read data holds until the
next read (specification, section Gated memory clocks). Each pin's clock arrives within 9.4 ps
of release 1.4's, measured against the top's own ``clk`` registers at both corners, so the
SRAMs' input hold and read paths keep their margins.

The two 1.0 GHz tiles
=====================

From release 1.6 the 1.0 GHz hand-off holds the tile ``rxdsp_tile_lp`` under release 1.5's
top with gated SRAM clocks, in place of release 1.4's spare tile. The two tiles have the same
LEF view byte for byte, the same function at their ports, the same scan chains and the same
slice sites, and the top's DEF is the same. Take the tile that your hand-off names, with its
own timing views, SPEF and GDS, and the top's GDS that holds it, and never mix their files.

=========================================  ===========================  ===========================
Item                                       Release 1.4, spare tile      Release 1.6, gated tile
=========================================  ===========================  ===========================
Sign-off configuration                     ``rxdsp_tile_spare``         ``rxdsp_tile_lp``
Top's sign-off configuration               ``rxdsp_top_lp``             ``rxdsp_top_lp2``
Layout in the build, DEF md5               ``spare/tile``, c83fadb4...  ``lp2/spare``, f0b20f22...
Hand-off manifest's tile layout            ``spare/tile``               ``lp2/spare``
Top's GDS in the build                     ``lp/spare/rxdsp_top.gds``   ``lp2/top/rxdsp_top.gds``
Clock gates                                40                           47
Clock buffers                              103                          193
Hold cells                                 1,497                        1,406 (1,104 ``HB1xp67``)
Workload power of one tile                 8.571 mW (U30)               7.264 mW (U35)
Setup at SS / hold at FF                   +27.3 / +8.0 ps              +24.6 / +9.4 ps
Register arrival at SS, earliest / mean /  132.3 / 151.4 / 164.7 ps     134.9 / 149.9 / 162.6 ps
latest (routed)
Register arrival at FF                     77.4 / 87.4 / 95.2 ps        79.3 / 87.2 / 95.2 ps
=========================================  ===========================  ===========================

The register arrivals are those of the routed tiles without derates (``make lp2-insertion``),
and the spare tile's are release 1.0's, whose tree it keeps. The clock pin's capacitance in the
views falls from 2.48 to 1.66 fF at the slow corner.

The views' port arcs differ, because each port group's registers sit at another place in the
new tile's tree and ``beat_valid`` now also enables the port register's four gates. The table
gives the change of each group's worst arc over every point of the views' tables, in ps. A
positive setup or hold change asks more of your side of the path, and a positive clock to
output change is later.

==============================  =============  =============  =============  =============
Port group                      Setup, slow    Hold, slow     Setup, fast    Hold, fast
==============================  =============  =============  =============  =============
``beat_data``                   +22.8          -2.4           +10.5          -2.3
``beat_valid``, ``beat_first``  -14.8          -3.2           +10.6          -2.1
``coef_*``                      +33.9          +9.0           +19.4          +1.5
``rst_n``                       +28.4          -7.0           +16.6          -3.8
``dac_in_*``                    +26.7          +9.3           +11.5          +6.2
``scan_in``, ``scan_en``,       -21.1          +5.8           -12.8          -0.7
``test_mode``
==============================  =============  =============  =============  =============

==============================  =============  =============  =============  =============
Port group                      Latest, slow   Earliest,      Latest, fast   Earliest,
                                               slow                          fast
==============================  =============  =============  =============  =============
``dec_*``                       +7.1           +19.1          +8.8           +5.7
``dac_out_*``                   +17.0          +12.1          +9.8           +7.9
``scan_out``                    +34.7          -2.7           +11.7          -4.3
==============================  =============  =============  =============  =============

Release 1.5's top meets every port budget with either tile. With the new tile's views its
sign-off gives +79.3 ps of setup at SS and +9.1 ps of hold at FF (run U36, against +101.3 and
+9.1 ps with the spare tile in run U31), because the inputs' setup arcs grew. Timed flat through
both levels, with each tile's netlist and parasitics, the functional mode has +16.2 ps of setup
and +9.6 ps of hold (+20.0 and +8.5 ps with the spare tile), the shift mode +962.0 and +9.6 ps,
and the core skew over every register of both levels is 77.4 ps at SS and 57.7 ps at FF (78.8
and 57.7 ps), from the project's own checks on the working build of run U36.

Placement
=========

Outline and orientation
-----------------------

======================  ===================================================  =======================
Item                    Value                                                Source
======================  ===================================================  =======================
Outline                 889.218 x 158.220 um, origin at the south-west       top LEF, the release
                        corner                                               1.1 layout (run V21)
Area                    140,692 um2 (the goal at RTL freeze is at most       sign-off run U9 of the
                        142,000 um2)                                         release 1.1 layout
Standard-cell rows      0.27 um high, 0.054 um sites, starting 1.08 um       top DEF, the release
                        inside the outline on every side                     1.1 layout (run V21)
Tiles                   99.900 x 51.030 um each, ``u_tile_0`` to             tile LEF, clean build
                        ``u_tile_7`` in the north row, ``u_tile_8`` to       of commit 7961cbe
                        ``u_tile_15`` in the south row
SRAMs                   twelve ``fakeregfile_128x64`` (8.36 x 33.6 um)       the specification,
                        in the spine                                         section Memories
Routing layers          signals on M1 to M7, supplies up to M9               the top floorplan
======================  ===================================================  =======================

Place the top in R0 only. Its LEF declares no ``SYMMETRY``, so it allows no other orientation,
and the pin positions and the bump plan below are given for R0.

The tiles inside are placed by the top's flow and need nothing from you. The north row is in
R0 and the south row in MX, so that both rows face the spine with their clock, beat, decision
and scan pins, and the pass-through runs from west to east in both. The tile's LEF declares
``SYMMETRY X Y``, which the mirrored row needs. MY and R180 would put a tile's ``dac_in`` pins
on its east edge and are not used.

Pins
----

Every signal pin sits on the west or the east edge, on M4 or M6. The spine pins are at least two
tracks apart, and the pass-through pins are on a 0.096 um pitch. No signal pin sits on the north
or south edge. Positions are pin centres, in um from the south edge. They were read from the
top's LEF of the release 1.1 layout (run V21) with
``tclsh scripts/integration_pins.tcl build/top/rxdsp_top.lef``, and every pin and supply strap
end is where release 1.0 put it.

=========================================  ======  ======  ==========================
Ports                                      Edge    Layers  Position (um)
=========================================  ======  ======  ==========================
``dac_in_valid``                           west    M4      155.628
``dac_in_data[127:0]``                     west    M4      143.340 to 155.532
``scan_in[7:0]``                           west    M4, M6  105.680 to 106.064
``adc_data``, ``adc_valid``                west    M4, M6  82.384 to 101.436
``clk``                                    west    M4      79.116
``rst_n``, ``axi_rst_n``,                  west    M4, M6  75.900 to 80.208
``axi_clk_phase``, ``test_mode``,
``scan_en``
``s_axi_*``                                west    M4, M6  54.300 to 75.856
``scan_in[15:8]``                          west    M4, M6  52.176 to 52.560
``dac_in_data[255:128]``                   west    M4      2.700 to 14.892
``dac_out_valid``                          east    M4      155.628
``dac_out_data[127:0]``                    east    M4      143.340 to 155.532
``scan_out[7:0]``                          east    M4, M6  105.680 to 106.064
``fec_data``, ``fec_valid``                east    M4, M6  68.316 to 84.444
``scan_out[15:8]``                         east    M4, M6  52.176 to 52.560
``dac_out_data[255:128]``                  east    M4      2.700 to 14.892
=========================================  ======  ======  ==========================

The pass-through pins of each band lie level with the pins of the first or last tile of their
row, so a wire from the die edge to the tile runs straight. The spine runs from 52.11 to
106.11 um, and ``clk`` enters at its middle.

Edges and keep-outs
-------------------

The LEF obstructs the whole outline on M1 to M9, so nothing of the chip can be routed over the
block. The block's own cells lie at least 1.08 um (four rows) inside the outline. Inside the
top, every tile and SRAM keeps the same four-row halo free of standard cells. The supply straps
of M7, M8 and M9 run out to the outline, where their ends form the LEF's supply pins (M7 and
M9 on the north and south edges, M8 on the west and east edges). The project has derived no
keep-out outside the outline.

Power mesh and bumps
--------------------

The block brings its own mesh over the whole die up to M9. The tiles' M6 grid is reached from
the M7 straps over them. Each pitch holds one VDD and one VSS strap.

=====  ==========  ==========  ============  ==========  ========================================
Layer  Direction   Width (um)  Spacing (um)  Pitch (um)  Strap centres in the LEF (um)
=====  ==========  ==========  ============  ==========  ========================================
M7     vertical    0.544       0.544         5.4         VSS at x = 3.080 + 5.4 k, VDD at
                                                         x = 4.168 + 5.4 k, 164 of each
M8     horizontal  2.0         1.0           6.0         VSS at y = 3.08 + 6 k, VDD at
                                                         y = 6.08 + 6 k, 26 of each
M9     vertical    2.0         1.0           6.0         VSS at x = 3.08 + 6 k, VDD at
                                                         x = 6.08 + 6 k, 148 of each
=====  ==========  ==========  ============  ==========  ========================================

The static drop figures below assume this bump plan. It follows from the bump settings in
``flow/top.cfg``, which ``flow/top_ir.tcl`` lays out for the flow's estimate, and
``make power-sources-top`` writes the same feed points from the routed DEF into the top's
sign-off configuration.

==========================  ===============================================================
Item                        Value
==========================  ===============================================================
Pads                        16 um, landing on the block's M9 straps
Pattern                     checkerboard of VDD and VSS, 30 um pitch, 29 columns by 5 rows
Pad centres                 x = 24.609 + 30 c, y = 19.110 + 30 r, VDD where c + r is even
Bumps                       73 VDD, 72 VSS
Feed points                 every M9 strap of the pad's net within 8 um of its centre, 219
                            for VDD (three a pad) and 144 for VSS (two a pad)
==========================  ===============================================================

If your bumps fall elsewhere on the block, the drop figure no longer applies and must be run
again with your feed points.

Clocks
======

``clk``
-------

``clk`` is the core clock, 1.0 GHz in mission mode and 100 MHz while shifting. The constraints
take it, like every input, from a ``BUFx2_ASAP7_75t_R``, and every path carries 30 ps of setup
and 10 ps of hold uncertainty, with derates of 5 % early and late (10 % on the SRAMs, whose
setup checks are 10 % harder too). The uncertainty is all that the block's timing allows for the
jitter of your clock. The Liberty views of the top of the release 1.1 layout (run V21) give
these limits at the clock pin, with those of release 1.0 beside them:

=================================  ===============  ===============  ===============  ===============
Figure, at the sharpest edge       Slow             Fast             Slow, 1.0        Fast, 1.0
=================================  ===============  ===============  ===============  ===============
Minimum period                     916.5 ps         466.1 ps         918.5 ps         476.8 ps
Minimum high pulse                 169.9 ps         89.7 ps          168.3 ps         85.8 ps
Minimum low pulse                  182.7 ps         113.2 ps         185.5 ps         104.7 ps
Clock tree path, min to max (ps)   326.1 to 559.1   228.2 to 361.9   307.3 to 541.9   203.8 to 362.2
=================================  ===============  ===============  ===============  ===============

The corners are SS at 0.63 V and 100 C, TT at 0.70 V and 25 C and FF at 0.77 V and 0 C, as the
kit's Liberty gives them.

``axi_clk`` and ``axi_clk_phase``
---------------------------------

The AXI4-Lite slave runs on ``axi_clk``, which the block makes from ``clk`` at 500 MHz in step
with your AXI4-Lite master. The contract is the specification's (section Clocks and modes):

1. Divide the same ``clk`` for the master's 500 MHz clock.
2. Drive ``axi_clk_phase`` high in the ``clk`` cycle before each rising edge of that clock,
   from a register on ``clk``. Its budget is 500 ps outside the block.
3. Keep ``axi_clk_phase`` toggling whenever ``clk`` runs, through every reset as well.

The divider register ``u_clock_reset.axi_divider_q`` has no reset and loads ``axi_clk_phase``
at every ``clk`` edge, so ``axi_clk`` rises at the same ``clk`` edge as your master's clock. A
clock mux passes it on, and passes ``clk`` instead while ``test_mode`` is high. The AXI4-Lite
budgets count from the mean arrival of ``axi_clk`` at the block's AXI registers, so balance
your master's registers to the ``axi_clk`` insertion delay in the table below, as you balance
the ``clk`` interface registers to theirs. The testbench's ``axi_phase`` run releases each
reset on and between ``axi_clk`` edges, with your clock unmoved and moved by one cycle, and
then writes and reads (the design review, case R1).

In both Liberty views of the top, every arc is related to ``clk``, the AXI4-Lite ports
included, because ``axi_clk`` is made inside. A chip timed with these views checks the
AXI4-Lite ports within one ``clk`` period. They have the whole ``axi_clk`` period only if your
constraints give those paths two ``clk`` cycles of setup and one of hold, which is true only
while ``axi_clk_phase`` keeps the contract above. The hand-off SDC of the functional mode
declares ``axi_clk`` as a clock divided from ``clk``.

Insertion delay and skew
------------------------

The table gives the clock arrival from the ``clk`` pin at each group of register clock pins,
with the derates taken off. It was measured on the flat routed design of the release 1.1
layout (run V21), with both levels' final netlists and SPEF and the functional constraints, with
``scripts/integration_insertion.tcl``, run in the router's shell with the environment of the
project's flat checks, ``FLAT_CORNERS`` set to one corner, and for the typical corner the kit's
TT Liberty in ``FLAT_TYPICAL_LIBS`` and the typical SPEF of both levels in
``FLAT_SPEF_TOP_TYPICAL`` and ``FLAT_SPEF_TILE_TYPICAL``. The 1.0 rows are the same measurement
on the clean build of commit 7961cbe.

=============================  ======  =======  =====================  =====================  =====================
Clock pins                     Count   Layout   Slow, min/mean/max     Typical, min/mean/max  Fast, min/mean/max
                                                (ps)                   (ps)                   (ps)
=============================  ======  =======  =====================  =====================  =====================
Top ``clk`` registers          4,522   1.1      493.4 / 519.5 / 549.0  387.8 / 409.0 / 434.4  326.6 / 345.4 / 369.1
..                                     1.0      487.4 / 513.9 / 546.1  385.1 / 406.2 / 430.0  325.6 / 344.2 / 364.1
Top ``axi_clk`` registers      301     1.1      544.9 / 559.7 / 575.1  416.5 / 427.9 / 439.4  342.7 / 352.3 / 361.6
..                                     1.0      523.7 / 539.4 / 554.7  393.4 / 404.5 / 415.1  318.5 / 327.1 / 335.4
SRAM clock pins                12      1.1      489.8 / 519.6 / 547.7  388.2 / 410.7 / 431.1  330.0 / 348.3 / 364.3
..                                     1.0      502.8 / 535.7 / 557.9  399.2 / 421.8 / 438.4  338.5 / 356.2 / 369.6
Tile registers                 52,080  1.1      496.8 / 528.4 / 556.6  387.2 / 411.5 / 433.8  323.8 / 343.8 / 363.2
..                                     1.0      469.1 / 506.4 / 532.9  372.1 / 399.1 / 418.0  315.7 / 336.7 / 353.3
``axi_clk`` divider            1       1.1      338.8 / 344.6 / 350.4  273.2 / 278.0 / 282.8  234.3 / 238.3 / 242.4
..                                     1.0      320.2 / 325.7 / 331.2  251.0 / 255.0 / 259.1  210.0 / 213.2 / 216.4
=============================  ======  =======  =====================  =====================  =====================

The divider is clocked early on purpose, to make up for its own clock-to-output and the mux, so
that the ``axi_clk`` registers behind it arrive with the ``clk`` registers. In release 1.1 the
``axi_clk`` means lie 40.2 ps later than the ``clk`` means at the slow corner, 18.9 ps later at
the typical corner and 6.9 ps later at the fast corner, so the ``axi_clk`` registers are the
latest clock pins at the slow corner (25.5 ps later and 17.1 ps earlier at the slow and fast
corners in release 1.0). The divider is left out of the skew.

===========================================  ========  ======  ========  ========  ========  ==========================
Figure                                       Limit     Layout  Slow      Typical   Fast      Source
===========================================  ========  ======  ========  ========  ========  ==========================
Core skew across both levels, with the       100 ps    1.1     85.2 ps   52.2 ps   45.3 ps   ``make check-skew`` on the
``axi_clk`` registers and the SRAMs, the               1.0     88.8 ps   66.3 ps   53.9 ps   release 1.1 layout (run
divider left out                                                                             V21) and the clean build
                                                                                             of commit 7961cbe (slow,
                                                                                             fast), the measurement
                                                                                             above (typical)
Mean arrival at the ``clk`` port registers             1.1     519.4 ps  409.9 ps  346.8 ps  sign-off run U9 and the
..                                                     1.0     511.2 ps  404.7 ps  343.4 ps  clean build of commit
                                                                                             7961cbe
Mean arrival at the ``axi_clk`` port                   1.1     557.0 ps  426.7 ps  351.8 ps  sign-off run U9 and the
registers                                              1.0     535.2 ps  402.5 ps  326.2 ps  clean build of commit
                                                                                             7961cbe
``clk`` port registers from their mean       50 ps     1.1     19.1 ps   17.0 ps   16.1 ps   sign-off run U9 and the
..                                                     1.0     21.2 ps   14.9 ps   12.8 ps   clean build of commit
                                                                                             7961cbe
``axi_clk`` port registers from their mean   100 ps    1.1     1.9 ps    2.0 ps    2.2 ps    sign-off run U9 and the
..                                                     1.0     3.1 ps    2.3 ps    2.0 ps    clean build of commit
                                                                                             7961cbe
Clock pin slew                               60 ps     1.1               39.6 ps             sign-off run U9 and the
..                                                     1.0               30.1 ps             clean build of commit
                                                                                             7961cbe
===========================================  ========  ======  ========  ========  ========  ==========================

The mean arrivals are those from which the port budgets count. They include the derates and
therefore differ slightly from the means above.

Port budgets
============

The budgets are the time outside the block, counted from the mean clock arrival at the block's
own registers (the register nearest the mean at each corner). Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output drives 5 fF, and the minimum delay outside is 0 on every
port. Your side of each path must fit in its budget, and no input may change before the
reference clock arrival. The slack is what the block leaves inside against
these budgets, measured with ``scripts/integration_ports.tcl`` in the router's shell on the
final stage's SPEF of the release 1.1 layout (run V21), with the tiles timed by their Liberty
views as sign-off times them (the script names the files it needs in ``PORTS_*`` variables).
The 1.0 columns are the same measurement on the clean build of commit 7961cbe. Sign-off's own
extraction reads the worst path 5.2 ps higher (+73.9 ps on the same path in run U9).

===============  ============================  ===========  ============  ============  ===========  ============  ===========
Interface        Ports                         Clock        Budget        Setup slack,  Setup, 1.0   Hold slack,   Hold, 1.0
                                                            outside       slow                       fast
===============  ============================  ===========  ============  ============  ===========  ============  ===========
ADC              ``adc_data``, ``adc_valid``   ``clk``      500 ps in     +68.7 ps      +68.5 ps     +13.4 ps      +23.6 ps
FEC              ``fec_data``, ``fec_valid``   ``clk``      400 ps out    +323.7 ps     +360.5 ps    +16.4 ps      +46.5 ps
Pass-through in  ``dac_in_*``                  ``clk``      550 ps in     +84.9 ps      +38.8 ps     +17.4 ps      +24.3 ps
Pass-through     ``dac_out_*``                 ``clk``      450 ps out    +192.7 ps     +230.3 ps    +44.4 ps      +54.5 ps
out
AXI4-Lite in     ``s_axi_*`` inputs            ``axi_clk``  800 ps in     +459.2 ps     +499.7 ps    +15.2 ps      +15.7 ps
AXI4-Lite out    ``s_axi_*`` outputs           ``axi_clk``  800 ps out    +963.5 ps     +943.1 ps    +45.4 ps      +47.9 ps
Clock phase      ``axi_clk_phase``             ``clk``      500 ps in     +157.6 ps     +93.5 ps     +16.0 ps      +41.1 ps
Scan             ``scan_in``, ``scan_out``     ``clk``      cut in        not timed     not timed    not timed     not timed
                                                            mission mode
Resets           ``rst_n``, ``axi_rst_n``      none         1,000 ps to   +919.5 ps     +931.3 ps    not timed     not timed
                                                            the first
                                                            stage
===============  ============================  ===========  ============  ============  ===========  ============  ===========

The ADC, FEC, pass-through and AXI4-Lite budgets are the specification's (section Port
budgets). The phase and scan budgets are the project's own. The scan ports carry nothing in
mission mode, so the functional constraints cut their paths. The resets are asynchronous and
enter only the first stages of their synchronizers, so they have a maximum delay of one
``clk`` period and no hold check.

In shift mode every port has 5,000 ps outside, half the 10 ns period, and the AXI4-Lite ports
count from ``clk``, which the mux then passes.

===============  ============  ============  ============  ============
Interface        Setup slack,  Setup, 1.0    Hold slack,   Hold, 1.0
(shift mode)     slow                        fast
===============  ============  ============  ============  ============
ADC              +4,568.7 ps   +4,568.5 ps   +13.4 ps      +23.6 ps
FEC              +4,723.7 ps   +4,760.5 ps   +16.4 ps      +46.5 ps
Pass-through in  +4,634.9 ps   +4,588.8 ps   +17.4 ps      +24.3 ps
Pass-through     +4,642.7 ps   +4,680.3 ps   +44.4 ps      +54.5 ps
out
AXI4-Lite in     +4,265.0 ps   +4,309.2 ps   +15.0 ps      +7.6 ps
AXI4-Lite out    +4,756.1 ps   +4,702.1 ps   +41.9 ps      +27.5 ps
Clock phase      +4,657.6 ps   +4,593.5 ps   +16.0 ps      +41.1 ps
Scan in          +3,405.8 ps   +4,219.9 ps   +16.5 ps      +24.1 ps
Scan out         +3,231.5 ps   +4,260.9 ps   +18.6 ps      +54.0 ps
===============  ============  ============  ============  ============

``scan_en`` and ``test_mode`` are held constant by case analysis in both modes and have no
budget there (see Scan).

The script times both corners in one session, as the flow's timing step does, so the budgets
count from one reference register for both corners. The top's hand-off SDC names the reference
of each corner. Timed with it one corner a session (``make check-handoff-sdc``), hold at the
fast corner reads within 0.1 ps of the tables on the release 1.1 layout: +16.4 ps at the
outputs and +13.4 ps at the inputs in the functional mode, and +16.3 ps and +13.5 ps in shift
mode. Sign-off (run U9) reads the input hold at the fast corner at +9.0 ps in the functional
mode and +9.2 ps in shift mode (``adc_data[89]``), and the functional output hold at +43.8 ps
(``fec_data[52]``). Plan your hold margin on the lowest of these figures.

Pass-through
------------

``dac_in_data[127:0]`` and ``dac_in_valid`` run through ``u_tile_0`` to ``u_tile_7`` to
``dac_out_data[127:0]`` and ``dac_out_valid``. ``dac_in_data[255:128]`` and a copy of
``dac_in_valid`` run through ``u_tile_8`` to ``u_tile_15`` to ``dac_out_data[255:128]``. Each
tile adds one register without reset or enable and the top adds none, so ``dac_out`` is
``dac_in`` delayed by 8 ``clk`` cycles in both rows. Neither reset disturbs it, and the output
is unknown until 8 cycles of known input have passed. Note that ``dac_in_valid`` feeds both
rows. In release 1.0 that made it the worst functional setup path of the block. On the release
1.1 layout the worst input path is an ADC input (see the table above).

Timing of the whole hierarchy
-----------------------------

``make check-flat-timing`` times both levels flat, with every register and wire of the tiles,
one mode and corner a session. Each session reads the top's hand-off SDC of its mode and
corner, so the port budgets count from the same reference register as in sign-off. On the
release 1.1 layout (run V21) it reads:

=====  =======  =======  ============  ============
Mode   Check    Corner   Worst slack   1.0
=====  =======  =======  ============  ============
func   setup    slow     +20.0 ps      +20.0 ps
func   hold     fast     +8.5 ps       +8.5 ps
shift  setup    slow     +958.1 ps     +966.0 ps
shift  hold     fast     +8.5 ps       +8.5 ps
=====  =======  =======  ============  ============

The functional figures are paths inside a tile. No path across a tile's boundary reads less
than +85.4 ps of setup or +15.1 ps of hold there, measured on the release 1.1 layout with
``scripts/flat_classes.tcl`` (+38.7 ps and +15.1 ps in release 1.0, the record of the top flat
timing against the tile views, section Fix: one reference for both).

Resets
======

Both resets are active low and asynchronous to the block. Each domain takes them through a
two-flop synchronizer and then resets synchronously. The specification gives the full
behaviour (section Resets).

===============  ==============================  ==============================================
Reset            Minimum low time                Alone, it clears
===============  ==============================  ==============================================
``rst_n``        8 ``clk`` cycles                both domains: the shadow registers (to their
                                                 defaults), the AXI4-Lite slave, the ring and
                                                 dispatch state, the apply loader and busy, the
                                                 overflow bit, the decision buffer, the FEC
                                                 output and every tile
``axi_rst_n``    4 ``axi_clk`` cycles            the AXI domain only: the shadow registers (to
                 (8 ``clk`` cycles)              their defaults) and the AXI4-Lite slave
===============  ==============================  ==============================================

Neither reset touches the pass-through registers, the ``axi_clk`` divider or the SRAM contents.
``axi_rst_n`` leaves the core alone, so an apply in flight completes and busy and the overflow
bit keep their values.

1. Start ``clk`` and ``axi_clk_phase`` before you release either reset, because every reset
   register needs clock edges, and keep both running through every reset.
2. Assert ``rst_n`` at power-up. It covers both domains, so ``axi_rst_n`` need not be asserted
   with it, and the two need no order between them.
3. If R is the first ``clk`` edge that sees ``rst_n`` high, the first ADC beat taken at edge
   R + 2 or later is beat 0.
4. Use ``axi_rst_n`` alone to recover the bus without disturbing the data path.

On entry, the AXI ready and valid outputs go low from the third ``axi_clk`` edge that sees the
reset low, and ``fec_valid`` goes low from the tenth ``clk`` edge after ``rst_n`` falls. With a
reset of the minimum length, a FEC burst under way can therefore run on for 2 cycles after
``rst_n`` is released. The
constraints bound the spread of each reset over the spine to one ``clk`` period, so both
domains leave reset within a cycle of each other.

Scan
====

Every functional flop is a scan flop with its scan enable on ``scan_en``, and every clock gate
opens while ``scan_en`` is high. Chain c runs from ``scan_in[c]`` through the four chains of
``u_tile_c`` and then through a strip of the top's own flops to ``scan_out[c]``. Every stage
inverts, because the kit's scan flop has only a QN output.

=============  ====================  =============  ==========  =================================
Chains         Tile flops            Top flops      Length      ``scan_out`` against ``scan_in``
=============  ====================  =============  ==========  =================================
0 to 7         813 + 814 + 814 +     301            3,556       same polarity
               814 = 3,255
8 to 15        3,255                 302            3,557       inverted
=============  ====================  =============  ==========  =================================

The lengths come from the floorplan check of the release 1.1 layout (run V21), and are those
of release 1.0 (``make check-floorplan-top``). The project's scan shift simulation of that
layout, on the final netlists of both levels, shifted 64 random bits through each of the
sixteen chains at 100 MHz with no error (``make check-scan-top``). A full load therefore takes
3,557 shift cycles, 35.57 us at 100 MHz.

=======  ===============  =============  ===========  =============================
Mode     ``test_mode``    ``scan_en``    ``clk``      ``axi_clk``
=======  ===============  =============  ===========  =============================
func     0                0              1.0 GHz      500 MHz, from the divider
shift    1                1              100 MHz      ``clk``
=======  ===============  =============  ===========  =============================

Use this sequence:

1. With ``rst_n`` asserted, set ``test_mode`` high and hold it for the whole test. Keep
   ``rst_n`` low for its minimum length after the change. The clock mux is a plain AND-OR gate,
   so ``axi_clk`` can carry a short pulse when ``test_mode`` changes, and the reset clears what
   that pulse disturbs.
2. Run ``clk`` at the shift period of 10 ns and release ``rst_n``. The scan shift simulation
   held both resets high while shifting.
3. Raise ``scan_en`` and shift. Change ``scan_en`` only within its 500 ps budget after a
   ``clk`` edge. Its edge is timed only by the layout constraints, with ten ``clk`` periods (one
   shift period) of setup and its hold at the launch edge, because both sign-off modes hold it
   constant.
4. After the test, lower ``scan_en``, assert ``rst_n`` and lower ``test_mode``. Start ``clk`` at
   1.0 GHz with ``axi_clk_phase`` and keep ``rst_n`` low for its minimum length, because the
   registers hold shifted data until the reset clears them.

The constraints time only shifting. A capture cycle (``test_mode`` high, ``scan_en`` low) lies
in neither mode and has not been timed, at any frequency.

Power
=====

Supply and drop
---------------

The block has one supply pair, ``VDD`` and ``VSS``, without power domains or switches. The
static drop must stay within 3 % per rail, shared as 0.8 % in the tile and 2.2 % at the top
(the specification, section Power). The top's share is 15.4 mV at the typical 0.70 V.

==================================  ===========  =================  =================  ==================================
Figure                              Share        Result             1.0                Source
==================================  ===========  =================  =================  ==================================
Tile, sign-off, workload            0.8 %        0.20 %             0.20 %             sign-off, clean build of commit
                                                                                       7961cbe
Tile, estimate at 34 mW, every      0.8 %        0.42 %             0.42 %             tile power grid record (run T10),
input toggling at 0.2 of the clock                                                     not repeated
Top, sign-off, VDD                  2.2 %        0.72 % (5.03 mV)   0.72 % (5.04 mV)   sign-off run U9, and the clean
                                                                                       build of commit 7961cbe for 1.0
Top, sign-off, VSS                  2.2 %        0.94 % (6.61 mV)   0.94 % (6.57 mV)   sign-off run U9, and the clean
                                                                                       build of commit 7961cbe for 1.0
Both levels, worst rail             3 %          1.14 %             1.14 %             sum of the sign-off figures
==================================  ===========  =================  =================  ==================================

Sign-off read the drop at the typical corner with ideal supplies at the feed points of the bump
plan above, and each tile drawing the 8.57 mW of its own workload run. The worst points of both
rails lie at ring SRAMs (``u_beat_ring.bank[2].u_even`` for VDD and ``u_beat_ring.bank[1].u_even``
for VSS). The tile's estimate stays the figure to design by, since the workload may not show the
tile's busiest traffic.

Workload power
--------------

The power comes from the sign-off run of the testbench's ``workload`` run, in mission mode at the
typical corner, which keeps every tile busy. The 1.0 column comes from the sign-off of the clean
build of commit 7961cbe.

===========================  ============  ============  ==============================================
Part                         Power         1.0           Source
===========================  ============  ============  ==============================================
Sixteen tiles                137.1 mW      137.1 mW      8.57 mW each, tile's sign-off, clean build of
                                                         commit 7961cbe
Twelve SRAMs                 66.4 mW       66.4 mW       5.51 to 5.55 mW each, sign-off run U9
Top's own cells              24.9 mW       27.4 mW       sign-off run U9
Top's own clock network,     3.617 mW      3.882 mW      ``make clock-power-top`` on the power table
part of its own cells                                    of sign-off run U9
Block                        228.5 mW      231.0 mW      sign-off run U9
===========================  ============  ============  ==============================================

The activity comes from a simulation without cell delays, so glitch power is left out.

In ``rxdsp_top_lp`` each SRAM draws its own power only in the cycles that use its ports. The
static drop must count 3.5 mW for every SRAM, so sign-off adds 1.396 mW to each, which is
3.5 mW less the lowest SRAM's own power. The ring's SRAMs are then counted up to 3.78 mW,
above their own power, which is on the safe side for the drop. The table gives the figures of
sign-off run U31 (``make sram-power``; the whole split by unit and class is in the record
Workload power by unit and class).

=============================  ============  =============  ==========  ==================
SRAM                           Own power     Read rate      Write rate  Counted in the drop
=============================  ============  =============  ==========  ==================
Ring, even beat (five)         2.259 to      0.414          0.368       3.655 to 3.669 mW
                               2.273 mW
Ring, odd beat (five)          2.376 to      0.460          0.368       3.772 to 3.775 mW
                               2.379 mW
Decision, tiles 8 to 15        2.104 mW      0.365          0.368       3.500 mW
Decision, tiles 0 to 7         2.119 mW      0.368          0.368       3.515 mW
Twelve SRAMs                   27.461 mW                                44.213 mW
Block, sign-off figure                                                  205.914 mW
=============================  ============  =============  ==========  ==================

The rates are the share of the workload's cycles in which the port's enable is high. The
workload starts and ends idle, so a steady stream gives somewhat higher rates and power.

SRAM estimates
--------------

The SRAM macro has a typical Liberty view only, and no GDS. Every figure that rests on it is an
estimate: its timing is derated by 10 % at both the slow and the fast corner (read access about
218 ps), the 66.4 mW above is what its Liberty states with both clocks running at 1 GHz, and the
static drop at the SRAMs, which are the worst points of both rails, rests on that power.

Hand-off views
==============

``make handoff`` copies and writes the views into ``build/handoff/rxdsp_top`` and
``build/handoff/rxdsp_tile``, with a manifest that records the commit and the state of the tree.
From release 1.6 the 1.0 GHz set holds the tile with gated registers (``build/lp2/spare``)
under the top with gated SRAM clocks (``build/lp/spare``), whose GDS and timing views in
``build/lp2/top`` are written again with the new tile's, because paths from the top's ports run
through the tiles' ports. The manifest names both layout folders, and ``make handoff`` checks both LEF
views against release 1.0's tile and release 1.2's top byte for byte. ``make handoff-lp``
writes release 1.5's set, with the spare tile, into ``build/handoff_lp``. The 1.1 GHz set in
``build/handoff_1100`` is as released.
This guide describes the set that it writes from the release 1.1 layout (run V21) at commit
776cb75. The set of release 1.0, written in the clean build of commit 7961cbe, and its manifest
are described in the hand-off build record. A set written from another layout needs the figures
of this guide again.

=====================================  ==============================================================
File                                   Valid for
=====================================  ==============================================================
``rxdsp_top.gds``                      the whole block with the tiles' own GDS merged in. The SRAM
                                       cells are empty, because the kit has no SRAM layout, and the
                                       SRAM LEF stands for them. Sign-off's DRC ran on 285 of the
                                       die's 1,424 windows (0 judged markers) in run U9 of the
                                       release 1.1 layout.
``rxdsp_top.lef``                      placement and routing of the chip. Pins, supply strap ends and
                                       an obstruction over the whole outline on M1 to M9, R0 only.
``rxdsp_top_slow.lib``,                chip timing in mission mode at SS and FF (``test_mode`` held
``rxdsp_top_fast.lib``                 low, no driving cells). Every arc is related to ``clk`` (see
                                       Clocks). ``scan_en`` keeps its arcs, so hold it low by case
                                       analysis in mission mode, as the block's functional
                                       constraints do. There is no typical view of the top.
``rxdsp_top_lvs.v``                    LVS, with the supply connections, fill and taps
``rxdsp_top_sim.v``                    gate-level simulation, without fill and tap cells, together
                                       with ``rxdsp_tile_sim.v``, the kit's cell models and the
                                       project's SRAM model (``tb/models/fakeregfile_128x64.v``)
``rxdsp_top_slow.spef``,               the top's own nets, one file a corner. The kit has one set of
``_typical.spef``, ``_fast.spef``      extraction rules, so the three are the same. Timing of the
                                       whole hierarchy also needs the tile's SPEF for each of the
                                       sixteen instances.
``rxdsp_top_func_slow.sdc``,           stand-alone constraints of each mode (func, shift) and corner,
``_func_fast.sdc``,                    with the mean-arrival reference of the budgets resolved for
``_shift_slow.sdc``,                   that corner
``_shift_fast.sdc``
``rxdsp_tile.gds``, ``.lef``           the tile. On the hand-off of run U5 its GDS had the same
                                       geometry as the tile in the top's GDS (a KLayout XOR of all
                                       49 layers was empty), though not the same bytes. The XOR was
                                       not repeated on the clean build of commit 7961cbe or on the
                                       release 1.1 layout. The LEF carries ``SYMMETRY X Y``.
``rxdsp_tile_slow.lib``,               the tile's timing model at SS, TT and FF, as the top's layout
``_typical.lib``, ``_fast.lib``        and sign-off read it
``rxdsp_tile_lvs.v``,                  the tile's LVS and simulation netlists
``rxdsp_tile_sim.v``
``rxdsp_tile_slow.spef``,              the tile's nets at each corner, the same three times
``_typical.spef``, ``_fast.spef``
``rxdsp_tile_func_*.sdc``,             stand-alone constraints of the tile for each mode and corner
``rxdsp_tile_shift_*.sdc``
``slices.tcl``, ``slices.tsv``         the tile's slice script and its site table (1,093 registers
                                       and their sites). They hold only for the tile of the clean
                                       build of commit 7961cbe, and a tile laid out again must keep
                                       every one of these registers within 2 um of its site.
=====================================  ==============================================================

``make check-handoff-sdc`` reads each hand-off SDC back alone and compares its slack, and the
constraints as the timer holds them, with the mode's own constraints read as the flow reads
them, one corner a session. It is one of the own checks that ``make signoff`` runs. On the
release 1.1 layout it was run apart from sign-off run U9, on the hand-off set written from that
layout. All ten sessions (both levels, both modes, every corner of each level's views) agreed to
0.000 ps, with identical constraints as held. The tile's rows are those of release 1.0, and the
top's rows read:

=====  =====  =======  ============  ============
Level  Mode   Corner   Setup (ps)    Hold (ps)
=====  =====  =======  ============  ============
tile   func   slow     19.985        28.094
tile   func   typical  96.778        14.097
tile   func   fast     136.665       7.252
tile   shift  slow     4,722.623     28.094
tile   shift  typical  4,796.778     14.097
tile   shift  fast     4,839.272     7.252
top    func   slow     69.299        44.832
top    func   fast     246.230       13.393
top    shift  slow     919.468       50.530
top    shift  fast     960.898       13.471
=====  =====  =======  ============  ============

The Liberty views of the release 1.1 layout (run V21) were compared with that layout (the
record Views against the layout). Port to register paths agreed within 0.005 ps and register
to port paths read up to 0.53 ps less slack through the views at the top and up to 0.21 ps at
the tile. The views of the clean build of commit 7961cbe were not compared.

Layout revision
===============

INFO (0x088) bits [31:24] hold the layout revision. It reads 0x00 up to
release 1.3 and 0x01 after release 1.4's metal-only change of the 1.0 GHz
layout. Bits [23:0] keep their meaning, the build parameters, and a write to
INFO is still answered SLVERR (interface description, Registers).

=======================================  ===================  ==============
Layout                                   Bits [31:24]         INFO
=======================================  ===================  ==============
Releases 1.0 to 1.2, 1.0 GHz             0x00                 0x0010200B
Release 1.3, 1.1 GHz grade               0x00                 0x0010200B
Release 1.4, 1.0 GHz, metal-only ECO     0x01                 0x0110200B
=======================================  ===================  ==============

Firmware that must tell metal revisions apart reads bits [31:24]. Firmware
that checks the build parameters must compare bits [23:0] alone, because a
metal revision changes the upper byte and nothing else. Note that the
revision does not tell the grades apart, because the 1.1 GHz grade is a
layout of its own and reads 0x00. The testbench of release 1.4's sources
(``make metal-source``) expects 0x0110200B on every INFO read.

Spare cells
===========

Release 1.4's layouts hold clusters of spare cells for later fixes made in
metal and vias alone. The tile has 13 clusters and the top 14, each with 16
spares (two NAND2, two NOR2, three inverters, an AOI22, an OAI22, an XOR2, a
buffer, three HB3 delay cells and two scan flops) and its own TIELO and TIEHI
cells. They went into release 1.0's tile and release 1.2's top in free sites,
so no cell of those layouts moved and both LEF views are those releases' byte
for byte. Every spare input is tied low and every spare output is open. The
spare flops are on no clock and no scan chain, so the scan chains and their
lengths (see Scan) are unchanged. Nothing of yours connects to a spare.
``make handoff`` delivers the spare tile and the metal-ECO'd top and checks
that their LEF views equal release 1.0's tile and release 1.2's top
(``make check-release-lef``). The 1.1 GHz grade has no spares.

The map below is taken from the stage's spare lists (``spares.tsv`` of each
level, run K5 for the tile and K6 for the top in the record Spare cells,
release 1.4). A centre is the mean of the centres of the cluster's 18 cells,
in um from the south-west corner of the level's outline. For a tile in the
south row, which is mirrored (MX), take y from the tile's north edge instead.
No spare of the tile is used, in any of the sixteen tiles.

=================  ===========================================  ======  ======  ====  ====
Tile cluster       Registers it serves                          x (um)  y (um)  Used  Left
=================  ===========================================  ======  ======  ====  ====
``control``        ``reset_n``, beat and coefficient inputs     45.88   5.27    0     16
``shadow``         coefficient bank (``u_bank``)                29.35   24.72   0     16
``input``          ``u_input`` and ``beat_data_q``              39.80   6.46    0     16
``rotation``       ``u_rotation``                               18.88   21.80   0     16
``ffe0``           ``u_ffe_0``                                  42.18   34.22   0     16
``ffe1``           ``u_ffe_1``                                  37.67   17.68   0     16
``strobes``        valid, first, apply and FFE line strobes     48.75   23.76   0     16
``postfilter``     ``u_postfilter``                             53.52   37.76   0     16
``metric0``        branch metrics of ``u_detector_0``           67.51   32.97   0     16
``metric1``        branch metrics of ``u_detector_1``           74.04   21.43   0     16
``survivor0``      ACS, step and emit of ``u_detector_0``       85.01   31.00   0     16
``survivor1``      ACS, step and emit of ``u_detector_1``       78.96   8.73    0     16
``packer``         ``u_packer``                                 92.00   12.86   0     16
=================  ===========================================  ======  ======  ====  ====

=================  ===========================================  ======  ======  ====  ====
Top cluster        Registers it serves                          x (um)  y (um)  Used  Left
=================  ===========================================  ======  ======  ====  ====
``axi``            AXI4-Lite slave, ``axi_clk`` registers of    9.86    68.81   3     13
                   the clock and reset block
``loader``         ``u_coefficient_loader``                     28.20   63.09   0     16
``ring``           ADC capture, beat ring and core reset        164.14  64.33   0     16
                   synchronizer
``dispatcher``     ``u_dispatcher``                             203.68  69.87   0     16
``column0``        broadcast and merge control, column 0        56.14   66.32   0     16
``column1``        the same, column 1                           173.87  77.82   0     16
``column2``        the same, column 2                           286.51  70.28   0     16
``column3``        the same, column 3                           395.07  62.98   0     16
``column4``        the same, column 4                           481.99  62.98   0     16
``column5``        the same, column 5                           613.67  63.24   0     16
``column6``        the same, column 6                           716.67  63.25   0     16
``column7``        the same, column 7                           811.06  64.60   0     16
``broadcast2``     broadcast control of the third stage         367.87  62.31   0     16
``decision``       decision buffer and FEC output               861.66  80.54   0     16
=================  ===========================================  ======  ======  ====  ====

The three spares used at the top are ``spare_axi_nand0``, ``spare_axi_inv0``
and ``spare_axi_nand1``, which make the layout revision's mux in front of
``u_axi.rdata_q[24]``. The flow description gives the queries that place
each cluster (section Spare cells) and the metal-only ECO (section Metal-only
ECO of the top).

Open points
===========

``tb/pending`` lists the aims that release 1.1 misses (hold cells, workload power, core
skew, clock arrival at the tiles and the clock trunk of the plan). The top's mutation check
builds its testbench and passes in release 1.0's sign-off run (U7) and in run U9 with 29 of 30
mutants caught (at least 85 %) and 19 of 20 control mutants (at least 70 %). The two survivors,
the reset of coefficient 17's clock gate enable in ``u_tile_15`` (5) and the reset of a branch
metric's valid flag in ``u_tile_6`` (106), cannot be observed at any port, for the reasons
given in the record of the top mutation check.

These points are unchecked, or checked in part:

- A capture cycle in test mode has not been timed (see Scan).
- Sign-off's DRC reads a draw of each die's windows (285 of the top's 1,424, 36 of the tile's
  60). Further draws on the release 1.0 layouts and the share of each die read at least once
  are in the record DRC windows. The rest is unchecked.
- LVS traced the GDS's metal and vias to the cells' pins, because the kit has no LVS deck, and
  no device was extracted. The top's run took the SRAMs as their LEF pins and traced the tiles
  to their pins, and the tile's own run checked the tile.
- The port delays of the hand-off SDC name a reference pin, the clock pin of the register
  nearest the mean clock arrival at that corner, instead of numbers. Numbers in place of the
  pin were tried and do not reproduce the block's slack (the hand-off build record, section
  Stand-alone constraints). An input delay given as the budget plus the reference's arrival in
  the comment above it comes out exact, but an output delay does not, because the timer credits
  the clock path that the launching register shares with the reference.
- The fast-corner hold of the top's outputs depends on the reference register and reads from
  +16.3 to +43.8 ps, depending on the session (see Port budgets).
- Every figure through the SRAMs is an estimate (see Power).
