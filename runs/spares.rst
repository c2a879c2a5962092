Spare cells, release 1.4
========================

Release 1.4 adds clusters of spare cells to release 1.0's routed tile
(``build/tile/6_final.odb``, DEF md5 3527a908...) and release 1.2's routed
top (``build/eco/top/6_final.odb``, DEF md5 408f7ee6...) with
``flow/spares.tcl`` (flow description, section Spare cells). The runs below
are K1 to K6 of the working build. The flow's timing figures are those of its
final report on its own extraction, setup at the slow corner and hold at the
fast corner.

Runs
----

====  ==================================================  ==========================================
Run   Change                                              Result
====  ==================================================  ==========================================
K1    tile, tie nets routed as any new net                the router moved the wires of 35 start
                                                          nets, and the wire check stopped the run
K2    every start net's wire marked ``FIXED`` while the   59 spare moves over 13 routes before the
      tie nets route                                      route came out clean
K3    top, flops kept off routed M2 wires through         flops placed over ``u_beat_ring.bank[0]``
      release 1.2's placement procedure, placement        and over fill, legalization stopped
      legalized                                           (DPL-0038)
K4    the stage's own placement procedure, placement      control registers up to 83 um from any
      checked and not legalized, one cluster at each      cluster
      merge stage's ``valid_q`` and ``tile_q``
K5    tile, final                                         13 clusters, 208 spares, routed at the
                                                          first route, 0 violations
K6    top, final: column clusters by place,               14 clusters, 224 spares, routed at the
      ``broadcast2`` added                                first route, 0 violations
====  ==================================================  ==========================================

K5 and K6 are the spare bases of the release. Only their logs are kept
(``build/spare/tile/logs/6_spares.log``, ``build/spare/top/logs/6_spares.log``).

Tie nets and the start's wires
------------------------------

K1 routed the tie nets in the router's incremental session as the functional
ECO routes its nets. The router moved the wires of 35 start nets of the tile,
and the stage's comparison of every start net's wire stopped the run. From K2 on, every start net's wire is marked
``FIXED`` for the route and its type is restored after it, so the router leads
the tie nets round the start's wires.

With the start's wires fixed, K2 placed the spare flops where routed M2 wires
of the start lay over their M2 pins. The router found no access point for
these pins (DRT-0073) or left a violation next to them, and the stage moved
the spare and routed again, 59 moves in 13 routes. From K3 on a flop takes only
a gap of 25 free sites, its own width, with no routed M2 wire over its pin
band. Both levels then routed at the first route:

::

    spares: route 1, 0 spares to move
    spares: 0 moves in 1 routes
    spares: routing DRC errors 0
    spares: start nets whose wires changed 0

The loop that moves a shut-in spare and routes again stays in the stage, with
a bound of 40 routes.

Placement at the top
--------------------

K3 kept the flops off the M2 wires with release 1.2's placement procedure
(``eco_place_new_cells``), which applies each keep-clear box to every row at
the same height. Where a row ends at an SRAM, a box beyond the row's end made
its free span seem to run on past the end, and the top's first run put flops
over ``u_beat_ring.bank[0]`` and over fill cells. The detailed placer then
refused to legalize (DPL-0038): with every start and fill cell locked it
counts the top as over full. The stage now places with its own procedure
(``spare_place``), which clips each box to its own row, and it checks the
placement with ``check_placement`` rather than legalizing it, since every
spare already stands on free sites of a row.

Column clusters
---------------

K4 aimed one cluster at each merge stage's ``valid_q`` and ``tile_q``. A merge
stage's valid and tile registers lie up to 240 um apart along the spine, so
the aim fell between them and left control registers up to 83 um from any
cluster, against the 50 um rule. K6 queries by place instead: each column
cluster takes the broadcast and merge control registers within its tile's
column and aims at the middle of their extent, and ``broadcast2`` adds margin
for the third stage's broadcast control between columns 2 and 3. In K6
``column1`` is the nearest cluster of no register, and it still counts toward
the share.

Results
-------

=========================================  ==============  ==============
Figure                                     Tile, K5        Top, K6
=========================================  ==============  ==============
Clusters, spares (ties not counted)        13, 208         14, 224
Ties, low and high                         13 + 13         14 + 14
Share of the placed cells                  208 of 18,920,  224 of 19,421,
                                           1.10 %          1.15 %
Control registers (stage's count)          2,202           1,316
Worst control register to its nearest      24.79 um of     42.87 um of
cluster                                    30, from        50, from
                                           ``rotation``    ``ring``
Spare moves for routing, routes            0, 1            0, 1
Routing violations                         0               0
Start cells moved, removed, resized        0, 0, 0         0, 0, 0
Start nets whose wires changed             0               0
Fill cells taken out, put back             1,025, 122      1,076, 117
Cluster centre from its aim, at most       8.9 um          7.7 um
                                           (``metric0``)   (``column1``)
LEF view against the start                 equal           equal
=========================================  ==============  ==============

The worst registers are ``beat_data_q[0]`` in the tile and
``u_clock_reset.u_core_reset_sync.second_q`` at the top. The clusters span up
to 4.05 by 3.24 um (the tile's ``ffe1``) and 3.62 by 3.78 um (``metric0``).
``eco_compare.py`` of each start and final DEF (``make spare-report``) agrees.
At the tile it counts 234 cells added (the 208 spares and 26 ties), 1,025 fill
cells removed and 122 added, 26 nets added, no start cell moved, removed or
resized, and 20,710 nets unchanged. At the top it counts 252 cells added,
1,076 fill cells removed and 117 added, 28 nets added, and 23,886 nets
unchanged.

The timing of the final stage did not move at either level:

==============================  ==================  ==================
Flow's final report             Start               Spare base
==============================  ==================  ==================
Tile, setup / hold              +20.0 / +8.5 ps     +20.0 / +8.5 ps
Top, setup / hold               +68.7 / +13.4 ps    +68.7 / +13.4 ps
==============================  ==================  ==================

``make check-spare-lefs`` found both LEF views equal to their starts' byte for
byte, and failed on a changed reference and on a missing one. At 8 threads
the steps of K5 and K6 took 6.5 s (``spare-tile``), 10.8 s
(``gds-spare-tile``), 5.3 s (``views-spare-tile``), 20.0 s (``spare-top``, of which 4.9 s the detailed
route), 59.5 s (``gds-spare-top``), 8.3 s (``views-spare-top``), 0.8 s
(``check-spare-lefs``) and 17.5 s (``spare-report``).

Checks of the spare bases
-------------------------

The own checks of the working build ran on the spare tile under the
metal-ECO'd top, with the spare lists of K5 and K6. ``make check-spares``
passed with the stage's figures, tile 1.10 % and 24.79 um and top 1.15 % and
42.87 um, and found every listed cell placed with its master and centre. The
check counts no clock gate as a register, so it finds 2,162 control registers
in the tile and 1,283 at the top, where the stage, which counts the clock
gates (40 and 33), finds 2,202 and 1,316. It was seen failing first on the start
tile with an empty list (share 0.00 %, none of the 2,162 control registers
in reach), and it fails on the spare tile without its ``rotation`` cluster,
the only cluster whose removal leaves registers out of reach
(``make fault-spares-cluster``, 26 registers beyond 30 um, share 1.02 %):

::

    FAIL  register beat_data_q[0]$_DFF_P_ is 33.81 um from cluster shadow (limit 30 um)

The floorplan and scan check with the spare lists passed 8 items at the tile
and 9 at the top, with 26 and 28 listed spare flops tied off and left out,
and the chains it traced are byte for byte those of the starts. Without the
lists both levels fail with ``spare_... is on no chain``. With a spare flop's
clock moved to a gated clock net it fails
(``make fault-floorplan-spare-clock``):

::

    spare flop spare_control_flop0 has CLK on net _03257_ (not a tie net)

The scan shift simulation passed in the own checks of the spare tile under
the metal-ECO'd top on the working build, with tile chains of 813, 814, 814
and 814 flops and top chains of 3,556 to 3,558.

Sign-off
--------

The first sign-off of ``rxdsp_tile_spare`` (run U22, on a copy of the spare
tile) failed two checks:

::

    FAIL  frozen       5 of 6 items passed, 49 s
            fail clock_tree: 26 changes: spare_control_flop0 (added), spare_control_flop1 (added), ...
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL rxdsp_tile_spare (not signed off): 27 passed; failed: frozen, record; ...

The clock tree comparison counts the 26 spare flops as added sinks, though
their clock pins sit on tie cells, and ``runs/signoff.csv`` had no row for
the new configuration yet. Both spare configurations now list
``except = ["spare_*_flop*"]`` in ``[frozen]``, with the reason that the spare
flops are new registers whose clock pins are tied off the tree. Every other
check passed, with setup +27.3 ps and hold +8.0 ps (0.027265 and 0.008023 ns),
release 1.0's figures. With the ``except`` list, run U24 gave SIGNOFF PASS for
the spare tile (28 checks) and wrote its figures to ``runs/signoff.csv``.

The first sign-off of ``rxdsp_top_spare`` (run U23, working build) passed 29
checks and failed ``levels`` and ``record``. The tile's runs had written their
reports outside ``build/signoff``, where the top's run looks for the tile's
own verdict on the same GDS, so the check found none and the top's power
left the tiles out (91.4 mW). With the tile's run in ``build/signoff``, run
U27 gave SIGNOFF PASS for the spare top (30 checks, ``--record``): setup
+74.3 ps and hold +9.3 ps (0.074349 and 0.009278 ns, release 1.2's +74.3 and
+9.3 ps), 228.5 mW of workload power with the tiles (release 1.2 228.5 mW).

What was not checked
--------------------

- No spare has been simulated, because none drives a net. The spares are the
  cells and masters that the design's netlists already use.
- The floorplan check does not look at a spare flop's ``SI`` and ``D``, which
  the stage ties low with its other inputs.
- The distance rule measures to a cluster's centre, not to its farthest cell.
  The clusters span up to 4.05 um across and 3.78 um high, and their centres
  lie up to 8.9 um from their aims, which the rule does not judge.
- The mode timing of ``flow/top_timing.tcl`` is not run on the spare top. It
  stopped on the spare flops, whose clock pins have no clock (STA-2204), and
  now skips registers without a clock, but only the metal-ECO'd top runs it.
- The high tie of each cluster drives no load, so no spare has been wired to
  it.
