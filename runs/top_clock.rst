=========================
Top clock, release 1.1
=========================

Release 1.0 clocked the top with the tree builder's tree from the clock pin at the west end of
the spine. Its flat core skew across both levels was 88.8 ps at the slow corner and 53.9 ps at
the fast one, against the specification's 100 ps, and the tiles' registers were clocked at
506.4 ps on average at the slow corner. This record covers two lines of runs on the bus slices
of ``top_bus_slices.rst``: a scripted trunk with matched taps (V6 to V11), which was not kept,
and the tree builder's tree with scripted corrections (V12 to V23), which is the release's.
Skew is the project's flat check (``make check-skew``, the latest late arrival less the
earliest early one over every register and SRAM clock pin of both levels, the divider left
out); hold cells are the top's ``hold*`` cells in the final netlist.

Scripted trunk
==============

The trunk ran from the ``clk`` pin along the spine to the middle of the die, and from there as
a binary tree of halves and quarters to a tap at the middle of each tile column, so that every
tap sat the same wire length and the same number of equal cells from the pin. Repeaters stood
at most 115 um apart, on one line along the spine, and the trunk nets had twice the wire width
and spacing. Below each tap the tree builder built the tree of that column's registers
(``clock_tree_synthesis -clk_nets`` on the tap nets), the tiles had taps of their own, and
buffers behind each column's tap brought the top's registers level with the tiles' registers.

===  =============================================  ======  =====  =============
Run  Trunk                                          Cells   Hold   Skew slow /
                                                            cells  fast (ps)
===  =============================================  ======  =====  =============
V6   ``INVx13`` (SLVT) at 115 um in the channel     21,048  --     not measured;
     south of the SRAMs, divider from the feed                     setup -139.0,
     through hops and trims                                        hold -91.3 ps
V7   trunk in the channel north of the SRAMs,       20,892  3,542  117.7 / --
     small clock gates without trees of their own
V8   divider hung on the trunk and trimmed          20,613  3,245  115.8 / 111.6
V9   one buffer for every ``axi_clk`` pin, divider  21,246  3,931  209.4 / 207.2
     and mux sized up
V10  SRAMs two levels up, strong ADC input buffers  20,399  3,543  112.0 / 122.8
V11  a tap for each tile, divider chain of trunk    20,838  3,926  114.1 / 130.5
     inverter pairs
===  =============================================  ======  =====  =============

The trunk did what it was built for: the sixteen tiles' clock pins lay within 10 ps of each
other. It lost on everything else.

- Latency. 830 um of wire lie between the pin at the west end and the farthest tap, by any
  matched route. With repeaters about 110 um apart the trunk took 0.28 ps/um on estimated
  wires, and the tiles' clock pins came at 357 to 367 ps at the slow corner once extracted
  (V10), against 349 to 351 ps from the tree builder's tree (V15). Buffers in place of
  inverters, other spacings (60, 80, 115 and 220 um) and buffer sizes did no better on the
  estimate.
- Routing. In the channel south of the SRAMs, where the 288 beat bits of each bank run, the
  router took the trunk nets off their line in steps of up to 20 um and gave them the default
  width, and the trunk came to 474 ps at the taps once extracted (V6). North of the SRAMs it
  stayed near its estimate.
- Early and late arrivals. Each trunk net runs beside signal wires for 110 um, and the early
  and late arrivals at a tile's clock pin lay 41 ps apart at the slow corner, against 15 ps
  from the tree builder's tree. The tiles' registers then spread over 69 to 74 ps instead of
  46 ps, which alone exceeds the skew aim.
- ``axi_clk``. Its registers are clocked through the divider register, the mux and their own
  tree, about 250 ps of cells at the slow corner, while the ``clk`` registers' path is mostly
  trunk wire. A divider clock that brought the two level at the slow corner left the
  ``axi_clk`` registers 30 to 65 ps early at the fast one, whatever the chain in front of the
  divider was made of (hops, trims or trunk inverters), and no trunk point near the divider
  gave the right delay, because the trunk reaches the west end only at its feed.

Tree builder's tree with corrections
====================================

``flow/top_cts.tcl`` keeps the tree builder's tree from the clock pin and corrects four parts
of it after the tree is built, each from the timing of the estimated wires:

1. Each SRAM gets its own ``BUFx16f`` on the branch of the nearest register on ``clk``'s own
   tree, at the level of that branch that clocks the SRAM nearest to 15 ps ahead of the top's
   ``clk`` registers, which relieves the hold of the write data now that the ADC capture
   registers stand beside the SRAM pins.
2. The coefficient snapshot's clock gate, whose 256 registers have a tree of their own, is
   lifted up the tree while that brings those registers nearer to 15 ps ahead of the others.
3. Buffers in front of each tile's clock pin (one ``BUFx2`` in the kept run) bring the tiles'
   registers level with the top's. The tiles' views give their latest insertion delay, which
   the tree builder balances against, so the tiles' registers came about 20 ps ahead.
4. The divider's hops (as in release 1.0) get the tree's own wire rule, and trims no longer
   cross zero.

===  ================================================  ======  =====  ============
Run  Change                                            Cells   Hold   Skew slow /
                                                               cells  fast (ps)
===  ================================================  ======  =====  ============
V12  the tree builder's tree, as 1.0                   19,863  2,501  89.4 / 53.3
V13  SRAMs two levels above their leaf                 19,577  2,247  113.8 / --
V14  trims that do not cross zero; one ADC input then  25,296  --     115.8 / --
     missed setup by 15 ps at global routing, and
     the setup repair sized every cell
V15  strong ADC input buffers with held wires          19,643  2,719  118.1 / 71.1
V16  hold repair with ``HB3xp67`` alone, setup         19,668  2,318  88.0 / 56.8
     repair on global routes of failing paths alone
--   as V16 with the ``axi_clk`` registers aimed       19,970  2,607  92.5 / 88.6
     20 ps early
V17  one ``BUFx4`` in front of each tile's clock pin   19,881  2,555  101.9 / 52.6
V18  SRAM level by timing, clock gates lifted,         19,700  2,366  79.0 / 69.6
     ``BUFx2`` tile delays
V19  only the snapshot's gate lifted                   19,655  2,353  69.4 / 49.6
V20  control and ring read slices; SRAM leaves on      19,109  2,243  93.1 / 44.2
     ``clk``'s own tree
V21  divider hops with the tree's wire rule (kept)     19,128  2,247  85.2 / 45.3
V22  ``axi_clk`` registers aimed 35 ps early           19,369  2,555  66.8 / 63.8
V23  ``axi_clk`` registers aimed 15 ps early           19,399  2,511  67.2 / 58.7
===  ================================================  ======  =====  ============

V19 had the best skew, but sign-off failed it: the SRAM of ring slice 0 (odd beats) hung on the
branch of a register behind the snapshot's clock gate, which the equivalence check reported
(``2 of 8824 macro inputs differ``) and every gate-level run showed. The flow now takes the
nearest register only from ``clk``'s own tree of buffers. V20 and V21 keep that.

Each layout reads the ``axi_clk`` registers about 30 ps later at the slow corner than the
tree's estimate placed them, and about 10 to 20 ps earlier at the fast corner. V21 balances
them on the estimate, which leaves them the latest pins at the slow corner (85.2 ps of skew);
aiming them early (V22, V23) made them the earliest at the fast corner and padded more hold on
the ``axi_clk`` to ``clk`` crossing of the coefficient snapshot. V21 is kept.

Limits
======

The tiles alone set the skew's floor. In V21 the tiles' registers spread over 60 ps at the slow
corner (496.8 to 556.6 ps) and 39 ps at the fast one, 46 ps and 27 ps of it inside each tile
and the rest between the rows. The aim of 60 and 45 ps of skew across both levels is missed.
The mean clock arrival at the tiles' registers is set by the 830 um from the pin to the
farthest tile and the tile's own 140 ps. V21 clocks them at 528.4 ps on average at the slow
corner, 22 ps later than release 1.0 (506.4 ps), because of the buffer in front of each tile's
clock pin; the trunk reached the tiles' pins no sooner (see above), and the aim of 450 ps is
missed.

======================  ======================  ======================
Clock pins (V21)        Slow, min/mean/max      Fast, min/mean/max
                        (ps)                    (ps)
======================  ======================  ======================
Top ``clk`` registers   493.4 / 519.5 / 549.0   326.6 / 345.4 / 369.1
Top ``axi_clk``         544.9 / 559.7 / 575.1   342.7 / 352.3 / 361.6
registers
SRAM clock pins         489.8 / 519.6 / 547.7   330.0 / 348.3 / 364.3
Tile registers          496.8 / 528.4 / 556.6   323.8 / 343.8 / 363.2
``axi_clk`` divider     338.8 / 344.6 / 350.4   234.3 / 238.3 / 242.4
======================  ======================  ======================

The table comes from ``scripts/integration_insertion.tcl`` on the flat routed design of V21, one
corner a session, with the derates taken off.
