==============
Hand-off build
==============

The hand-off set is what chip integration receives of ``rxdsp_tile`` and ``rxdsp_top``: the
layouts, their abstracts and timing views, netlists, parasitics, and constraints that read in
a timer without the sign-off command's helper. The run recorded here built it from the tile of
run T11 and the top of run U5, as they stood in ``build/tile`` and ``build/top``.

Building the set
================

You build the set with ``make handoff`` (``handoff.mk``). It depends on the stage targets of
both levels, so that a missing or stale stage is built first, and it copies or writes each
file into ``build/handoff/rxdsp_tile`` and ``build/handoff/rxdsp_top``. A second call with
unchanged inputs does nothing.

==================================  =================================  ======================================
File                                Level and corner or mode           Stage
==================================  =================================  ======================================
``LEVEL.gds``                       both; the top's holds the tiles    ``gds-tile``, ``gds-top``
``LEVEL.lef``                       both                               ``views-tile``, ``views-top``
``LEVEL_CORNER.lib``                tile slow, typical, fast;          ``views-tile``, ``views-top``
                                    top slow, fast
``LEVEL_CORNER.spef``               both, slow, typical, fast          final (``6_final_CORNER.spef``)
``LEVEL_lvs.v``                     both, with supplies, fill, taps    final (``6_final_power.v``)
``LEVEL_sim.v``                     both, without fill and taps        ``flow/handoff_netlist.tcl``
``LEVEL_MODE_CORNER.sdc``           func and shift at each corner      ``flow/handoff_sdc.tcl``
                                    of the level's views
``slices.tcl``, ``slices.tsv``      tile                               ``flow/slices.tcl``, floorplan
==================================  =================================  ======================================

The simulation netlist is written by OpenROAD's ``write_verilog -remove_cells`` with every fill
and tap master of the database, in a session that saves nothing. It has 18,712 cells at the
tile and 29,529 at the top (the sixteen tiles and twelve SRAMs included), the counts of the
flow's own final report. The LVS netlist and the SPEF are the flow's files as written. The kit
has one set of extraction rules, so the three SPEF files of a level are the same.

``build/handoff/manifest.csv`` lists every file. Its first row gives the commit at which
``make handoff`` ran and whether the tree was clean. ``tree_status.txt`` beside it holds
``git status`` of that moment. Each further row holds the file, level, view, corner, mode,
the stage, the file in the build that it copies, the time that file was written, the last
commit before that time and the SHA-256. The last commit before the write is the commit the
stage ran on only if the tree was clean then, which the build does not record. The manifest
fails on a file of no known kind and on a copy that differs from its source.

The run
-------

``make handoff THREADS=2`` ran in 17 s from an empty ``build/handoff`` at commit d99f3d1, with
one uncommitted edit outside the hand-off (``scripts/flat_timing.tcl``) and this record. The
top's RTL had changed since run U5 (commit 79047a8), which changes the stamp of the top's
synthesis. The top's GDS and views were
also older by file time than their scripts and constraints (05:40 UTC), none of which had a
commit after run U5. The run therefore marked these targets as old, so that nothing of the top
was rebuilt and the files of run U5 were taken as they were:

::

    make handoff THREADS=2 -o build/top/synth.v -o build/top/tile_views/rxdsp_tile.lef \
        -o build/top/tile_views/rxdsp_tile_slow.lib -o build/top/tile_views/rxdsp_tile_fast.lib \
        -o build/top/rxdsp_top.gds -o build/top/rxdsp_top.lef \
        -o build/top/rxdsp_top_slow.lib -o build/top/rxdsp_top_fast.lib

The manifest shows the top's files written between 04:22 and 04:24 UTC (last commit 2ab1daf)
and the tile's at 05:50 (last commit b0581cc), when the tile was built again with the same
views as the copies that the top read. Once the top is laid out again, you run ``make
handoff`` without the ``-o`` options.

Stand-alone constraints
=======================

The mode's own constraints source ``/opt/signoff/sdc.tcl``, whose ``at_mean_arrival`` picks
as reference the register nearest the mean clock arrival of the layout. The hand-off SDC is
written by ``flow/handoff_sdc.tcl`` in a session with one corner, on the final database and
that corner's SPEF. The script reads the mode's constraints as the flow does, with the
clock tree built, and traces every constraint command that the constraint files run, with
its file and line. It then writes each command with its arguments resolved: the mode's
branches taken, the budgets as numbers, and the port groups as the queries of the source. Above
each group it copies the comment block of the source, so that every exception and case
analysis keeps its reason, and it fails on one without a comment. Each file begins with a line
naming the script, the source and the database.

A file holds one mode at one corner, because the helper's choice of reference depends on the
corner. At the tile the slow corner picks ``u_bank.g_coef[16].value[3]$_SDFF_PP0_/CLK`` and the
fast corner a branch-metric register of ``u_detector_1``. The port delays name that register's
clock pin as ``-reference_pin``, and a comment above them gives its early and late arrival:

::

    # clk delays count from the clock arrival at u_bank.g_coef[16].value[3]$_SDFF_PP0_/CLK,
    # 138.795 ps early and 164.712 ps late at the slow corner
    set_input_delay -clock clk -reference_pin [get_pins {u_bank.g_coef[16].value[3]$_SDFF_PP0_/CLK}] -max 600 [get_ports {rst_n beat_data[*] ...}]

Numbers in place of the reference pin were tried first and do not reproduce the flow's
slack. Input delays on ``clk`` come out exact as the budget plus the reference's late
(``-max``) or early (``-min``) arrival. Output delays do not: with a reference pin the timer
credits the clock reconvergence pessimism shared by the launching register and the
reference, which differs from path to path. At a generated clock it also adds the clock's own
insertion to any port delay that names no reference.

==============================  ================  ====================  ====================
Session, worst slack            Own constraints   Numbers, no credit    Numbers, root credit
==============================  ================  ====================  ====================
tile func slow, setup outputs   22.623 ps         16.395 ps             22.623 ps
top func slow, setup outputs    230.217 ps        not run               187.431 ps
top func slow, hold all         48.142 ps         not run               -321.187 ps
==============================  ================  ====================  ====================

The root credit is the early to late spread at the first branch of the tree (6.227 ps at the
tile's ``clkbuf_0_clk/Y``). It is the whole credit at the tile's worst output. At the top
the tiles' outputs share far more of the tree with the reference, and the ``axi_clk`` outputs
took the generated clock's insertion (434 ps early, 499 ps late) on top of the numbers.

Readback
--------

``make check-handoff-sdc`` reads each hand-off SDC alone on the final database with that
corner's SPEF, one corner a session, and reads the mode's own constraints the same way as
the flow does. It compares the worst setup and hold slack of all paths, of the paths from
inputs and of the paths to outputs, and the constraints as the timer writes them back
(``write_sdc``) line by line. It fails on a difference over 1 ps, on a differing line, and on
a missing log, line or file. The run at commit d99f3d1 took 25 s on 2 threads.

=====  =====  =======  ==========  ==========  ======  ==========  ==========  ======
Level  Mode   Corner   Setup own   Setup       Diff.   Hold own    Hold        Diff.
                       (ps)        hand-off                        hand-off
=====  =====  =======  ==========  ==========  ======  ==========  ==========  ======
tile   func   slow     19.985      19.985      0.000   28.094      28.094      0.000
tile   func   typical  96.778      96.778      0.000   14.097      14.097      0.000
tile   func   fast     136.665     136.665     0.000   7.252       7.252       0.000
tile   shift  slow     4722.623    4722.623    0.000   28.094      28.094      0.000
tile   shift  typical  4796.778    4796.778    0.000   14.097      14.097      0.000
tile   shift  fast     4839.272    4839.272    0.000   7.252       7.252       0.000
top    func   slow     54.383      54.383      0.000   48.142      48.142      0.000
top    func   fast     215.192     215.192     0.000   15.098      15.098      0.000
top    shift  slow     932.350     932.350     0.000   45.594      45.594      0.000
top    shift  fast     966.640     966.640     0.000   5.036       5.036       0.000
=====  =====  =======  ==========  ==========  ======  ==========  ==========  ======

The groups from inputs and to outputs agree to 0.000 ps as well, and the constraints as held
were identical in all ten sessions (1,923 lines at the tile, 3,083 and 3,045 at the top):

::

    top   func  slow    constraints as held: 3083 lines, identical ok
    check-handoff-sdc: every hand-off SDC of 10 sessions holds the constraints of its mode and reads back within 1.0 ps of its slack

The flow's own final reports differ from these figures, for reasons of their own:

===========================  ===================  ==================  =================
Figure                       Flow's final report  One corner, SPEF    Cause
===========================  ===================  ==================  =================
top func, setup (slow)       55.6 ps              54.383 ps           reference pin
top func, hold (fast)        15.1 ps              15.098 ps
tile layout constraints,     60.5 ps              19.985 ps           no parasitics
setup (slow)
tile layout constraints,     -1.7 ps              7.252 ps            no parasitics
hold (fast)
===========================  ===================  ==================  =================

The top's timing step loads both corners in one session, where the helper picks the register
nearest the mean at both (``u_decision_buffer.word_index_q[10][3]``) instead of one per corner
(``word_index_q[0][2]`` at the slow corner). Their late arrivals at the slow corner, 594.8 and
596.0 ps, differ by the 1.2 ps between the two setup figures. The
tile's final stage times the layout after extraction without reading the SPEF back, as its
log says (``LPN-0014``, ``STA-9772``), so its final report has no wires. The tile has no
report in its own modes. The hand-off SDC is therefore judged against the one-corner reading
of its own mode, which is how the sign-off command reads the constraints.

A plain OpenSTA (``sta``, with the kit's Liberty, ``rxdsp_tile_sim.v`` and the slow SPEF) read
``rxdsp_tile_func_slow.sdc`` without a warning and gave 19.998 ps of setup and 28.121 ps of
hold slack, within 0.03 ps of the router's timer. That was one session, not repeated for the
other files.

The failing copy
----------------

A copy of the hand-off SDC in ``build/handoff_work/edited`` had the tile's ``dac_in`` budget
raised from 750 to 760 ps in ``rxdsp_tile_func_slow.sdc``. The check failed on it, on the
group from inputs, though the worst slack of all paths did not change:

::

    tile  func  slow    constraints as held: 258 lines differ FAIL
    tile  func  slow    setup all         19.985     19.985   0.000             ok
    tile  func  slow    setup inputs      44.372     34.372 -10.000             FAIL
    check-handoff-sdc: FAIL, 2 differences over 1.0 ps or unread

A copy without ``rxdsp_top_shift_fast.sdc`` failed too, at the timer (``STA-0340``, the file
can't be opened). You point the check at a copy with ``CHECK_SDC_DIR`` and ``CHECK_SDC_LOGS``.

Not checked
===========

- ``make handoff`` was not run from a clean checkout, which would rebuild both levels in
  ``build/``. It ran from an empty ``build/handoff`` on the existing layouts, and a second call
  did nothing.
- The top has no typical Liberty view, so it has no typical SDC either.
- The readback compares the worst slack of three groups of paths and the constraint text as
  held, not every path.
- The hand-off SDC holds only while the layout does, because its reference pins and their
  arrivals are the final layout's. ``make handoff`` writes it again after a new layout.
- The LVS netlists were not run through LVS, the simulation netlists were not simulated, and
  the merge of the tiles into the top's GDS was not examined here.
- The commit of a copied file is inferred from the time it was written, and whether the tree
  was clean at that moment is not known.
- ``slices.tcl`` is the flow's script, which runs only inside the flow's setup. The site table
  is what a tile laid out again must meet.

The views against the layout are compared in ``handoff_views.rst``.
