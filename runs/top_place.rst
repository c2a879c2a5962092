=====================
Top placement, first
=====================

This is the first placement of the top from the project's RTL and layout constraints
(``constraints/rxdsp_top_flow.sdc``), made with ``make place-top TILE_VIEWS=...`` on a copy of
the tile's own views as the tile flow had written them at that time. That tile had 18,070
cells and an outline of 92.718 x 47.520 um, not yet the planned 29,000 cells, so the die came
to 831.762 x 151.200 um instead of about 930 x 160 um. The figures are at the slow corner on
estimated wires, and those that rest on the SRAM's typical-only view are estimates.

.. image:: top_place_u1.png

The picture is written by ``flow/top_image.tcl`` (``make build/top/3_place.png``) from the
placed DEF, without the supply mesh.

Results
=======

Lines from the stage report:

::

    report: top cells 26072 without macros, taps and fill, 13176 of them buffers
    report: worst setup slack (slow) -375.6 ps, TNS -262875.9 ps
    report: worst path from scan_en to u_tile_7/scan_en, 16 cells
    report: worst setup slack (slow) outside the scan ports 70.2 ps, from u_dispatcher.frame_q[1]$_SDFF_PP0_/QN to u_dispatcher.slot_written_q$_SDFF_PP0_/D
    report: routability check passes, crowded places in 3_place_congestion.rpt

==========================================  ===================  =================
Figure                                      Result               Target
==========================================  ===================  =================
Worst setup slack, functional paths         +70.2 ps             -50 ps or better
Worst setup slack, scan ports               -375.6 ps            see below
Top cells (no macros, taps or fill)         26,072               16,000 planned
of which buffers                            13,176
Flops                                       4,760
Final overflow of global placement          0.099
Routability check on a global route copy    passes
==========================================  ===================  =================

Every path that misses starts at ``scan_en`` or ``scan_in`` or ends at a scan output. The
layout constraints give these ports a core-clock budget of 500 ps, and ``scan_en`` has to cross
the whole spine to reach ``u_tile_7`` and ``u_tile_15`` and 4,760 scan enables. These paths only
matter in shift mode at 10 ns. The miss is reported to the constraints, and the stage report
prints the worst slack outside the scan ports apart.

Cell count
==========

The top's own cells come to 26,072 against the 16,000 of the plan. Half of them are buffers
on the long nets of the spine: every bit of the 288-bit broadcast bank drives the next bank
about a tile pitch east and the pins of two tiles, every decision bit likewise, and the ring's
write and read data span the ten SRAMs. A flop's output is an inverter behind its QN, which at
the slow corner cannot drive 150 um of wire within the 320 ps slew limit, so each of these nets
takes two or three buffers. The plan's 16,000 did not count them. The synthesized netlist has
12,082 cells, well inside the limit on synthesized cells.

A second run placed the stitched netlist without timing-driven global placement and otherwise
the same flow:

=======================================  =================  =====================
Run                                      Timing-driven      Wire length only
=======================================  =================  =====================
Top cells                                26,245             24,692
Buffers                                  13,340             11,803
Worst setup slack, functional paths      +103.2 ps          +72.5 ps
=======================================  =================  =====================

These two ran before the SRAM track fix of the routing record, so their counts differ a little
from the table above. Timing-driven placement stays in the flow, because it keeps 30 ps more
slack for 6 % more cells.

Open
====

- The tile views are not the final tile's, and the die will grow to the tile's final outline.
- The scan ports' budget in the layout constraints cannot be met along the spine.
- The top's cell count is 63 % over the plan, almost all of it repeaters.
