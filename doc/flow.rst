Tile physical design
====================

The tile ``rxdsp_tile`` is a rectangle of about 2:1, routed on M1 to M6, with
its long south edge facing the spine. The north row of the top uses it in R0
and the south row mirrored (MX), so in both rows the spine edge carries the
beat, coefficient, decision, clock, reset and scan pins, and the pass-through
crosses the tile on the side away from the spine. Every size below is worked
out by the flow from the synthesized netlist, so the figures follow the RTL.
The figures quoted here come from run T10 in ``runs/runs.rst``.

Size
----

The floorplan stage sums the cell area of the synthesized netlist, counting
each flop at the size of its scan twin, and sizes the core so that the
finished tile fills 58 % of it, at a height of half the width, in whole rows
and sites. Port buffers, repair, the clock tree and hold buffers add about a
tenth to the synthesized area (run T9), so the core is sized for 1.10 times
the cell area.

=====================================  ==============================
Quantity                               Value
=====================================  ==============================
Synthesized cells (``FFE_TAPS`` = 11)  15,987, of them 3,255 flops
Synthesized cell area                  2,280.6 um2
Scan twins (SDFH for DFFHQN)           +237.3 um2 (0.0729 um2 a flop)
Cell area after the swap               2,517.9 um2
Expected finished area (x 1.10)        2,769.7 um2
Core at 58 %                           4,775 um2
Core, snapped                          97.740 x 48.870 um (181 rows)
Die, with 1.08 um on each side         99.900 x 51.030 um
Finished tile                          18,882 cells, 58.5 % of the core
=====================================  ==============================

The plan's 105 x 52 um assumed 29,000 cells. The RTL synthesizes to about
16,000 cells even at the longest FFE that the specification accepts, so the
tile is smaller than planned.

Pins
----

Signal pins are placed by script from the port names. The spine edge uses M3
and the side edges M4, so that no pin meets a supply strap.

=============  ======  =====================================================
Ports          Layer   Place
=============  ======  =====================================================
``clk``        M3      south edge, at the middle
controls       M3      south edge, on a 0.288 um pitch beside ``clk``:
                       ``rst_n``, beat and coefficient controls to the west,
                       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
                       to the east
``beat_data``  M3      south edge, bits 0 to 143 west of the controls and
                       144 to 287 east of them
``dec_*``      M3      south edge, east end after the beat bits
``dac_in_*``   M4      west edge, from 1.5 um below the north corner down,
                       valid first and then bits 127 to 0, on a 0.096 um
                       pitch (12.4 um in all)
``dac_out_*``  M4      east edge, at the same heights as ``dac_in_*``
=============  ======  =====================================================

Because the west and east pins of one bit lie at the same height, the top
joins neighbouring tiles with straight wires across the channel, in both rows.

Power grid
----------

=======  ===========  ===========  =======  =================================
Layer    Width (um)   Pitch (um)   Dir.     Role
=======  ===========  ===========  =======  =================================
M1, M2   0.018        0.54         H        rails under every row
M5       0.12         2.7          V        straps, VDD and VSS 0.192 apart
M6       0.288        5.4          H        straps and the tile's supply pins
=======  ===========  ===========  =======  =================================

The top reaches the M6 pins from its M7 straps. The specification gives the
tile 0.8 % of static drop. At 34 mW (typical corner, all inputs toggling at
0.2 of the clock, an estimate and not the workload's activity) the grid drops
0.42 % at its worst point, fed from the M6 straps (``make
ir-tile``). Pitches of 5.4 um on M5 and 10.8 um on M6 dropped 1.30 % at
32 mW (run T4).

Taps and end caps are placed every 25 um of row, which keeps every cell well
inside the kit's 30 um rule, also across rows.

Slices
------

The slice script places the datapath registers at computed sites in bit order
before global placement and fixes them. It finds them by name, writes every
site to ``slices.tsv``, and each later stage checks that every one of them is
still within 2 um of its site.

=============================  =====  =======================================
Registers                      Count  Sites
=============================  =====  =======================================
Pass-through flops             129    a column of three flops' width at the
                                      west edge, each level with its
                                      ``dac_in`` pin
FFE delay line                 176    per tributary, one column per tap from
                                      20 % to 66 % of the width, newest tap
                                      west, bit 0 lowest; tributary 0 above
                                      tributary 1, under the pass-through band
FFE active coefficients        176    a second column in each tap
FFE pending coefficients       176    one row above the active bit
Path metrics                   64     four state columns of eight bits at the
                                      west side of each detector's area
Survivors                      372    one column of four states per bit
                                      position, folded back and forth in bit
                                      order over the east 30 % of the tile;
                                      tributary 0 in the north half
=============================  =====  =======================================

The pass-through wires run east from their flops in the band that the pins
span. The router keeps them on M4 there (``tools/hooks``), which leaves the
FFE below the band its own tracks.

Scan chains
-----------

Every flop becomes its scan twin (SDFH, with QN only) after the floorplan,
with SE on ``scan_en``. After a first global placement the scan flops are cut
into four strips of equal count from west to east. Each chain runs up and down
eight columns of its strip, from ``scan_in[c]`` to ``scan_out[c]``, so that it
starts and ends at the spine edge. Every stage inverts. A chain never ends on
a synchronizer's first stage or on a flop that already drives a port.

=======  ======
Chain    Flops
=======  ======
0        813
1        814
2        814
3        814
=======  ======

The chain tracer of the floorplan check and the shift simulation follows a
link from a flop's QN to the next SI through buffers, hold cells and
inverters. It also passes a two-input AND (AND2x2, AND2x4 or AND2x6 in any
threshold voltage) whose other input follows ``scan_en`` through buffers or
pairs of inverters, because a link may be gated in functional mode so that the
hold cells after the gate stay still while ``scan_en`` is low. Any other
two-input cell on a link, or an AND whose other input is on ``test_mode``, a
tie, a functional net or ``scan_en`` inverted, breaks the chain, and the check
names the gate and that net. You can see both cases on a copy of the routed
tile with ``make check-link-gate`` and ``make fault-link-gate-net``, and on its
netlist with ``make check-link-gate-shift`` and
``make fault-link-gate-shift-net``.

Clock tree and routing
----------------------

The tree is built from LVT buffers (BUFx4, BUFx8, BUFx12, with a BUFx12 root)
with a skew bound of 25 ps, so that the port registers stay within 30 ps of
the mean arrival that the port budgets count from. Clock wires are estimated
with M5's resistance rather than the platform's clock value, which is three
times higher. Run T10 gave a latency of 151 to 171 ps and 19.9 ps of skew.

Signals route on M2 to M6 and clocks on M4 to M6. The global router keeps a
quarter of every layer back for the detailed router. Hold is repaired to
10 ps at the clock tree and at global routing, and again on extracted
parasitics after detailed routing, because extraction took up to 17 ps of
hold slack from the estimate (``runs/tile_hold.rst``).

Running the flow
----------------

You build the tile with make from the repository's root. Each stage saves a
checkpoint under ``build/tile/`` and runs again only when the content of one
of its inputs changes.

====================  ========================================================
Target                Result in ``build/tile/``
====================  ========================================================
``synth-tile``        ``synth.v``, the synthesis reports and stages
``floorplan-tile``    ``1_floorplan.odb``, ``2_pdn.odb``, ``3_slices.odb``,
                      ``slices.tsv``
``place-tile``        ``3_place.odb``, ``.def``, ``.v`` and ``.png``
``cts-tile``          ``4_cts.odb``
``route-tile``        ``5_route.odb``
``gds-tile``          ``6_final.odb``, ``.def``, ``.v``, the SPEF of each
                      corner and ``rxdsp_tile.gds``
``views-tile``        ``rxdsp_tile.lef`` and ``rxdsp_tile_slow.lib``,
                      ``_typical.lib``, ``_fast.lib``
``ir-tile``           the static drop estimate, in ``logs/ir.log``
====================  ========================================================

The views are written one corner per session from
``constraints/rxdsp_tile_views.sdc``, which has no driving cells. The tools
that run each step are listed in ``tools/README.rst``.

Functional ECO of the top
=========================

A functional change after release goes in as an ECO on the released routed
top, so that no start cell moves and the released layout is rebuilt exactly
from the frozen sources. Release 1.2 adds the STATUS overflow event bit this
way. Three parts make up an ECO:

==============================  ================================================
File                            Role
==============================  ================================================
``eco/status_event.patch``      the change to the RTL, the testbench and the
                                interface and specification documents, applied
                                by ``make eco-source`` to a copy in
                                ``build/eco/source``
``eco/status_event.tcl``        the netlist patch: the same logic built in the
                                routed database from nets found by name
``flow/eco.tcl``                the stage, with the procedures of
                                ``flow/eco_procs.tcl``
``signoff/rxdsp_top_eco.toml``  the sign-off configuration of the patched top,
                                with the same limits and a ``[frozen]`` table
                                against the start
==============================  ================================================

``make signoff`` first builds release 1.1's top from the frozen sources and
checks that its DEF equals the released one (``eco/start.md5``), then
synthesizes the patched copy for the proofs, runs the stage on
``build/top/6_final.odb`` and writes ``build/eco/top/``: the routed and filled
database, its DEF, netlists, SPEF, GDS and reports. ``make eco-report``
compares the start and final DEF (``scripts/eco_compare.py``) and fails if a
start cell moved, was removed or resized, or if the outline, pins, rows or
supply wiring changed.

The stage
---------

The stage opens the router's incremental session, sources the netlist patch
and then works only on what the patch made:

1. Each new cell is placed in the free sites nearest to the middle of the
   cells that it connects to, or next to the register that the patch names for
   it, and the fill cells under it are taken out. Boxes that the patch keeps
   clear (here the ``axi_clk`` divider, its inverter and the clock mux) take no
   new cell. Detailed placement then runs with every start cell and every fill
   cell locked, and the stage stops if a start cell has moved.
2. Each new flop hangs on the clock leaf of the nearest start flop that has
   the same clock root and no clock gate in between, and takes that flop's
   scan enable. It is spliced into the scan chain right after that flop, so it
   joins its clock's group of the chain, with the ``axi_clk`` flops ahead of
   the ``clk`` flops. The patch can bar flops as neighbours (here the divider
   and the phase register).
3. Nets that the patch made or extended get a repeater (BUFx4f) every 40 um
   toward their far loads, as the flow's design repair spaces them.
4. The wires of every net that lost a pin are dropped, and the global and
   detailed router route them. Nets that only gained pins, such as the clock
   leaves of the new flops, keep their wires, and the router extends them. The
   router may still move other wires to make room.
5. The layout is extracted and timed at both corners with the flow's
   constraints. Hold on paths through the patch is padded to the flow's
   extracted margin of 15 ps with HB3 delay cells, on the new cell's input
   where the path enters the patch. No start cell or clock cell is resized or
   moved, so the ``[frozen]`` lists can be written before the run. A setup miss
   through the patch stops the stage, because no added buffer would mend it.
6. The gaps are filled again (``ECO_FILLER_*``), supplies are joined, and the
   stage writes its outputs as the final stage of the flow does.

Making the next ECO
-------------------

To make another ECO you write the RTL change as a patch against the frozen
sources, with its testbench and document changes, and a netlist patch in the
style of ``eco/status_event.tcl``:

* ``eco_signal register NAME true|inverted ANCHOR`` and ``eco_signal port NAME
  true ANCHOR`` return the copy of a register's value or of an input that lies
  nearest to the anchor register. Copies are the nets that buffer and inverter
  chains make of the signal, and only nets that feed logic count, so that an
  input is taken behind its input and hold buffers.
* ``eco_gate NAME CELL OUTPUT_PIN NET PIN NET ...`` makes a gate,
  ``eco_net NAME`` a net and ``eco_reconnect CELL PIN NET`` moves a start
  cell's input.
* ``eco_flop NAME CELL D_NET QN_NET REFERENCE`` makes a scan flop clocked like
  the reference register and placed next to it. Name new registers as
  synthesis names them in the patched netlist, so that the proofs pair them.
* ``eco_aim CELL ANCHOR`` places a gate next to a start register where its
  connections lie far apart.
* ``eco_keep_clear_between FIRST SECOND MARGIN`` keeps new cells out of the box
  around two start cells, and ``eco_scan_neighbour_exclude`` lists flops that no
  new flop is spliced behind. Use them around clock generation, where a new
  wire's coupling moves every arrival behind it.

Point ``ECO_PATCH`` and ``ECO_EDITS`` in ``eco.mk`` at the new files, and
list each new register in the configuration's ``[frozen]`` ``except`` list.
The stage itself needs no change. It reads the top's setup and settings, so a
tile ECO needs the tile's setup (``flow/setup.tcl``), its start database and a
value for each setting that the stage reads (``hold_cells`` and
``extracted_hold_margin``) in their place.

Spare cells
===========

Release 1.4 places clusters of unused cells, the spares, in release 1.0's
routed tile and in release 1.2's routed top, so that a later fix of the logic
can be made in metal and vias alone, on the base masks of these layouts. The
two layouts with spares are the spare bases, ``build/spare/tile`` and
``build/spare/top``. Every start cell keeps its place, its master and its
wires, so the spare bases keep the closure of their releases and their LEF
views. The 1.1 GHz grade has no spares, and ``make GRADE=1100`` refuses the
spare targets.

The cluster
-----------

A cluster holds what one small fix needs, in cell kinds that the design
already uses, so that every spare has the timing and LVS models of cells that
were signed off before:

=======================  =====  ==============================================
Cell                     Count  Serves
=======================  =====  ==============================================
``NAND2x1_ASAP7_75t_R``  2      any small function of a few inputs and their
``NOR2x1_ASAP7_75t_R``   2      inversions, about eight gates in all
``INVx1_ASAP7_75t_R``    3
``AOI22x1_ASAP7_75t_L``  1
``OAI22x1_ASAP7_75t_R``  1
``XOR2x2_ASAP7_75t_R``   1
``BUFx2_ASAP7_75t_R``    1
``HB3xp67_ASAP7_75t_R``  3      hold repair of one register, about 25 ps a
                                cell, the top's own hold cell
``SDFHx1_ASAP7_75t_R``   2      a new register or a retimed one, in the
                                design's scan flop
``TIELOx1_ASAP7_75t_L``  1      the cluster's own low tie
``TIEHIx1_ASAP7_75t_L``  1      the cluster's own high tie
=======================  =====  ==============================================

That makes 16 spares and two ties. Every input, the flops' ``CLK``, ``SE``,
``SI`` and ``D`` included, is on the cluster's low net
(``spare_<cluster>_lo``), and every output is left open. The high tie drives
``spare_<cluster>_hi``, which has no load and is held ready for a fix that
needs a one. The cells are named ``spare_<cluster>_<kind><n>``, for example
``spare_axi_nand0``. Every spare and tie is ``dont_touch`` in the database, so
that no later repair sizes, moves or removes it, and a fix clears
``dont_touch`` on exactly the spares that it uses.

The spare bases are held to two rules of the project:

* The spares, ties not counted, make at least 1 % of the level's placed cells.
  Fill, taps and the ties are left out of the count, and the spares are in it.
* Every control register lies within 30 um (tile) or 50 um (top) of the
  centre of a cluster, the mean of its cells' centres. A control register is
  a register that is neither a datapath slice register of ``slices.tsv``, nor
  a macro, nor a spare.

Release 1.0's tile has 18,712 placed cells and release 1.2's top 19,197 (its
19,169 own cells and the 28 macros), so the share asks for about 190 spares at
each level, which is 12 clusters. The reach rule takes one more at the tile
and two more at the top.

Where clusters go
-----------------

Each cluster is aimed at a group of control registers found by name. The aim
is the centroid of the group, or, for a cluster bound to a tile column, the
middle of the group's extent within that column. A column spans its tile and
half the 10 um channel on each side. The groups are set in
``flow/spares_tile.cfg`` and ``flow/spares_top.cfg`` (``spare_clusters``),
with the reach of the level (``spare_reach``).

==============  ==============================================================
Tile cluster    Registers queried
==============  ==============================================================
``control``     ``reset_n``, ``beat_first_q``, ``beat_valid_q``, ``coef_*``
``shadow``      ``u_bank.*``
``input``       ``u_input.*``, ``beat_data_q*``
``rotation``    ``u_rotation.*``
``ffe0``,       ``u_ffe_0.*`` and ``u_ffe_1.*``
``ffe1``
``strobes``     ``u_*.*_valid``, ``u_*.*_first``, ``u_*.*_apply``,
                ``u_ffe_*.*_line*``
``postfilter``  ``u_postfilter.*``
``metric0``,    ``u_detector_<d>.u_branch_metric.*``
``metric1``
``survivor0``,  ``u_detector_<d>.u_add_compare_select.*``,
``survivor1``   ``u_detector_<d>.step_q*``, ``u_detector_<d>.emit*``
``packer``      ``u_packer.*``
==============  ==============================================================

==================  ==========================================================
Top cluster         Registers queried
==================  ==========================================================
``axi``             ``u_axi.*``, ``u_clock_reset.*axi*``
``loader``          ``u_coefficient_loader.*``
``ring``            ``u_adc_capture.*``, ``u_beat_ring.*``,
                    ``u_clock_reset.u_core_reset_sync.*``
``dispatcher``      ``u_dispatcher.*``
``column0`` to      ``u_merge.stage*.valid_q``, ``u_merge.stage*.tile_q*``,
``column7``         ``u_broadcast.control_*``,
                    ``u_clock_reset.column_reset_q*``, within the column of
                    ``u_tile_0`` to ``u_tile_7``
``broadcast2``      ``u_broadcast.control_*_q[2]*``
``decision``        ``u_decision_buffer.*``, ``u_fec_output.*``
==================  ==========================================================

The top has one cluster at every tile column of the broadcast and merge
pipeline. One at every second column would leave the merge stages of the
other columns about one column pitch (110 um) from both neighbours. A merge
stage's valid and tile registers lie up to 240 um apart along the spine, so
the column clusters query the pipeline's control registers by place, not by
stage. The broadcast control of the third stage lies between columns 2 and 3,
and ``broadcast2`` gives it margin on the 50 um rule. ``column1`` ends up the
nearest cluster of no register, and it still counts toward the share.

The stage
---------

``flow/spares.tcl``, with the procedures of ``flow/spare_procs.tcl`` and
``flow/eco_procs.tcl``, works on the routed start as follows:

1. The start is read, and every cell and the wire of every routed net are
   noted. Make first checks the start's DEF against the md5 of its release
   (``flow/released_layouts.md5``), and it never builds a start again.
2. The control registers are found, each cluster is aimed at its group, and
   its cells and tie nets are made.
3. The cells are placed in the free sites nearest their aims, and the fill
   under each one is taken out. In each cluster the first flop goes nearest
   the aim, the second nearest the first, and the gates nearest the middle of
   the two flops. A flop takes only a gap of free sites where no routed M2
   wire of the start crosses its M2 pins, because the router cannot reach a
   pin under such a wire. No start cell moves. The placement is checked with
   ``check_placement`` and not legalized, because with the start and the fill
   locked the detailed placer counts the top as over full (DPL-0038).
4. The tie nets are routed with the wire of every start net marked
   ``FIXED``, so that the router leads the new wires round the start's wires
   and never moves them. The wire types are restored after routing. A spare
   whose pin is shut in (DRT-0073), or that takes part in a violation, moves
   to free sites next to the rest of its cluster, never back to a site that a
   spare left, and the route runs again, up to 40 routes.
5. Every spare and tie is marked ``dont_touch``.
6. The gaps round the clusters are filled again (``SPARE_FILLER_*``, the
   flow's filler masters), the supplies are joined and the placement is
   checked once more.
7. The spare list ``spares.tsv`` is written, one row for each spare and tie
   with its cluster, query, master, role and centre. The stage prints each
   cluster's centre, its distance from the aim and its span, the spares by
   kind, the share and the control register farthest from its nearest
   cluster.
8. The stage stops if a start cell moved, was removed or resized, if the
   router left a violation, or if the wire of any start net changed.
9. The layout is written, extracted and timed as the start's final stage
   does.

``make check-spare-lefs`` then holds the LEF view of each spare base to its
start's byte for byte: release 1.0's tile LEF and release 1.2's top LEF. The
top's stage reads the tile views that release 1.1's top was laid out with
(``build/top/tile_views``), and the spare top's GDS holds the spare tile's
GDS.

====================  ========================================================
Target                Result
====================  ========================================================
``spare-tile``        ``build/spare/tile/6_final.odb``, ``.def``, ``.v``, the
                      SPEF of each corner, ``spares.tsv`` and ``slices.tsv``
``gds-spare-tile``    ``build/spare/tile/rxdsp_tile.gds``
``views-spare-tile``  ``rxdsp_tile.lef`` and the three Liberty views
``spare-top``         the same files in ``build/spare/top``
``gds-spare-top``     ``build/spare/top/rxdsp_top.gds``
``views-spare-top``   ``rxdsp_top.lef``, ``rxdsp_top_slow.lib`` and
                      ``rxdsp_top_fast.lib``
``check-spare-lefs``  both LEF views against their starts, byte for byte
``spare-report``      ``spare_compare.txt`` of each level, the start and final
                      DEF compared by ``scripts/eco_compare.py``
====================  ========================================================

Checks of the spare bases
-------------------------

``make check-spares`` runs ``scripts/spare_check.py`` on both levels. It finds
every listed cell placed in the DEF with its master and centre, and measures
the share and the distance from every control register to its nearest
cluster. It counts as a register every cell with a clock pin and a Q or QN
output (flops and latches), and no clock gate. It joins the project's own
checks once ``SPARE_LIST_TILE`` and ``SPARE_LIST_TOP`` name the two lists, as
``own-checks-metal`` does.

Given the spare list (``--spares``), the floorplan and scan check accepts a
listed spare flop only while its ``CLK`` and ``SE`` are driven by a tie cell
and its Q and QN are on no net, and leaves it out of the chains and of the
flop count. It does not check ``SI`` and ``D``. Without the list, every spare
flop fails the check as a flop on no chain. ``make check-spare-faults`` shows
both checks failing on the spare tile: once without its ``rotation`` cluster,
and once with a spare flop clocked from a gated clock net.

The sign-off configurations ``signoff/rxdsp_tile_spare.toml`` and
``signoff/rxdsp_top_spare.toml`` hold the placement, the clock tree, the
ports, the pins, the pin order and the outline to the start (and at the top
the M8, V8 and M9 wiring). They except ``spare_*_flop*``, because the clock
tree comparison counts the spare flops as added sinks, though their clock
pins sit on tie cells. The top's configuration reads the ECO's patched copy
of the sources, as release 1.2 does.

Metal-only ECO of the top
=========================

A metal-only ECO changes the function by wiring spares of a spare base. Every
cell and fill cell keeps its master and its place, so only metal and vias
below M8 change and the base masks are reused. Release 1.4 makes the first one
on the top: INFO bits [31:24] hold the layout revision, 0x01 after this ECO,
so INFO reads 0x0110200B (interface description, Registers). Four parts make
up the ECO:

==================================  ==========================================
File                                Role
==================================  ==========================================
``eco/layout_revision.patch``       the change to the RTL, the testbench and
                                    the interface description, applied by
                                    ``make metal-source`` to a second copy of
                                    the sources in ``build/metal/source``
``eco/layout_revision.tcl``         the netlist patch: the same logic built
                                    from spares of the nearest cluster and
                                    nets found by name
``flow/metal_eco.tcl``              the stage, with the procedures of
                                    ``flow/metal_procs.tcl`` and
                                    ``flow/eco_procs.tcl``
``signoff/rxdsp_top_metal.toml``    the sign-off configuration, with a
                                    ``[frozen]`` table against the spare top
==================================  ==========================================

A second copy of the sources
----------------------------

``make metal-source`` copies ``rtl``, ``tb`` and ``doc`` to
``build/metal/source`` and applies release 1.2's patch and then the layout
revision's patch, both without fuzz. The ECO's own copy in
``build/eco/source`` stays at release 1.2, because three things read it that
must keep release 1.2's function: the spare top's sign-off, the 1.1 GHz
grade's top and release 1.2's proof of the freeze. Each copy has its own
restriction. ``eco/layout_revision_disabled.patch`` ties the STATUS write
decode low and leaves bit 2 of STATUS and the revision out of the reads, and
``make check-rtl-frozen`` proves each restricted copy equal to release 1.1 at
the top's ports. Release 1.2's restriction does not apply to the second copy,
because its STATUS hunk's context holds the INFO line that the revision
changes. ``make synth-metal`` synthesizes the second copy for the proofs.

The netlist patch
-----------------

Synthesis keeps ``u_axi.rdata_q[24]`` as a register that loads 0 on every
read. Its D net is the output of the AND2 that holds its value,
``rdata_q[24] & ~read_fire`` (the hold gate). The D net of ``rdata_q[20]``
carries the INFO hit whenever ``read_fire`` is high, because INFO is the only
register that sets bit 20. The patch takes two NAND2 and an inverter from the
cluster nearest the register and builds a mux in front of its D pin:

===================  ===========  ===========================================
Net                  Driver       Function
===================  ===========  ===========================================
``revision_load_n``  NAND2        ``~(read_fire & D of rdata_q[20])``
``revision_hold_n``  INV          ``~(rdata_q[24] & ~read_fire)``, the hold
                                  gate's output inverted
``revision_d``       NAND2        ``read_fire ? INFO hit : rdata_q[24]``
===================  ===========  ===========================================

The register keeps its place, its clock leaf and its place in the scan chain.
Only its D pin moves, and the hold gate now drives the inverter. The patch
finds ``read_fire`` behind the hold gate's inverted copy of it, through
buffers and inverters, and stops if the hold gate is not the AND2 that it
expects.

A patch uses these procedures:

* ``metal_nearest_cluster NAME`` returns the cluster whose centre lies
  nearest to a cell.
* ``metal_take_spare CLUSTER ROLE`` takes an unused spare of a role (as in
  ``spares.tsv``) from a cluster. It clears ``dont_touch`` on that spare alone
  and frees its inputs from the tie net. It refuses a spare that is not
  ``dont_touch``, since that one may already be in use.
* ``metal_source_of NET INVERSIONS`` follows buffers, and the given number of
  inverters, back from a net to its source.
* ``eco_net``, ``eco_connect`` and ``eco_reconnect`` make the nets and move
  the pins, as in a functional ECO.

The stage
---------

1. The spare top is read, and every cell, every fill cell and the spare list
   are noted.
2. The router's incremental session is opened and the patch is sourced. The
   stage checks that no start cell moved and that every fill cell is kept.
3. The new paths are timed on the spare top's SPEF, in which the new nets have
   no wire yet, so their hold is the least that routing can give them. A
   path short of hold here must be mended in the netlist patch with the delay
   cells of the same cluster, because a metal-only change can add no cell,
   and the stage stops on a setup or hold miss through the used spares.
4. The wires of nets that lost a pin are dropped, and the changed nets are
   routed on M2 to M7, the top's signal layers. Cell places and fill are
   checked again.
5. The layout is extracted and the new paths are timed again, and the stage
   stops on a miss as before. Both sets of figures are in
   ``logs/6_metal.log``, and sign-off's slack check judges the whole layout.
   ``make fault-metal-hold`` shows the stop on a patch that takes
   ``s_axi_arvalid`` to ``rdata_q[24]`` through one spare inverter (hold
   -55.2 ps before routing).
6. The supplies are joined, the changes are reported (``eco_changes.txt``),
   the spares used and left are listed (``spares_used.tsv``), and the layout
   is written, extracted and timed as the final stage does. Make then runs the
   mode timing of ``flow/top_timing.tcl`` in the functional constraints
   (``logs/6_timing_func.log``), which skips registers without a clock, such
   as the spare flops.

======================================  ======================================
What may change                         Checked by
======================================  ======================================
Wires and vias below M8                 the router's layers, sign-off
                                        ``frozen`` (M8, V8 and M9 unchanged)
Nothing else: every cell and fill       the stage after the patch and after
cell keeps its master, place and        routing, ``make metal-report``
orientation                             (``scripts/eco_compare.py`` against
                                        the spare top, which fails on a moved,
                                        removed or resized cell), sign-off
                                        ``frozen`` (``base_layers``)
Outline, pins, pin order, clock tree    sign-off ``frozen``
The LEF view                            ``make handoff`` (``check-release-lef``
                                        against release 1.2's top LEF)
======================================  ======================================

====================  ========================================================
Target                Result
====================  ========================================================
``metal-source``      ``build/metal/source``, the second patched copy
``synth-metal``       ``build/metal/synth.v``
``metal-top``         ``build/metal/top/6_final.odb``, ``.def``, ``.v``, the
                      SPEF of each corner and ``spares_used.tsv``
``gds-metal``         ``build/metal/top/rxdsp_top.gds``, with the spare tile's
                      GDS
``views-metal``       ``rxdsp_top.lef``, ``rxdsp_top_slow.lib`` and
                      ``rxdsp_top_fast.lib``
``metal-report``      ``eco_compare.txt``, against the spare top
``own-checks-metal``  the project's own checks on the spare tile under the
                      metal-ECO'd top, ``check-spares`` among them
====================  ========================================================

A later metal-only ECO takes the spares that ``spares_used.tsv`` lists as
free. Its netlist patch goes in ``METAL_EDITS`` in ``metal.mk``, and its
start must then be the metal-ECO'd top rather than the spare top.

Sign-off of release 1.4
-----------------------

``make signoff`` builds every released layout from the frozen sources (release
1.0's tile, release 1.1's top, release 1.2's ECO'd top and the grade's two
levels of release 1.3) and checks each DEF against its release
(``make check-released-layouts``). A layout equal to its signed-off release
byte for byte is not signed off again. It then builds the spare bases and the
metal-only ECO, signs off ``rxdsp_tile_spare`` and ``rxdsp_top_spare`` side
by side while the own checks of the grade run, and then ``rxdsp_top_metal``
while the own checks of the spare tile under the metal-ECO'd top run
(``own-checks-metal``). The two sets of own checks run one after the other,
because both prove the RTL freeze in the same work folders.

Speed grades
============

A speed grade lays out both levels again at another clock, with the same
function, outline, pins and pin order, so that a chip can take either grade's
views. It runs the same stage scripts as the 1.0 GHz levels and differs only
in its settings, its constraints and its build folders. You build the 1.1 GHz
grade by adding ``GRADE=1100`` to any target::

  make GRADE=1100 views-tile gds-tile
  make GRADE=1100 gds-top views-top

Without ``GRADE``, make builds the 1.0 GHz levels exactly as before.

===========================================  =================================
File                                         Role
===========================================  =================================
``flow/tile_1100.cfg``                       the tile's settings. It sources
                                             ``flow/tile.cfg``, names the
                                             grade's constraints and fixes the
                                             core at 1,810 sites by 181 rows.
``flow/top_1100.cfg``                        the top's settings. It sources
                                             ``flow/top.cfg`` and sets
                                             ``pin_reference_def``. The die
                                             follows from the tile's outline,
                                             and the Makefile passes the
                                             grade's constraints.
``constraints/rxdsp_tile_1100_*.sdc``        the tile's modes (``flow``,
                                             ``func``, ``shift``, ``views``).
                                             Each sets the period and sources
                                             the budget file and then
                                             ``rxdsp_tile.sdc``.
``constraints/rxdsp_tile_1100_budgets.tcl``  the tile's port budgets at 909 ps
``constraints/rxdsp_top_1100_*.sdc``         the top's modes. Each sets the
                                             period and sources
                                             ``rxdsp_top_1100_grade.tcl`` (the
                                             reset spread of one 909 ps
                                             period) and then
                                             ``rxdsp_top.sdc``.
``signoff/rxdsp_tile_1100.toml``,            the sign-off configurations,
``signoff/rxdsp_top_1100.toml``              which include the grade's locked
                                             limits (``*.limits.toml``)
``designs/rxdsp_tile_1100.json``,            the design descriptions that the
``designs/rxdsp_top_1100.json``              configurations name
===========================================  =================================

The Makefile hands the grade's settings file to the layout tool in
``FLOW_SETTINGS``, and ``flow/setup.tcl`` sources it in place of the level's
own. The stages write to ``build/tile_1100`` and ``build/top_1100``, and
``make GRADE=1100 clean`` removes these two folders alone. The shared
constraint files hold every constraint. ``rxdsp_tile.sdc`` takes the grade's
budgets from ``grade_budgets`` and keeps the 1.0 GHz budgets when it is not
set. ``rxdsp_top.sdc`` keeps the specification's port budgets in ps for every
grade.

Four things set the grade apart from a plain rebuild at a shorter period:

* The grade's tile takes its core from ``core_sites`` and ``core_rows`` in its
  settings, so its outline does not follow the synthesized area. The floorplan
  stage prints the synthesized cells' share of the fixed core, and the
  project's floorplan check holds the finished tile to the band of the
  specification (section Speed grades). The 1.0 GHz settings still size the
  core from the cell area as described under Size.
* The grade's top copies every signal pin, by name, layer and place, from
  release 1.2's routed top (``build/eco/top/6_final.def``, which the Makefile
  passes in ``PIN_REFERENCE_DEF``), so that its pins and their order do not
  follow the new netlist. Without ``pin_reference_def`` the pin stage places
  the pins from the tile pins and the spine as before.
* The grade's top is synthesized from the ECO's patched copy of the sources
  (``build/eco/source``, made by ``make eco-source``), so it has release 1.2's
  function. It reads the grade's tile views from ``build/tile_1100``.
* The grade's top settings give the ``axi_clk`` divider and the phase register
  a site beside the ``clk`` root buffer (``clock_divider_site``), where the
  1.0 GHz placer had put them, and the slice stage places both there. Left to
  the placer, the grade's netlist drew them about 50 um east, toward the
  slave that reads the phase, and the divider's long output wire took a repair
  buffer into ``axi_clk``. The ``axi_clk_phase`` input then missed its budget
  by 25 ps.

Each configuration has a ``[frozen]`` table that holds its ``ports``,
``pins``, ``pin_order`` and ``outline`` to the 1.0 GHz layout, the tile's to
``build/tile/6_final.def`` and the top's to the ECO'd top,
``build/eco/top/6_final.def``.

Sign-off of both grades
-----------------------

``make signoff`` builds the 1.0 GHz tile, release 1.1's top and the ECO on it
as before, then the grade's tile and top. It checks that the DEF of each 1.0
GHz layout (release 1.0's tile, release 1.1's top and release 1.2's ECO'd top)
still has the md5 of its release (``make check-released-layouts``, against
``flow/released_layouts.md5``), so that the grade's ``[frozen]`` tables
compare with the released layouts. It then signs off the levels, each into
``build/signoff/<level>`` with its log beside it: ``rxdsp_tile``,
``rxdsp_tile_1100`` and ``rxdsp_top_eco`` side by side, then
``rxdsp_top_1100``, because a top's sign-off takes about 18 GB at its peak.
Beside the grade top's sign-off it runs the project's own checks on the ECO'd
top and then on the grade (``own-checks-1100``, into ``build/checks_1100``),
one after the other, because both prove the RTL freeze in the same work
folders. Every step runs even when an earlier one fails, and the target names
the failed steps at the end. In the clean build of release 1.3 the target
took 1 h 37 min on 8 threads (run U21). From release 1.4 on, ``make signoff``
checks these layouts against their releases and does not sign them off again
(section Metal-only ECO of the top, Sign-off of release 1.4).

Adding a grade
--------------

Copy nothing from the stage scripts. For a grade ``<grade>`` you add:

* ``flow/tile_<grade>.cfg`` and ``flow/top_<grade>.cfg``, each sourcing the
  level's 1.0 GHz settings and changing only what the grade needs,
* ``constraints/rxdsp_<level>_<grade>_{flow,func,shift,views}.sdc`` for both
  levels, with the budget file and any other file that they source named
  ``constraints/rxdsp_<level>_<grade>_*.tcl``, which the stages take as
  inputs,
* ``signoff/rxdsp_<level>_<grade>.toml`` for both levels, with the grade's
  locked limits in ``signoff/rxdsp_<level>_<grade>.limits.toml`` and a
  ``[frozen]`` table against the 1.0 GHz layouts,
* ``designs/rxdsp_<level>_<grade>.json`` for both levels.

``make GRADE=<grade>`` then builds the grade. Note that ``make signoff`` and
``own-checks-1100`` name the 1.1 GHz grade, so a new grade also needs its
steps there.

Top with gated SRAM clocks
==========================

Release 1.5 lays out a new 1.0 GHz top, ``rxdsp_top_lp``, in which every SRAM
clock pin sits behind its own clock gate (specification, section Gated memory
clocks). It has release 1.4's function, pins and spare tile, and it is handed
off in place of the metal-ECO'd top. The same stage scripts build it, with
``VARIANT=lp`` on make's command line:

==================================  ==========================================
File                                Role
==================================  ==========================================
``eco/clock_gated_memories.patch``  the gated wrapper and the ``scan_en``
                                    wiring to the ring and the decision
                                    buffer, applied by ``make lp-source``
                                    after release 1.2's and release 1.4's
                                    patches to a third copy of the sources in
                                    ``build/lp/source``
``flow/top_lp.cfg``                 the top's settings with release 1.2's
                                    pins, the gated clocks and the spare reach
``flow/sram_gates.tcl``             the clock tree step for the gates
``flow/sram_lead_reference.tsv``    each SRAM's lead in the released top's
                                    clock tree stage, generated by
                                    ``make sram-lead-reference``
``signoff/rxdsp_top_lp.toml``       the sign-off configuration
==================================  ==========================================

The first two copies of the sources stay as released, because the freeze
proofs of releases 1.2 and 1.4 take ``sram_2p_128x64`` as a black box and a
``scan_en`` port on it would change that box. ``rtl/common`` is unchanged, and
the wrapper ``sram_2p_128x64_gated`` exists in the third copy alone.

The gates in the clock tree stage
---------------------------------

The released tops take both SRAM clock pins off the clock net before the tree
is built and hang them afterwards on a ``BUFx16f`` tapped early (section Clock
tree of the top floorplan). With ``sram_gated_clocks`` set, the stage leaves
every pin on its gate and takes the gates' clock inputs off the net instead,
so the gates drive the pins alone and the tree builder sees no gated branch.
It stops unless exactly 24 pins each have a gate of their own. Afterwards each
gate is placed 2 um outside its pins, where the released top put the SRAM's
buffer, and hung on the same branch.

``flow/sram_gates.tcl`` then chooses each gate's tap and cell. For one to four
levels above the nearest register's leaf, and for each cell of
``sram_gate_cells`` (``ICGx4`` and ``ICGx5`` in RVT, LVT and SLVT), it reads the
pin's arrival at the slow corner and keeps the pair that brings the pin's lead
on the mean of the top's ``clk`` registers nearest to the released top's lead
at the same point of the stage. The levels lie 25 to 45 ps apart, and the cells
span about 15 ps, so the two together reach within a few picoseconds. A gate
of ``ICGx4`` drives the pin's 25 fF with about 73 ps of transition at the slow
corner, against 357 ps for ``ICGx1``. ``sram_lead_correction`` can shift a pin's
aim after a layout, and is empty.

The spare stage
---------------

``make VARIANT=lp lp-top`` puts spare clusters into the routed top as into the
released one, into ``build/lp/spare``, which is the layout signed off and
handed off. ``flow/top_lp.cfg`` sets ``spare_cover``, with which the stage adds
a cluster at any control register that lies more than 40 um from every aim,
the farthest first, until none does. The released tops do not set it.

======================  ======================================================
Target                  Result
======================  ======================================================
``lp-source``           the third copy of the sources
``lp-top``              ``build/lp/top`` (stages) and ``build/lp/spare``
``gds-lp``              ``build/lp/spare/rxdsp_top.gds`` with the spare tile
``views-lp``            LEF and timing views, one session a corner
``lp-report``           ``spare_compare.txt`` and ``sram_arrival.txt``, each
                        SRAM pin's lead at both corners beside release 1.4's
                        (``flow/sram_arrival.tcl``,
                        ``scripts/sram_arrival_compare.py``, within 10 ps at
                        the slow corner and 15 ps at the fast one)
``check-lp-lef``        the LEF view against release 1.2's, byte for byte
``own-checks-lp``       the project's own checks on the spare tile under the
                        new top
``check-sram-toggles``  each SRAM clock pin's edges in the sign-off workload
                        against its enable (``scripts/sram_toggle_check.py``)
``sram-power``          each SRAM's own power and rates, and the sign-off's
                        addition (``scripts/sram_power.py``)
======================  ======================================================

The settings that these targets give the stages are private to their own
targets. The arrival report reads release 1.4's metal top but never builds it,
because a released layout made through these targets would inherit the new
top's settings (run L3 in ``runs/top_lp.rst``).

Tile with gated registers
=========================

Release 1.6 lays out a new 1.0 GHz tile, ``rxdsp_tile_lp``, whose port
register, level tables and decision word are clocked only in the cycles that
load them (specification, section Gated tile registers). It keeps release
1.0's outline, pins and LEF, and it drops into release 1.5's routed top, which
is kept as it is. The tile's stage scripts build it, with ``VARIANT=lp2`` on
make's command line:

==================================  ==========================================
File                                Role
==================================  ==========================================
``eco/tile_port_gate.patch``        the seven gates, applied by
                                    ``make lp2-source`` after the three
                                    released patches to a fourth copy of the
                                    sources in ``build/lp2/source``
``flow/tile_lp.cfg``                the tile's settings with release 1.0's
                                    core, the hold buffer swap and the clock
                                    tree's clusters
``flow/tile_insertion.tcl``         the register arrivals and port slacks of a
                                    stage at both corners
``scripts/insertion_compare.py``    those figures against release 1.0's tile
                                    at the same stage
``signoff/rxdsp_tile_lp.toml``      the tile's sign-off configuration
``signoff/rxdsp_top_lp2.toml``      release 1.5's top with the new tile
==================================  ==========================================

The core is fixed at release 1.0's 1,810 sites by 181 rows, and the pin script
places the pins from the core, so the routed tile's LEF equals release 1.0's
byte for byte. The synthesis stamp covers the sources and the four patches, so
a copy made again for a document change does not start the tile again.

Hold buffers
------------

With ``hold_cell_swap`` set, the clock tree stage swaps every hold cell from
``BUFx2`` or ``BUFx4`` to ``HB1xp67`` of the same threshold voltage after hold
repair, and repairs hold again. ``HB1xp67`` has about the delay of ``BUFx2``
at every corner for 57 % of its power per transition, and most hold cells
delay the beat and pass-through inputs, which switch in every cycle. A chain
of ``HB1xp67`` is a little faster than one of ``BUFx2``, because each cell
loads the one before it less, so the second repair adds about 150 cells. The
platform bars the ``xp`` cells from repair, so no later stage chooses
``HB1xp67`` by itself. The port buffers stay ``BUFx2``: as ``HB1xp67`` they
moved the beat inputs' setup arc by 45 ps at the slow corner.

Clock tree
----------

The new gates add gated groups to the tree. A single gate for the 288-bit port
register sat at the middle of the pin edge with a branch below it of about
110 ps, and the tree builder then put every register 15 to 18 ps later at the
slow corner than in release 1.0's tile, against which the top's skew and flat
hold were closed. With four gates, one for each quarter of the edge, the
branches are about 70 ps deep, as under the input stage's gate.
``clock_tree_options`` gives the builder leaf clusters of at most 20 sinks,
which brings the earliest, mean and latest register arrival within 5 ps of
release 1.0's at both corners. Clusters of 30 missed by 0.3 ps and clusters of
40 by 8 ps. The tree then has about 190 buffers against release 1.0's 103,
and draws less, because the leaves drive shorter wires and the buffers under
the gates switch only with them.

``make lp2-insertion`` measures the register arrivals and the worst setup and
hold slack of each port group at the clock tree stage and on the routed tile
with spares, and compares them with release 1.0's tile at the same stage,
which it reads but never builds. The arrivals must stay within 5 ps. The port
slacks are reported, and ``make check-tile-lp-views`` compares the views'
arcs with release 1.0's for each port group.

============================  ==================================================
Target                        Result
============================  ==================================================
``lever-budget``              each power lever priced on the spare tile's sign-
                              off run, ``runs/tile_lp_levers.tsv``
``lp2-source``                the fourth copy of the sources
``lp2-tile``                  ``build/lp2/tile`` (stages) and
                              ``build/lp2/spare``
``gds-lp2``                   ``build/lp2/spare/rxdsp_tile.gds``
``views-lp2``                 LEF and timing views, one session a corner
``lp2-report``                ``spare_compare.txt``, the spare stage against the
                              routed tile
``lp2-insertion``             the arrivals and port slacks against release 1.0's
``check-lp2-lef``             the LEF view against release 1.0's, byte for byte
``gds-lp2-top``               release 1.5's top with the new tile's GDS,
                              ``build/lp2/top/rxdsp_top.gds``
``views-lp2-top``             the kept top's timing views and LEF with the new
                              tile's views, in ``build/lp2/top``
``check-lp2-rtl``             the fourth copy's tile against release 1.0's, a
                              sequential proof at the tile's ports
``own-checks-lp2``            the project's own checks on the new tile under the
                              gated top
``check-tile-gate-toggles``   each new gate's clock in the sign-off workload
                              against its enable, and its registers, clock and
                              test enable
``check-tile-lp-views``       the views' arcs of each port group against release
                              1.0's
``lever-measure``             each lever's cells in the two tiles' sign-off
                              runs, ``runs/tile_lp_lever_measure.tsv``
============================  ==================================================
