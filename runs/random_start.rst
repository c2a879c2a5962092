Resets from a random start
==========================

The block has two resets, ``rst_n`` (at least 8 ``clk`` cycles, both domains)
and ``axi_rst_n`` (at least 4 ``axi_clk`` cycles, the AXI domain alone), and
no ASAP7 scan flop has an asynchronous reset, so every register with a
reset must be cleared synchronously from whatever state it powers up in. The
top's testbench now checks this in ``resets``, ``axi_phase`` and
``axi_reset_apply`` from three seeds, with the first reset at its minimum
length, both resets together or each alone. ``make test`` and the CI step
``ci-random-start`` run all 27 of these runs through ``tb/run_random_start.sh``
in about 30 s.

What the random start draws
---------------------------

``RANDOM_START`` used to build the bench in Verilator with ``--x-initial
unique`` and run it with ``+verilator+rand+reset+2``. Verilator 5.046 draws
each variable from a generator seeded with the seed, the instance and the
variable's name, so every word of an unpacked array gets the same value. The
twelve SRAM models thus started with 128 copies of one word each, and the
FFE delay lines and the broadcast pipeline's per-column control registers
with one value repeated. A probe module with a four-word memory showed it::

   memory 967ee5a7b95c6ded 967ee5a7b95c6ded 967ee5a7b95c6ded 967ee5a7b95c6ded   (seed 1)
   memory 7eedf9c812ef2015 7eedf9c812ef2015 7eedf9c812ef2015 7eedf9c812ef2015   (seed 2)

The random-start runs now use the simulator's two-state random start for
``rxdsp_top`` (``SIMULATE_RANDOM_START`` in ``tools/tools.mk``), which draws
every register and every memory word of the design and its sub-instances
separately, from the seed, and leaves the bench itself in four states. The
same probe, with the memory one instance further down::

   leaf0 4d685298a737f38f 9c024dc4da73a942 1 leaf1 97f4511358a4fbb2 be0fe954bd4aa9b4 0 own 1 bench x   (seed 1)
   leaf0 25aa14a2bf67dbb3 347c8eed2d2d4cfb 1 leaf1 4aec24b6e49dbeaf 050854d668e49dbe 1 own 1 bench x   (seed 2)

Without ``SIMULATE_RANDOM_START`` in its environment, ``tb/run_all.sh`` with
``RANDOM_START`` set stops with exit 2 and says that it needs the command
from ``tools/tools.mk``. The other runs still use Verilator from a zero
start, as the sign-off does.

The first reset
---------------

Before, every run began with both resets low from time zero for 24 cycles,
so no run showed a reset of the minimum length acting on the power-up
state. With ``+start_reset`` the first reset starts at time zero and lasts
exactly its minimum, 8 ``clk`` edges, with the AXI checks on from the start:

==========  ==============================================================
Start       First reset
==========  ==============================================================
``both``    ``rst_n`` and ``axi_rst_n`` together
``core``    ``rst_n`` alone, ``axi_rst_n`` high from time zero
``bus``     ``axi_rst_n`` alone, then the shadow registers, a write and
            INFO are read back, then ``rst_n`` alone
==========  ==============================================================

After ``axi_rst_n`` alone the core still holds its power-up state, so STATUS
is not read until ``rst_n`` has followed.

Within each run the resets also land in every ``clk`` cycle of an AXI
transfer, at their minimum lengths. ``resets`` asserts each reset at 12
consecutive offsets into a read and into a write (six ``axi_clk`` cycles,
both ``clk`` cycles of each), and each reset alone and both together at 13
offsets into the APPLY request's crossing. ``axi_reset_apply`` asserts ``axi_rst_n`` at 15 consecutive offsets
of the APPLY write and at 9 after its response, and ``axi_phase`` releases
each reset on and between ``axi_clk`` edges with the bus clock moved by one
cycle. These resets act on the state that the run has reached by then, not
on the power-up state.

Results
-------

Seeds 11, 23 and 37, each with the three starts, on commit d99f3d1 exported
clean and run as ``make ci-random-start``::

   == seed 37, first reset bus
   resets           PASS                                       1.30 s
   axi_phase        PASS                                       0.32 s
   axi_reset_apply  PASS                                       1.67 s
   random start: 9 passed, 0 failed
   ci-random-start: pass

=====  =======  =========  ===========  =================
Seed   Start    resets     axi_phase    axi_reset_apply
=====  =======  =========  ===========  =================
11     both     pass       pass         pass
11     core     pass       pass         pass
11     bus      pass       pass         pass
23     both     pass       pass         pass
23     core     pass       pass         pass
23     bus      pass       pass         pass
37     both     pass       pass         pass
37     core     pass       pass         pass
37     bus      pass       pass         pass
=====  =======  =========  ===========  =================

Seen to fail
------------

A copy of the RTL whose AXI slave does not reset its apply request
(``apply_request_q``) passes all three runs from Verilator's zero start.
From the random start it fails ``resets`` and ``axi_reset_apply`` with the
``both`` and ``core`` starts on every seed, because the core takes the
leftover request as an APPLY::

   seed 11 both  resets           BENCH FAIL [459] ERROR STATUS shows busy, but no apply was in flight when the read was taken
   seed 11 both  axi_reset_apply  BENCH FAIL [345] ERROR STATUS shows busy, but no apply was in flight when the read was taken

With the ``bus`` start, the AXI domain runs on after ``axi_rst_n`` and clears
the request itself before ``rst_n``, so those runs pass. ``axi_phase``
passes with every start, because it asserts ``rst_n`` again before its first
STATUS read, which abandons the unwanted apply.

Not checked
-----------

The random start is two-state, so a register that powers up unknown is
drawn as 0 or 1 and never shows as X. The tile testbench has no random-start
runs, and the top's other eight runs start from zeros. A reset that lands
in a transfer cycle acts on a state reached by the run, not on a random one.
