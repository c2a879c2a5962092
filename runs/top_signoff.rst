Top sign-off
============

The routed top of run U3, on the final tile, was taken through the whole
sign-off command three times. Each run read the tile's passing sign-off run
for its check of the levels.

First run
---------

::

   FAIL  structure  fail unread_input: 31 unread inputs ... s_axi_araddr[0], s_axi_araddr[1], ...
                    fail drivers: 16 nets with drivers that can fight ... scan_out[0], scan_out[10], ...
   FAIL  crossings  fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[9]
                    (asynchronous) to u_tile_9.scan_in[0] (clk)
   FAIL  clocks     fail port_skew/func/SS/clk: 0.16377 ns (at most 0.05),
                    u_clock_reset.axi_divider_q$_DFF_P_/CLK at 0.3653, mean 0.5291
   ERROR mutants    the bench does not build: %Error-BLKANDNBLK: .../mutated.v:10722:13
   SIGNOFF FAIL rxdsp_top (not signed off): 25 passed

The register map decodes word addresses and holds byte-wide registers, so
the unread AXI bits are by design and are now listed with that reason. The
drivers fault was real in the layout's netlist: after the stitch moved
``scan_out[c]`` to the last top flop, the net from ``u_tile_c/scan_out[3]``
kept the port's name, and a netlist written from the DEF drove the port
twice. The stitch now renames that net. The scan inputs are cut in mission
mode (the tile's timing model carries them straight to a setup check), which
makes them asynchronous there, so they are listed as a static crossing. The
axi_clk divider is clocked early on purpose and is listed as a register
clocked apart. The mutation check is a fault of the command and stays open in
``signoff/pending``.

Second run
----------

Every check but the mutants passed: setup +46.0 ps at the slow corner, hold
+5.0 ps at the fast corner, static IR drop 0.94 %, 0 judged DRC markers on 285
of 1,424 windows, each SRAM counting 5.54 mW. The project's own skew check
then measured 133.8 ps across the hierarchy at the slow corner, with the
axi_clk registers latest, and the divider got a clock chain of its own from
the root (``top_skew.rst``).

Third run
---------

The layout with the divider's own clock chain (commit 2ab1daf) and the
pending row for the mutation check. Every check of the command passed but the
mutants, which stay open::

   OPEN  mutants      0 of 1 items passed, 238 s
   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
           note: 1 listed registers are not held to the mean arrival
   SIGNOFF OPEN rxdsp_top (not signed off): 28 passed; open: mutants

The command's own clock skew figure for the top's registers is 241 ps,
because it counts the divider, whose clock is taken early on purpose; the
project's flat check, which leaves the divider out and counts every register
of the hierarchy, reads 83.4 ps slow and 80.4 ps fast.

==============================  ===========  ===========  ===========
Figure                          First run    Second run   Third run
==============================  ===========  ===========  ===========
Verdict                         FAIL         FAIL         OPEN
Checks failed or open           4            1            1 (open)
Setup slack, SS (ps)            +46.0        +46.0        +52.9
Hold slack, FF (ps)             +5.0         +5.0         +8.4
Static IR drop                  0.94 %       0.94 %       0.94 %
Power (mW, TT workload)         230.0        230.0        229.8
Core skew, flat, slow (ps)      133.8        133.8        83.4
==============================  ===========  ===========  ===========

The excerpts are ``runs/signoff/rxdsp_top_first.txt``,
``runs/signoff/rxdsp_top_second.txt`` and ``runs/signoff/rxdsp_top.txt``.
The DRC check read a fifth of the die's windows, as the command draws them;
the others are unchecked. The SRAMs have a typical timing view only, so
every figure through them is an estimate.

Later runs
----------

The mutation check's fault was in the RTL's description, not in the command: a static function
called from two blocks elaborated as two drivers of one net. With that fixed, the check builds
and passes (``top_mutants.rst``), and the top gives SIGNOFF PASS in the clean run of release
1.0 (``clean_signoff.rst``).
