Clean sign-off
==============

Commit be92c87 was cloned afresh into an empty folder and built with ``make signoff
THREADS=8`` and an empty ``HOME``. The target builds the tile from synthesis to its GDS and
views, runs the sign-off command on it, builds the top on those views, runs the command on the
top and then runs the project's own checks. It began at 07:43 and ended at 08:37, and every
step passed::

   SIGNOFF PASS rxdsp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxdsp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own-checks: 14 passed, 0 failed
   signoff: every step passed

The verdict sections of both levels are in ``signoff/rxdsp_tile_clean.txt`` and
``signoff/rxdsp_top_clean.txt``, and the own checks' result lines in
``signoff/own_checks_clean.txt``. This is run U7 of the run table.

Figures
-------

==========================================  ====================  ====================
Figure                                      ``rxdsp_tile``        ``rxdsp_top``
==========================================  ====================  ====================
Setup at SS, worst over both modes          +27.3 ps              +45.0 ps
Hold at FF, worst over both modes           +8.0 ps               +5.2 ps
Static IR drop, VDD and VSS                 0.19 %, 0.20 %        0.72 %, 0.94 %
Workload power (TT)                         8.57 mW               231.0 mW
Synthesized cells (buffers and ties aside)  15,982                12,265
Placed cells (own, without fill)            18,712                30,093
Cell area (own)                             2,761.5 um2           4,234.8 um2
Die                                         5,097.9 um2           140,692 um2
Mutants caught, all and control             28 of 30, 20 of 20    29 of 30, 19 of 20
Line and branch coverage                    100 %, 100 %          100 %, 100 %
Benchmark throughput                        --                    13.474 symbols/cycle
==========================================  ====================  ====================

The project's own checks on the same build:

==============================  =============================================================
Check                           Result
==============================  =============================================================
RTL against the freeze          dispatcher and decision buffer equal to f17a1ab
Floorplan, tile                 99.90 x 51.03 um (1.96), 58.2 %, signals to M6, 4 chains
Floorplan, top                  889.22 x 158.22 um, channels 9.97 to 10.01 um, signals to M7,
                                16 chains of 301 or 302 own flops behind 4 tile segments
Slices                          1,093 registers, farthest 0.00 um from their sites
SLVT share                      tile 6.7 %, top 2.1 %, top with 16 tiles 6.3 %
Flat timing                     func: setup +20.0 ps slow, hold +8.5 ps fast;
                                shift: setup +966.0 ps slow, hold +8.5 ps fast
Core skew, 56,915 clock pins    88.8 ps slow, 53.9 ps fast
Scan shift                      tile 4 chains of 813 or 814 flops, top 16 chains of 3,556 or
                                3,557 flops, 0 of 64 bits wrong in each
Four-state                      no control output unknown after reset, RTL and netlist
Clock-path slew limit           none set in the 10 constraint files, so none to measure
Power sources                   the listed feed points match the routed DEF
Hand-off SDC readback           ten sessions, 0.000 ps apart (limit 1.0 ps)
==============================  =============================================================

The layouts are the same as those of the clean build of commit 7961cbe (run U6): the DEF of
both levels is byte for byte equal, so the flow repeats exactly at 6 and at 8 threads. That
build failed only the command's ``record`` check, because the top's cell area had moved 7 %
from the recorded figure after the dispatcher's change (record Top mutation check). Its
figures were recorded with ``--record`` in commit be92c87 before this run.

Hand-off and release
--------------------

``make handoff`` in the same clone then wrote 31 files in 12 s, and its manifest names commit
be92c87 with a clean tree. The release bars were applied to both levels on the same layouts,
each with its own ``--out``::

   signoff run signoff/rxdsp_tile.toml --release -j 4 --out build/signoff/rxdsp_tile_release
   signoff run signoff/rxdsp_top.toml --release -j 4 --out build/signoff/rxdsp_top_release

Both passed::

   SIGNOFF PASS rxdsp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxdsp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their sections are in ``signoff/rxdsp_tile_release.txt`` and ``signoff/rxdsp_top_release.txt``.
At a release only the design's own testbench counts for the mutants, so the tile's figure falls
to 26 of 30 (86.7 %, at least 85 %), with mutants 10 and 30 caught only by the tile's own
testbench (record Tile mutants). The top's stays at 29 of 30 and 19 of 20.

Not run here
------------

The DRC of this run read one draw of windows on each die. Further draws on the same layouts are
in the record DRC windows. The GDS files of U6 and U7 have the same size and differ in 2,088
bytes (tile 1,014), which were not traced one by one; their DEF files are equal.

Repeat at the documents' commit
-------------------------------

The commits after be92c87 change only records and documents. To show that the release still
builds from its final tree, a fresh clone of commit c720f70 (README of release 1.0) ran
``make signoff THREADS=8`` and then ``make handoff`` (run U8)::

   SIGNOFF PASS rxdsp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxdsp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own-checks: 14 passed, 0 failed
   signoff: every step passed
   handoff_manifest: 31 files in build/handoff/manifest.csv, tree clean

The DEF of both levels equals U7's byte for byte, and the command printed the same figures for
both levels. The release bars were not applied again in this run.

Release 1.4
-----------

Commit 1069f87, release 1.4, was cloned afresh into an empty folder and built the same way
(``make signoff THREADS=8``, an empty ``HOME``, ``build/`` a link to an empty folder). The
target now builds release 1.0's tile, release 1.1's top, release 1.2's ECO on it and the
1.1 GHz grade's tile and top, and checks all five DEFs against their releases. A layout equal
to a signed-off release is not signed off again, and the target says so. It then builds the
spare bases and the metal-only ECO, signs off the spare tile (with the release bars) and the
spare top side by side, beside the own checks of the grade, and then the metal-ECO'd top (with
the release bars) beside the own checks of the spare tile under the metal top. It began at
09:47 and ended at 11:22 (1 h 36 min, at most 17.1 GB in one process), and every step
passed::

   eco: build/top/6_final.def is release 1.1's routed top (md5 44cee4670c03e20c03e52b8da12ebcf4)
   released: build/tile/6_final.def is as released (md5 3527a90872e24e5111663a35e9b72762)
   released: build/top/6_final.def is as released (md5 44cee4670c03e20c03e52b8da12ebcf4)
   released: build/eco/top/6_final.def is as released (md5 408f7ee6fc57147aa2d46873ab363fde)
   released: build/tile_1100/6_final.def is as released (md5 a7ae009a7bb547581eb505e18fc6e836)
   released: build/top_1100/6_final.def is as released (md5 3005648a0909aefb1a3751a99bf16533)
   signoff: not signed off again, each layout equal to its signed-off release: rxdsp_tile rxdsp_top_eco rxdsp_tile_1100 rxdsp_top_1100
   spare lefs: build/spare/tile/rxdsp_tile.lef equals build/tile/rxdsp_tile.lef
   spare lefs: build/spare/top/rxdsp_top.lef equals build/eco/top/rxdsp_top.lef
   signoff: rxdsp_tile_spare: SIGNOFF PASS rxdsp_tile_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   signoff: rxdsp_top_spare: SIGNOFF PASS rxdsp_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
   own-checks: 15 passed, 0 failed
   own-checks: 15 passed, 0 failed
   signoff: rxdsp_top_metal: SIGNOFF PASS rxdsp_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: every step passed

The spare tile's, the spare top's and the metal top's DEFs equal those of the working build's
layouts K5, K6 and N2 byte for byte (c83fadb4..., 4855af74... and 4f9ecf92...). The verdict
sections are in ``signoff/*_clean_1_4.txt`` and the own checks' result lines in
``signoff/own_checks_metal_clean_1_4.txt`` and ``signoff/own_checks_1100_clean_1_4.txt``.
This is run U29 of the run table. CI (``.ci/run``) on a fresh clone of the same commit, with an
empty ``HOME``, passed 19 of 19 steps in 737 s; the clean build started while its benches ran.

``make handoff`` in the same clone then wrote 31 files and a manifest for each grade in 8 s
(``build/handoff`` from the spare tile and the metal-ECO'd top, ``build/handoff_1100`` from the
grade's layouts, both manifests at commit 1069f87 with a clean tree), and compared the 1.0 GHz
LEF views with those of release 1.0's tile and release 1.2's top (``make check-release-lef``)
and the grade's with the 1.0 GHz ones::

   lef_compare: build/tile/rxdsp_tile.lef against build/handoff/rxdsp_tile/rxdsp_tile.lef
   lef_compare: size, pins, directions and pin shapes equal
   lef_compare: build/eco/top/rxdsp_top.lef against build/handoff/rxdsp_top/rxdsp_top.lef
   lef_compare: size, pins, directions and pin shapes equal

The two 1.0 GHz LEF views are equal to the releases' byte for byte (``cmp``). ``make
handoff-views`` and ``make GRADE=1100 handoff-views`` passed: through the spare tile's and the
metal top's views every port to register path agrees with the layout within 0.005 ps, and every
register to port path reads up to 0.53 ps less slack. ``make check-spare-faults`` then showed
both spare checks failing on their bad inputs in the same clone (2 of 2), and
``make check-revision-mutants`` caught 10 of 10 (728 s) mutants of the layout revision's RTL lines.

The figures of the levels handed off, where they differ from release 1.2's:

==========================================  ======================  ======================
Figure                                      ``rxdsp_tile_spare``    ``rxdsp_top_metal``
==========================================  ======================  ======================
Setup at SS, worst over both modes          +27.3 ps                +74.3 ps
Hold at FF, worst over both modes           +8.0 ps                 +9.3 ps
Static IR drop, VDD and VSS                 0.19 %, 0.20 %          0.72 %, 0.94 %
Workload power (TT)                         8.57 mW                 228.5 mW, tiles included
Placed cells (own, without fill)            18,946                  19,421
Cell area (own)                             2,788.6 um2             3,252.8 um2
Mutants caught, all and control             26 of 30, 20 of 20      29 of 30, 19 of 20
                                            (release bars: the
                                            tile's own bench not
                                            counted)
Line and branch coverage                    100 %, 100 %            100 %, 100 %
==========================================  ======================  ======================

The spare top (``rxdsp_top_spare``) read the same slack, power and drop as the metal top, with
a synthesized netlist of 12,337 cells against 12,324 of the second copy.

Release 1.3
-----------

Commit 594f0db, release 1.3, was cloned afresh into an empty folder and built the same way
(``make signoff THREADS=8``, an empty ``HOME``, ``build/`` a link to an empty folder). The
target now builds the tile, release 1.1's top, the ECO on it and the 1.1 GHz grade's tile and
top, checks the three 1.0 GHz DEFs against their releases, signs off the tiles and the ECO'd top
side by side, then the grade's top beside the project's own checks on the ECO'd top and on the
grade. It began at 04:01 and ended at 05:38 (1 h 37 min, at most 16.7 GB in one process),
and every step passed::

   eco: build/top/6_final.def is release 1.1's routed top (md5 44cee4670c03e20c03e52b8da12ebcf4)
   released: build/tile/6_final.def is as released (md5 3527a90872e24e5111663a35e9b72762)
   released: build/top/6_final.def is as released (md5 44cee4670c03e20c03e52b8da12ebcf4)
   released: build/eco/top/6_final.def is as released (md5 408f7ee6fc57147aa2d46873ab363fde)
   signoff: rxdsp_tile: SIGNOFF PASS rxdsp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff: rxdsp_tile_1100: SIGNOFF PASS rxdsp_tile_1100: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   signoff: rxdsp_top_eco: SIGNOFF PASS rxdsp_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   own-checks: 14 passed, 0 failed
   own-checks: 15 passed, 0 failed
   signoff: rxdsp_top_1100: SIGNOFF PASS rxdsp_top_1100: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: every step passed

The grade's DEFs equal those of the working build's layouts S1 and S6 byte for byte
(a7ae009a... and 3005648a...). The verdict sections are in ``signoff/*_clean_1_3.txt`` and the
own checks' result lines in ``signoff/own_checks_clean_1_3.txt`` and
``signoff/own_checks_1100_clean_1_3.txt``. This is run U21 of the run table. Run U20, a fresh
clone of commit b18d1dd, gave the same verdicts for the tiles and the ECO'd top, but its two sets
of own checks, run side by side, both failed the freeze proof on a shared work folder, and it
was stopped during the grade top's sign-off.

``make handoff`` in the same clone then wrote 31 files and a manifest for each grade in 13 s
(``build/handoff`` from the ECO'd top, ``build/handoff_1100`` from the grade's layouts, both
manifests at commit 594f0db with a clean tree), and compared the grade's LEF views with the
1.0 GHz ones::

   lef_compare: size 99.9 x 51.03, 642 pins, 658 pin shapes
   lef_compare: size, pins, directions and pin shapes equal
   lef_compare: size 889.218 x 158.22, 1014 pins, 2364 pin shapes
   lef_compare: size, pins, directions and pin shapes equal

Both LEF views are equal byte for byte too. ``make handoff-views`` and
``make GRADE=1100 handoff-views`` passed: through the grade's views every port to register path
agrees with the layout within 0.005 ps, and every register to port path reads up to 0.57 ps
less slack (0.53 ps at 1.0 GHz). The hand-off SDCs of the grade declare ``clk`` at 909 ps.
The release bars were then applied to both grade configurations on the same layouts, each
with its own ``--out``::

   signoff run signoff/rxdsp_tile_1100.toml --release -j 4 --out build/signoff/rxdsp_tile_1100_release
   signoff run signoff/rxdsp_top_1100.toml --release -j 8 --out build/signoff/rxdsp_top_1100_release

Both passed (``signoff/rxdsp_tile_1100_release_1_3.txt``, ``signoff/rxdsp_top_1100_release_1_3.txt``)::

   SIGNOFF PASS rxdsp_tile_1100: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxdsp_top_1100: 31 passed; not applicable: antenna, rebuilt, faults


The figures of the grade, where they differ from release 1.2:

==========================================  ======================  ======================
Figure                                      ``rxdsp_tile_1100``     ``rxdsp_top_1100``
==========================================  ======================  ======================
Setup at SS, worst over both modes          +20.9 ps                +27.9 ps
Hold at FF, worst over both modes           +9.7 ps                 +8.4 ps
Static IR drop, VDD and VSS                 0.26 %, 0.26 %          0.79 %, 1.04 %
Workload power (TT)                         9.64 mW                 254.2 mW, tiles included
Synthesized cells                           15,868                  12,334
Placed cells (own, without fill)            18,430                  19,355
Cell area (own)                             2,772.1 um2             3,237.4 um2
Mutants caught, all and control             28 of 30, 20 of 20      29 of 30, 19 of 20
Line and branch coverage                    100 %, 100 %            100 %, 100 %
Benchmark throughput                        13.474 symbols/cycle    13.474 symbols/cycle
==========================================  ======================  ======================

The project's own checks on the grade (``make own-checks-1100``):

==============================  =============================================================
Check                           Result
==============================  =============================================================
Floorplan, tile                 99.90 x 51.03 um (1.96), the fixed core of 1,810 sites by 181
                                rows, 58.4 % (2,791 um2 of cells), signals to M6, 4 chains
Floorplan, top                  889.22 x 158.22 um, channels 9.97 to 10.01 um, signals to M7,
                                16 chains of 301 or 302 own flops behind 4 tile segments
Slices                          tile 1,093 and top 3,546 registers, farthest 0.00 um
SLVT share                      tile 7.2 %, top 2.4 %, top with 16 tiles 6.9 %
Flat timing, at 909 and 1,818   func: setup +14.8 ps slow, hold +9.4 ps fast;
ps as locked                    shift: setup +866.0 ps slow, hold +9.4 ps fast
Core skew, 56,918 clock pins    68.3 ps slow, 48.2 ps fast
Scan shift                      tile 4 chains of 813 or 814 flops, top 16 chains of 3,556 or
                                3,557 flops, 0 of 64 bits wrong in each
Tile budgets                    545, 682 and 636 ps in the constraints and the configuration
Hand-off SDC readback           ten sessions of the grade's hand-off, within 1.0 ps
==============================  =============================================================

Release 1.2
-----------

Commit d203cf0, release 1.2, was cloned afresh into an empty folder and built the same way
(``make signoff THREADS=8``, an empty ``HOME``, ``build/`` a link to an empty folder). The
target now builds the tile, release 1.1's top from the frozen sources, checks that the top's DEF
equals release 1.1's (``eco/start.md5``), runs the ECO on it, signs off the tile and the ECO'd
top and runs the project's own checks on the ECO'd top. It began at 22:01 and ended at 22:53,
and every step passed::

   SIGNOFF PASS rxdsp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   eco: build/top/6_final.def is release 1.1's routed top (md5 44cee4670c03e20c03e52b8da12ebcf4)
   SIGNOFF PASS rxdsp_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   own-checks: 14 passed, 0 failed
   signoff: every step passed

``make handoff`` then wrote 31 files and the manifest (``make handoff at commit d203cf0..., tree clean``), and ``make handoff-views``
passed. The release bars (``signoff run --release``) were then applied to the ECO'd top in the
same clone and passed, with 31 checks (``signoff/rxdsp_top_eco_release_1_2.txt``). The tile's DEF equals release 1.0's and the ECO'd top's DEF equals that of the working
build's layout P10, byte for byte. The verdict sections are in ``signoff/rxdsp_tile_clean_1_2.txt``
and ``signoff/rxdsp_top_eco_clean_1_2.txt``, and the own checks' result lines in
``signoff/own_checks_clean_1_2.txt``. This is run U16 of the run table. Run U15, a fresh clone of
commit 7d913d2, had given the same verdicts and figures, but its ``make handoff`` stopped on the
manifest, which still compared the top's files with release 1.1's. The first clean build, U14 at
commit e56723b, stopped when the disk filled up during the top's DRC.

==========================================  ====================  ====================
Figure, ``rxdsp_top``                       Release 1.2 (U16)     Release 1.1 (U10)
==========================================  ====================  ====================
Setup at SS, worst over both modes          +74.3 ps              +73.9 ps
Hold at FF, worst over both modes           +9.3 ps               +9.0 ps
Static IR drop, VDD and VSS                 0.72 %, 0.94 %        0.72 %, 0.94 %
Workload power (TT), the tiles included     228.5 mW              228.5 mW
Own cells placed                            19,169                19,128
Cell area (own)                             3,223.6 um2           3,218.5 um2
Wire length                                 687,524 um            686,888 um
Synthesized cells                           12,337                12,268
Mutants caught, all and control             29 of 30, 19 of 20    29 of 30, 19 of 20
Line and branch coverage                    100 %, 100 %          100 %, 100 %
Benchmark throughput                        13.474 symbols/cycle  13.474 symbols/cycle
``frozen``: cells added, moved, rerouted    41, 0, 106 nets       --
==========================================  ====================  ====================

The project's own checks on the same build, where they differ from release 1.1:

==============================  =============================================================
Check                           Result
==============================  =============================================================
Freeze                          the two rewritten modules equal to their frozen RTL, and the
                                patched RTL with STATUS bit 2 turned off equal to release 1.1
SLVT share                      tile 6.7 %, top 0.2 % (19,169 cells), with 16 tiles 6.3 %
Scan shift                      16 chains of 3,556 to 3,558 flops, 301 to 303 of the top's own
Core skew, 56,918 clock pins    85.6 ps slow, 45.3 ps fast
==============================  =============================================================

Release 1.1
-----------

Commit 776cb75, release 1.1, was cloned afresh into an empty folder and built the same way
(``make signoff THREADS=8``, an empty ``HOME``, ``build/`` a link to an empty folder). It began
at 15:42 and ended at 16:41, and every step passed::

   SIGNOFF PASS rxdsp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxdsp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own-checks: 14 passed, 0 failed
   signoff: every step passed

``make handoff`` then wrote 31 files and the manifest (``make handoff at commit 776cb75...,
tree clean``). The top's DEF equals that of layout V21 and of the working build's sign-off run
U9, and the tile's equals release 1.0's, byte for byte. The verdict sections are in
``signoff/rxdsp_tile_clean_1_1.txt`` and ``signoff/rxdsp_top_clean_1_1.txt``, and the own checks'
result lines in ``signoff/own_checks_clean_1_1.txt``. This is run U10 of the run table. The
release bars (``signoff run --release``) were then applied to the top in the same clone and
passed (``signoff/rxdsp_top_release_1_1.txt``).

==========================================  ====================  ====================
Figure, ``rxdsp_top``                       Release 1.1 (U10)     Release 1.0 (U7)
==========================================  ====================  ====================
Setup at SS, worst over both modes          +73.9 ps              +45.0 ps
Hold at FF, worst over both modes           +9.0 ps               +5.2 ps
Static IR drop, VDD and VSS                 0.72 %, 0.94 %        0.72 %, 0.94 %
Workload power (TT), the tiles included     228.5 mW              231.0 mW
Own cells placed                            19,128                30,093
Cell area (own)                             3,218.5 um2           4,234.8 um2
Wire length                                 686,888 um            622,868 um
Mutants caught, all and control             29 of 30, 19 of 20    29 of 30, 19 of 20
Line and branch coverage                    100 %, 100 %          100 %, 100 %
Benchmark throughput                        13.474 symbols/cycle  13.474 symbols/cycle
==========================================  ====================  ====================

The project's own checks on the same build, where they differ from release 1.0:

==============================  =============================================================
Check                           Result
==============================  =============================================================
Slices                          tile 1,093 and top 3,544 registers, farthest 0.00 um
SLVT share                      tile 6.7 %, top 0.2 %, top with 16 tiles 6.3 %
Flat timing                     func: setup +20.0 ps slow, hold +8.5 ps fast;
                                shift: setup +958.1 ps slow, hold +8.5 ps fast
Core skew, 56,915 clock pins    85.2 ps slow, 45.3 ps fast
==============================  =============================================================

Release 1.5
-----------

Commit 10c9d76, release 1.5, was cloned afresh into an empty folder and built the same way
(``make signoff THREADS=8``, an empty ``HOME``, ``build/`` a link to an empty folder). The
target builds every released layout, now with release 1.4's spare tile, spare top and metal top
among them, and checks all eight DEFs against their releases. It then builds the top with gated
SRAM clocks from the third copy of the sources with its spares, signs off the spare tile (with
the release bars) beside the grade's own checks, then the new top (with the release bars)
beside the own checks of the spare tile under the new top, and checks the SRAM pins' toggles and
power in the new top's sign-off workload. It began at 14:01 and ended at 15:03 (1 h 02 min, at
most 14.4 GB in one process), and every step passed::

   released: build/tile/6_final.def is as released (md5 3527a90872e24e5111663a35e9b72762)
   released: build/top/6_final.def is as released (md5 44cee4670c03e20c03e52b8da12ebcf4)
   released: build/eco/top/6_final.def is as released (md5 408f7ee6fc57147aa2d46873ab363fde)
   released: build/tile_1100/6_final.def is as released (md5 a7ae009a7bb547581eb505e18fc6e836)
   released: build/top_1100/6_final.def is as released (md5 3005648a0909aefb1a3751a99bf16533)
   released: build/spare/tile/6_final.def is as released (md5 c83fadb4baaae4a41273484612451e56)
   released: build/spare/top/6_final.def is as released (md5 4855af74dae6eba97f7dac127932382c)
   released: build/metal/top/6_final.def is as released (md5 4f9ecf92e28259d2132ab158ff680d4e)
   signoff: not signed off again, each layout equal to its signed-off release: rxdsp_tile rxdsp_top_eco rxdsp_tile_1100 rxdsp_top_1100 rxdsp_top_spare rxdsp_top_metal
   lp lef: build/lp/spare/rxdsp_top.lef equals build/eco/top/rxdsp_top.lef
   signoff: rxdsp_tile_spare: SIGNOFF PASS rxdsp_tile_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   own-checks: 15 passed, 0 failed
   own-checks: 15 passed, 0 failed
   signoff: rxdsp_top_lp: SIGNOFF PASS rxdsp_top_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   sram_toggle_check: PASS, 24 clock pins each gated by its own enable within 1%, every gate's SE on scan_en
   sram_power: PASS, every SRAM counts at least 3.5 mW
   signoff: every step passed

The new top's DEFs equal those of the working build's layout L3 byte for byte
(``lp/top`` e18a46f6..., ``lp/spare`` 8913d9d5...), its ``record`` check passed against the
figures of run U31, and the own checks of the new top also passed the SRAM pin arrival report
(9.4 ps at most at either corner), the LEF check and the third copy's proof (85 s). The verdict
sections are in ``signoff/*_clean_1_5.txt`` and the own checks' result lines in
``signoff/own_checks_lp_clean_1_5.txt`` and ``signoff/own_checks_1100_clean_1_5.txt``. This is
run U32 of the run table. CI (``.ci/run``) on a fresh clone of b8e3611, whose code is the
release's, with an empty ``HOME``, passed 20 of 20 steps in 809 s just before.

``make handoff`` in the same clone then wrote 31 files and a manifest for each grade in 8 s
(``build/handoff`` from the spare tile and the new top, ``build/handoff_1100`` from the grade's
layouts, both manifests at commit 10c9d76 with a clean tree), and found both 1.0 GHz LEF views
equal to release 1.0's tile and release 1.2's top and the grade's equal to them. ``make
handoff-views`` and ``make GRADE=1100 handoff-views`` passed: through the new top's views every
port to register path agrees with the layout within 0.004 ps, and every register to port path
reads up to 0.52 ps less slack. ``make check-lp-faults`` then showed the new top's five
checks failing on their bad inputs in the same clone (5 of 5): the arrival and transition
comparisons on damaged reports, the toggle check on a gate whose ``SE`` is tied low and on a
gate whose enable is tied high through the sign-off's power step, and the third copy's proof on
read gates opened by the write enable. ``make check-spare-faults`` passed 2 of 2 as in release
1.4, and ``make sram-power power-breakdown`` gave the tables of ``top_lp_sram_power.rst`` and
``power_breakdown.rst`` again, every class sum equal to the run's figure.

Release 1.6
-----------

Commit fb4b78c was cloned afresh into an empty folder and built the same way
(``make signoff THREADS=8``, an empty ``HOME``, ``build/`` a link to an empty folder). The
target builds every released layout, now with release 1.5's gated top among them, and checks
all ten DEFs against their releases. It then builds the tile with gated registers from the
fourth copy of the sources with its spares and the gated top's GDS with it, signs off the new
tile (with the release bars) beside the grade's own checks, then release 1.5's top with the new
tile (with the release bars) beside the own checks of the new tile under that top, and checks
the new gates' toggles, the views' port timing and the SRAM power in the sign-off workloads.
It began at 18:26 and ended at 19:28 (1 h 02 min, at most 14.6 GB in one process), and every
step passed, with the views' comparison reported as the listed miss::

   released: build/tile/6_final.def is as released (md5 3527a90872e24e5111663a35e9b72762)
   released: build/top/6_final.def is as released (md5 44cee4670c03e20c03e52b8da12ebcf4)
   released: build/eco/top/6_final.def is as released (md5 408f7ee6fc57147aa2d46873ab363fde)
   released: build/tile_1100/6_final.def is as released (md5 a7ae009a7bb547581eb505e18fc6e836)
   released: build/top_1100/6_final.def is as released (md5 3005648a0909aefb1a3751a99bf16533)
   released: build/spare/tile/6_final.def is as released (md5 c83fadb4baaae4a41273484612451e56)
   released: build/spare/top/6_final.def is as released (md5 4855af74dae6eba97f7dac127932382c)
   released: build/metal/top/6_final.def is as released (md5 4f9ecf92e28259d2132ab158ff680d4e)
   released: build/lp/top/6_final.def is as released (md5 e18a46f671f42e2b8a5acde37bfd0df7)
   released: build/lp/spare/6_final.def is as released (md5 8913d9d565d851139516a237585918ac)
   signoff: not signed off again, each layout equal to its signed-off release: rxdsp_tile rxdsp_top_eco rxdsp_tile_1100 rxdsp_top_1100 rxdsp_tile_spare rxdsp_top_spare rxdsp_top_metal rxdsp_top_lp
   lp2 lef: build/lp2/spare/rxdsp_tile.lef equals build/tile/rxdsp_tile.lef
   signoff: rxdsp_tile_lp: SIGNOFF PASS rxdsp_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   own-checks: 15 passed, 0 failed
   own-checks: 15 passed, 0 failed
   signoff: rxdsp_top_lp2: SIGNOFF PASS rxdsp_top_lp2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   tile_gate_toggle_check: PASS, 7 clock gates each clock their own registers alone from clk, follow their enable within 1% or one edge and open on scan_en | test_mode, 2 with a note
   signoff: check-tile-lp-views failed, a miss listed in tb/pending
   sram_power: PASS, every SRAM counts at least 3.5 mW
   signoff: every step passed

The new tile's DEF equals that of the working build's layout N5 byte for byte
(``lp2/spare`` f0b20f22...), both ``record`` checks passed against the figures of runs U35 and
U36, and the own checks of the new tile under the gated top also passed the insertion report
(arrivals within 2.6 ps at the slow corner and 1.9 ps at the fast one, routed), the LEF check
and the fourth copy's proof. This is run U37 of the run table; the excerpts in ``signoff/``
are those of run U38 below.

``make handoff`` in the same clone then stopped on its manifest: the top's GDS in the hand-off
comes from ``lp2/top``, where the new tile's GDS is merged in, while the manifest looked for it
in the top's layout folder ``lp/spare``. ``make handoff-views`` ran on the files written before
the stop and passed, but it showed the kept top's Liberty views, which release 1.5 wrote with
the spare tile's views, up to 10.7 ps off the layout with the new tile on the paths from the
top's ports through the tiles' ports (``dac_in_valid`` to ``u_tile_0``); the tile's views agreed
with its layout within 0.21 ps. ``make GRADE=1100 handoff-views`` and ``make handoff-lp``
(release 1.5's set) passed. ``make check-lp2-faults`` stopped, because the list of its fault
targets had taken over the name of the faults' folder. With the clone pulled to a6a3350 (the
manifest told where the top's GDS comes from, and the list renamed), ``make handoff`` passed,
``make check-lp2-faults`` showed all six faults failing as expected and both gated link copies
passing, and ``make power-breakdown`` and ``make lever-measure`` gave the working build's
tables. Commit 47870a9 writes the kept top's views again with the new tile's views into
``lp2/top`` for the hand-off (``make views-lp2-top``); the top's LEF stays equal to release
1.2's byte for byte. With the clone pulled to it, ``make handoff`` passed (manifest at 47870a9,
clean tree) and ``make handoff-views`` found every port to register path of the top's new views
within 0.004 ps of the layout and every register to port path up to 0.52 ps pessimistic, as in
release 1.5; the tile's within 0.21 ps. The clean build of that commit is run U38 below.

Each ``make`` of a ``VARIANT=lp2`` target writes the spare tile's stamp with the variant's
settings files, so a plain ``make`` after it builds release 1.4's spare tile again, and the
gated top behind it. ``make handoff`` after ``make signoff`` did that in both clones; the DEFs
came out equal to their releases (listed below), and the hand-off took a few minutes longer.

Commit 47870a9, release 1.6, was then cloned afresh and built the same way. It began at
19:48 and ended at 20:50 (1 h 01 min, at most 14.6 GB in one process), and every step passed,
with the views' comparison reported as the listed miss::

   released: build/tile/6_final.def is as released (md5 3527a90872e24e5111663a35e9b72762)
   released: build/top/6_final.def is as released (md5 44cee4670c03e20c03e52b8da12ebcf4)
   released: build/eco/top/6_final.def is as released (md5 408f7ee6fc57147aa2d46873ab363fde)
   released: build/tile_1100/6_final.def is as released (md5 a7ae009a7bb547581eb505e18fc6e836)
   released: build/top_1100/6_final.def is as released (md5 3005648a0909aefb1a3751a99bf16533)
   released: build/spare/tile/6_final.def is as released (md5 c83fadb4baaae4a41273484612451e56)
   released: build/spare/top/6_final.def is as released (md5 4855af74dae6eba97f7dac127932382c)
   released: build/metal/top/6_final.def is as released (md5 4f9ecf92e28259d2132ab158ff680d4e)
   released: build/lp/top/6_final.def is as released (md5 e18a46f671f42e2b8a5acde37bfd0df7)
   released: build/lp/spare/6_final.def is as released (md5 8913d9d565d851139516a237585918ac)
   signoff: not signed off again, each layout equal to its signed-off release: rxdsp_tile rxdsp_top_eco rxdsp_tile_1100 rxdsp_top_1100 rxdsp_tile_spare rxdsp_top_spare rxdsp_top_metal rxdsp_top_lp
   lp2 lef: build/lp2/spare/rxdsp_tile.lef equals build/tile/rxdsp_tile.lef
   signoff: rxdsp_tile_lp: SIGNOFF PASS rxdsp_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   own-checks: 15 passed, 0 failed
   own-checks: 15 passed, 0 failed
   signoff: rxdsp_top_lp2: SIGNOFF PASS rxdsp_top_lp2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   tile_gate_toggle_check: PASS, 7 clock gates each clock their own registers alone from clk, follow their enable within 1% or one edge and open on scan_en | test_mode, 2 with a note
   signoff: check-tile-lp-views failed, a miss listed in tb/pending
   sram_power: PASS, every SRAM counts at least 3.5 mW
   signoff: every step passed

The new tile's DEF was again equal to N5's (``lp2/spare`` f0b20f22...), both ``record`` checks
passed, and the own checks of the new tile under the gated top passed the insertion report, the
LEF check and the fourth copy's proof. The verdict sections are in ``signoff/*_clean_1_6.txt``
and the own checks' result lines in ``signoff/own_checks_lp2_clean_1_6.txt`` and
``signoff/own_checks_1100_clean_1_6.txt``, all from this run. This is run U38 of the run table.

``make handoff`` in the same clone then wrote 31 files and a manifest for each grade in 4 min
27 s (``build/handoff`` from the new tile and the gated top, whose GDS and timing views come from
``lp2/top``, ``build/handoff_1100`` from the grade's layouts, both manifests at commit 47870a9
with a clean tree), found both 1.0 GHz LEF views equal to release 1.0's tile and release 1.2's
top, and the grade's equal to them. As after U37, it built release 1.4's spare tile and the
gated top again because of the variant's stamp, and both DEFs came out as released
(``c83fadb4...``, ``8913d9d5...``). ``make handoff-views`` passed: through the top's views every
port to register path agrees with the layout within 0.004 ps and every register to port path
reads up to 0.52 ps less slack, and the tile's views within 0.21 ps. ``make GRADE=1100
handoff-views`` and ``make handoff-lp`` (release 1.5's set) passed, and ``make check-lp2-faults``
showed all six of the new tile's faults failing as expected (the two proofs, the gate toggle
check through the sign-off's power step, the views' comparison and the tracer on the netlist and
the DEF) and both gated link copies passing. ``make power-breakdown`` gave the tables of
``power_breakdown.rst`` for the new tile and top again, every class sum equal to the run's
figure. ``make lever-measure`` failed there, as it must: it reads release 1.5's spare tile run
(U30), which a clean build does not make, because it finds that layout as released and does not
sign it off again; ``make lever-budget`` reads the same run. Both ran on the working build.

Commit 8bb4201, release 1.7, was then cloned afresh and built the same way twice. Its
``make signoff`` signs off the 1.1 GHz grade's tile and top again, whose constraints now derate
the SRAMs' setup checks, beside the 1.0 GHz tile with gated registers and the gated top, each
grade's tile first and the two tiles, then the two tops, side by side. The first build (U39)
began at 05:43 and ended at 07:21 (1 h 38 min, at least 7.1 GB of the machine's 47 GB free
throughout), and every step passed. Its clone had no lock folder beside it, so each run's
``lock`` check had nothing to compare and was not applicable (27, 28, 29 and 30 checks passed);
``signoff run --only lock`` for the four configurations in the same clone then passed. The
second build (U40), with the lock in reach, began at 07:57 and ended at 09:28 (1 h 31 min, at
least 14.1 GB free), and every step passed, with the views' comparison reported as the listed
miss::

   released: build/tile/6_final.def is as released (md5 3527a90872e24e5111663a35e9b72762)
   released: build/top/6_final.def is as released (md5 44cee4670c03e20c03e52b8da12ebcf4)
   released: build/eco/top/6_final.def is as released (md5 408f7ee6fc57147aa2d46873ab363fde)
   released: build/tile_1100/6_final.def is as released (md5 a7ae009a7bb547581eb505e18fc6e836)
   released: build/top_1100/6_final.def is as released (md5 3005648a0909aefb1a3751a99bf16533)
   released: build/spare/tile/6_final.def is as released (md5 c83fadb4baaae4a41273484612451e56)
   released: build/spare/top/6_final.def is as released (md5 4855af74dae6eba97f7dac127932382c)
   released: build/metal/top/6_final.def is as released (md5 4f9ecf92e28259d2132ab158ff680d4e)
   released: build/lp/top/6_final.def is as released (md5 e18a46f671f42e2b8a5acde37bfd0df7)
   released: build/lp/spare/6_final.def is as released (md5 8913d9d565d851139516a237585918ac)
   signoff: not signed off again, each layout equal to its signed-off release and not handed off: rxdsp_tile rxdsp_top_eco rxdsp_tile_spare rxdsp_top_spare rxdsp_top_metal rxdsp_top_lp
   lp2 lef: build/lp2/spare/rxdsp_tile.lef equals build/tile/rxdsp_tile.lef
   sram setup: 896 of 1728 input pins of 12 SRAMs have a setup path, worst 282.7 ps at u_beat_ring.bank[0].u_odd.u_macro/wen_in
   sram setup: 896 of 1728 input pins of 12 SRAMs have a setup path, worst 239.3 ps at u_beat_ring.bank[0].u_even.u_macro/raddr_in[0]
   signoff: rxdsp_tile_lp: SIGNOFF PASS rxdsp_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff: rxdsp_tile_1100: SIGNOFF PASS rxdsp_tile_1100: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   own-checks: 15 passed, 0 failed
   own-checks: 15 passed, 0 failed
   signoff: rxdsp_top_lp2: SIGNOFF PASS rxdsp_top_lp2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: rxdsp_top_1100: SIGNOFF PASS rxdsp_top_1100: 31 passed; not applicable: antenna, rebuilt, faults
   tile_gate_toggle_check: PASS, 7 clock gates each clock their own registers alone from clk, follow their enable within 1% or one edge and open on scan_en | test_mode, 2 with a note
   signoff: check-tile-lp-views failed, a miss listed in tb/pending
   sram_power: PASS, every SRAM counts at least 3.5 mW
   signoff: every step passed

All four runs had the release bars, and each ``record`` check passed against ``signoff.csv``:
the tops' setup and hold at +79.3 / +9.1 ps (1.0 GHz) and +27.9 / +8.4 ps (1.1 GHz) and the
tiles' at +24.6 / +9.4 ps and +20.9 / +9.7 ps are those of releases 1.6 and 1.3, since the
SRAMs' check derate moves no worst path. Each top's timing report holds the derate as read
(``set_timing_derate -cell_check -late 1.100000`` on ``fakeregfile_128x64``). The new tile's
DEF equals N5's (``lp2/spare`` f0b20f22...). The verdict sections are in
``signoff/*_clean_1_7.txt`` and the own checks' result lines in
``signoff/own_checks_lp2_clean_1_7.txt`` and ``signoff/own_checks_1100_clean_1_7.txt``, all from
U40. This is run U40 of the run table.

In both clones ``make handoff`` then wrote 31 files and a manifest for each grade (manifests at
8bb4201 with a clean tree) and found the LEF views equal to the released ones; as before it
built release 1.4's spare tile and the gated top again because of the variant's stamp, and both
DEFs came out as released. ``make handoff-views`` passed (in U40 the top's port to register
paths within 0.005 ps of the layout, register to port paths up to 0.52 ps pessimistic, the
tile's within 0.21 ps), and so did ``make GRADE=1100 handoff-views`` (the grade's top up to 0.57
ps pessimistic). In both clones ``make check-lp2-faults`` showed all seven faults, the new
tile's six and the SRAM setup report's, failing as expected and both gated link copies passing, and in
U40's ``make check-ci-lp-faults`` showed all eight faults of CI's new own steps failing as
expected in 57 s.
