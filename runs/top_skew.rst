=====================
Top axi_clk core skew
=====================

These runs took the top from its placement through ``make gds-top`` in a scratch build folder,
with the tile's final views, and measured it with ``make check-skew check-flat-timing``. The
core skew is the flat design's latest late minus earliest early clock arrival over every
register and SRAM clock pin of ``clk`` and ``axi_clk``, with the divider left out. The limit is
the specification's 100 ps.

Cause
=====

The flow clocked the ``axi_clk`` divider from the clock tree's level 7 net (``clknet_7_4__f_clk``)
and stopped there, with the ``axi_clk`` registers' mean 69.7 ps behind that of the ``clk``
registers at the clock tree stage. On the flat design the ``axi_clk`` registers then arrived at
580.7 to 612.4 ps at the slow corner, against an earliest tile register at 478.6 ps, a skew of
133.8 ps.

The next level up gains nothing. The tree runs from its root buffer, which stands beside the
divider at the west edge, out to x = 380 um and back, so every level above level 7 lies 80 to
380 um from the divider. A bare tap on ``clknet_6_4__f_clk`` put 135 um of wire on that branch,
slowed the branch's own registers by 13 ps and reached the divider only 9 ps earlier, so the
gap grew to 75.4 ps. A buffer beside the tree buffer of the tapped level fares no better: its
135 um wire back to the divider took 42 ps with a 131 ps slew at the divider's clock pin, and
the gap grew to 87.5 ps.

A second, smaller cause sat under the first. The SRAM clock pins were the latest ``clk`` pins,
up to 583.1 ps at the slow corner, so even without the ``axi_clk`` registers the skew was
104.5 ps.

Fix
===

``flow/top_cts.tcl`` now clocks the divider from the root net, through a chain of its own
placed beside it. The chain has two parts:

* Hops, each a ``BUFx16f`` tree buffer driving about 107 um of wire, between the divider and a
  point in the gap between the second and third SRAM pairs (``divider_hop_offset`` in
  ``flow/top.cfg``). Hops are added while the gap between the two clocks' means stays negative.
* Trim buffers (``BUFx2``, about 19 ps each at the slow corner) beside the divider, added while
  the gap shrinks.

The wires matter. A first run with 16 ``BUFx2`` cells and no wire was level at the slow corner
but put the ``axi_clk`` registers 66 ps ahead of the earliest ``clk`` register at the fast
corner, because a chain of small cells speeds up more from slow to fast than a tree whose delay
is partly wire. The kept run has five hops and five trims, and its clock tree stage ends with
the gap at +3.6 ps.

The SRAM clock buffers are now ``BUFx16f`` instead of ``BUFx12``, which brought the SRAM clock
pins about 8 ps earlier at the clock tree stage.

Results
=======

Before is the flow as committed, run again in the scratch folder with the same placement (its
figures equal those of the top's current build). After is the kept run.

==========================================  ==============  ==============
Figure                                      Before          After
==========================================  ==============  ==============
Core skew, slow (ps)                        133.8 (fail)    83.4
Core skew, fast (ps)                        74.9            80.4
``axi_clk`` registers, slow (ps)            580.7 to 612.4  537.0 to 566.6
Top ``clk`` and SRAM pins, slow (ps)        501.0 to 583.1  532.2 to 593.7
``axi_clk`` registers, fast (ps)            368.4 to 387.5  322.0 to 338.1
Top ``clk`` and SRAM pins, fast (ps)        333.4 to 387.6  359.6 to 402.3
Flow setup slack, slow, functional (ps)     +51.8           +55.6
Flow hold slack, fast, functional (ps)      +15.0           +15.1
Flat setup slack, slow, functional (ps)     +20.0           +20.0
Flat hold slack, fast, functional (ps)      +8.5            +8.2
Flat hold slack, fast, shift mode (ps)      -6.0 (fail)     -6.2 (fail)
Router violations                           0               0
==========================================  ==============  ==============

The check's own lines for the kept run::

    earliest 510.3 ps at u_tile_1/u_bank.g_coef[31].value[1]$_SDFF_PP0_/CLK
    latest 593.7 ps at u_beat_ring.bank[3].u_even.u_macro/rclk
    ok    slow skew 83.4 ps over 56915 clock pins (limit 100 ps, 0 clock gates left out)
    earliest 322.0 ps at u_axi.shadow_register[18].value_q[2]$_DFF_P_/CLK
    latest 402.3 ps at u_coefficient_loader.snapshot_q[184]$_SDFF_PP0_/CLK
    ok    fast skew 80.4 ps over 56915 clock pins (limit 100 ps, 0 clock gates left out)

Open points
===========

The whole ``clk`` tree arrives about 31 ps later at the slow corner than before (tiles 509.2 to
541.2 ps in the flow's final timing, now 541.2 to 564.7 ps). The routed nets of the first two
tree levels are longer: ``clknet_0_clk`` 182 um instead of 137 um, and ``clknet_1_0_0_clk``
190 um instead of 139 um. The router detoured them in every run with a divider chain, also when
the chain lay well away from them, and the cause was not found. The shift is common to every
pin, so it does not add skew, and the timing figures above include it.

At the fast corner the ``axi_clk`` registers are now the earliest pins, 37 ps ahead of the
top's earliest ``clk`` pin, because the trim buffers still speed up more than the tree. The fast skew
has 19.6 ps left to the limit and the slow skew 16.6 ps.

The shift-mode hold miss at the fast corner (``s_axi_bready`` to ``u_axi.bvalid_q``) was
there before and is unchanged. Its capture clock reaches the mux from a tree leaf, not through
the divider.
The top's sign-off was not run on this layout.
