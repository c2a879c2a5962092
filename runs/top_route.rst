===========================
Top clock tree and routing
===========================

These runs took the top of the first placement record through ``make cts-top`` and
``make route-top``, with the same copy of the tile's views (tile of 92.718 x 47.520 um). Timing
is on estimated wires, from placement after the clock tree and from global routes after
routing. Nothing here has been extracted or signed off.

Router violations at the SRAM pins
==================================

The first routed run left 1,407 violations after its last round, every one but two at an SRAM's
pin edge, on M4: spacing, end-of-line and shorts between the router's wires and the SRAM's own
M4 supply rails, which end 0.024 um behind the signal pins. The mirrored SRAMs and both
decision SRAMs had most of them, the unmirrored ring SRAMs few. The pins are 0.024 um wide, and
where an M5 track runs over the pin or just inside the SRAM, the router drops its via there,
and the via's M4 end reaches the rails. The unmirrored ring SRAMs happened to have a track
0.012 um outside their pin edge.

A second run put an M5 track through the middle of every pin column, which made it worse: every
pin got its via over the pin. The third run moves each SRAM east to the first place where an M5
track runs 0.012 um outside its pin edge, so that every pin leaves on M4 and gets its via
beside the SRAM. ``flow/top_floorplan.tcl`` does this for every SRAM by query.

=====  ======================================  ===============================
Run    SRAM place and grid                     Violations after detailed route
=====  ======================================  ===============================
1      x on the site grid, as it fell          1,407
2      track through the middle of the pins    4,444
3      track 0.012 um outside the pin edge     62
4      as 3, cell grid's M5 kept 1.08 um off   41
5      as 4, pair members 0.056 um apart       17
=====  ======================================  ===============================

Run 3 still had shorts at the pin edges where a strap of the cell grid's M5 stood beside the
pins and took the tracks that the pins need. Run 4 gives the SRAMs' own grid a 1.08 um halo,
which keeps the cell grid's M5 straps off the SRAMs, and took 564 s of detailed routing instead
of 156 s. Its report showed 15 spacing faults on M1 to M3 along the middle of every ring pair:
the track rule had left the two SRAMs 0.008 um apart, and the router counts their obstructions
as metal. Run 5 keeps them at least 0.05 um apart and routed in 139 s.

The 17 that are left are at the pin edges of the unmirrored ring SRAMs and the decision SRAMs,
4 of them shorts: the router takes a pin in the same row as one of the SRAM's M4 rails east
along its row, into the SRAM, onto the rail. They are open: sign-off allows none, and
extraction in ``flow/top_final.tcl`` stops on the shorts, so the top has no final database,
SPEF or GDS yet. ``flow/top_gds.py`` was tried on the routed DEF of run 5 and merged the kit's
cells, the tile's GDS and the empty SRAM cell into one file.

Clock tree and hold
===================

Lines from the stage report after the clock tree (run 3):

::

    report: top cells 30000 without macros, taps and fill, 17104 of them buffers
    report: worst setup slack (slow) outside the scan ports 24.9 ps, from u_dispatcher.beat_count_q[3]$_SDFFE_PP0P_/QN to u_dispatcher.lost_q[9]$_SDFF_PP0_/D
    report: worst hold slack (fast) 15.0 ps

The tree reaches the registers 504 to 661 ps after the clock pin, and the tiles' clock pins
earlier by their insertion delay. By the timer, derates included, the registers of ``clk`` lie
104 ps apart and those of ``axi_clk`` 122 ps. Hold repair then added 3,905 buffers after the
tree and another 2,647 on the global routes.

Before hold repair, the failing ends fell into these groups (fast corner, after the tree):

=====================================================  ======  ===========
Path                                                   Ends    Worst slack
=====================================================  ======  ===========
ADC capture registers to the ring SRAMs' write data    302     -76 ps
``scan_en`` to the AXI registers' scan enables         293     -133 ps
``adc_data`` to the ADC capture registers              265     -59 ps
``s_axi_wdata`` to the AXI registers                   216     -50 ps
Decision write registers to the decision SRAMs         127     -37 ps
``dac_in_data`` to the tiles                           82      -4 ps
=====================================================  ======  ===========

The SRAM inputs need their hold time, which the plan foresaw. The port paths miss because the
registers behind them are clocked about 60 ps after the mean arrival that the port budgets count
from, and the long tree spreads the arrivals further under the 5 % derates. ``scan_en`` reaches
the AXI registers before their clock, which comes through the divider register and the mux;
in functional mode ``scan_en`` is held, so these ends matter only in the layout constraints.

An earlier trial of the scan stitch, on trial constraints and a provisional tile abstract,
decided the order of the flops in a chain: with the flops of both clocks mixed by place, hold
repair after the tree added 3,245 buffers and left some ends unmet; with the ``axi_clk`` flops
first in each strip it added 2,056 and met all of them.

Routing
=======

Lines from the stage report after routing (run 5):

::

    report: top cells 32435 without macros, taps and fill, 19365 of them buffers
    report: worst setup slack (slow) outside the scan ports -30.1 ps, from u_dispatcher.read_beat_q[4]$_DFF_P_/QN to u_beat_ring.bank[0].u_even.u_macro/raddr_in[3]
    report: worst hold slack (fast) 11.5 ps

Global routing left 827 cell edges over the capacity after the 25 % reserve, all with free
tracks, and detailed routing took under three minutes on four threads.

Open
====

- 17 router violations at the SRAM pin edges, 4 of them shorts.
- The functional setup slack after routing is -30.1 ps on global-route estimates (-4.5 ps in
  run 3), on a read address into the first ring SRAM; the paths from the scan ports miss by up
  to 441 ps, as in placement.
- 6,552 hold buffers after placement in run 3 (5,528 in run 5: 4,325 after the tree and 1,203
  on the global routes), about a fifth of the top's cells. A shorter tree, with the port
  registers nearer the mean arrival, would need far fewer.
- No extraction, no final database, no GDS of the final layout and no sign-off run yet.

The record of the top on the final tile follows these items up.
