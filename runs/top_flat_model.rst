======================================
Top flat timing against the tile views
======================================

The top's sign-off times each of the sixteen tile copies through the tile's Liberty view
(``build/tile/rxdsp_tile_slow.lib`` and ``_fast.lib``), whose arcs carry the tile's paths
between its clock pin and its ports. On run U5 it reads +52.9 ps setup at the slow corner,
while the project's flat timing of both levels reads +20.0 ps. This record sorts the flat worst
paths by class and compares each path outside the tiles with the same route timed through the
views.

Method
======

``scripts/flat_classes.tcl`` loads the flat design as ``make check-flat-timing`` does (with the
fix of ``top_flat_shift.rst``), one mode and corner a session, and writes the worst path of each
class with the tile ports that it crosses. The classes are inside a tile, tile to tile (out of a
tile's port and into a tile's port, the same tile included), tile to top, top to tile and top
only, where input and output ports count as the top. Setup is read at the slow corner and hold
at the fast corner.

``scripts/model_compare.tcl`` then times the top's final netlist with the tile's view of the same
corner, the kit's libraries and the flow's final SPEF of the top, with the mode's constraints
read after the clock tree. For each path it reports the worst slack over the same route: out of
the tile's output pin to the flat endpoint, from the flat startpoint into the tile's input pin, or
both. Both scripts run in the router's shell with the variables of ``check-flat-timing``, and
``FLAT_MODE``, ``FLAT_CORNERS`` (one corner) and ``FLAT_CLASSES_OUT``, or ``MODEL_LIBS``,
``MODEL_TILE_LIB``, ``MODEL_SPEF``, ``MODEL_CLASSES`` and ``MODEL_COMPARE_OUT`` for the second.
Every figure below comes from these two scripts on the final layouts of runs U5 and T11.

Results
=======

The difference is the views' slack less the flat slack, so a positive difference means that the
views are optimistic. Inside a tile, the views carry no path.

=================  ============  =========  ==========  ==========  ============================================
Mode and check     Class         Flat (ps)  Views (ps)  Difference  Endpoint (through the views)
                                                        (ps)
=================  ============  =========  ==========  ==========  ============================================
func, slow setup   inside        +20.0      --          --          ``u_tile_1/u_ffe_1.group_sum[1][16]``
                   tile to tile  +538.9     +538.7      -0.2        ``u_tile_1/dac_in_data[107]``
                   tile to top   +201.1     +200.9      -0.2        ``u_merge.stage[3].u_stage.tile_q[1]``
                   top to tile   +64.3      +54.4       -9.9        ``u_tile_8/dac_in_valid``
                   top only      +58.1      +58.1       0.0         ``u_dispatcher.slot_written_q``
func, fast hold    inside        +8.5       --          --          ``u_tile_11/beat_data_q[245]`` (SI)
                   tile to tile  +59.9      +59.8       -0.1        ``u_tile_11/dac_in_data[123]``
                   tile to top   +23.4      +23.4       0.0         ``u_merge.stage[0].u_stage.data_q[48]``
                   top to tile   +7.9       +18.6       +10.7       ``u_tile_0/dac_in_data[70]``
                   top only      +8.0       +18.6       +10.6       ``u_adc_capture.data_q[116]``
shift, slow setup  inside        +9456.5    --          --          ``u_tile_3/u_ffe_0.line[10][5]`` (SI)
                   tile to tile  +9670.5    +9647.4     -23.1       ``u_tile_10/scan_in[3]``
                   tile to top   +4675.3    +4680.5     +5.2        ``dac_out_data[107]``
                   top to tile   +4259.6    +4249.6     -10.0       ``u_tile_15/scan_in[0]``
                   top only      +966.8     +938.9      -27.9       ``u_clock_reset.u_core_reset_sync.first_q``
shift, fast hold   inside        +8.5       --          --          ``u_tile_11/beat_data_q[245]`` (SI)
                   tile to tile  +85.6      +73.0       -12.6       ``u_tile_8/scan_in[2]``
                   tile to top   +23.6      +23.6       0.0         ``u_broadcast.stage[7].u_stage.beat_q[277]``
                   top to tile   +16.5      +27.3       +10.8       ``u_tile_8/scan_in[0]``
                   top only      +15.1      +15.1       0.0         ``u_broadcast.stage[2].u_stage.beat_q[209]``
=================  ============  =========  ==========  ==========  ============================================

The flat setup figure of +20.0 ps is a path inside ``u_tile_1``, which the top's sign-off cannot
see. The tile alone read +27.3 ps in run T11, and why the same tile reads 7.3 ps less inside the
top was not examined. The worst path outside the tiles is ``dac_in_valid`` into ``u_tile_8``, which reads +54.4 ps
through the views on the flow's SPEF and +52.9 ps in sign-off's own report, which extracts
afresh. Flat timing gives the same path +64.3 ps.

Findings
========

The tile's views agree with flat timing where a path leaves a tile for a register. In the
functional mode the clock-to-output arcs match to 0.2 ps at both corners (tile to top, and tile
to tile through the pass-through), so the views were written at their own corners and no port
driver is counted into their arcs. The shift-mode path to the output port ``dac_out_data[107]``
reads 5.2 ps optimistic, because its output budget counts from the reference described next
(10,517.30 ps through the views against 10,505.93 ps flat), less 6.0 ps of common clock path
that only flat timing credits.

Two paths read the views more than 10 ps optimistic, both hold into a tile from a top input at
the fast corner (``dac_in_data[70]`` in the functional mode, ``scan_in[8]`` in shift mode). The
cause is the mean-arrival reference of the port budgets, not the view. The input delays count
from the register nearest the mean clock arrival. Flat, that mean includes the tiles' 52,080
registers, whose clock arrives earlier than the top's on average, and the reference is a tile
register.
Through the views the tiles are macros, which the mean leaves out, and the reference is a top
register::

    flat     342.87 ^ u_tile_4/u_postfilter.product0[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
              0.00  342.87 v input external delay
    views    353.52 ^ u_merge.stage[6].u_stage.data_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
              0.00  353.52 v input external delay

The rest of the path agrees. The data reaches the tile pin 10.4 ps later through the views, and
the tile's hold requirement there is 372.38 ps through the view's 51.09 ps arc against 372.70 ps
flat. The views' corner, the parasitics, the port drive and load and the clock port's driver
would all show in that part of the path. The same 10.6 ps shows on a top-only input path
(``adc_data[116]``), and at the slow corner the offset of 9.9 ps works the other way, so the
views read setup on ``dac_in_valid`` pessimistic. Every input and output budget of the top moves
with this reference.

The difference is one of definition. If the budgets count from the top's own registers, as
sign-off counts them, flat timing reads port hold about 11 ps low. If they count from every
register of the block, sign-off reads port hold up to 10.8 ps high, and the flat figures of +7.9
and +16.5 ps are the ones left. Neither the views nor their constraints can change this, so
``flow/views.tcl`` and the tile's view constraints were left alone and no view was rebuilt.

The views are pessimistic where a scan chain leaves a tile and enters the same tile again
(``scan_out[1]`` to ``scan_in[2]`` of ``u_tile_8``). Flat timing credits 51.7 ps of clock path
common to launch and capture inside the tile, and the views credit only the top's 39.2 ps.
The top-only shift-mode setup differs by 27.9 ps because flat timing drops the D check of the
reset synchronizer's first flop, whose SE is held high, and with it the 37.4 ps setup time.

Fix: one reference for both
===========================

The budgets are a contract of the top with the chip, and the top's hand-off constraints name
its reference register explicitly, the register nearest the mean arrival of the top's own
registers at each corner, as sign-off counts it. ``make check-flat-timing`` now reads those
hand-off constraints for each mode and corner instead of the constraints that take the mean
over every loaded register (commit a8019ac). Both scripts were run again with them, on the
worst path of each boundary class. The top had by then been rebuilt from the RTL of commit
79047a8 (the dispatcher's registers, ``top_mutants.rst``), a layout with the same DEF as the
clean build of that RTL, and the tile was that of run T11:

=================  ============  =========  ==========  ==========  ============================================
Mode and check     Class         Flat (ps)  Views (ps)  Difference  Endpoint (through the views)
                                                        (ps)
=================  ============  =========  ==========  ==========  ============================================
func, slow setup   tile to tile  +547.7     +547.6      -0.1        ``u_tile_4/dac_in_data[107]``
                   tile to top   +230.4     +230.3      -0.1        ``dac_out_data[235]``
                   top to tile   +38.7      +38.8       +0.1        ``u_tile_8/dac_in_valid``
                   top only      +68.5      +68.5       0.0         ``u_adc_capture.data_q[52]``
func, fast hold    tile to tile  +71.7      +71.7       0.0         ``u_tile_7/dac_in_data[123]``
                   tile to top   +21.3      +21.3       0.0         ``u_merge.stage[5].u_stage.data_q[48]``
                   top to tile   +23.0      +23.1       +0.1        ``u_tile_8/dac_in_data[57]``
                   top only      +15.1      +15.1       0.0         ``u_axi.shadow_register[5].value_q[1]`` (SI)
shift, slow setup  tile to tile  +9670.5    +9647.3     -23.2       ``u_tile_10/scan_in[3]``
                   tile to top   +4680.4    +4680.3     -0.1        ``dac_out_data[235]``
                   top to tile   +4219.8    +4219.9     +0.1        ``u_tile_14/scan_in[0]``
                   top only      +966.0     +937.2      -28.8       ``u_clock_reset.u_core_reset_sync.first_q``
shift, fast hold   tile to tile  +85.6      +73.0       -12.6       ``u_tile_15/scan_in[2]``
                   tile to top   +30.3      +30.3       0.0         ``u_broadcast.stage[7].u_stage.beat_q[96]``
                   top to tile   +23.3      +23.2       -0.1        ``u_tile_8/scan_in[0]``
                   top only      +15.1      +15.1       0.0         ``u_axi.shadow_register[5].value_q[1]`` (SI)
=================  ============  =========  ==========  ==========  ============================================

No boundary path now reads the views more than 0.1 ps optimistic. The pessimistic rows are the
common clock path inside a tile and the dropped setup check of the reset synchronizer, both
explained above. The check's own figures on these layouts, one session a mode and corner::

   ok    func slow worst setup slack 20.0 ps
   ok    func fast worst hold slack 8.5 ps
   ok    shift slow worst setup slack 966.0 ps
   ok    shift fast worst hold slack 8.5 ps

The flat-setup fault, now made from the hand-off file with a 5 ns setup uncertainty, still
fails the check (``FAIL  func slow worst setup slack -4950.0 ps``).

Not checked
===========

Only the worst path of each class was compared, not every endpoint. Hold at the slow corner,
setup at the fast corner and the typical corner were not compared. The views were timed on the
flow's final SPEF of the top, not on sign-off's own extraction, which reads the worst setup path
1.5 ps lower. Inside-tile hold in the functional mode is an SI path, which scan_en holds off in
that mode. The timer keeps its unconditioned check, as sign-off's does.
