=====================================
Top bus slices and placement repair
=====================================

Release 1.0 placed the top's 30,093 own cells where the layout tool put them: the spine's
registers stood in no order that followed a column or its tiles' pins (``top_place_1_0.png``),
and about 9,000 repair buffers sat on the nets from each column's beat register bank to the
next bank and to the column's two tiles. This record covers runs V1 to V5 of the run table,
which took the top's placement from release 1.0's 27,979 cells after placement to 16,718, and
the later runs V19 and V20, which added the control registers and the ring's read registers.

The breakdown is ``make buffer-breakdown-top`` (``scripts/buffer_breakdown.py``), which
traces each buffer, inverter and delay cell that the layout added back to the register, port
or macro pin that drives it. On the clean build of release 1.0 (commit be92c87, run U7):

==========================  ======  ==============================================================
Repair class                Cells   Largest drivers
==========================  ======  ==============================================================
Setup (``rebuffer``)        12,124  8,009 ``u_broadcast.stage[*].u_stage``, 904 ``u_merge``, 783
                                    ``u_adc_capture``, 542 ``scan_en``
Electrical                  1,346   997 ``u_broadcast.stage[*].u_stage``, 136 ``u_adc_capture``
(``load_slew``,
``max_length``)
Hold (``hold``)             2,459   793 ``adc_data``, 628 logic before the coefficient snapshot,
                                    399 ``dac_in_data``, 253 ``u_decision_buffer``
Ports, clock, scan, remap   1,085
All added                   17,014  of 30,093 own cells
==========================  ======  ==============================================================

The breakdown counts 94 more setup cells on the broadcast banks than a first reading did,
because it traces through the inverters that synthesis puts behind each register's QN.

The same breakdown on release 1.1 (layout V21, the top of runs U9 and U10):

==========================  ======  ==============================================================
Repair class                Cells   Largest drivers
==========================  ======  ==============================================================
Setup (``rebuffer``)        865     402 ``adc_data``, ``scan_en`` and logic
Electrical                  1,698   471 ``scan_en``, 424 ``u_broadcast.stage[*].u_stage`` (on the
(``load_slew``,                     QN nets, whose scan chain runs to a flop further away), 170
``max_length``,                     ``scan_in``, 169 ``adc_data``
``max_cap``)
Hold (``hold``)             2,247   799 ``u_adc_capture.data_q`` (to the SRAMs), 582 logic before
                                    the coefficient snapshot, 295 ``adc_data``, 256
                                    ``dac_in_data``, 117 ``u_decision_buffer.write_data_q``
Ports, clock, scan          1,218   979 port buffers, 238 clock, 1 scan
All added                   6,028   of 19,128 own cells
==========================  ======  ==============================================================

The broadcast bank nets carry no repeater at all, against 8,009 setup and 997 electrical cells in
1.0. The hold cells moved from the ADC ports to the SRAMs' write data, because the capture
registers now stand beside the SRAM pins.

Slices
======

``flow/top_slices.tcl`` runs after the power grid and fixes these registers before placement.
Each is found by its RTL name, and each pin position is read from the tile's abstract.

==============================  =======================================  ======================
Registers                       Place                                    Band
==============================  =======================================  ======================
Broadcast bank, column c, bit   under ``beat_data[i]`` of ``u_tile_c``   9 rows from y 53.73 um,
i (288 x 8)                     and ``u_tile_c+8`` (same x)              south of the SRAMs
Broadcast coefficient and       under the matching control pin of the    same band
flag registers (19 x 8)         column's tiles
Merge stage, column c, bit j    under ``dec_data[j]``                    9 rows from y 97.47 um,
(64 x 8)                                                                 north of the SRAMs
ADC capture, slice s            west of the even SRAM of pair s, level   rows of the write-data
(64 a slice, 32 in slice 4)     with its write-data pin                  pins
Ring read register, slice s     east of the odd SRAM of pair s, level    rows of the read-data
                                with its read-data pin                   pins
==============================  =======================================  ======================

Bits fold over the band's rows in bit order. A bank bit of the west half has 0.298 um of its
tile's pin pitch and the east half 0.216 um, against 1.35 um for the scan flop and 0.43 um for
its driver, which is why the band has nine rows. Each register's own inverter behind QN, which
drives the bus bit, is sized to ``INVx6`` and placed beside it, and its output net is held
with ``set_dont_touch`` for the banks, the controls, the merge stages and the ring's read
registers.

Driver size. A bank bit drives the next bank 110 um east and the pins of its two tiles 27 um
north and south of the spine's middle, about 164 um of wire and 30 fF. At the slow corner an
``INVx6`` gives it 59 ps and an 89 ps slew (128 ps at the far D pin), against the 320 ps slew
limit, and the path keeps about 680 ps of slack before the clock tree. The broadcast bank
nets of the final layout have no repeater; the 398 buffers counted on bank registers lie on
their QN nets, which carry the scan chain to a flop further away.

Placement runs
==============

These ran the placement stage alone from the same slices (``3_slices``), each with the change
before it.

====  ==========================================================  ============  =========
Run   Change                                                       Cells after   Of them
                                                                   placement     buffers
====  ==========================================================  ============  =========
--    release 1.0 (U7), no slices                                  26,891        13,789
V1    slices, otherwise as 1.0                                     27,979        14,879
V2    scan ports given ten periods in the layout constraints       28,298        15,176
V3    timing-driven placement without repair while it spreads      23,281        10,183
V4    ``repair_design -max_wire_length`` 250 (and 1000)            26,260        13,160
V5    V3 with the bus nets held after sizing their drivers         16,718        3,619
====  ==========================================================  ============  =========

V1 showed that the slices alone gain nothing: timing-driven placement repaired the nets while
it spread the cells and kept the buffers (see the layout tool's notes in ``tools/README.rst``),
which the scan ports' unmeetable core-clock budget did not cause (V2, timing met everywhere and
more buffers). V3 turned that off. The rest of V3's 10,183 buffers came from ``repair_design``,
which cuts wires at 35 to 40 um on its own, and a length limit of its own did not stop it
(V4). V5 holds the bus nets, and kept V2's scan-port exceptions, whose reason is in the layout
constraints: sign-off times those ports at the 10 ns shift period and as false paths in the
functional mode.

Open
====

- The scan chains still stitch registers by location over four columns, so the banks' QN nets
  carry 398 buffers to the next flop of the chain.
- ``scan_en`` takes 471 electrical buffers to reach 4,824 flops and 16 tiles.
- The ADC inputs run up to 190 um to the capture registers beside the SRAMs, with 402 setup
  and 169 electrical buffers. One strong input buffer with a held wire on each (run V14 of the
  clock record) cut those but added 300 hold cells on the ports.
