=============================
Top flat timing in shift mode
=============================

``make check-flat-timing`` times the routed top of run U5 with all sixteen tile copies flat, from
both levels' final netlists and SPEF, in the functional and the shift mode. In shift mode
``scan_en`` is held high, so every scan flop loads its scan input and every clock gate is open.
The check failed hold at the fast corner in shift mode, with the AXI4-Lite inputs as the
startpoints::

    FAIL  shift fast worst hold slack -6.2 ps
    Startpoint: s_axi_awaddr[2] (input port clocked by clk)
    Endpoint: u_axi.shadow_register[31].u_gate.u_icg
              (rising clock gating-check end-point clocked by clk)

Timed with the fast corner alone, the twenty worst endpoints were all AXI registers and clock
gates, and they missed by 1.2 to 5.8 ps. Among them ``s_axi_bready`` reached the D pin of
``u_axi.bvalid_q`` with -2.1 ps.

Cause
=====

Three causes were possible. Each was looked up in the final netlist, the shift-mode constraints
and the path.

===============================================  ==============================================
Candidate                                        Finding
===============================================  ==============================================
The flop is off the scan chains                  No. ``u_axi.bvalid_q`` is an ``SDFHx1`` whose
                                                 SE comes from ``scan_en`` through seven
                                                 buffers, and the chain check lists it on
                                                 chain 0.
The case analysis is not applied                 In part. The constant reaches SE (the timer
                                                 reads 1 there), but the D check stays.
The AXI registers are clocked differently        Yes, by design, and it only explains why these
                                                 endpoints come first.
===============================================  ==============================================

ASAP7's ``SDFH`` Liberty has three hold checks on D, two under ``!SE * SI`` and ``!SE * !SI`` and
a third without a condition. The timer drops the two conditional ones once SE is held high but
keeps the unconditioned one, and ``ICGx*`` has the same pair on ENA (under ``!SE`` and without a
condition). Shift mode therefore timed functional inputs into flops that load only SI, and into
clock gates whose output follows the clock whatever ENA does. These paths are false because of the
mode itself, so a hold buffer on them would be wrong.

The clocking explains the order. In shift mode the clock mux passes ``clk`` from the tree leaf
``clkbuf_leaf_9_clk``, not through the divider, and ``u_axi.bvalid_q`` gets its clock at 411.2 ps.
The AXI inputs count from the flat mean arrival (a tile register at 342.9 ps), so a short input
path into an AXI register is the first to miss. The specification's mode table gives
``axi_clk`` as ``clk`` in shift mode, so nothing is wrong there.

Fix
===

``scripts/flat_load.tcl`` now reads the constant on every leaf SE pin after the constraints.
Where the case analysis holds SE high, it disables the CLK to D checks of the scan flop and the
CLK to ENA checks of the clock gate, which is what the Liberty's own conditions say. An SE
held high on any other cell fails the load. In shift mode this covers 56,904 scan flops and 673
clock gates, and in the functional mode none. The SI checks stay in shift mode, so every chain
hop is still timed. No constraint file was changed.

The timer's switch that honours all conditions at once was tried first and rejected. It also
drops the unconditioned arcs of combinational cells such as the full adders, and the
functional-mode worst setup moved from +20.0 to +25.5 ps on the same endpoint
(``u_tile_1/u_ffe_1.group_sum[1][16]``), which is optimistic against sign-off's reading of the
same Liberty.

Two more changes were made to the check. It now judges setup and hold at both corners, and each
mode and corner runs in a session of its own, because a divided clock's latency mixes the loaded
corners. The functional hold at the fast corner reads +7.9 ps alone against +8.2 ps with both
corners loaded.

Results
=======

Before is the check as committed, with both corners in one session. After is
``make check-flat-timing`` with the fix, on the same layout.

==========================  ============  ============
Figure (ps)                 Before        After
==========================  ============  ============
func, slow, setup           +20.0         +20.0
func, slow, hold            not judged    +30.7
func, fast, setup           not judged    +226.7
func, fast, hold            +8.2          +7.9
shift, slow, setup          +932.3        +966.8
shift, slow, hold           not judged    +30.7
shift, fast, setup          not judged    +984.4
shift, fast, hold           -6.2 (fail)   +8.5
==========================  ============  ============

The shift-mode worst hold is now a scan path inside a tile (the second line is from
``scripts/flat_classes.tcl``)::

    ok    shift fast worst hold slack 8.5 ps
    inside            8.5 ps  u_tile_11/u_input.beat[245]$_DFF_P_/QN -> u_tile_11/beat_data_q[245]$_DFF_P_/SI

The worst shift-mode setup is the bound of ``rst_n`` into the first stage of the core reset
synchronizer. With SE held high that flop's D check is dropped too, so the bound no longer
subtracts its 37.4 ps setup time. The bound itself still applies.

The check still fails on a real shift-mode miss. With the hold uncertainty of ``clk`` raised from
10 to 20 ps in a copy of the constraints, it read ``FAIL  shift fast worst hold slack -1.5 ps`` on
the scan path above. ``fault-flat-spef`` and ``fault-flat-setup`` failed as expected, and
``make check-skew`` read 83.4 ps slow and 80.4 ps fast, as before.

Open points
===========

Sign-off reads the same constraints with the timer's default and still times these false
paths. The top timed through the tile's views on the flow's SPEF reads +5.0 ps in shift mode at
the fast corner on ``s_axi_awaddr[2]`` into the clock gate, and sign-off's own report reads
+8.4 ps. Both pass because they count the AXI inputs from a top register about 11 ps later than
the flat mean (``top_flat_model.rst``). The sign-off command was not run for this record.

The open point on flat timing in the integration description (section Open points) no longer
describes the check.
