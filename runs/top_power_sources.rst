==================
Top power sources
==================

The top's static drop is judged with each supply fed at its bumps on M9. Sign-off reads those
feed points from ``sources.VDD`` and ``sources.VSS`` under ``[power]`` in the top's sign-off
configuration. Each bump of the 30 um checkerboard feeds every strap of its own net under its
16 um pad, or the nearest such strap where none lies under it, at the bump's height. The 363
points were typed in from what ``flow/top_ir.tcl`` prints, so a new die size, strap pitch or
bump plan would have left them stale, and the drop would still have been read at the old places.

Generator
=========

``scripts/power_sources.py`` derives the list from the routed DEF. It reads the die and the M9
special wiring of VDD and VSS, takes ``bump_pitch`` and ``bump_pad`` from ``flow/top.cfg``, lays
the bumps as ``flow/top_ir.tcl`` does, and writes the two lists between the marker lines in the
configuration. Nothing outside the markers is touched.

==============================  ==============================================================
Target                          Action
==============================  ==============================================================
``make power-sources-top``      rewrites the list from ``build/top/6_final.def``
``make check-power-sources``    fails when the list in the configuration differs from the one
                                the DEF gives, and prints the missing and stale points
==============================  ==============================================================

Both take ``TOP_FINAL_DEF=PATH`` to read another DEF. The check is one of the project's own
checks (``make own-checks``). It also fails when the DEF, its die, the markers or a net's M9
straps are missing, and on M9 wiring that is not a plain vertical strap, which the bump plan
does not expect. After each new top layout you must run ``make power-sources-top`` and commit the
configuration with the layout's record.

Results
=======

On the top layout of the sign-off run (``build/top/6_final.def``, 889.218 x 158.220 um, 148 M9 straps on
each net) the generator gives the committed list exactly, point for point and line for line,
so regenerating it changed only the comment and the marker lines. The lists were also held to
the source files that ``flow/top_ir.tcl`` wrote at its last drop run (``ir_VDD.src`` and
``ir_VSS.src`` in the top's build folder), and every point agrees in the same order. The check
also passes on the DEF of the clean build of commit 7961cbe, whose die and straps are the same.

The check was then run on two copies of the final DEF in a scratch folder, one with the die
moved 3 um east and one with every M9 strap moved 1 um east::

   VDD: 219 listed, 146 from the layout, 0 missing and 73 stale
   VSS: 144 listed, 216 from the layout, 72 missing and 0 stale
   check-power-sources: FAIL, signoff/rxdsp_top.toml differs from build/drc_work/moved_die.def; run make power-sources-top

   VDD: 219 listed, 219 from the layout, 219 missing and 219 stale
   VSS: 144 listed, 144 from the layout, 144 missing and 144 stale
   check-power-sources: FAIL, signoff/rxdsp_top.toml differs from build/drc_work/moved_straps.def; run make power-sources-top

==========================  ============  ============  ========
DEF                         VDD points    VSS points    Check
==========================  ============  ============  ========
Final top layout            219           144           pass
Die moved 3 um east         146           216           fail
M9 straps moved 1 um east   219           144           fail
No DEF                      none          none          fail
==========================  ============  ============  ========

Notes
=====

- ``flow/top_ir.tcl`` takes the die to start at the origin, and the generator adds the die's
  corner. The two agree on the current die, which starts at the origin, and would part on a die
  that does not.
- The bump plan is computed twice, once in ``flow/top_ir.tcl`` for the flow's own drop run and
  once in the generator. Only their agreement on the current layout was checked.
- The current die has 219 points on VDD and 144 on VSS, because a VDD pad covers three straps
  and a VSS pad two.
- The check reads the routed DEF, so it fails where no top layout has been built.
