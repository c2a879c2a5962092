=========================
Views against the layout
=========================

The hand-off Liberty views of ``rxdsp_tile`` and ``rxdsp_top`` stand for each level's
final layout in the timing of the level above. These runs time a few port paths through
each view and the same paths in the layout, at the slow and the fast corner, on the
hand-off of the tile of run T11 and the top of run U5 (``build/handoff``).

You repeat them with ``make handoff-views``. It runs ``flow/handoff_views.tcl`` once for
each level, corner and side in the router's shell, one corner a session, and
``scripts/handoff_views_compare.py`` prints the table. The logs are in
``build/handoff_work/views``.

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
ps. Each path is the worst setup or hold path of its port.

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
top    slow    ``adc_data[0]``             port to register      1216.1   0.00    -375.2  0.00
top    slow    ``adc_valid``               port to register      1293.4   0.00    -425.4  0.00
top    slow    ``dac_in_valid``            port to tile pin      1223.4   0.00    -389.7  0.00
top    slow    ``fec_data[0]``             register to port      257.9    -0.57   641.8   -0.08
top    slow    ``fec_valid``               register to port      230.7    -0.54   658.3   -0.34
top    slow    ``dac_out_data[0]``         tile pin to port      207.9    -0.55   686.8   -0.14
top    fast    ``adc_data[0]``             port to register      1218.8   0.00    -302.1  0.00
top    fast    ``adc_valid``               port to register      1237.8   0.00    -320.1  0.00
top    fast    ``dac_in_valid``            port to tile pin      1198.3   0.00    -308.4  0.00
top    fast    ``fec_data[0]``             register to port      524.4    -0.33   414.3   -0.04
top    fast    ``fec_valid``               register to port      512.3    -0.31   423.5   -0.07
top    fast    ``dac_out_data[0]``         tile pin to port      489.7    -0.37   443.2   -0.05
=====  ======  ==========================  ====================  =======  ======  ======  ======

Every port to register path agrees within 0.005 ps, the rounding of the views' tables. Every
register to port path reads up to 0.57 ps less slack through the view, so the views err on
the safe side by less than 1 ps. The cause of that small offset was not traced.

At the top, ``dac_in_valid`` ends at the ``dac_in_valid`` pin of a tile (``u_tile_8`` for
setup, ``u_tile_0`` for hold) and ``dac_out_data[0]`` starts at ``u_tile_7``, so on both sides
these paths rest on the tile's own view, and the comparison covers only the top's part of them.

Not compared
============

- Port to port paths. Neither view has a combinational arc: the tile's pass-through goes
  through a register (``dac_out_data[*]$_DFF_P_``), and the top has no port to port path.
- Paths through an SRAM. A search of the top's layout found no path from an input port to an
  SRAM pin and none from an SRAM to an output port, because the SRAMs sit between registers.
  No figure here passes through one, so none of them is marked as an estimate on the SRAM's
  typical view. The SRAMs' clock pins do load the top's clock tree with the capacitance of
  that view, so the top's clock latencies rest on it too. Its effect was not measured.
- The AXI4-Lite ports. Every arc of the top's view is related to ``clk``, while in the layout
  those ports are timed against the generated ``axi_clk``, so the two sides would compare
  different checks.
- The typical views, which have no layout corner of their own in the flow.
- Clock pin slew, capacitance and the views' pin capacitances.
