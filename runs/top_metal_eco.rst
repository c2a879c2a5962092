Top metal ECO, release 1.4
==========================

Release 1.4 sets INFO bits [31:24] to the layout revision, 0x01, with a
metal-only ECO of the top's spare base (run K6 of the record Spare cells,
release 1.4). The RTL, testbench and document change is
``eco/layout_revision.patch`` on a second copy of the sources, the netlist
patch ``eco/layout_revision.tcl``, and the stage ``flow/metal_eco.tcl`` (flow
description, section Metal-only ECO of the top). The runs below are N1, a
prototype, and N2, the layout of the release.

The start netlist
-----------------

INFO is the only register that sets bit 20 of a read, and in release 1.2 bits
[31:24] read 0. Synthesis still kept ``u_axi.rdata_q[24]``, a register that
loads 0 on every read and holds otherwise. The nets around it in the spare
top, found from the register's pins:

=============  ==========================================  ==========================================
Net            Driver                                      Value
=============  ==========================================  ==========================================
``_00029_``    ``u_axi.rdata_q[24]`` (``SDFHx1``, QN, on   ``~rdata_q[24]``
               ``clknet_leaf_7__08488_``)
``_11520_``    ``AND2x6`` of copies of ``read_ready_q``    ``read_fire``
               and ``s_axi_arvalid``
``_11521_``    ``INVx4`` of ``_11520_``                    ``~read_fire``
``net35036``   ``BUFx5`` of ``_11521_``                    ``~read_fire``
``_11845_``    ``AND2x2`` ``_19400_`` of ``_00029_``       ``rdata_q[24] & ~read_fire``, the D net
               through an inverter, and ``net35036``       of ``rdata_q[24]`` (the hold gate)
``_11833_``    the INFO decode                             ``read_fire & INFO hit``
``_11841_``    ``AO21``                                    ``(rdata_q[20] & ~read_fire) | _11833_``,
                                                           the D net of ``rdata_q[20]``
=============  ==========================================  ==========================================

The new D of ``rdata_q[24]`` must be ``read_fire ? INFO hit : rdata_q[24]``.
While ``read_fire`` is high, ``_11841_`` equals the INFO hit, and while it is
low the hold gate's output equals ``rdata_q[24]``, so

::

    revision_d = (read_fire & _11841_) | _11845_
               = NAND2(NAND2(read_fire, _11841_), INV(_11845_))

This takes two NAND2 and one inverter, which the cluster holds. The hit is
taken from the D net of ``rdata_q[20]``, behind the slave's own address
decode, so no new path runs from the address ports. ``read_fire`` still comes
from a copy of ``s_axi_arvalid``, an input with no minimum delay outside, and
reaches the D pin through the two NAND2, so the hold of the new paths decides
whether delay cells of the cluster are needed (design review, case M4). The
register itself stays, with its clock leaf and its place in its scan chain
(case M1). The patch finds the nets by the registers' names and checks that
the hold gate is the ``AND2x2`` it expects.

Runs
----

N1 ran the stage on a scratch base with five spares added by hand next to the
register. The new paths' hold read +40.2 ps before routing and +44.2 ps after,
so no delay cell was needed. The scratch base was not kept.

N2 ran ``make metal-top`` on the spare top. The stage took 18 s. It took the
three gates from the cluster nearest the register and cleared ``dont_touch``
on them alone (``build/metal/top/logs/6_metal.log``):

::

    metal: hold gate _19400_ on _11845_, read_fire on _11520_, hit on _11841_
    metal: cluster axi is nearest to u_axi.rdata_q[24]$_DFFE_PP_, 7.2 um
    metal: took spare_axi_nand0 (NAND2x1_ASAP7_75t_R) from cluster axi, dont_touch cleared
    metal: took spare_axi_inv0 (INVx1_ASAP7_75t_R) from cluster axi, dont_touch cleared
    metal: took spare_axi_nand1 (NAND2x1_ASAP7_75t_R) from cluster axi, dont_touch cleared
    eco: u_axi.rdata_q\[24\]$_DFFE_PP_/D moved from _11845_ to revision_d
    eco: wires of 2 of 7 changed nets dropped for routing, 2 kept and extended
    metal: every fill cell kept by routing

The two nets that lost pins (``_11845_`` and ``spare_axi_lo``) were routed
again, the two that gained a pin (``_11520_`` and ``_11841_``) kept their wires
for the router to extend, and the three new nets were routed.

Timing
------

The stage times the new paths twice. Before routing it reads the spare top's
SPEF, where the three new nets have no wire, which gives the least delay
that the wiring can make. After routing it reads its own extraction.

============================================  ================  ================
Figure                                        Before routing    After routing
============================================  ================  ================
New paths to ``rdata_q[24]`` D, setup (slow)  +622.5 ps         +590.4 ps
New paths to ``rdata_q[24]`` D, hold (fast)   +40.2 ps          +51.4 ps
Whole top, hold (fast)                        +13.4 ps          +13.4 ps
Setup misses outside the scan ports, hold     0, 0              0, 0
misses
============================================  ================  ================

The hold before routing is above the flow's extracted margin of 15 ps, so no
delay cell of the cluster was wired in. The final stage's report gives setup
+68.7 ps and hold +13.4 ps on the flow's extraction, the spare top's figures.
The mode timing in the functional constraints (``logs/6_timing_func.log``)
matches that of release 1.2's top (``build/eco/top`` of the working build,
whose DEF has the released md5) except for the span of the core clock
arrivals at the slow corner:

=============================================  ==================  ==================
Mode timing, functional                        Release 1.2         N2
=============================================  ==================  ==================
Setup (slow) / hold (fast)                     +68.7 / +13.4 ps    +68.7 / +13.4 ps
``clk`` registers (4,524), slow                503.8 to 538.4 ps   503.8 to 538.4 ps
``axi_clk`` registers (302), slow              558.8 to 562.9 ps   558.8 to 562.9 ps
Tiles (16), slow, insertion included           529.6 to 543.7 ps   529.6 to 543.7 ps
Core clock arrivals span, slow / fast          59.0 / 28.9 ps      59.1 / 28.9 ps
=============================================  ==================  ==================

The mode timing was not run on the spare top, so whether the 0.1 ps came with
the spares or with the ECO is not known.

Changes against the spare top
-----------------------------

``make metal-report`` (``scripts/eco_compare.py``, the spare top's DEF against
N2's):

::

    eco compare: DIEAREA unchanged
    eco compare: PINS unchanged
    eco compare: ROW unchanged
    eco compare: SPECIALNETS unchanged
    eco compare: cells added 0
    eco compare: fill cells added 0
    eco compare: cells removed 0
    eco compare: fill cells removed 0
    eco compare: cells resized 0
    eco compare: cells moved 0
    eco compare: nets added 3
    eco compare: nets rerouted whose pins changed 4
    eco compare: nets rerouted by the router alone 0
    eco compare: nets unchanged 23910

The three new nets are ``revision_d``, ``revision_hold_n`` and
``revision_load_n``. The four whose pins changed are ``_11520_``,
``_11841_``, ``_11845_`` and ``spare_axi_lo``. All 1,550,145 fill cells of the
spare top are kept, which the stage checked after the patch and after
routing. The metal top's LEF view equals release 1.2's top LEF byte for byte.
``spares_used.tsv`` lists the three spares as used and the other 221 as free.

======================================  =================  =================
Figure                                  Spare top (K6)     Metal top (N2)
======================================  =================  =================
INFO                                    0x0010200B         0x0110200B
Spares used                             0 of 224           3 of 224
Cells, fill cells                       31,481, 1,550,145  31,481, 1,550,145
Nets                                    23,914             23,917
Flow's final report, setup / hold       +68.7 / +13.4 ps   +68.7 / +13.4 ps
New paths, hold after routing           --                 +51.4 ps
LEF view                                release 1.2's      release 1.2's
======================================  =================  =================

Sources, bench and proofs
-------------------------

``make synth-metal`` synthesizes the second copy to 12,352 cells and 4,827
registers (the first copy 12,365 and 4,827). The sign-off command's lock,
design, bench, coverage and mutants checks of ``rxdsp_top_metal``, run on the
working build as CI runs them, passed: the bench 12 of 12 runs, with
``regmap`` reading INFO as 0110200b, lines 672 of 672 and branches 248 of 248,
29 of 30 mutants and 19 of 20 control mutants. The same checks of
``rxdsp_top_eco`` passed with INFO read as 0010200b.

``make check-rtl-frozen`` proves the second copy, with the event bit and the
revision turned off, equal to release 1.1 at the top's ports (EQUIVALENT both
ways, 5 s). With the revision left on, the proof fails on
``Found difference for PO: s_axi_rdata[24]`` (``make
fault-rtl-frozen-revision``).

The mutant draw of the sign-off command puts no mutant on the two new RTL
lines: it draws the same 50 mutants as for the ECO's copy, with the lines
after the new ``localparam`` moved by one. Each of the 8 bits of
``REVISION_FIELD`` flipped by hand was caught by ``regmap`` and ``axi_phase``:

::

    read of 0x088 returned 0010200b, expected 0110200b

The project target ``make check-revision-mutants`` mutates the new lines on
the bench: ten mutants (each bit of ``REVISION_FIELD`` inverted, the field
dropped, the field in the wrong byte), all caught by ``regmap`` in the clone of
run U29 (728 s), as in the working build (492 s). It fails on a bench that
ignores INFO bits [31:24] (1 of 10 caught there).

Sign-off
--------

Run U29, the clean build of commit 1069f87, gave SIGNOFF PASS for
``rxdsp_top_metal`` with the release bars, 31 checks:

::

    PASS  frozen       9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS rxdsp_top_metal: 31 passed; not applicable: antenna, rebuilt, faults

``frozen`` found no change of the base layers, the clock tree, the ports,
pins, pin order and outline, or the layers M8, V8 and M9 against the spare
top, with 0 cells added, removed, resized or moved and 7 nets rerouted (the
three new nets and the four whose pins changed). ``equiv`` proved the final
netlist's 363 outputs and 4,827 registers equal to the resynthesized second
copy, and ``rtl`` the same against its RTL. Setup +74.3 ps and hold +9.3 ps,
228.5 mW of workload power with the tiles, and a static drop of 0.72 % (VDD)
and 0.94 % (VSS) are the spare top's figures (run U27 and the same build's
``rxdsp_top_spare``). The excerpt is in ``signoff/rxdsp_top_metal_clean_1_4.txt``.

What was not checked
--------------------

- The runs N1 and N2 printed the new paths' timing and did not stop on a miss.
  The stage now stops on a setup or hold miss through the used spares, before
  and after routing (``make fault-metal-hold``: hold -55.2 ps on a patch that
  takes ``s_axi_arvalid`` to ``rdata_q[24]`` through one spare inverter), and
  gives the same DEF as N2 (md5 4f9ecf92...).
- ``eco_changes.txt`` of the stage (and ``spare_changes.txt`` of the spare
  stage) reports every fill cell of the final layout as added (1,550,145 here),
  because the start is noted without its fill cells. The counts above come
  from ``eco_compare.py`` and from the stage's own fill check.
- N1's figures come from a scratch base that was not kept, with five spares
  placed by hand, and are not those of the release.
- The revision was mutated by hand on the bench of the RTL alone. No mutant of
  the new gates was run on the netlist.
- Whether the 0.1 ps of core clock span at the slow corner comes from the
  spares or from the ECO was not separated.
