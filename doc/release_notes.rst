=============
Release notes
=============

Release 1.7
===========

Release 1.7 keeps release 1.6's layouts, function, pins and views, and changes two sign-off
guards. The SRAMs' setup checks are derated by 10 % again, so that their typical-only view is
timed with the margin that the specification's section Memories asks for, and CI now places,
proves and judges early the 1.0 GHz levels that are handed off. The sign-off figures come from
one ``make signoff`` of a fresh clone of 8bb4201 (run U40), which signed off both grades.

What changed
------------

- ``constraints/rxdsp_top.sdc`` derates the SRAMs' check times late by 1.10 in the functional,
  shift and views modes, which makes every SRAM input's setup check 10 % harder. There is no
  early check derate, which would ease their hold checks. The layout mode leaves the derate
  out, because it moves the timing-driven placement and no released top would rebuild as
  released.
- ``make sram-setup`` and ``make sram-setup-lp2`` report the worst setup slack at each group
  of SRAM input pins at the slow corner. Both grades' tops lost 5.0 ps at every group, and none
  fails.
- ``make signoff`` signs off the 1.1 GHz grade's tile and top again, with the release bars,
  beside the 1.0 GHz tile with gated registers and release 1.5's gated top.
- CI places the fourth copy's tile with its own settings and runs the placed-design,
  floorplan and scan checks, the proof of that netlist against the fourth copy's RTL and the
  early sign-off of ``rxdsp_tile_lp`` on it, the early sign-off of ``rxdsp_top_lp2`` on the
  gated top synthesized from the third copy, and the random-start resets on the fourth copy.
  ``make check-ci-lp-faults`` shows each of those own checks failing on a bad input. The scan
  check follows an even number of inverters between the gates' test-enable OR and their SE
  pins, which placement's repair puts into the new tile.
- The specification and the interface description: the rule that busy is set in time for a
  second APPLY or a STATUS read holds in functional mode, and in test mode a request at the
  first three ``clk`` edges after an APPLY's handshake can still see busy clear; the derivation
  of the burst bound covers blocks that wait for their tiles and gives the margin that the bound
  leaves; the AXI4-Lite handshake and response edges, the first handshake after a reset, the
  tile's first cycle after ``rst_n``, the latency of word 0 for 7 or 9 taps, the apply drain's
  edge, the frame count after reset, back-to-back decision bursts and the decisions in test mode
  with ``scan_en`` low are pinned down.

Targets
-------

=============================================  ========================  ==========================
Figure                                         Release 1.6               Release 1.7 (U40)
=============================================  ========================  ==========================
Sign-off                                       SIGNOFF PASS, release     SIGNOFF PASS, release
                                               bars: new tile and gated  bars: new tile, gated top,
                                               top (U38); grade at 1.3   grade's tile and top
                                               (U21)
SRAM pins' setup at SS, 1.0 GHz gated top      +287.7 ps, no check       +282.7 ps
                                               derate
SRAM pins' setup at SS, 1.1 GHz top            +244.3 ps, no check       +239.3 ps
                                               derate
Top setup at SS / hold at FF, 1.0 GHz          +79.3 / +9.1 ps           +79.3 / +9.1 ps
Top setup at SS / hold at FF, 1.1 GHz          +27.9 / +8.4 ps           +27.9 / +8.4 ps
CI                                             955 s, 22 steps           1,000 s, 25 steps (8bb4201)
=============================================  ========================  ==========================

Known limits
------------

- The layout mode does not see the SRAMs' check derate; the timed modes hold it.
- The released tops that are no longer handed off were signed off without the check derate
  and are not signed off again.
- CI does not run the hold-cell swap, which comes after placement, nor judge the paths through
  the tiles' ports in the gated top's early run, which has no view of the new tile.
- Release 1.6's known limits stand.

Release 1.6
===========

Release 1.6 hands off a new 1.0 GHz tile, ``rxdsp_tile_lp``, in place of release 1.4's spare
tile, under release 1.5's top with gated SRAM clocks, whose routed layout is kept byte for
byte. The tile clocks its 288-bit port register only with ``beat_valid``, and its detectors'
level tables and its decision word only when they load, and its hold cells are ``HB1xp67``, so
it draws 7.264 mW in the workload instead of 8.571 mW. The function at its ports, its outline,
pins, LEF view, scan chains and slice sites are release 1.0's. The grade, the spare bases, the
metal top and release 1.5's gated top are as released and rebuild byte for byte. The layout
figures come from the working build (runs N1 to N5, record Tile with gated registers), and the
sign-off figures from one ``make signoff`` of a fresh clone of the release commit 47870a9 (run
U38). A first clean build of fb4b78c (U37) gave the same sign-off, and its hand-off showed two
faults of the hand-off alone that 47870a9 mends: the manifest's source of the top's GDS, and the
kept top's timing views, which release 1.5 wrote with the spare tile's and which are now
written again with the new tile's.

What changed
------------

- ``eco/tile_port_gate.patch``, applied after the three released patches to a fourth copy of
  the sources (``make lp2-source``), clocks each quarter of ``beat_data_q`` through its own gate
  on ``beat_valid``, and the level tables and the decision word through gates on their existing
  enables, which stay in the registers. Every gate's test enable is ``scan_en | test_mode``.
  ``rtl/`` and every released module are unchanged.
- ``make check-lp2-rtl`` proves the fourth copy's tile equal to release 1.0's at the tile's
  ports from reset, with ``scan_en`` and ``test_mode`` low and the gates taken as enables, and
  the changed detector and packer against their released modules. Two faults show it failing.
- ``make lever-budget`` priced each power lever on the spare tile's sign-off run before the RTL
  changed, and ``make lever-measure`` measures the levers kept.
- The tile is laid out anew with ``VARIANT=lp2``: release 1.0's core, hold cells swapped to
  ``HB1xp67`` after hold repair, leaf clusters of 20 in the clock tree, spares. Its register
  arrivals stay within 2.6 ps of release 1.0's (``make lp2-insertion``).
- The chain tracer passes a scan link gated by ``scan_en``, and fails on a link gate on any
  other net. The new tile gates no link.
- New own checks: ``make check-tile-gate-toggles`` (each gate's clock against its enable in the
  sign-off workload), ``make check-tile-lp-views`` (the views' arcs against release 1.0's, a
  listed miss), ``make lp2-insertion`` and ``make check-lp2-lef``. Their faults run in
  ``make check-lp2-faults``.
- ``make signoff`` checks ten released DEFs by md5 (release 1.5's gated top among them), signs
  off the new tile and then release 1.5's top with it, both with the release bars, and runs the
  own checks on the new tile under that top. ``make handoff`` delivers the new tile with the
  top, whose GDS and timing views are written again with the new tile's (``build/lp2/top``),
  and ``make handoff-lp`` writes release 1.5's set.
- CI adds the top's lock, design and bench with coverage and mutants on the fourth copy, and
  the new tile's lock, design and bench.

Targets
-------

=============================================  ========================  ==========================
Figure                                         Release 1.5               Release 1.6 (U38)
=============================================  ========================  ==========================
Sign-off                                       SIGNOFF PASS spare tile   SIGNOFF PASS, release
                                               and gated top (U32)       bars, ``equiv`` and
                                                                         ``rtl``: tile 28 checks,
                                                                         top 30 checks
Tile workload power                            8.571 mW                  7.264 mW (at most 7.70)
Block workload power, tiles and SRAM addition  205.9 mW                  184.97 mW (at most 192)
Port register clock                            every cycle               only with ``beat_valid``
                                                                         (ratio 1.000)
Tile setup at SS / hold at FF                  +27.3 / +8.0 ps           +24.6 / +9.4 ps
Flat timing, func                              +20.0 / +8.5 ps           +16.2 / +9.6 ps
Flat timing, shift                             +962.0 / +8.5 ps          +962.0 / +9.6 ps
Register arrivals against release 1.0          the same tree             within 2.6 ps (limit 5)
Views' port timing against release 1.0         the same views            27 of 36 figures beyond
                                                                         5 ps (missed)
Core skew, slow / fast                         78.8 / 57.7 ps            77.4 / 57.7 ps
Tile hold cells                                1,497                     1,406 (at most 1,497)
Tile LEF                                       release 1.0's             equal byte for byte
Spares                                         208, 1.10 %, 24.8 um      208, 1.10 %, 26.0 um
Static IR drop, tile                           0.19 / 0.20 %             0.17 / 0.20 %
SLVT share, tile / with the top                6.7 / 6.2 %               6.7 / 6.3 %
CI                                             809 s                     955 s (2ffcdf9)
=============================================  ========================  ==========================

Known limits
------------

- The views' port arcs of the new tile differ from release 1.0's by more than 5 ps in 27 of the
  36 port group figures, up to +34.7 ps, while the register arrivals stay within 2.6 ps. The
  top's setup with the new views is +79.3 ps, against +101.3 ps with the spare tile. Pending
  (item tile-views).
- The proof takes the clock gates as enables, and its unit proofs of the detector and the
  packer start from any power-up with their test enable low. A whole-tile proof without black
  boxes gave no answer.
- The workload never writes coefficients nor applies a set after reset, so the level gates open
  only in reset there. The simulator's four-state mode misses a level gate without its reset
  term in two of the tile bench's three tests.
- No scan link is gated. The new tile's faults run after ``make signoff``, not inside it.

Release 1.5
===========

Release 1.5 hands off a new 1.0 GHz top, ``rxdsp_top_lp``, in place of release 1.4's
metal-ECO'd top. Each SRAM clock pin now sits behind its own clock gate, enabled by its port's
enable, so the twelve SRAMs draw 27.5 mW in the workload instead of 66.4 mW. The function, the
register map, INFO (0x0110200B), the pins and the LEF view are release 1.4's, and the tile is
release 1.4's spare tile. The 1.1 GHz grade, the spare bases and the metal-ECO'd top are as
released and rebuild byte for byte. The layout figures come from the working build (runs L2 to
L5, record Top with gated SRAM clocks, release 1.5), and the sign-off figures from one
``make signoff`` of a fresh clone of the release commit 10c9d76 (run U32), which built the same
layout byte for byte and gave the figures of the working build's run U31.

What changed
------------

- ``eco/clock_gated_memories.patch`` adds the wrapper ``sram_2p_128x64_gated``, with an
  ``ICGx4`` in front of ``rclk`` on the read enable and one in front of ``wclk`` on the write
  enable, both with ``SE`` on ``scan_en``, and wires ``scan_en`` to the ring and the decision
  buffer. ``make lp-source`` applies it after release 1.2's and release 1.4's patches to a
  third copy of the sources. ``rtl/common`` and every released module are unchanged.
- ``make check-lp-rtl`` proves the third copy equal to the second at the top's ports, with the
  macro model loaded and the gates taken as enables. ``make fault-lp-rtl-wrong-port`` shows it
  failing on gates opened by the wrong port.
- The top is laid out anew by the released stage scripts with ``VARIANT=lp``, with release 1.2's
  pins. The clock tree stage, under ``sram_gated_clocks``, keeps each pin on its gate and hangs
  the gate where the released top hung the SRAM's buffer, at the level and with the gate cell
  (``ICGx4`` or ``ICGx5``, three flavors) that bring the pin nearest release 1.4's lead. The
  spare stage then adds release 1.4's clusters and five more where a control register lay
  beyond 40 um of every aim (``spare_cover``).
- ``signoff/rxdsp_top_lp.toml`` adds 1.396 mW to each SRAM for the static drop, which is
  3.5 mW less the lowest SRAM's own power, so every SRAM counts at least 3.5 mW. The ring's
  SRAMs are over-counted by up to 0.28 mW.
- New own checks: ``make check-sram-toggles`` (each pin's edges against its enable, and each
  gate's ``SE`` on ``scan_en``), the pin arrival and transition report against release 1.4
  (``make VARIANT=lp lp-report``), ``make check-lp-lef`` and ``make sram-power``. Their faults
  run in ``make check-lp-faults``.
- ``make signoff`` checks eight released DEFs by md5 (the spare bases and the metal top
  among them), signs off the spare tile and then the new top with the release bars, runs the
  own checks on the grade and on the spare tile under the new top, and checks the SRAM pins'
  toggles in the new top's sign-off workload. ``make handoff`` delivers the spare tile and the
  new top.
- CI adds the new top's lock, design and bench with coverage and mutants on the third copy.

Targets
-------

=============================================  ========================  ==========================
Figure                                         Release 1.4 metal top     Release 1.5 (U32)
=============================================  ========================  ==========================
Sign-off                                       SIGNOFF PASS (U29)        SIGNOFF PASS, 30 checks,
                                                                         release bars, ``equiv``
                                                                         and ``rtl``
Workload power, tiles and SRAM addition        228.5 mW                  205.9 mW (at most 210)
SRAMs' own power                               66.4 mW                   27.5 mW (at most 32)
SRAM clock pin edges                           every cycle               only in enabled cycles,
                                                                         ratio 1.000 on all 24
Setup at SS / hold at FF, top                  +74.3 / +9.3 ps           +101.3 / +9.1 ps
Flat func, setup / hold                        +20.0 / +8.5 ps           +20.0 / +8.5 ps
SRAM pin lead change, slow / fast              --                        9.4 / 9.4 ps (10 / 15)
Hold cells in the top                          2,252                     2,217 (at most 2,365)
SRAM pin transitions, slow corner              --                        44.8 to 77.4 ps
LEF view                                       release 1.2's             equal byte for byte
Spares                                         224, 1.15 %, 42.87 um     304, 1.56 %, 40.75 um
Static drop, VDD / VSS                         0.72 / 0.94 %             0.63 / 0.75 %
Core skew, slow / fast                         85.6 / 45.3 ps            78.8 / 57.7 ps
SLVT share with the tiles                      6.3 %                     6.2 %
=============================================  ========================  ==========================

Known limits
------------

- The proof takes the gates as enables. That an SRAM edge with its enable low does nothing rests
  on the project's macro model, because the kit's Liberty read arc has no ``when``.
- The SRAM figures rest on a macro with a typical view only and no layout, as before. The
  workload starts and ends idle, so a steady stream draws somewhat more.
- The slow corner's largest lead change (9.4 ps, ring 4's odd read pin) leaves 0.6 ps to its
  limit. ``sram_lead_correction`` can shift that pin's aim in a later layout.

Release 1.4
===========

Release 1.4 is the block at commit 1069f87. It adds clusters of spare cells to release 1.0's
routed tile and to release 1.2's routed top, so that later fixes can be made in metal and vias
alone, and makes the first such fix on the top: INFO bits [31:24] now hold the layout revision,
0x01, so INFO reads 0x0110200B. No cell of release 1.0's tile or of release 1.2's top moved, and
both LEF views are those releases' byte for byte. The 1.1 GHz grade of release 1.3 is not
changed. The layout figures below come from the working build (runs K5, K6 and N2, records
Spare cells, release 1.4 and Top metal ECO, release 1.4), and the sign-off figures from one
``make signoff`` of a fresh clone of the release commit (run U29).

What changed
------------

- Each spare cluster holds two NAND2, two NOR2, three inverters, an AOI22, an OAI22, an XOR2,
  a buffer, three HB3 delay cells and two scan flops, all of kinds that the design uses, with
  its own TIELO and TIEHI cells. Every input is tied low, every output is open, and every spare
  is ``dont_touch``. ``flow/spares.tcl`` places them in free sites near the control registers
  and routes only the tie nets, with every start wire held fixed (``make spare-tile``,
  ``make spare-top``). The tile has 13 clusters and the top 14, one of them at each tile
  column of the broadcast and merge pipeline.
- The metal-only ECO wires two NAND2 and an inverter of the AXI slave's cluster into a mux in
  front of ``u_axi.rdata_q[24]``, which loads the INFO hit on a read. Only metal and vias below
  M8 change, and no cell or fill cell was added, removed or moved (``make metal-top``,
  ``flow/metal_eco.tcl``).
- The change to the RTL, the testbench and the interface description is
  ``eco/layout_revision.patch``, applied with release 1.2's patch to a second copy of the
  sources (``make metal-source``). The ECO's copy stays at release 1.2 for the spare top, the
  grade and release 1.2's proof of the freeze, and ``make check-rtl-frozen`` proves both
  restricted copies equal to release 1.1.
- New own checks: ``make check-spares`` holds each spare base to the share and reach rules,
  and the floorplan and scan check accepts a listed spare flop only while it is tied off.
  ``make check-spare-faults`` and ``make fault-rtl-frozen-revision`` show them failing.
- ``make signoff`` builds every released layout and checks its DEF against its release, and
  signs off only the new levels: ``rxdsp_tile_spare``, ``rxdsp_top_spare`` and
  ``rxdsp_top_metal``. The own checks run on the grade and on the spare tile under the
  metal-ECO'd top.
- ``make handoff`` delivers the spare tile and the metal-ECO'd top and checks that their LEF
  views equal release 1.0's tile and release 1.2's top.
- CI adds the metal copy's bench and the spare configurations' lock, design and bench, and
  runs its steps side by side. A fresh clone of the release commit passed 19 of 19 steps in
  737 s (release 1.3's CI took 1,420 s for 16 steps).
- The mode timing report skips registers without a clock, such as the spare flops.

What is signed off
------------------

The sign-off of ``rxdsp_tile_spare``, ``rxdsp_top_spare`` and ``rxdsp_top_metal``, and the own
checks of the spare tile under the metal-ECO'd top, are in run U29. The first sign-off of
``rxdsp_tile_spare`` failed only ``frozen``, on the spare flops as added clock sinks, and
``record`` (record Spare cells, release 1.4). The released layouts of releases 1.0 to 1.3 are
checked against their DEFs and not signed off again.

============================  ==============================  ==============================
Item                          Release 1.4                     Release 1.2 layouts (U16)
============================  ==============================  ==============================
INFO                          0x0110200B                      0x0010200B
Sign-off, tile                PASS, 29 checks, release bars   SIGNOFF PASS, 28 checks
Sign-off, spare top           PASS, 31 checks                 --
Sign-off, top                 PASS, 31 checks, release bars   SIGNOFF PASS, 31 checks
Setup at SS / hold at FF,     +27.3 / +8.0 ps                 +27.3 / +8.0 ps
tile
Setup at SS / hold at FF,     +74.3 / +9.3 ps                 +74.3 / +9.3 ps
top
Flow's final report, tile     +20.0 / +8.5 ps (K5)            +20.0 / +8.5 ps
Flow's final report, top      +68.7 / +13.4 ps (N2)           +68.7 / +13.4 ps
Flat timing, func             setup +20.0 ps, hold +8.5 ps    setup +20.0 ps, hold +8.5 ps
Static IR drop, top           0.72 % VDD, 0.94 % VSS          0.72 % VDD, 0.94 % VSS
Workload power (TT)           228.5 mW, the tiles included    228.5 mW, the tiles included
Core skew, slow and fast      85.6 and 45.3 ps                85.6 and 45.3 ps
Own checks                    15 passed, and 15 on the grade  14 passed
Spares, tile                  208 in 13 clusters, 1.10 %      --
                              of the cells (K5)
Spares, top                   224 in 14 clusters, 1.15 %      --
                              of the cells (K6), 3 used (N2)
Worst control register to a   tile 24.79 um of 30, top        --
cluster                       42.87 um of 50
Start cells moved, removed    0, 0, 0 at both levels and in   --
or resized                    the metal ECO
Metal ECO nets                3 added, 4 whose pins changed,  --
                              0 moved by the router alone
New paths of the ECO          setup +590.4 ps, hold +51.4 ps  --
                              (extracted, N2)
LEF views                     release 1.0's tile and release  --
                              1.2's top, byte for byte
============================  ==============================  ==============================

The flow's final reports of the release 1.2 layouts are those in the working build, whose DEFs
have the released md5.

Known limits
------------

- The 1.1 GHz grade has no spares, so a fix of the grade needs a new layout.
- The tile's 208 spares are not used by this ECO. A fix with them changes the tile's metal,
  and so all sixteen instances of the tile in the top.
- The sign-off command's mutant draw lands no mutant on the two new RTL lines, as release 1.2's
  draw landed none on its own. The 8 bits of the revision, flipped by hand, were all caught by the
  bench, and ``make check-revision-mutants`` mutates the new lines as a project target (10 of
  10 caught in run U29's clone).
- The floorplan check does not look at a spare flop's ``SI`` and ``D``, and no spare has been
  simulated, since none drives a net.
- The mode timing report was not run on the spare top, so the 0.1 ps more core clock span at
  the slow corner (59.1 against 59.0 ps in the flow's mode timing) is not placed between the
  spares and the ECO.
- The change report of the spare stage and of the metal ECO counts every fill cell of the final
  layout as added. The comparison of the DEFs (``make spare-report``, ``make metal-report``)
  gives the true counts.
- The open items of releases 1.0 to 1.3 still apply, and they stand in ``tb/pending``.

Release 1.3
===========

Release 1.3 is the block at commit 594f0db. It adds a 1.1 GHz grade of both levels: release
1.2's function laid out anew at a 909 ps core clock, with the outline, pins and pin order of
1.0 GHz at both levels, so that a chip can take either grade's views without a change to its
floorplan. The 1.0 GHz grade stays as released: ``make signoff`` rebuilds release 1.0's tile,
release 1.1's top and release 1.2's ECO and checks each DEF against its release. Every figure
below comes from one ``make signoff`` of a fresh clone of the release commit with an empty
``build/`` (run U21, records 1.1 GHz grade, release 1.3 and Clean sign-off).

What changed
------------

- ``make GRADE=1100`` lays out both levels with the grade's settings (``flow/tile_1100.cfg``,
  ``flow/top_1100.cfg``), constraints (``constraints/rxdsp_*_1100_*``) and build folders. The
  stage scripts are those of 1.0 GHz. The grade's top is synthesized from the ECO's patched
  sources, so it has STATUS bit 2.
- The grade's tile takes the 1.0 GHz core of 1,810 sites by 181 rows from its settings, and
  the grade's top copies every signal pin from release 1.2's top. Both LEF views equal the
  1.0 GHz ones byte for byte.
- The grade's tile budgets are derived for 909 ps (545, 682 and 636 ps outside). The top's
  budgets are the specification's in ps, as at 1.0 GHz. The specification gives the grade's
  clocks, the AXI4-Lite master at 550 MHz, the budgets and the margins (section Speed grades).
- The grade's top places the ``axi_clk`` divider and phase register beside the ``clk`` root, a
  setting of the slice script. Left to the placer they moved 52 um east and the phase input
  missed by 25 ps.
- The project's own checks, the hand-off and CI follow the grade: ``make own-checks-1100``,
  ``build/handoff_1100``, and the lock, design, budget and early sign-off checks of both grade
  configurations in CI. The flat timing and skew checks fail unless each clock has the level's
  locked period.
- The open items moved from ``signoff/pending`` to ``tb/pending``, because the sign-off command
  reads one list and the testbench's is held with the release.

What is signed off
------------------

All four levels gave SIGNOFF PASS in run U21: ``rxdsp_tile`` (28 checks) and ``rxdsp_top_eco``
(31) as in release 1.2, and the grade's ``rxdsp_tile_1100`` (29) and ``rxdsp_top_1100`` (31),
each with ``frozen`` (outline, ports, pins and pin order against the 1.0 GHz layout), ``equiv``
and ``rtl``. The three 1.0 GHz DEFs equal their releases (``make check-released-layouts``).
Every own check passed on the ECO'd top (14) and on the grade (15, ``make own-checks-1100``),
among them the flat timing at the grade's locked periods and the shift simulation of every
chain. ``make handoff`` in the same clone wrote both grades' views, and the grade's LEF views
equal the 1.0 GHz ones in size, pins and pin shapes. The release bars of the sign-off command
(``signoff run --release``) were then applied to both grade configurations in the same clone and
passed (``rxdsp_tile_1100`` 29 checks, ``rxdsp_top_1100`` 31; excerpts in
``runs/signoff/*_release_1_3.txt``).

==========================  ==============================  ==============================
Item                        1.1 GHz grade (U21)                 1.0 GHz grade (U16)
==========================  ==============================  ==============================
Sign-off                    SIGNOFF PASS, tile 29 and top   SIGNOFF PASS, tile 28 and top
                            31 checks                       31 checks
Core clock                  909 ps, ``axi_clk`` 1,818 ps    1,000 ps, ``axi_clk`` 2,000 ps
Setup at SS, tile / top     +20.9 / +27.9 ps                +27.3 / +74.3 ps
Hold at FF, tile / top      +9.7 / +8.4 ps                  +8.0 / +9.3 ps
Flat timing, func           setup +14.8 ps, hold +9.4 ps    setup +20.0 ps, hold +8.5 ps
Flat timing, shift          setup +866.0 ps, hold +9.4 ps   setup +958.1 ps, hold +8.5 ps
Static IR drop, top         0.79 % VDD, 1.04 % VSS          0.72 % VDD, 0.94 % VSS
Static IR drop, tile        0.26 % VDD, 0.26 % VSS          0.19 % VDD, 0.20 % VSS
Workload power (TT)         254.2 mW, the tiles included    228.5 mW, the tiles included
Core skew, slow and fast    68.3 and 48.2 ps                85.6 and 45.3 ps
SLVT, tile / top / all      7.2 / 2.4 / 6.9 %               6.7 / 0.2 / 6.3 %
Tile cells, utilization     18,430, 58.4 %                  18,712, 58.2 %
Top own cells, hold cells   19,355, 2,493                   19,169, 2,252
==========================  ==============================  ==============================

Known limits
------------

- The tile's setup at the slow corner is +20.9 ps in sign-off and +14.8 ps on the layout tool's
  own extraction, which the flat timing reads. The 6 to 7 ps between them is the two extractions'
  difference, the same at both grades (record 1.1 GHz grade, release 1.3).
- The grade's layouts vary by tens of ps from one change to the next: the same pins moved by
  1 nm gave the ADC inputs +3.7 ps instead of +38.4 ps in the flow's own timing. The released
  layout is the one signed off and it repeats byte for byte at 8 threads.
- The top's workload power of 254.2 mW is 1.1 % above the 251.4 mW that the clock ratio gives.
  No layout aimed at power alone was tried.
- The early sign-off of the grade in CI reads the 1.0 GHz placed tile and synthesized top, which
  have the grade's ports and names but not its netlists.
- The floorplan check follows only buffers from the test OR gate to the clock gates' test
  enables, so on the grade's placed tile, where that net runs through an inverter pair, it
  reports the scan connection of eight clock gates as missing. The routed tile passes, and CI
  checks the 1.0 GHz placed tile.
- The open items of releases 1.0 to 1.2 still apply; they now stand in ``tb/pending``.

Release 1.2
===========

Release 1.2 is the block at commit d203cf0. It adds STATUS bit 2, the overflow event bit, to
release 1.1 as a functional ECO on release 1.1's routed top. The frozen RTL, testbench and
scripts stay as they are, so ``make signoff`` first rebuilds release 1.1's top and checks that
its DEF equals the released one, and then patches that routed database. Every figure below
comes from one ``make signoff`` of a fresh clone of the release commit with an empty ``build/``
(run U16 in the run table, records Top ECO, release 1.2 and Clean sign-off). Release 1.1 stays
buildable from commit 776cb75, and its database is the start of this one.

What changed
------------

- STATUS bit 2 is set in every ``clk`` cycle in which the ring's overflow detector fires, and
  a write of 1 to it clears it. The clear acts at exactly one ``clk`` edge, in the middle of the
  ``axi_clk`` cycle after the write's handshake, and an event at that edge wins. Bit 1 keeps its
  meaning, and every write to STATUS is now answered OKAY (SLVERR in release 1.1). The interface
  description gives the edges, the first read that shows a clear and the detector's reach.
- The change is ``eco/status_event.patch`` to a copy of the RTL, the testbench and the interface
  and specification documents. The testbench gains the ``status_event`` run and checks bit 2 on
  every STATUS read of every run.
- ``eco/status_event.tcl`` builds the new logic in the routed database from nets found by
  name: 3 scan flops and 25 gates. ``flow/eco.tcl`` places them in free sites with every start
  cell locked, hangs each new flop on a leaf of its own clock and splices it into that clock's
  group of a scan chain, adds 8 repeaters on the two nets that cross the spine and 5 delay cells
  for hold, and routes the changed nets.
- The tile and its layout do not change: the tile's DEF is release 1.0's byte for byte.

What is signed off
------------------

Both levels gave SIGNOFF PASS in run U16: the tile with 28 checks, and the ECO'd top
(``signoff/rxdsp_top_eco.toml``) with 31, among them ``frozen`` against release 1.1's routed
top, ``equiv`` against the synthesized patched RTL and ``rtl`` against the patched RTL. Every one
of the project's 14 own checks passed on the ECO'd top, and ``make check-rtl-frozen`` proves the
patched RTL, with the STATUS write decode tied low and bit 2 left out of the read, equal to
release 1.1 at the top's ports. ``make handoff`` in the same clone wrote the hand-off views from
the ECO'd layout. The release bars of the sign-off command (``signoff run --release``) were then
applied to the ECO'd top in the same clone and passed (SIGNOFF PASS, 31 checks, excerpt in
``runs/signoff/rxdsp_top_eco_release_1_2.txt``); the tile is release 1.0's layout, which passed
them in release 1.0.

==========================  ==============================  ==============================
Item                        ``rxdsp_top`` 1.2               ``rxdsp_top`` 1.1
==========================  ==============================  ==============================
Sign-off                    SIGNOFF PASS, 31 checks         SIGNOFF PASS, 30 checks
Setup at SS, 1.0 GHz        +74.3 ps                        +73.9 ps
Hold at FF                  +9.3 ps                         +9.0 ps
Flat timing, func           setup +20.0 ps, hold +8.5 ps    setup +20.0 ps, hold +8.5 ps
Flat timing, shift          setup +958.1 ps, hold +8.5 ps   setup +958.1 ps, hold +8.5 ps
Static IR drop              0.72 % VDD, 0.94 % VSS          0.72 % VDD, 0.94 % VSS
Workload power (TT)         228.5 mW, the tiles included    228.5 mW, the tiles included
Own cells placed            19,169                          19,128
Core skew, slow and fast    85.6 and 45.3 ps                85.2 and 45.3 ps
Start cells moved, removed  0, 0, 0                         --
or resized
Nets rerouted               106: 41 new, 60 whose pins      --
                            changed, 5 moved by the router
Die, pins, special nets     byte for byte those of 1.1      --
==========================  ==============================  ==============================

Aims of release 1.2
-------------------

===========================================  ==========================  =================
Aim                                          1.2                         Result
===========================================  ==========================  =================
Sign-off of the tile and the ECO'd top,      SIGNOFF PASS for both, 14   met
with ``frozen``, ``equiv`` and ``rtl``,      own checks passed
every own check passing
No start cell moved                          0 moved, 0 removed, 0       met
                                             resized
Setup, hold and flat timing met              see above                   met
Workload power at most 228.6 mW              228.5 mW                    met
Core skew no worse than 85.2 and 45.3 ps     85.6 and 45.3 ps            missed at the slow
                                                                         corner by 0.4 ps
Die, pins, power grid and IR as in 1.1       unchanged, 0.72 and 0.94 %  met
Tile's DEF release 1.0's                     equal                       met
New logic's mutants caught, coverage         1 of 1 over eight draws,    met
100 %                                        lines and branches 100 %
===========================================  ==========================  =================

The skew aim stands in ``signoff/pending`` (row eco-core-skew). Every ``axi_clk`` register
arrives about 0.3 ps later than in release 1.1, from the coupling of the new branches of the
``axi_clk`` phase register's two outputs, which the status copy and the clear need, onto the
divider's inverter beside them. Three layouts tried to avoid it (record Top ECO, release 1.2).
A clear of STATUS bit 2 in test mode is specified but not tested.

The aims of release 1.1 that were missed stay in ``signoff/pending`` with their release 1.1
figures. The ECO adds 5 delay cells to the top's 2,247 hold cells, 0.01 mW to the workload power
and 0.4 ps to the core skew. The ranges of the tiles' clock arrivals in the skew check are those
of release 1.1, and their mean was not measured again.

Release 1.1
===========

Release 1.1 is the block at commit 776cb75. It keeps the RTL, the tile and the tile's
layout of release 1.0 and lays out the top again, to cut the repeaters and hold buffers that
release 1.0 spent on the spine's buses and to even out the top's clock tree. Every figure below
comes from one ``make signoff`` of a fresh clone of that commit with an empty ``build/`` (run
U10 in the run table, record Clean sign-off). Release 1.0 stays buildable from commit be92c87.

What changed
------------

- The spine's bus registers are placed before the rest of the logic, in bit-ordered slices under
  the tile pins they serve: each column's broadcast bank and its coefficient and flag registers
  under the beat and control pins of its two tiles, each merge stage under their decision pins,
  the ADC capture and the ring's read registers beside the SRAM pins. Each bit's own inverter is
  sized to drive the 110 um hop and the two tile pins, and its wire is kept whole.
- Placement no longer repairs while it spreads the cells, and setup repair on global routes
  changes only the cells of failing paths.
- The tree builder's tree stays, with scripted corrections: each SRAM clocked from the level of
  its branch nearest to 15 ps ahead of the top's registers, the coefficient snapshot's clock
  gate lifted, one buffer in front of each tile's clock pin, and the divider's hops given the
  tree's wire rule. A scripted trunk with matched taps was laid out and not kept (record Top
  clock, release 1.1).
- Hold repair uses the ``HB3xp67`` delay cell alone.
- The outline, the pins, the power grid and the macros' places are those of release 1.0: the
  top's DEF holds the same die, pins, special nets and macro places byte for byte.

What is signed off
------------------

Both levels gave SIGNOFF PASS in run U10 (the tile with 28 checks, the top with 30), and every
one of the project's own 14 checks passed. ``make handoff`` in the same clone wrote 31 files with
a manifest that names commit 776cb75 and a clean tree. The top's DEF of run U10 equals that of
layout V21 and of sign-off run U9, and the tile's equals release 1.0's. The missed aims below
stand in ``signoff/pending``. The release bars of the sign-off command (``signoff run --release``)
were applied to the top in the same clone and passed (SIGNOFF PASS, 30 checks, mutants 29 of 30
and control 19 of 20, excerpt in ``runs/signoff/rxdsp_top_release_1_1.txt``); the tile is release
1.0's layout, which passed them in release 1.0.

==========================  ==============================  ==============================
Item                        ``rxdsp_top`` 1.1               ``rxdsp_top`` 1.0
==========================  ==============================  ==============================
Sign-off                    SIGNOFF PASS, 30 checks         SIGNOFF PASS, 30 checks
Setup at SS, 1.0 GHz        +73.9 ps                        +45.0 ps
Hold at FF                  +9.0 ps                         +5.2 ps
Flat timing, func           setup +20.0 ps, hold +8.5 ps    setup +20.0 ps, hold +8.5 ps
Static IR drop              0.72 % VDD, 0.94 % VSS          0.72 % VDD, 0.94 % VSS
Workload power (TT)         228.5 mW, the tiles included    231.0 mW, the tiles included
Own cells placed            19,128                          30,093
Hold cells                  2,247                           2,459
Core skew, slow and fast    85.2 and 45.3 ps                88.8 and 53.9 ps
Tile registers' mean clock  528.4 ps                        506.4 ps
arrival, slow
Die                         889.22 x 158.22 um              889.22 x 158.22 um
==========================  ==============================  ==============================

Aims missed
-----------

The aims of release 1.1 that are not met stand in ``signoff/pending``:

- Hold buffers. The top has 2,247 hold cells against the aim of 1,200 (2,459 in 1.0). Most pad
  the ADC data, whose input budget counts from the mean clock arrival with no minimum delay
  outside, and whose capture registers feed SRAMs that need about 50 ps of hold (1,094 cells),
  and the ``axi_clk`` to ``clk`` crossing of the coefficient snapshot (582).
- Workload power. The top with its tiles draws 228.5 mW at the typical corner in the
  workload run, against the aim of 227.0 mW (231.0 mW in 1.0). The top's own cells draw 24.9 mW,
  8.6 mW of it the bus drivers' switching of their 164 um wires, and the top's own clock network
  fell from 3.882 to 3.617 mW. No layout aimed at power alone was tried.
- Core skew. 85.2 ps at the slow corner and 45.3 ps at the fast one against 60 and 45 ps
  (88.8 and 53.9 ps in 1.0). The tiles' own registers spread over 60 and 39 ps, and the
  ``axi_clk`` registers come about 30 ps later at the slow corner than the tree's estimate.
- Clock arrival. The tiles' registers are clocked at 528.4 ps on average at the slow corner,
  against the aim of 450 ps and 506.4 ps in 1.0, because of the buffer in front of each tile's
  clock pin. The 830 um from the clock pin to the farthest tile set the rest.
- The designed clock distribution of the plan for 1.1, a trunk with matched taps, is not in the
  release.

The known limits of release 1.0 below still apply. The top's cells are now 12,268 synthesized
and 19,128 placed against 16,000 planned.

Release 1.0
===========

Release 1.0 of toadflax-rxdsp is the block at commit be92c87: the receive equalizer and
Viterbi detector for one wavelength, hardened on ASAP7 at 1.0 GHz as the tile ``rxdsp_tile``
(``FFE_TAPS`` = 11) and the top ``rxdsp_top`` with sixteen tiles and twelve SRAMs. Every figure
below comes from one ``make signoff`` of a fresh clone of that commit with an empty ``build/``
(run U7 in the run table, record Clean sign-off). Later commits add only the records and
documents of that run. A fresh clone of commit c720f70, which holds them, ran ``make signoff``
and ``make handoff`` again (run U8) with the same layouts, the same figures and both levels at
SIGNOFF PASS.

What is signed off
------------------

Both levels gave SIGNOFF PASS in the same run, and every check of the project's own passed.
The release bars of the sign-off command (``signoff run --release``) were then applied to both
levels on the same layouts, and both passed. Nothing is listed in ``signoff/pending``.

==========================  ==============================  ==============================
Item                        ``rxdsp_tile``                  ``rxdsp_top``
==========================  ==============================  ==============================
Sign-off                    SIGNOFF PASS, 28 checks         SIGNOFF PASS, 30 checks
Release bars                SIGNOFF PASS                    SIGNOFF PASS
Setup at SS, 1.0 GHz        +27.3 ps                        +45.0 ps
Hold at FF                  +8.0 ps                         +5.2 ps
Static IR drop              0.19 % VDD, 0.20 % VSS          0.72 % VDD, 0.94 % VSS
Workload power (TT)         8.57 mW                         231 mW, the tiles included
Die                         99.90 x 51.03 um                889.22 x 158.22 um
==========================  ==============================  ==============================

The project's own checks (``make own-checks``) cover the RTL changed since the freeze against
the frozen RTL, the floorplan and scan targets, the slice sites, the SLVT share, flat timing
across the hierarchy in both modes at both corners, core skew at both corners, scan shift
through every chain, a four-state simulation of the RTL and of the netlist, the clock-path slew
limit, the top's power sources and the hand-off constraints read back alone.

What changed since the RTL freeze
---------------------------------

The RTL was frozen at commit f17a1ab. Two modules of the top were rewritten afterwards so that
the sign-off command's mutation check could build its bench: the dispatcher's and the decision
buffer's per-tile state is described as sixteen registers each, and the dispatcher's two
functions are automatic. ``make check-rtl-frozen`` proves both modules equal to their frozen RTL
(record Top mutation check). Nothing else in ``rtl/`` changed.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` with a manifest of every file, its
level, corner or mode, stage, checksum and the commit (record Hand-off build). The integration
guide describes what each view is valid for.

Known limits
------------

- The SRAM macro has only a typical timing view and no layout. Every timing figure through an
  SRAM is an estimate (with a 10 % derate at the slow and fast corners), the SRAM power of
  3.5 mW is the specification's, and the top's GDS holds an empty SRAM cell.
- The top's timing views relate every arc, the AXI4-Lite ports included, to ``clk``.
- The hand-off SDC names the reference register of each port budget as a pin, with its arrival
  at that corner as a comment, instead of writing the budget out as a number. A number on the
  output budgets lost the timer's common-path credit and could not match the layout's slack
  within 1 ps (record Hand-off build).
- The sign-off command's DRC reads a sample of each die's windows in one draw. The windows read
  by further draws are listed in the record DRC windows.
- Mutants 5 and 106 of the top's draw, and 5 and 19 of the tile's, survive. Each is either
  equivalent or cannot be observed at any port, with the reason in its record. At the release
  bars, where only the top-level testbench counts, tile mutants 10 and 30 survive too (26 of
  30, 86.7 %). Mutant 30 cannot be observed at the top's ports. Mutant 10 (a clock gate's test
  enable) is caught by the tile's testbench, which raises ``scan_en`` over the pending
  coefficients. No top-level run does that yet, so at the release it survives.
- The top's cells are 12,268 synthesized and 30,093 placed, against 16,000 planned, most of the
  excess being repeaters on the 288-bit spine buses and hold buffers. The tile has 15,987
  synthesized and 18,712 placed cells against 29,000 planned, at the longest accepted FFE.
