=============
Top floorplan
=============

The top (``rxdsp_top``) is a long rectangle. Two rows of eight tiles flank a spine that runs
west to east and holds the top's own logic and its twelve SRAMs in the order of the data flow.
The outline is the specification's (section Floorplan). This document gives the physical plan
that the top's flow scripts build, with the sizes and margins derived, so that you can rebuild
it, check it, or change it when the tile's outline changes.

Every size that depends on the tile is taken from the tile's LEF when the floorplan runs. The
figures below name both the planned tile of 105 x 52 um and the final tile of the current run
(99.900 x 51.030 um, see the record of the top on the final tile).

Sizes and margins
=================

==========================  =====================================  ===================  ================
Item                        Derivation                             Planned tile         Current run
==========================  =====================================  ===================  ================
Tile                        the tile's LEF                         105 x 52 um          99.900 x 51.030
Channel between tiles       pass-through only, see below           10 um                9.97 to 10.01
End column, west and east   port buffers, see below                10 um                10 um
Spine height                SRAM and routing cut, see below        54 um                54 um
Core margin                 four rows                              1.08 um              1.08 um
Die width                   2 x 10 + 8 W + 7 x 10                  930.0 um             889.218 um
Die height                  2 x 1.08 + 2 H + 54                    160.38 um            158.220 um
Macro halo                  four rows, on every side               1.08 um              1.08 um
==========================  =====================================  ===================  ================

The die width and height are rounded up to whole sites (0.054 um) and rows (0.27 um).

Spine height. The ten ring SRAMs (33.6 um tall) stand in the spine, and the widest cut across
it lies in the ring, where about 550 signals run east and west: the ADC data to the pairs
further east, the read data of the pairs further west on its way to the dispatcher, and the
addresses and enables. The SRAMs block M1 to M4 over their own outline. With 54 um, 10.2 um
are left above and below each SRAM, which gives 425 M4 tracks, and M6 runs over the whole
spine with about 690 tracks after the grid's straps. The cut then uses about half of its
horizontal tracks. A 40 um spine would leave about 645 tracks for the same 550 signals. The
broadcast section needs less (288 beat bits, 64 decision bits and about 40 controls).

Channels. The channel between two tiles carries nothing but the 129 pass-through wires of its
row, which cross straight on M4 at the tile pins' 0.192 um pitch, so the specification's limit
of 12 um is not needed. 10 um leaves each tile its 1.08 um halo and 7.8 um of rows for hold
buffers on the pass-through. A soft placement blockage keeps other logic out of the channels.

End columns. The west column holds the input buffers of the pass-through (129 in each row band)
in 7.8 um of rows, the east column the output buffers. The end caps of these short rows are
tap cells, so every cell there lies within a few microns of a tap.

Tiles
=====

The north row (``u_tile_0`` to ``u_tile_7``) is placed in R0 with its spine edge facing south.
The south row (``u_tile_8`` to ``u_tile_15``) is mirrored (MX) so that its spine edge faces
north. Column k of both rows starts at x = 10 + k (W + 10). The south row sits on the core's
south edge, and the north row is taken down to the M4 pitch from the core's north edge, because
``place_macro`` moves a tile onto the tracks of its pins and must not push it past the core.
Each tile's clock pin lies at the middle of its spine edge.

The tile's LEF must allow the mirrored row (``SYMMETRY X Y``). The tile's views script writes
that line, and the top's run-time copy of the tile's views in ``build/top/tile_views`` adds it to
a LEF written before.

Spine
=====

The spine holds, from the west:

1. the ADC, AXI4-Lite and control pins, their input registers, the clock divider and the reset
   synchronizers (x from 0 to 30 um),
2. the ring: five back-to-back pairs of SRAMs, slice s at x = 30 + 36.72 s, each pair with the
   even-beat SRAM in R0 (pins west) and the odd-beat SRAM mirrored (MY, pins east) 0.056 um
   behind it, and a 20 um gap of logic between pairs,
3. the dispatcher, east of the last pair,
4. the broadcast pipeline, one register bank for each tile column, and the decision merge,
   one stage for each column, along the rest of the spine,
5. the two decision SRAMs face to face near the east end, the low one (tiles 0 to 7) mirrored
   with pins east and the high one in R0 with pins west, with the write registers and the read
   registers in the 20 um gap between them,
6. the FEC output registers and pins at the east end.

The SRAMs sit in the middle of the spine on the M4 pitch, like their pins. Each SRAM is moved
east, by less than 0.048 um, to the first place where an M5 track runs 0.012 um outside its
pin edge. The router then takes each pin out on M4 and drops its via beside the SRAM. With a
track over the pins, the vias' M4 ends reach the SRAM's own M4 rails 0.024 um behind the pins
and break their spacing (see the top's routing record). The track 0.036 um inside the pin edge
is still open to the router, and a via there reaches a rail with its M4 end, so the floorplan
bars V4 over each SRAM from 0.04 to 0.1 um inside its pin edge. The blockage keeps 0.04 um from
the vias on the outer track, more than the V4 cut spacing of 0.034 um. An M4 blockage in the
same place does not serve: a pin's wire that ends 0.024 um from it breaks the M4 end-of-line
rule (0.04 um), at every pin. The two SRAMs of a pair stand at least 0.05 um apart (0.056 um
once on the tracks), because the 0.008 um that the track rule would leave between their M1 to
M3 obstructions breaks those layers' spacing.

Each ring gap faces two SRAM pin edges. It holds the hold buffers of about 80 timed inputs per
SRAM (data, addresses and enables, the write mask being tied), about five buffers each, and the
escape of 2 x 144 pins on M3 and M5.

Bus slices
==========

The spine's main job is a 288-bit bus from the ring to sixteen tiles and a 64-bit bus back to
the decision buffer. Before placement, ``flow/top_slices.tcl`` fixes the registers of these
buses in bit order under the pins they serve, and the placer places the other logic around them.

==============================  ==================================  ===========================
Registers                       Place                               Rows
==============================  ==================================  ===========================
Broadcast bank of column c      under ``beat_data[i]`` of the       9 rows from y 53.73 um,
(``u_broadcast.stage[c]``,      column's two tiles, which share x   the channel south of the
``beat_q``, 288 bits)                                               SRAMs
Coefficient and flag            under the matching control pin      same rows
registers of column c (19)      (``coef_*``, ``beat_valid``,
                                ``beat_first``)
Merge stage of column c         under ``dec_data[j]``               9 rows from y 97.47 um,
(``u_merge.stage[c]``, 64)                                          north of the SRAMs
ADC capture, ring slice s       west of the slice's even SRAM,      the write-data pins' rows
(64 bits, 32 in slice 4)        level with its write-data pins
Ring read register, slice s     east of the slice's odd SRAM,       the read-data pins' rows
                                level with its read-data pins
==============================  ==================================  ===========================

Band height. A column's 288 beat pins span 83 um, at 0.298 um in the west half of the tile's
edge and 0.216 um in the east half. A bit takes a scan flop (1.35 um) and its driver
(0.43 um), so the east half needs 1.78 / 0.216, about eight rows, and the band has nine.

Driver size. Each register's own inverter behind QN drives the bus bit. It is sized to
``INVx6`` and placed beside the flop. A bank bit drives the next bank 110 um east and the pins
of its two tiles 27 um north and south of the spine's middle, about 164 um of wire and 30 fF.
An ``INVx6`` drives that at the slow corner in 59 ps with an 89 ps slew (128 ps at the far pin),
against a 320 ps limit, so that no bit needs a repeater. The driver's output net is held with
``set_dont_touch`` for the banks, the controls, the merge stages and the ring's read
registers. Without that, repair cut each bus wire every 35 to 40 um (``tools/README.rst``).

Placement then runs timing-driven without repair while it spreads the cells
(``-keep_resize_below_overflow 0``), because the placer's own repair put about 14,000 buffers on
the fixed bus nets. The ADC capture registers beside the SRAMs leave long wires from the ADC
pins (up to 190 um), which repair buffers as usual.

Pins
====

==================  ===========================================  ======================================
Edge                Ports                                        Place
==================  ===========================================  ======================================
West, north band    ``dac_in_data[127:0]``, ``dac_in_valid``     level with the pins of ``u_tile_0``
West, spine         ``scan_in[7:0]``                             top 4 % of the spine
West, spine         ``adc_data``, ``adc_valid``                  56 to 96 % of the spine height
West, spine         ``clk``                                      middle of the spine
West, spine         ``rst_n``, ``axi_rst_n``,                    44 to 56 %
                    ``axi_clk_phase``, ``scan_en``,
                    ``test_mode``
West, spine         ``s_axi_*``                                  4 to 44 %
West, spine         ``scan_in[15:8]``                            bottom 4 %
West, south band    ``dac_in_data[255:128]``                     level with the pins of ``u_tile_8``
East, north band    ``dac_out_data[127:0]``, ``dac_out_valid``   level with the pins of ``u_tile_7``
East, spine         ``scan_out[7:0]``                            top 10 %
East, spine         ``fec_data``, ``fec_valid``                  30 to 70 %
East, spine         ``scan_out[15:8]``                           bottom 10 %
East, south band    ``dac_out_data[255:128]``                    level with the pins of ``u_tile_15``
==================  ===========================================  ======================================

The pass-through pins are placed on M4 at the height of the tile pin that each meets, so that
the wire from the die edge runs straight. The spine pins go on M4 and M6, at least two tracks
apart. The scan outputs sit at the east end, so that each chain runs west to east along the
spine like the data. Note that ``dac_in_valid`` also feeds ``u_tile_8`` in the south row, which
makes it the longest pass-through input.

Power grid
==========

==========  ==========================  ===========================================================
Layer       Straps                      Purpose
==========  ==========================  ===========================================================
M1, M2      rails along every row       cells in the spine and the end columns
M5          0.12 um, pitch 2.16 um      cell grid, kept 1.08 um off the SRAMs, and over each SRAM
                                        a macro grid on its M4 rails
M6          0.288 um, pitch 4.32 um     cell grid, also over the SRAMs
M7          0.544 um, pitch 5.4 um      over the whole die, joined to the tiles' M6 grid
M8          2.0 um, pitch 6.0 um        horizontal mesh
M9          2.0 um, pitch 6.0 um        vertical mesh, fed at the bumps
==========  ==========================  ===========================================================

The pitch is that of one VDD and one VSS strap. The vias between M6 and M7 use a cut pitch of
0.078 um and those between M8 and M9 one of 0.114 um, because pdngen's own pitches break the
kit's cut spacing there. M8 and M9 straps of 1 um or more need 1 um of spacing, so 2.0 um
straps at 6.0 um give each net a third of both layers.

The top's share of the static drop is 2.2 % of the supply (15.4 mV at the typical 0.70 V). The
supplies are fed at bumps on M9 in a checkerboard of VDD and VSS at a 30 um pitch, so that each
net has a bump every 42 um on the diagonals. Under each 16 um pad, every strap of the pad's net
is a feed point, which gives 219 VDD and 144 VSS points on the current die. ``make
power-sources-top`` writes these points into sign-off's power sources from the routed DEF, and
``make check-power-sources`` fails when the committed list no longer matches the layout.

The drop rests on two assumptions that must be replaced: each tile draws 40 mW
(``tile_power_mw`` in the flow settings) until the tile's own power run gives its figure, and
M8 and M9 take the extraction rules' resistance of 8.4 and 8.9 mohm per um, because the
platform gives them none. The current estimate is 1.01 % on each rail (see the top's power grid
record). The drop grows about in proportion to the tiles' power.

Clock tree
==========

``clk`` enters at the middle of the spine's west end. The tree builder builds the tree from the
pin over the top's registers and the tiles' clock pins, allowing for each tile's own insertion
delay as its Liberty view gives it (about 150 ps at the slow corner and 89 ps at the fast one).
The tree is built of ``BUFx12``, ``BUFx16f`` and ``BUFx24`` (LVT), with a ``BUFx24`` at the
root, and its nets are routed on M5 to M7, the upper levels with double spacing. Clock wires
are estimated on M5.

``flow/top_cts.tcl`` then corrects five parts of the tree, each from the timing of the
estimated wires:

- SRAMs. Their clock pins are taken off the clock net before the tree is built, because the
  tree builder would clock the macros ahead of the registers. Afterwards each SRAM gets a
  ``BUFx16f`` of its own, 2 um outside its clock pins, on the branch of the nearest register
  on ``clk``'s own tree, at the level of that branch (one to three above the register's leaf)
  that clocks the SRAM nearest to 15 ps ahead of the top's ``clk`` registers. The lead relieves
  the hold of the write data, whose ADC capture registers stand beside the pins. A register
  behind a clock gate or on ``axi_clk`` is never taken, because the SRAM would get its clock.
  In ``rxdsp_top_lp`` each pin keeps its own clock gate instead, and the gate takes the
  buffer's place, level and aim (flow description, section Top with gated SRAM clocks).
- The coefficient snapshot. Its clock gate drives 256 registers through a tree of its own,
  which the tree builder balances only roughly. The gate is lifted up the tree above it while
  that brings those registers nearer to 15 ps ahead of the other ``clk`` registers. Gates of
  16 registers or fewer drive them without a tree and stay.
- The tiles. Their views give the latest insertion delay, which the tree builder balances
  against, so the tiles' registers came about 20 ps ahead of the top's. Buffers (``BUFx2``)
  go in front of each tile's clock pin while that brings the top's ``clk`` registers nearer to
  the tiles' clock pins plus 150 ps, the tiles' mean latency at the slow corner on flat
  timing. The current layout has one.
- ``axi_clk``. It starts at the clock mux's output (``u_clock_reset.u_axi_clock_mux.u_mux/Y``)
  and has its own tree behind it, so its registers are clocked about 230 ps (slow) after the
  divider's clock pin. The divider therefore takes its clock from the root net, through a chain
  of ``BUFx16f`` hops that each drive about 107 um of wire to a point across the SRAM row and
  back, so that its delay follows the tree's from corner to corner, and small ``BUFx2`` trims
  beside the divider. Hops and trims are added while the ``axi_clk`` registers stay early on the
  estimate. The hops get the tree's wire rule (double spacing), as its upper nets have.
- The divider also drives a scan input, which the early divider clock would launch too soon.
  That load is split off behind a buffer, because hold repair does not touch the clock network.

The layout reads the ``axi_clk`` registers about 30 ps later at the slow corner than the
estimate placed them, and 10 to 20 ps earlier at the fast corner, so they are the latest clock
pins at the slow corner. The core skew across both levels is 85.2 ps at the slow corner and
45.3 ps at the fast one, and the tiles alone spread over 60 and 39 ps (see the top's clock
record, run V21).

A scripted trunk from the clock pin with matched taps at each column, with the tree builder
only below the taps, was built and laid out (runs V6 to V11 of the top's clock record). Its taps
matched within 10 ps, but it reached the tiles no sooner than the tree builder's tree, its long
nets beside the bus wires spread the early and late arrivals at the tiles' pins over 41 ps, and
the ``axi_clk`` registers could not be brought level at both corners, so it was not kept.

Hold repair
===========

Hold is repaired three times, each time only at the ends that miss the margin, with the hook
``tools/hooks/top_hold_repair.tcl``:

==================================  ==========  =====================================================
Stage                               Margin      Reason
==================================  ==========  =====================================================
after the clock tree                15 ps       global and detailed routing lower hold by up to 10 ps
on global routes                    5 ps        only ends that routing took below the margin
on extracted wires after routing    15 ps       the final extraction picks the port budgets'
                                                reference register again, which moved the ADC
                                                inputs' hold by up to 10 ps
==================================  ==========  =====================================================

The last repair runs in ``tools/hooks/top_routed_repair.tcl``, which also repairs setup and the
electrical limits on extracted wires and routes the changes. Setup repair on global routes goes
through ``tools/hooks/top_setup_repair.tcl``, which changes only the cells of failing paths.
The delay cell ``HB3xp67`` is freed for hold repair, although the barred ``*xp*`` pattern covers
it: it does the work of two or three small buffers, and it is the largest delay cell that routes
clean, so that each hold cell adds the most delay. ``HB4xp67`` stays barred, because its input
pin left M1 corner spacing faults after routing.

Scan chains
===========

The netlist joins ``scan_in[c]`` to the four chains of ``u_tile_c`` and those to
``scan_out[c]``. The flow swaps every flop of the top for its scan twin after the floorplan and,
after a first global placement, cuts the top's scan flops into sixteen strips of equal count
from west to east. Strips go to the chains in the order of their tiles along the spine
(``u_tile_0``, ``u_tile_8``, ``u_tile_1`` and so on), and each strip follows
``u_tile_c.scan_out[3]`` as a serpentine of four columns to ``scan_out[c]``. Within a strip the
flops on ``axi_clk`` come first, because that clock arrives later than ``clk``, so that shifting
from them into core flops cannot break hold. No chain ends on a synchronizer's first stage.

Running the flow
================

The targets are ``synth-top``, ``floorplan-top`` (floorplan and power grid), ``place-top``
(the bus slices, then placement),
``cts-top``, ``route-top`` and ``gds-top``, with one checkpoint per stage in ``build/top``
(``1_floorplan`` to ``6_final``, each as ``.odb`` and ``.def``), ``views-top`` for the top's
own LEF and Liberty, and ``ir-top`` for the drop. The settings are in ``flow/top.cfg``, by
stage. Synthesis takes the tile as a black box without timing, so the top needs no tile views
before its floorplan. The tools that run each step, and the hooks, are described in
``tools/README.rst``.

The final stage fills the rows, writes ``6_final.def`` and the netlists, and extracts one SPEF
for each corner (``6_final_slow.spef``, ``6_final_typical.spef`` and ``6_final_fast.spef``, all
the same, because the kit has one set of extraction rules). Note that the timer takes extracted
values only from a SPEF file, so every report on extracted wires reads the SPEF back first.
``flow/top_timing.tcl`` then times the final layout in functional mode
(``logs/6_timing_func.log``); set ``TIMING_SDC`` to time it in another mode. ``gds-top`` merges
the kit's cells and the tile's own GDS into ``rxdsp_top.gds``. The SRAM has no drawing in the
kit, so its cell stays empty and its LEF stands for it. ``views-top`` writes ``rxdsp_top.lef``
and ``rxdsp_top_slow.lib`` and ``rxdsp_top_fast.lib``, each corner in a session of its own from
the view constraints, which have no driving cells.

The layout reads a run-time copy of the tile's own views from ``build/tile``. While the tile is
not done you can set ``TILE_VIEWS=build/top/provisional`` to read an abstract of an earlier tile
checkpoint (``TILE_ABSTRACT_FROM``, the tile's clock tree stage by default), which
``flow/top_tile_abstract.tcl`` writes. Every top figure that rests on such an abstract is
provisional.
