Tile hold
=========

The tile's inputs have a minimum delay of 0 against the mean clock arrival,
and every scan flop feeds the next one's scan input directly, so hold decides
how many buffers the tile needs.

Runs T2, T3 and T6
------------------

Hold was repaired at the clock tree and at global routing, with a margin over
the estimated wires. Extraction then took up to 17 ps from that slack, and
the worst paths were beat inputs into their port registers, as in the final
report of T9::

   0.0   53.1 v input external delay
  11.1   64.9 v input851/Y (BUFx2_ASAP7_75t_R)
  11.3   76.2 v hold1490/Y (BUFx2_ASAP7_75t_R)
         76.2   data arrival time
         78.5   data required time
         -2.4   slack (VIOLATED)

====  =============  ============================  ================
Run   Hold margin    Hold slack after extraction   Cells
====  =============  ============================  ================
T2    5 ps           -0.3 ps                       17,466
T3    15 ps          +2.3 ps                       18,070
T6    15 ps          -1.6 ps                       17,931
T7    25 ps          +8.7 ps                       20,097
====  =============  ============================  ================

T7 met hold, but its repair reached the buffer limit with over 3,300 hold
buffers, nearly all on scan paths, and the tile grew to 68.6 % of the core.

Runs T8 and T9
--------------

The margin went back to 10 ps, and a repair on extracted parasitics now runs
after detailed routing and routes its own changes (the router's command, in
``tools/hooks``). About 1,250 hold buffers remain. T9 also reads the
constraints only once wires are estimated: the port budgets count from a
register near the mean clock arrival, and before that change the register
was picked on a timing without wires.

To judge the result, sign-off's slack check was run on T7, T8 and T9 with a
copy of the tile's sign-off configuration that adds the port budgets of the
constraints (600 ps outside for beat, coefficient, decision and scan ports,
750 and 700 ps for the pass-through, 5 ns for scan in shift mode, BUFx2
drivers and 5 fF loads). That copy lived in the build folder and is not
committed.

====  ==========================  ==========================  =======
Run   Setup, slow (sign-off)      Hold, fast (sign-off)       Cells
====  ==========================  ==========================  =======
T7    +20.0 ps                    +18.6 ps                    20,097
T8    +39.1 ps                    +7.5 ps                     17,440
T9    +36.8 ps                    +6.9 ps                     18,391
T10   +23.8 ps                    +9.6 ps                     18,882
====  ==========================  ==========================  =======

On T9 the flow's final report reads -2.4 ps of hold where sign-off reads
+6.9 ps. The cause of that gap was not found, so the flow's hold figure is
pessimistic and no sign-off figure. On T9 and T10 sign-off's groups timing
and layout passed in full (slack, clocks, electrical, constraints, placement,
grid, routing, power and drop); design, bench, equivalence, DRC and LVS were
not run.
