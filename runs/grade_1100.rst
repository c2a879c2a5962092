1.1 GHz grade, release 1.3
==========================

Release 1.3 lays out both levels again at a 909 ps core clock with release
1.2's function, the 1.0 GHz outline and the 1.0 GHz pins. The grade runs the
stage scripts of 1.0 GHz with its own settings (``flow/tile_1100.cfg``,
``flow/top_1100.cfg``), constraints (``constraints/rxdsp_*_1100_*``) and build
folders (``make GRADE=1100``; ``doc/flow.rst``, section Speed grades). The runs
below are S1 to S6 of the working build. Setup is the worst at the slow corner
and hold the worst at the fast corner, from the flow's final report on its own
extraction unless a sign-off figure is named.

Runs
----

====  ==============================================  ========  =========  ======  =======  =======================
Run   Change                                          Reached   Setup      Hold    Cells    Result
                                                                (ps)       (ps)
====  ==============================================  ========  =========  ======  =======  =======================
S1    tile synthesized at 909 ps, core fixed at       views     +14.8      +9.4    18,430   sign-off PASS, +20.9 /
      1,810 sites by 181 rows, budgets 545, 682                                              +9.7 ps
      and 636 ps outside
S2    top from the patched sources at 909 ps on       views     +12.4      +9.1    19,312   ``frozen`` failed pins
      S1's views, pins by the pin placer                                                     and pin order
S3    pins copied from release 1.2's top with         views     -25.0      +13.0   19,312   ``axi_clk_phase`` to the
      ``place_pin``                                                                          divider 25 ps short
S4    ``axi_clk`` divider and phase register at       views     +23.4      +9.3    19,355   LEF pins 1 nm off
      the 1.0 GHz site beside the ``clk`` root                                               (odd-width M6 pins)
S5    ``place_pin`` centred on each pin's box         views     +3.7       +14.1   --       LEF pins 70 nm wide
                                                                                             where 69 were
S6    pins made as boxes in the database, with the    views     +23.4      +9.3    19,355   LEF equal to 1.2's;
      reference's status                                                                     sign-off PASS
====  ==============================================  ========  =========  ======  =======  =======================

S1 and S6 are the grade's layouts. The tile was not laid out again after S1.

First synthesis and placement by path class
-------------------------------------------

The tile synthesized to 15,868 cells and 2,284.9 um2 at 909 ps (15,987 cells
and 2,280.6 um2 at 1.0 GHz). In the fixed core that is 52.8 % before the scan
swap, repair and the tree, and the placed tile had 2,628.0 um2. The classes
below are read with ``scripts/path_classes.tcl``, which names a path by its
start and end register or port, on the functional constraints at the slow
corner. At placement the clocks are ideal and the wires estimated; after the
top's final stage the wires are the flow's extraction and the clocks
propagated.

========================================  ==============  ==============  ========================================
Class                                     1.0 GHz, top    1.1 GHz,        Planned fix
                                          placed (ps)     placed (ps)
========================================  ==============  ==============  ========================================
Tile FFE products to group sums           +28.6 (tile)    +19.4           none at placement; Vt and sizing by
                                                                          the flow's repair, tile aim +10 ps
Tile FFE coefficients to products         --              +20.3           as above
Tile ACS loop (``path_q`` to ``path_q``)  --              +22.5           as above
Tile rotation, post-filter                --              +23.3 to +28.2  as above
Tile survivor select                      --              above +260      none
ADC inputs to ``u_adc_capture``           +122.7          +67.3           read after the tree; capture slice may
                                                                          move toward the pins
``dac_in`` to the first tiles             +139.2          +83.5           read after the tree
Dispatcher (``beat_count_q`` to           +126.1          +49.6           none, a register path of the top
``lost_q``)
``axi_clk_phase`` to the divider          above +300      +231.0          read after the tree, which clocks the
                                                                          divider early
``dac_out`` from the last tiles           +248.0          +180.5          none
Tile to top (``dec_valid`` to the         +294.7          +195.3          none
merge)
========================================  ==============  ==============  ========================================

Placement's ideal clocks hide what the tree does to the ports, whose budgets
count from the mean clock arrival. After the tree and routing (S3, the
flow's extraction), three classes came out within 25 ps of zero and one
missed:

====================================  ===========  ===========  ===========
Class after the final stage           1.0 GHz      S3           S4 and S6
                                      (1.1 top)
====================================  ===========  ===========  ===========
``axi_clk_phase`` to the divider      +100.1       -25.1        +30.8
``dac_in`` to the first tiles         +77.2        +9.6         +25.5
ADC inputs                            +73.7        +16.3        +38.4
Dispatcher ``frame_q`` to             +90.3        +61.8        +36.7
``slot_written_q``
``dac_out``                           +183.7       +117.9       +121.6
====================================  ===========  ===========  ===========

(The 1.0 GHz column is release 1.1's top read the same way on placement
wires, since its final SPEF differs from the flow's only in the tiles.)

The phase input's budget counts from the mean clock arrival of the ``clk``
registers, and the divider that captures it is clocked early on purpose, by
a chain of its own from the root that levels ``axi_clk`` with ``clk``. In S3
the placer had drawn the divider and the phase register 52 um east of the
``clk`` root, toward the slave, which reads the phase register since release
1.2. The divider's output crossed 52 um back to the clock mux and took a
51 ps repair buffer, the mean ``clk`` arrival was 602 ps and the divider's
clock 270 ps. S4 gives the two registers the site where the 1.0 GHz placer had
put them, beside the root (a setting of the slice script). The repair buffer
is gone, the tree came out one level shallower, with the mean arrival at
536 ps and the divider at 247 ps, and the phase input went from -25.1 to
+30.8 ps:

=============================  ==========  ==========
Phase input, slow corner       S3          S4, S6
=============================  ==========  ==========
Mean ``clk`` arrival           602.4 ps    535.9 ps
Divider clock                  269.5 ps    246.5 ps
Input buffer and wire          30.3 ps     21.9 ps
Slack                          -25.1 ps    +30.8 ps
=============================  ==========  ==========

How much of the shallower tree is owed to the divider's site and how much to
the tree builder's response to any change was not separated. S5, with the
same site and pins that differed from S4's by 1 nm, gave the ADC inputs
+3.7 ps, so the layouts vary by tens of ps from run to run. The ADC capture
registers stay at their 1.0 GHz slice sites: the ADC class read +38.4 ps in
S6, so the move that the plan allowed was not needed, and the capture to SRAM
paths and the SRAM write-data hold were left as they were.

Tile aim and the 7.3 ps
-----------------------

The 1.0 GHz tile read +27.3 ps in its sign-off and +20.0 ps in the project's
flat timing. The flat check reads the SPEF that the layout tool extracted,
and the tile's own final report on that SPEF gave +20.0 ps too, on the same
FFE path. The grade repeats it: the tile's final report gives +14.8 ps, the
flat check +14.8 ps on the same path (``u_ffe_0.group_sum[2][0]`` to
``u_ffe_0.out_sample[6]``, inside ``u_tile_1``), and the tile's sign-off
+20.9 ps. The 7.3 ps is thus the difference between the two extractions of
the tile, and the tile's timing inside the top is that of the tile alone. The
grade's tile met the +10 ps aim at sign-off regardless.

Pins
----

The pin placer sorts the pins of each spine group by the netlist's pull, so
the grade's new netlist moved them (S2: ``frozen`` passed the outline and
ports and failed ``pins`` and ``pin_order``). The grade's settings now name
release 1.2's routed top, and the pin stage copies each signal pin's layer,
box and status from it. ``place_pin`` centres a pin on its location, and the
M6 pins of 69 nm width came out 1 nm off (S4) or 70 nm wide (S5), so S6
makes each pin's box in the database. S6's LEF equals release 1.2's top LEF
byte for byte, and so does the grade's tile LEF, whose pins the tile's pin
stage places from the die alone.

Sign-off of the working layouts
-------------------------------

U17 signed off S1 with ``--record``, U18 signed off S6 and failed only ``record``, which had no
row for the grade's top, and U19 signed off S6 again with ``--record``. The project's own checks
(``make own-checks-1100``) passed on S1 and S6, 14 of 14 before the budget check was added.

=========================  =============================  ============================
Figure                     ``rxdsp_tile_1100`` (S1, U17)  ``rxdsp_top_1100`` (S6, U19)
=========================  =============================  ============================
Verdict                    SIGNOFF PASS, 28 checks        SIGNOFF PASS, 30 checks
Setup at SS / hold at FF   +20.9 / +9.7 ps                +27.9 / +8.4 ps
Shift, setup / hold        +4,761.5 / +9.7 ps             +828.0 / +8.7 ps
Power (TT)                 9.64 mW                        254.2 mW, the tiles included
Static IR drop, VDD / VSS  0.26 / 0.26 %                  0.79 / 1.04 %
Cells                      18,430, 58.4 % of the core     19,355 own cells
Flat timing (own check)    --                             func +14.8 / +9.4 ps, shift
                                                          +866.0 / +9.4 ps
Core skew (own check)      --                             68.3 ps slow, 48.2 ps fast
Top hold buffers           --                             2,493 (``make GRADE=1100
                                                          buffer-breakdown-top``)
=========================  =============================  ============================

The top's shift setup of +828.0 ps is the reset's maximum delay, which the grade sets to one
909 ps period in both modes. The top's power is 254.2 mW against 228.5 mW at 1.0 GHz, 1.1 %
above the 251.4 mW that the clock ratio alone gives.
