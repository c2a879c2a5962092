First tile placement
====================

Run T1 placed the first complete tile RTL, with ``FFE_TAPS`` at 9, and runs
T9 and T10 placed the RTL with ``FFE_TAPS`` at 11. Each ran ``make
place-tile`` from a clean build folder.

Size
----

The first synthesis gave 15,176 cells, far from the 29,000 that the plan
assumed. The FFE length is the only size setting the specification allows,
so synthesis was run once for each accepted length on the same RTL:

================  ==================  ===============
``FFE_TAPS``      Synthesized cells   Registers
================  ==================  ===============
7                 14,264              2,932
9                 15,176              3,094
11                16,154              3,256
================  ==================  ===============

11 taps bring the tile nearest the planned size, and the RTL now uses 11.
Even so the placed tile has about 17,000 cells and the routed one about
18,400, so the floorplan stage sizes the die from the netlist rather than
from the plan's 105 x 52 um. Cells by unit for 11 taps, from a synthesis with
the hierarchy kept (16,135 cells; the flat netlist that the flow uses has
15,987):

===========================  ======  ===========================  ======
Unit                         Cells   Unit                         Cells
===========================  ======  ===========================  ======
FFE, tributary 0             2,632   branch metrics, tributary 0  1,608
FFE, tributary 1             2,692   branch metrics, tributary 1  1,626
rotation                     1,115   add-compare-select, each     750, 759
crosstalk and post-filter    939     survivors, each              752, 755
coefficient bank             578     detector control             69
tile input                   538     decision packer              402
tile top (port registers)    880
===========================  ======  ===========================  ======

The flat netlist met the synthesis estimate with 11 ps to spare at 9 taps,
the kept hierarchy with 1 ps, so the flow synthesizes flat.

Placement
---------

==============================  ==================  ==================  ==================
Figure                          T1 (9 taps)         T9 (11 taps)        T10 (11 taps)
==============================  ==================  ==================  ==================
Die                             92.718 x 47.520 um  95.364 x 48.870 um  99.900 x 51.030 um
Cells placed                    16,280              17,061              17,083
Utilization of the core         61 %                61 %                55 %
Worst setup slack, slow corner  +30.0 ps            +30.7 ps            +28.6 ps
TNS                             0                   0                   0
Density overflow                0.099               0.099               0.100
Slice registers off their site  0 of 997            0 of 1,093          0 of 1,093
==============================  ==================  ==================  ==================

T1 and T9 sized the core for 58 % of the synthesized area. The finished T9
tile then filled 63.6 % of it, outside the project's band of 55 to 61 %
(``make check-floorplan-tile``), because placement, the clock tree and hold
repair add about a tenth. T10 sizes the core for that growth, and its
finished tile fills 58.5 %.

The timing is that of placement: ideal clock, scan flops, clock gates, 5 %
derates and 30 ps of uncertainty. The worst path of T9 ran through the FFE's
final adder and rounding, 28 cells; that of T10 (+28.6 ps) ends in the FFE's
group sums, 27 cells::

   Startpoint: u_ffe_0.product[7][2]$_DFF_P_
   Endpoint: u_ffe_0.group_sum[1][16]$_DFF_P_
     1   39.2  853.8 v _25271_/Y (MAJx2_ASAP7_75t_L)
     1   40.3  894.1 ^ _25272_/SN (FAx1_ASAP7_75t_L)
          0.0  894.2 ^ u_ffe_0.group_sum[1][16]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                 894.2   data arrival time
                 922.8   data required time
                  28.6   slack (MET)

The scan stitch made four chains of 813 to 814 flops, none ending on a
synchronizer or on a flop that drives a port. The slice check in the flow was
seen to fail on a copy of ``slices.tsv`` with one site moved by 3 um.
