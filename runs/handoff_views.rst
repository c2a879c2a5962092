=========================
Views against the layout
=========================

The hand-off Liberty views of ``rxdsp_tile`` and ``rxdsp_top`` stand for each level's
final layout in the timing of the level above. These runs time a few port paths through
each view and the same paths in the layout, at the slow and the fast corner. The current
figures come from the hand-off of layout V21, the release 1.1 layout of commit 776cb75, and
the tile of run T11, which release 1.1 keeps unchanged. The comparison was first made on the
hand-off of the top of run U5, and its figures remain below as the before column.

You repeat them with ``make handoff-views``. It runs ``flow/handoff_views.tcl`` once for
each level, corner and side in the router's shell, one corner a session, and
``scripts/handoff_views_compare.py`` prints the table. The logs are in
``build/handoff_work/views``.

For V21 the build held the final layouts of both levels at commit 776cb75 (the top's DEF
checksum is the one that sign-off run U9 read). ``make handoff`` wrote the views from them,
the top's Liberty views and LEF included, and its manifest names commit 776cb75 with changes
only in documents that the flow does not read.

Set-up
======

Both sides get the same constraints: an ideal clock of 1 ns on the ``clk`` port, propagated,
no delay outside the ports, no driving cell, 5 fF on every output, and the derates of the
constraints (5 % early and late on cells and nets, 10 % on the SRAMs). The layout side is the
routed database with the corner's SPEF. The view side is the view alone, instanced once in a
wrapper of its own ports. The slack is therefore not the design's slack: a port to register
path has the whole period and no hold margin outside the block, which is why its hold slack
is negative.

The view's arcs count from the end of its internal clock tree. The timer adds the view's
clock tree insertion only to a propagated clock, so the clock must be propagated on the view
side too. In a trial of the script with the clock left ideal on the view side, the tile's
``dac_in_data[0]`` read 118 ps less setup slack than the layout and ``dac_out_data[0]`` 165
ps more (slow corner). The view's setup and hold arcs carry the derates of the session that
wrote them, but its clock to output arcs carry none: in a second trial without derates on the
view side, ``dac_out_data[0]`` read 15.7 ps more setup slack and 14.7 ps more hold slack than
the layout, which is 5 % of its path. The view side is therefore derated as the next level
derates every cell, the view's own instance included.

Results
=======

Slack is from the layout, and the differences are the view's slack less the layout's, in
ps. Each path is the worst setup or hold path of its port. The tile rows are from run T11,
and the top rows from layout V21.

=====  ======  ==========================  ====================  =======  ======  ======  ======
Level  Corner  Port                        Path                  Setup    View -  Hold    View -
                                                                 layout   layout  layout  layout
=====  ======  ==========================  ====================  =======  ======  ======  ======
tile   slow    ``dac_in_data[0]``          port to register      989.3    0.00    -50.1   0.00
tile   slow    ``beat_data[0]``            port to register      977.0    0.00    -44.4   0.00
tile   slow    ``coef_apply``              port to register      991.4    0.00    -56.8   0.00
tile   slow    ``dac_out_data[0]``         register to port      667.6    -0.12   283.3   -0.21
tile   slow    ``dec_valid``               register to port      674.9    -0.11   271.2   -0.14
tile   slow    ``dec_data[0]``             register to port      705.1    -0.17   246.3   -0.13
tile   fast    ``dac_in_data[0]``          port to register      1012.2   0.00    -47.0   0.00
tile   fast    ``beat_data[0]``            port to register      1005.0   0.00    -45.5   0.00
tile   fast    ``coef_apply``              port to register      1007.7   0.00    -48.8   0.00
tile   fast    ``dac_out_data[0]``         register to port      812.3    -0.09   162.0   -0.08
tile   fast    ``dec_valid``               register to port      830.4    -0.15   146.6   -0.03
tile   fast    ``dec_data[0]``             register to port      843.6    -0.10   134.6   -0.10
top    slow    ``adc_data[0]``             port to register      1247.7   0.00    -377.6  0.00
top    slow    ``adc_valid``               port to register      1186.3   0.00    -329.9  0.00
top    slow    ``dac_in_valid``            port to tile pin      1238.2   0.00    -388.8  0.00
top    slow    ``fec_data[0]``             register to port      301.4    -0.53   603.8   -0.35
top    slow    ``fec_valid``               register to port      281.4    -0.53   618.9   -0.34
top    slow    ``dac_out_data[0]``         tile pin to port      227.9    -0.52   670.3   -0.34
top    fast    ``adc_data[0]``             port to register      1213.5   0.00    -287.7  0.00
top    fast    ``adc_valid``               port to register      1182.0   0.00    -264.2  0.00
top    fast    ``dac_in_valid``            port to tile pin      1195.2   0.00    -290.1  0.00
top    fast    ``fec_data[0]``             register to port      569.0    -0.32   375.5   -0.06
top    fast    ``fec_valid``               register to port      561.0    -0.30   382.4   -0.07
top    fast    ``dac_out_data[0]``         tile pin to port      521.2    -0.37   416.6   -0.05
=====  ======  ==========================  ====================  =======  ======  ======  ======

The comparison printed no failure. A few of its lines, from the top at the slow corner::

   handoff_views: top slow adc_data[0] to u_adc_capture.data_q[0]$_DFF_P_/D setup: layout 1247.683 ps, view 1247.680 ps
   handoff_views: top slow u_fec_output.fec_valid_q$_DFF_P_/QN to fec_valid setup: layout 281.379 ps, view 280.846 ps
   handoff_views: top slow u_tile_7/dac_out_data[0] to dac_out_data[0] setup: layout 227.916 ps, view 227.392 ps

Every port to register path agrees within 0.005 ps, the rounding of the views' tables. Every
register to port path reads up to 0.53 ps less slack through the view, so the views err on
the safe side by less than 1 ps. The cause of that small offset was not traced.

At the top, ``dac_in_valid`` ends at the ``dac_in_valid`` pin of a tile (``u_tile_8`` for
setup, ``u_tile_0`` for hold) and ``dac_out_data[0]`` starts at ``u_tile_7``, so on both sides
these paths rest on the tile's own view, and the comparison covers only the top's part of them.
These are the pass-through paths of the top. The tile's own pass-through is its
``dac_in_data[0]`` and ``dac_out_data[0]`` rows.

Before and after
----------------

The tile's rows are the same on both runs, because the tile is the same layout. The top's
layout slacks moved with the new layout, and the views follow it as closely as before. The
table gives the largest difference of each kind at the top, view less layout, in ps.

======  ===========================  ============  ============  ============  ============
Corner  Paths                        Setup, U5     Setup, V21    Hold, U5      Hold, V21
======  ===========================  ============  ============  ============  ============
slow    port to register or tile     0.00          0.00          0.00          0.00
        pin
slow    register or tile pin to      -0.57         -0.53         -0.34         -0.35
        port
fast    port to register or tile     0.00          0.00          0.00          0.00
        pin
fast    register or tile pin to      -0.37         -0.37         -0.07         -0.07
        port
======  ===========================  ============  ============  ============  ============

Release 1.2
===========

The views of release 1.2's top were written from the ECO'd layout (P10 of ``top_eco.rst``) in
the clean builds of runs U15 and U16 and compared with that layout by ``make handoff-views``,
which passed. The figures are those of V21 in the table above: every port to register path
agrees within 0.004 ps, and every register to port path reads up to 0.53 ps less slack through
the view, the top's worst again ``fec_data[0]`` and ``fec_valid`` at the slow corner. The top's
LEF of release 1.2 equals that of release 1.1 byte for byte.

Not compared
============

- Port to port paths. Neither view has a combinational arc: the tile's pass-through goes
  through a register (``dac_out_data[*]$_DFF_P_``), and the top has no port to port path.
- Paths through an SRAM. A search of the top's layout of run U5 found no path from an input
  port to an SRAM pin and none from an SRAM to an output port, because the SRAMs sit between
  registers. The search was not repeated on V21. No figure here passes through one on either
  layout, so none of them is marked as an estimate on the SRAM's typical view. The SRAMs'
  clock pins do load the top's clock tree with the capacitance of that view, so the top's
  clock latencies rest on it too. Its effect was not measured.
- The AXI4-Lite ports. Every arc of the top's view is related to ``clk``, on V21 as on U5,
  while in the layout those ports are timed against the generated ``axi_clk``, so the two
  sides would compare different checks.
- The typical views, which have no layout corner of their own in the flow.
- Clock pin slew, capacitance and the views' pin capacitances.
