Sign-off guards: the SRAMs' setup-check derate and CI on the handed-off levels
==============================================================================

The SRAMs' setup-check derate
-----------------------------

The SRAM macro has a typical Liberty view only, and the constraints derate its delays by 10 %
early and late. Its setup and hold checks had no derate: the check derates went out together,
with a reason given for the early one only, which eases the SRAMs' hold checks. The late check
derate (``set_timing_derate -late 1.10 -cell_check`` on ``fakeregfile_128x64``) is back, so every
SRAM input's setup check is 10 % harder than the view's figure. The early check derate stays
out. Both grades' tops source ``constraints/rxdsp_top.sdc``.

Two trials decided in which modes the derate stands:

- G1, the derate in every mode, the layout mode too, on a copy of the working build: the
  release 1.1 top's synthesized netlist, floorplan and grid came out as before (``synth.v``
  b007b2b1...), but its timing-driven placement moved (``3_place.def`` e2be53da... against
  9c4e3822...), and the routed DEF differed from release 1.1's (59b377d6... against
  44cee467...). No released top would be rebuilt as released, so the trial was stopped there.
- G2, the derate in the timed modes (functional, shift and views) and not in the layout mode:
  ``make GRADE=1100 sram-setup`` rebuilt the grade's top from synthesis, because the constraints
  file had changed, and its DEF came out equal to release 1.3's (3005648a...).

``make sram-setup`` (``flow/sram_setup.tcl``) reports the worst setup slack at each group of
SRAM input pins of a routed top in the functional mode's constraints, in a session that loads
the slow corner only, on the flow's extracted parasitics; ``make sram-setup-lp2`` does it for
release 1.5's gated top with the new tile's views. 896 of the 1,728 input pins have a setup path;
the mask pins and the ring's unused data bits are tied. The worst at SS, before and after the
change:

==============  ==============================  ==============================
Pins            1.0 GHz gated top               1.1 GHz grade's top
                (``rxdsp_top_lp2``), ps         (``rxdsp_top_1100``), ps
==============  ==============================  ==============================
``wen_in``      +287.7 -> +282.7                +309.9 -> +304.9
``ren_in``      +422.8 -> +417.8                +346.4 -> +341.4
``waddr_in``    +450.1 -> +445.1                +303.1 -> +298.1
``raddr_in``    +454.5 -> +449.5                +244.3 -> +239.3
``wdata_in``    +582.7 -> +577.7                +476.1 -> +471.1
Worst           +287.7 -> +282.7, ``wen_in``    +244.3 -> +239.3,
                of ring bank 0 odd              ``raddr_in[0]`` of ring bank 0
                                                even
==============  ==============================  ==============================

Every group lost 5.0 ps, 10 % of the view's 50 ps setup time: the worst path's library setup
time reads 55.0 ps after the change. The gated top's worst path runs from the ADC capture's
valid register to the write enable of ring bank 0's odd SRAM, whose clock comes through its
write gate (``ICGx4``). No path fails, so no ECO was needed. ``fault-sram-setup`` runs the
report with constraints that time nothing and sees it stop (``no setup path to the SRAMs'
pins``). Runs U39 and U40 signed off both grades' tops with the derate (record Clean
sign-off).

CI on the handed-off levels
---------------------------

CI had placed, proved and judged early release 1.0's tile and release 1.1's top only, while the
1.0 GHz levels handed off are the tile with gated registers and release 1.5's gated top. The new
steps, each timed on its own with 6 threads:

==========================  ======  =================================================================
Step                        Time    What it does
==========================  ======  =================================================================
``ci-place-tile-lp``        16 s    the fourth copy's tile with ``flow/tile_lp.cfg`` to placement
``ci-placed-tile-lp``       2 s     constraints that match nothing, unconstrained endpoints,
                                    legality, supplies
``ci-floorplan-tile-lp``    2 s     the floorplan and scan targets
``ci-equivalence-tile-lp``  7 s     the placed netlist against the fourth copy's RTL
``ci-early-tile-lp``        36 to   ``signoff run signoff/rxdsp_tile_lp.toml --early``
                            49 s
``ci-synth-top-lp``         3 s     the gated top synthesized from the third copy
``ci-early-top-lp2``        44 s    ``signoff run signoff/rxdsp_top_lp2.toml --early``
``ci-random-start-lp2``     33 s    the random-start resets, three seeds and three first resets, on
                                    the fourth copy's tile under the gated top
==========================  ======  =================================================================

They replace release 1.0's placed, floorplan, equivalence and early steps and release 1.1's
early step. Release 1.0's placement and release 1.1's synthesis stay, for the 1.1 GHz grade's
early steps. The placed tile with gated registers first failed the scan check: placement's
repair puts two inverters between the OR of ``scan_en`` and ``test_mode`` and the SE pins of 21
clock gates, and the chain tracer passed only buffers there. It now follows inverters and passes
an even count only.

``make check-ci-lp-faults`` plants eight faults, each in its own folder, and all eight failed for
the expected reason in 77 s:

====================================  ========================================  ==================================
Fault                                 Bad input                                 Seen
====================================  ========================================  ==================================
``fault-tile-lp-placed-query``        a constraint on a pin that does not       ``1 queries match nothing``
                                      exist
``fault-tile-lp-placed-output``       decision outputs without their budget     ``65 unconstrained endpoints``
``fault-tile-lp-placed-overlap``      one cell on top of another                ``placement is not legal:
                                                                                DPL-0033``
``fault-tile-lp-placed-supply``       VDD cut to its rails                      ``FAIL  supply VDD``
``fault-tile-lp-floorplan-rows``      the settings with 182 core rows           ``the DEF has 181 rows where the
                                                                                flow fixes 182``
``fault-tile-lp-gate-scan-enable``    an odd inverter count before the gates'   ``u_icg/SE does not follow
                                      SE pins                                   scan_en``
``fault-tile-lp-equivalence``         port register gates on the inverted       ``the netlist differs from the
                                      ``beat_valid``                            RTL (exit 1)``
``fault-random-start-lp2``            a level gate without its reset term       all 9 runs fail, e.g. ``block 1
                                                                                word 0`` wrong
====================================  ========================================  ==================================

The early steps run the sign-off command's own checks, which the project does not test.

``.ci/run`` on a fresh clone of 8bb4201 with an empty ``HOME``, alone on the machine, passed 25
of 25 steps in 1,000 s. The new steps took 5 to 105 s each there and had all ended before the
tile's bench did, at about 420 s; the benches with their mutants set the length (the tile's 416
s, the tops' 579 to 989 s). A first full run with the new steps, beside a clean build, took
1,730 s.

What CI still leaves out: the hold-cell swap runs in the tree stage, after placement, so a change
to it lands with CI green; the gated top's early run has no Liberty view of the new tile, which
CI does not build, so paths through the tiles' ports are not judged there (as in the step it
replaces); and the released configurations' placed-check faults write their logs into
``build/checks`` beside the real ones.
