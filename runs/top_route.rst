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
Run    SRAM place against the M5 tracks        Violations after detailed route
=====  ======================================  ===============================
1      x on the site grid, as it fell          1,407
2      track through the middle of the pins    4,444
3      track 0.012 um outside the pin edge     62
=====  ======================================  ===============================

The 62 that are left are still at the SRAM pin edges, where the router finds more nets than
tracks or pins hemmed in by the supply wires. They are open: sign-off allows none.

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

Lines from the stage report after routing (run 3):

::

    report: top cells 32647 without macros, taps and fill, 19751 of them buffers
    report: worst setup slack (slow) outside the scan ports -4.5 ps, from adc_data[112] to u_adc_capture.data_q[112]$_DFF_P_/D
    report: worst hold slack (fast) 9.4 ps

Global routing left 827 cell edges over the capacity after the 25 % reserve, all with free
tracks, and detailed routing took under three minutes on four threads.

Open
====

- 62 router violations at the SRAM pin edges.
- The functional setup slack after routing is -4.5 ps on global-route estimates, on an ADC
  input path; the paths from the scan ports miss by up to 446 ps, as in placement.
- 6,552 hold buffers after placement, a fifth of the top's cells. A shorter tree, with the
  port registers nearer the mean arrival, would need far fewer.
- No extraction, no fill, no GDS and no sign-off run yet.
