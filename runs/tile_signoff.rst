Tile sign-off
=============

The routed tile of run T10 was taken through the whole sign-off command
twice. The first run failed four checks; the second, on the layout routed
again from M2 and with the stronger tests, gave SIGNOFF PASS.

First run (RTL at 11 taps, routing from M1)
-------------------------------------------

::

   FAIL  drc      rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 ...'
                  at (34.21, 4.18) in rxdsp_tile, (14.34, 9.04) in rxdsp_tile
   FAIL  coverage branches: 84.677 % (at least 90), 105 of 124 covered
   FAIL  mutants  all: 66.667 % (at least 85), 20 of 30 caught
   ERROR record   runs/signoff.csv has no row for rxdsp_tile

Both DRC markers lay under router patches on M1 that widened a cell's pin
beside its V0 cut (an OAI21x1 and an XOR2x2). The detailed router was allowed
to start from M1. It now starts from M2, and the cells keep their own M1.

The tile was tested only by the workload run of the top's bench, which never
applies a set, so the coefficient copies, the saturation branches and most
of the coefficient bits were unreached. The tile now counts all eleven runs
of the top's bench, and a tile testbench of its own, which checks the words
at the tile's ports, the apply on either side of ``beat_first`` and resets in
mid-block. Two vector sets of large random coefficients (one the complement
of the other) make every coefficient bit take both values.

Second run
----------

::

   PASS  drc          3 of 3 items passed
   PASS  coverage     3 of 3 items passed          (lines 100 %, branches 100 %)
   PASS  mutants      2 of 2 items passed          (90 % of 30, control 100 % of 20)
   PASS  slack        30 of 30 items passed
   SIGNOFF PASS rxdsp_tile: 26 passed

=========================  ===========  ===========
Figure                     First run    Second run
=========================  ===========  ===========
Setup slack, SS (ps)       +23.8        +27.3
Hold slack, FF (ps)        +9.6         +8.0
Clock skew (ps)            20           20.6
DRC markers judged         2            0
Branch coverage            84.7 %       100 %
Mutants caught             20 of 30     27 of 30
Placed cells               18,882       18,712
Utilization                58.5 %       58.2 %
Static IR drop             0.20 %       0.20 %
=========================  ===========  ===========

Three mutants survive, and no legal input reaches them: a rounding bias of the expected level
e(0,0), whose sum is always a multiple of 16; a clock gate's test enable,
which only matters while scan_en or test_mode is high; and the reset of the
equalizer's line-valid flag, which the next block's marker overrides.

The DRC check ran on 36 of the die's 60 windows, as the command draws them.
A full-die run of the same deck was tried outside the command and stopped
after 30 minutes without a result, so the other 24 windows are unchecked.
The full record is ``runs/signoff/rxdsp_tile.txt``.
