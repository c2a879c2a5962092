Runs
====

The tile's runs, in order. Each ran the whole tile flow on the RTL of its
day; a record in this folder explains the runs that decided something.
Setup slack is the worst at the slow corner and hold the worst at the fast
corner, both from the flow's final report on extracted parasitics unless a
sign-off figure is named. Overflow is the placer's density overflow at the
end of global placement. DRC counts the detailed router's violations. Area is
the cell area without taps and fill.

====  ======================  ========  ==========  ===========  ===========  =========  =====  ===================
Run   Change                  Reached   Setup (ps)  TNS (ps)     Hold (ps)    Overflow   DRC    Area (um2), cells
====  ======================  ========  ==========  ===========  ===========  =========  =====  ===================
T1    first tile RTL,         place     +30.0       0            not timed    0.099      --     2479.4, 16,280
      ``FFE_TAPS`` 9                    (placed)
T2    first route, hold       views     +58.5       0            -0.3         0.099      0      2591.7, 17,466
      margin 5 ps
T3    hold margin 15 ps,      views     +56.7       0            +2.3         0.099      0      2636.4, 18,070
      pass-through on M4
T4    RTL update              views     +35.1       0            +0.3         0.099      0      2643.8, 18,171
T5    M6 straps every 5.4 um  views     +33.0       0            +0.8         0.099      0      2636.7, 18,087
T6    M5 straps every 2.7 um  views     +49.7       0            -1.6         0.099      0      2625.8, 17,931
T7    hold margin 25 ps       views     +40.6       0            +8.7         0.099      0      2795.6, 20,097
                                        (+20.0                   (+18.6
                                        sign-off)                sign-off)
T8    hold margin 10 ps and   views     +64.6       0            -1.6         0.099      0      2594.8, 17,440
      repair after routing              (+39.1                   (+7.5
                                        sign-off)                sign-off)
T9    ``FFE_TAPS`` 11,        views     +53.2       0            -2.4         0.099      0      2749.4, 18,391
      constraints read on               (+36.8      (0)          (+6.9
      estimated wires                   sign-off)                sign-off)
T10   core sized for the      views     +43.0       0            +1.5         0.100      0      2775.1, 18,882
      finished tile at 58 %             (+23.8                   (+9.6
                                        sign-off)                sign-off)
====  ======================  ========  ==========  ===========  ===========  =========  =====  ===================

The sign-off figures come from the slack check of ``signoff run`` with a
configuration that added the tile's port budgets (see ``tile_hold.rst``).
The tile's final report wrote the extracted SPEF but did not read it back
until the hand-off check found it, so the flow's own setup and hold figures
of T2 to T11 are timed without wire parasitics. Only the sign-off figures of
those runs include the wires.
T10 at placement: worst setup slack +28.6 ps, 17,083 cells, 55 % of the core;
finished, 58.5 % of the core.

T11 is T10 routed from M2 (commit 344a5c7), the layout that the sign-off
command passed (``tile_signoff.rst``): setup +27.3 ps, hold +8.0 ps, 0
router violations, 0 judged DRC markers, 2,761.5 um2 of cells in 18,712.

The top's runs follow. Setup is the worst of the functional paths at the slow
corner, hold the worst at the fast corner; scan-port paths are listed apart
where they differ. Cells are the top's own, without the tiles, SRAMs, taps and
fill.

====  ======================  ========  ==========  ===========  ===========  =========  =====  ===========
Run   Change                  Reached   Setup (ps)  TNS (ps)     Hold (ps)    Overflow   DRC    Cells
====  ======================  ========  ==========  ===========  ===========  =========  =====  ===========
U1    first top, provisional  place     +70.2       0            -0.3         0.099      --     26,072
      tile views                        (scan
                                        ports
                                        -375.6)
U2    SRAM pin tracks, pair   route     -30.1       not read     +11.5        0.099      17     32,435
      gap (provisional tile)            (global
                                        routes)
U3    final tile views,       final     +51.8       0            +15.0        0.099      0      29,186
      shorter clock tree,               (scan
      V4 blockages at SRAM              inputs
      pins                              -248.1)
U4    scan ports cut in       final     +46.0       0            +5.0         0.099      0      29,186
      mission mode, chain               (sign-off)               (sign-off)
      ends renamed
U5    divider clocked from    final     +52.9       0            +8.4         0.099      0      29,501
      the root by its own               (sign-off)               (sign-off)
      chain, larger SRAM
      clock buffers
U6    dispatcher's per-tile   sign-off  +45.0       0            +5.2         0.099      0      30,093
      registers, clean build            (sign-off)               (sign-off)
      of 7961cbe
U7    clean build of be92c87  sign-off  +45.0       0            +5.2         0.099      0      30,093
      (release 1.0), same               (sign-off)               (sign-off)
      DEF as U6
U8    clean build of c720f70  sign-off  +45.0       0            +5.2         0.099      0      30,093
      (records only since               (sign-off)               (sign-off)
      U7), same DEF as U7
U9    layout V21 (release     sign-off  +73.9       0            +9.0         --         0      19,128
      1.1), working build,              (sign-off)               (sign-off)
      ``--record``
U10   clean build of 776cb75  sign-off  +73.9       0            +9.0         --         0      19,128
      (release 1.1), same               (sign-off)               (sign-off)
      DEF as U9
U11   ECO layout P7,          sign-off  +74.0       0            +9.2         --         0      19,174
      working build                     (sign-off)               (sign-off)
U12   ECO layout P7,          sign-off  +74.0       0            +9.2         --         0      19,174
      ``--record``                      (sign-off)               (sign-off)
U13   ECO layout P10,         routing   --          --           --           --         --     19,169
      working build
U14   clean build of e56723b  drc       --          --           --           --         --     19,169
U15   clean build of 7d913d2  sign-off  +74.3       0            +9.3         --         0      19,169
      same ECO DEF as U13               (sign-off)               (sign-off)
U16   clean build of d203cf0  sign-off  +74.3       0            +9.3         --         0      19,169
      (release 1.2), same               (sign-off)               (sign-off)
      ECO DEF as U13
U17   grade tile S1,          sign-off  +20.9       0            +9.7         --         0      18,430
      working build,                    (sign-off)               (sign-off)
      ``--record``
U18   grade top S6,           sign-off  +27.9       0            +8.4         --         0      19,355
      working build                     (sign-off)               (sign-off)
U19   grade top S6,           sign-off  +27.9       0            +8.4         --         0      19,355
      ``--record``                      (sign-off)               (sign-off)
U20   clean build of b18d1dd  own       --          --           --           --         --     19,355
      same DEFs as S1, S6     checks
U21   clean build of 594f0db  sign-off  +27.9       0            +8.4         --         0      19,355
      (release 1.3), same               (sign-off)               (sign-off)
      DEFs as S1, S6
U22   spare tile K5, copy     sign-off  +27.3       0            +8.0         --         0      18,946
      of the working build              (sign-off)               (sign-off)
U23   spare top K6,           sign-off  +74.3       0            +9.3         --         0      19,421
      working build                     (sign-off)               (sign-off)
U24   spare tile K5,          sign-off  +27.3       0            +8.0         --         0      18,946
      ``--record``                      (sign-off)               (sign-off)
U25   metal top N2,           grid      --          --           --           --         --     19,421
      ``--record``
U26   spare tile K5 and       sign-off  +27.3       0            +8.0         --         0      18,946
      spare top K6                      (sign-off)               (sign-off)
U27   spare top K6,           sign-off  +74.3       0            +9.3         --         0      19,421
      ``--record``                      (sign-off)               (sign-off)
U28   metal top N2,           slack     +74.3       0            +9.3         --         --     19,421
      ``--record``, figure              (sign-off)               (sign-off)
      checks only
U29   clean build of 1069f87  sign-off  +74.3       0            +9.3         --         0      19,421
      (release 1.4), same               (sign-off)               (sign-off)
      DEFs as K5, K6, N2
U30   spare tile K5 again,    sign-off  +27.3       0            +8.0         --         0      18,946
      ``--release``                     (sign-off)               (sign-off)
U31   gated top L3,           sign-off  +101.3      0            +9.1         --         0      19,509
      ``--record``                      (sign-off)               (sign-off)
U32   clean build of 10c9d76  sign-off  +101.3      0            +9.1         --         0      19,509
      (release 1.5), same               (sign-off)               (sign-off)
      DEFs as L3
====  ======================  ========  ==========  ===========  ===========  =========  =====  ===========

Top records: ``top_place.rst`` (U1), ``top_power_grid.rst``,
``top_route.rst`` (U2), ``top_final.rst`` (U3), ``top_skew.rst`` (U5) and
``top_signoff.rst`` (U4, U5), ``top_mutants.rst`` (U6) and ``clean_signoff.rst`` (U6 to U8).
U6 failed only the sign-off command's ``record`` check, on the top's cell area, which the
dispatcher's change had moved 7 %. U7 is the release's run: both levels SIGNOFF PASS from one
``make signoff`` of a fresh clone. The tile of U6 and U7 is the same layout as T11. Other
records of the closure: ``top_flat_shift.rst``, ``top_flat_model.rst``, ``tile_mutants.rst``,
``random_start.rst``, ``drc_windows.rst``, ``top_power_sources.rst``, ``handoff.rst`` and
``handoff_views.rst``. U9 is the sign-off of release 1.1's layout (run V21 below) in the working
build, with ``--record``, which wrote its figures to ``signoff.csv``: SIGNOFF PASS, 29 checks.
U10 is release 1.1's run, both levels SIGNOFF PASS from one ``make signoff`` of a fresh clone of
its commit (``clean_signoff.rst``).

U11 to U16 are the sign-off runs of release 1.2, the functional ECO on release 1.1's routed top
(``signoff/rxdsp_top_eco.toml``, record ``top_eco.rst``, with the ECO's layout runs P1 to P10).
Their cells count the top's own cells after the ECO. U11 failed ``frozen``, whose exception list
named fill cells that the check does not count, and ``record``, which had no row for the ECO's
configuration. U12 wrote that row: SIGNOFF PASS, 30 checks. U13 and U14 stopped when the disk
filled up, U13 during DRC and U14 during DRC and the project's own checks, with every check
before that passed. U15 gave SIGNOFF PASS for the tile and the ECO'd top from one ``make signoff``
of a fresh clone, with every own check passed, but its ``make handoff`` stopped on the manifest,
which still compared the top's files with release 1.1's. U16, at the commit that mends it, is
release 1.2's run (``clean_signoff.rst``).

U17 to U21 are the sign-off runs of release 1.3, the 1.1 GHz grade
(``signoff/rxdsp_tile_1100.toml``, ``signoff/rxdsp_top_1100.toml``, record ``grade_1100.rst``
with the grade's layout runs S1 to S6). U17 and U19 wrote the grade's rows of ``signoff.csv``.
U18 failed only ``record``, which had no row for the grade's top yet. Three earlier runs of the
working build are not counted: the first of the grade's tile, during which its layout was
written again with the same result, the first of the grade's top, stopped once ``frozen`` had
failed on the pins of S2, and a first U19, stopped by a restart of the session. U20, the first
clean build, gave SIGNOFF PASS for ``rxdsp_tile``, ``rxdsp_tile_1100`` and ``rxdsp_top_eco`` and
checked the three 1.0 GHz DEFs against their releases, but its two sets of own checks, run side
by side, both failed ``check-rtl-frozen``: each proof of the freeze emptied the work folder
that the other was using (``rm: cannot remove .../equivalence/eco_rxdsp_top``). Every other own
check passed on both. U20 was stopped during the grade top's sign-off, and U21, at the commit
that runs the own checks one after the other, is release 1.3's run (``clean_signoff.rst``).

U22 to U29 are the sign-off runs of release 1.4, the spare bases and the metal-only ECO
(``signoff/rxdsp_tile_spare.toml``, ``signoff/rxdsp_top_spare.toml``,
``signoff/rxdsp_top_metal.toml``; records ``spares.rst`` with the spare stage's runs K1 to K6,
and ``top_metal_eco.rst`` with the ECO's runs N1 and N2). Their cells count each level's own
placed cells with the spares and ties, fill and taps aside. U22, on a copy of the spare tile,
failed ``frozen``, whose clock tree comparison counted the 26 spare flops as added sinks, and
``record``; the configurations then listed the spare flops under ``except``. U23 passed 29
checks and failed ``levels`` and ``record``: the tile's runs had written their reports outside
``build/signoff``, where the top's run looks for the tile's verdict on the same GDS, and its
power left the tiles out (91.4 mW). U24 wrote the spare tile's rows of ``signoff.csv``: SIGNOFF
PASS, 28 checks. U25 was stopped by the kernel for want of memory after ``grid``, with every
check before it passed (``frozen``, ``equiv``, ``rtl``, ``gatesim`` and ``mutants`` among
them), when a dry run of ``make signoff`` had started U26 beside it: make runs a recipe line
that holds ``$(MAKE)`` even with ``-n``, and the target's recipe is one such line. U26 gave
SIGNOFF PASS for the spare tile with the release bars (29 checks) and was stopped by hand during
the spare top's sign-off. U27 wrote the spare top's rows: SIGNOFF PASS, 30 checks, 228.5 mW with
the tiles. U28 wrote the metal top's rows with the checks that give figures alone (15 passed),
because a whole run takes about 50 minutes. U29 is release 1.4's run: one ``make signoff`` of a
fresh clone found the five released DEFs as released, gave SIGNOFF PASS for the spare tile and
the metal top with the release bars (29 and 31 checks) and for the spare top (31 checks), and
every own check passed on the grade and on the spare tile under the metal top
(``clean_signoff.rst``).

U30 to U32 are the sign-off runs of release 1.5, the top with gated SRAM clocks
(``signoff/rxdsp_top_lp.toml``, record ``top_lp.rst`` with the layout runs L1 to L5 and the
power run P1). U30 signed off the spare tile again, because L3 had written its GDS again, so
that the new top's run reads a tile verdict on the same file. A first run of the new top, started
beside U30, was stopped once it had reached its power check before the tile's report existed.
U31 wrote the new top's rows of ``signoff.csv``: SIGNOFF PASS, 29 checks, 205.9 mW with the tiles
and the SRAM addition. U32 is release 1.5's run: one ``make signoff`` of a fresh clone found the
eight released DEFs as released, built the new top equal to L3 byte for byte, gave SIGNOFF PASS
for the spare tile and the new top with the release bars (29 and 30 checks, ``record`` passed),
and every own check passed on the grade and on the spare tile under the new top
(``clean_signoff.rst``).

U33 to U37 are the sign-off runs of release 1.6, the tile with gated registers
(``signoff/rxdsp_tile_lp.toml``) and release 1.5's top with it (``signoff/rxdsp_top_lp2.toml``),
record ``tile_lp.rst`` with the layout runs N1 to N5. U33 signed off layout N2 and failed
``coverage`` and ``mutants``: the tile bench's scan load test opened the new gates of the
decision word and the coefficient port for one edge in mission traffic, and ``dec_data``
changed. U34, on layout N5, was stopped at its mutant step when the machine ran out of memory
under a proof script that called itself. U35 wrote the new tile's rows of ``signoff.csv``:
SIGNOFF PASS, 27 checks, 7.264 mW. U36 wrote the top's rows: SIGNOFF PASS, 29 checks, 184.97 mW with the new tiles and the
SRAM addition, setup +79.3 ps and hold +9.1 ps. U37 is a clean build of fb4b78c:
one ``make signoff`` of a fresh clone found the ten released DEFs as released, built the new
tile equal to N5 byte for byte and gave SIGNOFF PASS for the new tile and the gated top with it
with the release bars (28 and 30 checks), and every own check passed; its hand-off showed two
faults of the hand-off alone, mended in a6a3350 and 47870a9 (``clean_signoff.rst``). U38 is
release 1.6's run, the clean build of 47870a9: the same ten DEFs as released, the new tile equal
to N5, SIGNOFF PASS for the new tile and the gated top with it with the release bars (28 and 30
checks, ``record`` passed), every own check passed, and ``make handoff`` wrote the 1.0 GHz set
with the top's views written again with the new tile's (``clean_signoff.rst``).

U39 and U40 are the sign-off runs of release 1.7, the SRAMs' setup-check derate and CI on the
handed-off levels (record ``signoff_guards.rst`` with the constraint trials G1 and G2). Both are
one ``make signoff`` of a fresh clone of 8bb4201, which signs off the grade's tile and top again
beside the 1.0 GHz tile with gated registers and the gated top. U39 found the ten released DEFs
as released and gave SIGNOFF PASS with the release bars for all four levels, but ``lock`` had
nothing to compare in that clone and was not applicable; ``signoff run --only lock`` in the same
clone then passed for all four configurations. U40, a second clean build of the same commit,
with the lock in reach, is release 1.7's run (``clean_signoff.rst``).

Release 1.7 trials of the SRAMs' setup-check derate in the top's constraints (record
``signoff_guards.rst``).

===  ==============================  ========  =================================================
Run  Change                          Reached   Outcome
===  ==============================  ========  =================================================
G1   the derate in every mode, the   route     release 1.1's top: synthesis, floorplan and grid
     layout mode too                           as before, placement moved, routed DEF not as
                                               released; stopped
G2   the derate in the timed modes   route     the grade's top rebuilt from synthesis, DEF equal
     alone                                     to release 1.3's; the SRAM pins 5.0 ps less slack
===  ==============================  ========  =================================================

Release 1.6 layout runs of the tile with gated registers (record ``tile_lp.rst``). Arrivals
are the change of the earliest, mean and latest register arrival at the slow corner against
release 1.0's tile at the clock tree stage, setup and hold the sign-off's or the flow's final
timing, and hold cells the routed tile's with spares.

===  ==============================  =====================  =============  =====  =======
Run  Change                          Arrivals (ps)          Setup / hold   Hold   Power
                                                            (ps)           cells  (mW)
===  ==============================  =====================  =============  =====  =======
N1   five gates, hold cells and      +6.0 / +3.8 / +7.3     +18.5 / +9.7
     port buffers as HB1xp67
N2   leaf clusters of 30             +0.1 / -4.4 / -2.4     +20.9 / +9.5   1,518  7.149
N3   port buffers left BUFx2         +0.1 / -4.4 / -2.7     +16.3 / +8.2   1,289
N4   enables kept behind the gates,  +18.5 / +14.3 / +15.7  +21.3
     coefficient port ungated
N5   port gate in four quarters,     +3.8 / +2.0 / -1.2     +24.6 / +9.4   1,406  7.264
     leaf clusters of 20
===  ==============================  =====================  =============  =====  =======

Release 1.5 layout runs of the top with gated SRAM clocks (record ``top_lp.rst``). Setup and
hold are the flow's final timing in the functional mode on extracted wires, cells the top's own
placed cells with the spares and ties, and the SRAM lead change the largest change of any SRAM
clock pin's lead against release 1.4's metal top at the slow and fast corners.

===  ==============================  =======  =====  =======  =====  ===========  ==============
Run  Change                          Setup    Hold   Cells    Hold   SRAM lead    Spares, worst
                                     (ps)     (ps)            cells  change (ps)  register
===  ==============================  =======  =====  =======  =====  ===========  ==============
L1   first layout, ``VARIANT=lp``,
     stopped in the clock tree
     stage (a variable's name)
L2   gate loop mended                +90.1    +11.4  19,419   2,217  9.4 / 9.4    224, 53.17 um
L3   ``spare_cover`` 40 um           +90.1    +11.4  19,509   2,217  9.4 / 9.4    304, 40.75 um
L4   released spare and metal tops
     rebuilt alone, as released
     (md5)
L5   L3 rebuilt after a document
     change, netlist and DEFs equal
     to L3's (md5)
===  ==============================  =======  =====  =======  =====  ===========  ==============

Release 1.1 runs of the top, all on release 1.0's RTL and tile. Cells are the top's own cells
without macros, taps and fill, hold cells its ``hold*`` cells, and skew the flat core skew of
``make check-skew`` at the slow and fast corners. V1 to V5 reached placement only; the others
ran the whole top flow, with the flow's final report on extracted wires for setup and hold.

===  =========================================  =======  =====  =======  =====  =============
Run  Change                                     Setup    Hold   Cells    Hold   Skew slow /
                                                (ps)     (ps)            cells  fast (ps)
===  =========================================  =======  =====  =======  =====  =============
V1   bus slices                                 +102.8   -5.5   27,979   --     --
                                                (place)         (place)
V2   scan ports at ten periods in the layout    +126.4   -3.7   28,298   --     --
     constraints
V3   no repair while placement spreads          +130.8   -6.0   23,281   --     --
V4   ``repair_design -max_wire_length`` 250     +127.8   -6.0   26,260   --     --
V5   bus nets held after sizing their drivers   +136.1   -6.0   16,718   --     --
V6   scripted trunk (``INVx13``) south of the   -139.0   -91.3  21,048   --     --
     SRAMs
V7   trunk north of the SRAMs                   +0.8     +5.8   20,892   3,542  117.7 / --
V8   divider hung on the trunk                  +11.1    +15.1  20,613   3,245  115.8 / 111.6
V9   one ``axi_clk`` buffer, divider sized up   -52.1    +14.9  21,246   3,931  209.4 / 207.2
V10  SRAMs two levels up, strong ADC inputs     +2.4     +15.2  20,399   3,543  112.0 / 122.8
V11  a tap for each tile                        -2.5     +13.6  20,838   3,926  114.1 / 130.5
V12  tree builder's tree, as 1.0                +76.8    +15.1  19,863   2,501  89.4 / 53.3
V13  SRAMs two levels up                        +60.7    +15.0  19,577   2,247  113.8 / --
V14  trims that do not cross zero               --       --     25,296   --     115.8 / --
                                                                (route)
V15  strong ADC inputs                          +69.5    +15.0  19,643   2,719  118.1 / 71.1
V16  ``HB3xp67`` alone, failing paths alone in  +68.4    +15.2  19,668   2,318  88.0 / 56.8
     setup repair on global routes
V17  ``BUFx4`` in front of each tile            +19.6    +15.2  19,881   2,555  101.9 / 52.6
V18  SRAM level by timing, gates lifted         +68.2    +15.1  19,700   2,366  79.0 / 69.6
V19  snapshot gate alone lifted                 +57.9    +15.1  19,655   2,353  69.4 / 49.6
V20  control and ring read slices, SRAM leaves  +57.9    +13.4  19,109   2,243  93.1 / 44.2
     on ``clk``'s own tree
V21  divider hops with the tree's wire rule     +68.7    +13.4  19,128   2,247  85.2 / 45.3
V22  ``axi_clk`` aimed 35 ps early              +71.9    +12.6  19,369   2,555  66.8 / 63.8
V23  ``axi_clk`` aimed 15 ps early              +78.7    +13.6  19,399   2,511  67.2 / 58.7
===  =========================================  =======  =====  =======  =====  =============

V21 is the layout of release 1.1. Its sign-off (``signoff run`` on the working build) passed
every check but ``levels``, because the tile's own run had not judged the freshly written tile
GDS, and ``record``, whose figures V21 moved: setup +73.9 ps, hold +9.0 ps, top cell area
3,218.5 um2. V19 failed ``equiv`` and ``gatesim``: one SRAM was clocked behind the snapshot's
clock gate. Records: ``top_bus_slices.rst`` (V1 to V5, V20) and ``top_clock.rst`` (V6 to V23).

Records
-------

- ``tile_first_place.rst``: runs T1, T9 and T10 at placement, the tile's
  size and the FFE length.
- ``tile_power_grid.rst``: runs T4 to T6, the strap pitches.
- ``tile_hold.rst``: runs T2, T3 and T6 to T9, the hold margin and the repair
  after routing.

``rxdsp_tile_place.png`` is the placed tile of run T10, drawn by
``flow/picture.tcl`` from ``build/tile/3_place.def`` (``make place-tile``).
