=============
Release notes
=============

Release 1.0
===========

Release 1.0 of toadflax-rxdsp is the block at commit be92c87: the receive equalizer and
Viterbi detector for one wavelength, hardened on ASAP7 at 1.0 GHz as the tile ``rxdsp_tile``
(``FFE_TAPS`` = 11) and the top ``rxdsp_top`` with sixteen tiles and twelve SRAMs. Every figure
below comes from one ``make signoff`` of a fresh clone of that commit with an empty ``build/``
(run U7 in the run table, record Clean sign-off). Later commits add only the records and
documents of that run. A fresh clone of commit c720f70, which holds them, ran ``make signoff``
and ``make handoff`` again (run U8) with the same layouts, the same figures and both levels at
SIGNOFF PASS.

What is signed off
------------------

Both levels gave SIGNOFF PASS in the same run, and every check of the project's own passed.
The release bars of the sign-off command (``signoff run --release``) were then applied to both
levels on the same layouts, and both passed. Nothing is listed in ``signoff/pending``.

==========================  ==============================  ==============================
Item                        ``rxdsp_tile``                  ``rxdsp_top``
==========================  ==============================  ==============================
Sign-off                    SIGNOFF PASS, 28 checks         SIGNOFF PASS, 30 checks
Release bars                SIGNOFF PASS                    SIGNOFF PASS
Setup at SS, 1.0 GHz        +27.3 ps                        +45.0 ps
Hold at FF                  +8.0 ps                         +5.2 ps
Static IR drop              0.19 % VDD, 0.20 % VSS          0.72 % VDD, 0.94 % VSS
Workload power (TT)         8.57 mW                         231 mW, the tiles included
Die                         99.90 x 51.03 um                889.22 x 158.22 um
==========================  ==============================  ==============================

The project's own checks (``make own-checks``) cover the RTL changed since the freeze against
the frozen RTL, the floorplan and scan targets, the slice sites, the SLVT share, flat timing
across the hierarchy in both modes at both corners, core skew at both corners, scan shift
through every chain, a four-state simulation of the RTL and of the netlist, the clock-path slew
limit, the top's power sources and the hand-off constraints read back alone.

What changed since the RTL freeze
---------------------------------

The RTL was frozen at commit f17a1ab. Two modules of the top were rewritten afterwards so that
the sign-off command's mutation check could build its bench: the dispatcher's and the decision
buffer's per-tile state is described as sixteen registers each, and the dispatcher's two
functions are automatic. ``make check-rtl-frozen`` proves both modules equal to their frozen RTL
(record Top mutation check). Nothing else in ``rtl/`` changed.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` with a manifest of every file, its
level, corner or mode, stage, checksum and the commit (record Hand-off build). The integration
guide describes what each view is valid for.

Known limits
------------

- The SRAM macro has only a typical timing view and no layout. Every timing figure through an
  SRAM is an estimate (with a 10 % derate at the slow and fast corners), the SRAM power of
  3.5 mW is the specification's, and the top's GDS holds an empty SRAM cell.
- The top's timing views relate every arc, the AXI4-Lite ports included, to ``clk``.
- The hand-off SDC names the reference register of each port budget as a pin, with its arrival
  at that corner as a comment, instead of writing the budget out as a number. A number on the
  output budgets lost the timer's common-path credit and could not match the layout's slack
  within 1 ps (record Hand-off build).
- The sign-off command's DRC reads a sample of each die's windows in one draw. The windows read
  by further draws are listed in the record DRC windows.
- Mutants 5 and 106 of the top's draw, and 5 and 19 of the tile's, survive. Each is either
  equivalent or cannot be observed at any port, with the reason in its record. At the release
  bars, where only the top-level testbench counts, tile mutants 10 and 30 survive too (26 of
  30, 86.7 %). Mutant 30 cannot be observed at the top's ports. Mutant 10 (a clock gate's test
  enable) is caught by the tile's testbench, which raises ``scan_en`` over the pending
  coefficients. No top-level run does that yet, so at the release it survives.
- The top's cells are 12,268 synthesized and 30,093 placed, against 16,000 planned, most of the
  excess being repeaters on the 288-bit spine buses and hold buffers. The tile has 15,987
  synthesized and 18,712 placed cells against 29,000 planned, at the longest accepted FFE.
