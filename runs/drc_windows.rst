===========
DRC windows
===========

On ASAP7 the sign-off command runs the flow's KLayout deck on a draw of 10 um windows, not on the
whole die. Each die is cut into ceil(size / 10 um) equal windows each way, and one run reads 36 of
them or a fifth, whichever is more. A run with ``--seed N`` draws another set. These runs read
further draws of the tile and the top, so that more of each die has been through the deck.

==========  ==================  ================  ===============  ==============
Design      Die (um)            Windows           Window (um)      Read a run
==========  ==================  ================  ===============  ==============
Tile        99.900 x 51.030     10 x 6 = 60       9.990 x 8.505    36
Top         889.218 x 158.220   89 x 16 = 1,424   9.991 x 9.889    285
==========  ==================  ================  ===============  ==============

Each run was ``signoff run signoff/NAME.toml --only drc --seed N -j 4`` with its own ``--out``
folder under ``build/drc_work``, one run at a time. The command's report does not list the
windows that it read. They were taken from the run's ``drc/windowN.gds`` files: each holds the
shapes that touch its window, and the extent of its via cuts (V1 to V8) lies 0.55 to 0.88 um
outside exactly one window of the grid. No run read a window twice.

The draw is not uniform. Windows with few vias are drawn far less often than busy ones: on the
tile the west column and the north-west corner, and on the top the tile rows, against the spine.

Tile
====

The tile's layout is final (GDS SHA-256 ``051f8961...``, the one that the tile's sign-off
passed). The default draw is that sign-off run's. Every run passed, with no judged marker and
the GDS matching the database. The stock markers are those of the 10 rules that stock blocks
break too, which the command counts and does not judge.

=========  ===========  =========  ================  ========  ==============
Seed       New windows  Read once  Share of the die  Result    Stock markers
=========  ===========  =========  ================  ========  ==============
default    36           36         60.0 %            pass      20,029
1          10           46         76.7 %            pass      19,986
2          6            52         86.7 %            pass      19,961
3          1            53         88.3 %            pass      19,980
4          1            54         90.0 %            pass      20,316
5          0            54         90.0 %            pass      20,158
6          1            55         91.7 %            pass      19,855
7          3            58         96.7 %            pass      19,081
8          0            58         96.7 %            pass      19,611
9          1            59         98.3 %            pass      19,368
10 to 19   0            59         98.3 %            pass      19,418 to 20,296
=========  ===========  =========  ================  ========  ==============

Times read, by window (row 5 is the north edge, column 0 the west edge)::

     5   11  2  1  8 10 14 17 14 13  5
     4   15  2  9 13 11 16 16 14 13  7
     3    . 10 12 16 18 17 14 16 16  9
     2    4 13 13 15 10 12 15 18 14  7
     1    2 16 15 16 13 16 16 13 19 11
     0    7  9 15 18  9 13 10 15 13 14

After 20 draws, 59 of the 60 windows (98.3 % of the die) have been read. Window (0, 3), from
x = 0 to 9.99 um and y = 25.52 to 34.02 um on the west edge, was in none of them and is
unchecked. Seeds 20 to 27, on the tile of the clean build of commit 7961cbe (the same DEF),
passed and did not draw it either, so 28 draws have read 59 of the 60 windows.

Top
===

The top's build folder changed while these runs went on. Its ``6_final.def`` and ``6_final.odb``
were replaced with those of the clean build of commit 7961cbe, and ``rxdsp_top.gds`` was left
from the build before. The default draw is the top's last whole sign-off run, on the earlier
DEF and GDS. Seed 1 ran on the new DEF with the old GDS, so its two GDS checks failed::

   FAIL  drc          1 of 3 items passed, 2264 s
           fail gds/wires: 595093 wires, vias or pins of the database are missing from the GDS
           fail gds/cells: 1398859 cells differ between the GDS and the database
           note: 549338 markers lie in 13 rules that stock blocks break too, and are not judged

That failure is the mismatch of the two files, not a fault of either layout. The deck itself
judged no marker in the 285 windows of the old GDS. The further seeds therefore read a frozen
copy of the clean build's DEF and GDS (``build/drc_work/top_current``, with
``-D top_build=build/drc_work/top_current``), whose DEF equals the one in the build folder.

=========  ==========================  =========  ===========  =========  ==============
Seed       Layout                      Windows    Deck         GDS        Stock markers
=========  ==========================  =========  ===========  =========  ==============
default    before 7961cbe              285        0 judged     pass       552,018
1          DEF of 7961cbe, older GDS   285        0 judged     fail       549,338
1          7961cbe, frozen copy        285        0 judged     pass       552,002
=========  ==========================  =========  ===========  =========  ==============

A seed draws the same windows on both layouts: seed 1 read the same 285 windows on the old GDS
and on the copy. The default draw and seed 1 read 426 of the old GDS's 1,424 windows (29.9 % of
the die) between them. On the clean build, seed 1 alone has read 285 windows (20.0 %). The rest
of each die is unchecked. A top run took 35 to 38 minutes with four workers, and its largest
process held 7.9 GB.

Release layout
--------------

The clean build of commit 7961cbe and release 1.0's run (U7, commit be92c87) have the same DEF,
and their GDS files the same size, so the frozen copy above is the release's layout. Seeds 2, 3
and 4 were run on the GDS of the clean build of commit 7961cbe, whose checksum equals the
frozen copy's, each with its own ``--out`` and ``-j 3``, three at a time. U7's own sign-off run
is the default draw on this layout.

=========  ====================  ===========  =========  ================  ========  ==============
Draw       Run                   New windows  Read once  Share of the die  Result    Stock markers
=========  ====================  ===========  =========  ================  ========  ==============
default    U7 sign-off           285          285        20.0 %            pass      553,375
1          frozen copy           136          421        29.6 %            pass      552,002
2          7961cbe build         100          521        36.6 %            pass      545,572
3          7961cbe build         89           610        42.8 %            pass      546,552
4          7961cbe build         64           674        47.3 %            pass      546,910
5          7961cbe build         62           736        51.7 %            pass      549,194
6          7961cbe build         58           794        55.8 %            pass      547,552
=========  ====================  ===========  =========  ================  ========  ==============

Each run passed: no judged marker, and the GDS matched the database. The seven draws read 794 of
the release layout's 1,424 windows at least once (55.8 % of the die). Seeds 2 to 4 took about 55
minutes each and seeds 5 and 6, with two workers, about 84, with the other runs of the machine
beside them. The other 630 windows are unchecked, and
as on the tile the draw favours windows with many vias, so the tile rows are read less than the
spine.


Release 1.1 layout
------------------

Release 1.1's top (layout V21, commit 776cb75) is a new layout with the same die, pins and power
grid. Its sign-off runs U9 and U10 drew the same 285 default windows, and seeds 1 to 4 ran on the
working build's DEF and GDS of U9, each with ``--only drc --seed N -j 3`` and its own ``--out``,
two at a time beside the other runs of the machine. The windows read were counted with
``scripts/drc_windows.py``, which takes them from each draw's ``drc/windowN.gds`` files as above
and fails on a draw without window files.

=========  ====================  ===========  =========  ================  ========  ==============
Draw       Run                   New windows  Read once  Share of the die  Result    Stock markers
=========  ====================  ===========  =========  ================  ========  ==============
default    U9 and U10 sign-off   285          285        20.0 %            pass      565,512
1          working build         131          416        29.2 %            pass      564,860
2          working build         91           507        35.6 %            pass      558,021
3          working build         79           586        41.2 %            pass      560,747
4          working build         66           652        45.8 %            pass      561,118
=========  ====================  ===========  =========  ================  ========  ==============

Every draw passed, with no judged marker and the GDS matching the database. The five draws read
652 of the 1,424 windows at least once (45.8 % of the die); the other 772 windows of this layout
are unchecked. The seeds took 49 to 50 minutes each.
