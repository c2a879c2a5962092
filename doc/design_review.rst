=============
Design review
=============

The architecture was reviewed by reading it against the block implementation specification
before any design work started. Every finding came with a concrete failing case, and the
architecture was changed for each one except R7. Cases S1 to S5 turned up later and changed
the architecture too. Cases S6 to S11 came from the closure of both levels and changed the RTL
description, the checks and the tests, but not the architecture. They are listed in the same
form.

The last column names the test of the top-level testbench (run with ``+test=NAME``, all
eleven by ``tb/run_all.sh``) or the flow run that covers each case, and what it checks. Every
testbench run named here passes on the RTL with ``FFE_TAPS`` = 11, and every run with ADC
traffic compares each complete block with the reference model. "Planned" means that the test or run does not exist
yet or has not been run. The tile's runs are those of the tile physical design (run T11, which
passed sign-off), and the top's are its sign-off runs on the final tile (run U4 of the run table
and the record of the top's sign-off).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The divider restarted after the synchronized ``rst_n``, so ``axi_clk`` could rise on
       the odd ``clk`` edges while the SoC's master used the even ones. A write handshake
       seen by the master at 3 ns then finds no valid at the block's 4 ns edge and is lost,
       and the AXI4-Lite inputs keep 200 ps instead of 1.2 ns.
     - high
     - The SoC sends its clock phase on ``axi_clk_phase``, and the divider register loads it
       at every ``clk`` edge without reset.
     - ``axi_phase``, passes: each reset released on and between ``axi_clk`` edges, with the
       SoC's clock unmoved and moved by one cycle, then a write and a read. Timing of
       ``s_axi_*`` timed against ``axi_clk`` in both modes by the top's sign-off run, slack
       check passed (functional setup +46.0 ps at the slow corner).
   * - R2
     - ``rst_n`` stopped the divider, so no AXI flop saw an edge during the reset. A pending
       ``rvalid`` stayed high, and the master took the same response again and completed
       writes that the block never recorded.
     - high
     - ``axi_clk`` runs through every reset, each domain has its own synchronizer, and the
       AXI ready and valid outputs are low from the third ``axi_clk`` edge of a reset.
     - ``resets``, passes: each reset in every phase of a read and a write handshake,
       requests held through a reset, and each reset alone mid-stream.
   * - R3
     - A block started once its lead beat was in the ring and then read one beat per slot.
       With the first ADC beat 200 cycles after reset, tile 0 read beats 0 to about 12 from
       words never written and sent 256 wrong decisions. A pause of more than about 14
       cycles after a lead beat, or a stream that stops mid-block, did the same.
     - high
     - A tile reads a beat only once it has been written. Otherwise it waits for its next
       slot with its pipeline held, and block 0 waits for beat 0.
     - ``late_start``, passes: first ADC beat 200 cycles after reset, and ``adc_valid``
       toggling through ``rst_n``. ``gaps``, passes: 26 gaps of 15 to 40 cycles at every
       beat position, and a stream that stops mid-block and after a lead beat.
   * - R4
     - Each stage copied the pending coefficients at the next block-start marker it saw. An
       apply that reached a tile between the marker's passage through the rotation and the
       FFE decoded a block with the old rotation and the new FFE and post-filter, in about
       40 % of applies. The hold-off also ended before the last tile's later stages had
       copied, and a shadow write during the stream sent a mixed set.
     - high
     - An apply snapshots the shadow set. Each tile samples the apply once as a block enters
       and carries an apply bit with the marker, and every stage copies only for a marker
       with that bit. The hold-off ends after the sixteenth such marker has passed the last
       stage that uses a coefficient.
     - ``apply``, passes: APPLY writes 0 to 20 cycles after a lead beat, three back to back,
       APPLY refused while busy and shadow writes during an apply.
   * - R5
     - One bubble cycle per block moves a tile's next start by a whole slot of 16 cycles,
       giving 16 x 256 / 320 = 12.8 symbols per cycle, below the ADC's 13.28 and the
       required 13.4. The ring then overflows after about 530 cycles.
     - medium
     - No cycle is spent between blocks. The delay-line clear, the path-metric start and the
       coefficient switch all travel with the block-start marker.
     - ``workload``, passes: 85 beats in 101 cycles with one 48-beat burst over 4096 beats.
       A busy tile's blocks start 304 cycles apart, 13.474 symbols per cycle, overflow bit
       clear.
   * - R6
     - With the common 600/400 ps tile split, the first tile's ``dac_in`` left
       1000 - 550 - 400 = 50 ps for the port driver, the port buffer and the wire to the tile,
       which fails by 10 to 25 ps at the slow corner.
     - medium
     - The pass-through has its own tile budgets, 250 ps inside for ``dac_in`` and 300 ps for
       ``dac_out``, with its flops beside the west pins.
     - Tile sign-off at the slow corner with the tile's port budgets: +27.3 ps. Top sign-off:
       slack check passed on every ``dac_in`` and ``dac_out`` path and tile-to-tile hop; the
       flow's worst functional path is ``dac_in_valid`` into ``u_tile_8``, +55.6 ps.
   * - R7
     - The locked cell limits are twice the planned sizes, and the size check allows 1.5
       times that, so a tile of 87,000 cells would pass.
     - high
     - No change. The planned sizes are estimates, synthesis settings alone move a count by
       half, and a locked ceiling cannot be mended later. The tile is held to its 29,000
       cells by ``FFE_TAPS`` instead.
     - Tile: 15,987 cells synthesized and 18,712 placed (sign-off run) at 11 taps, the
       longest FFE allowed, against 29,000. Top's own cells: 12,329 synthesized, 29,186 after
       routing and repair, against 16,000.
   * - R8
     - The sign-off's added macro power comes on top of the figure that the SRAM's Liberty
       gives, which is already about 5.4 mW at 1 GHz. Adding 3.5 mW would have counted about
       9 mW per SRAM.
     - low
     - The limits add nothing. Each SRAM must count at least 3.5 mW, and the difference is
       added only where clock gating brings its Liberty figure lower.
     - Top sign-off power run, read instance by instance: each of the twelve SRAMs counts
       5.54 mW from its Liberty with both clocks running, so nothing is added.
   * - S1
     - The tentative slicer sat after the 1 + aD filter, whose output carries the previous
       symbol's aD term. The crosstalk was then cancelled with decisions taken from that
       signal, and blocks decoded with non-zero post-filter and crosstalk coefficients came
       out different from the intended arithmetic.
     - high
     - Fixed. The FFE outputs are sliced, crosstalk times the other tributary's decision is
       subtracted, and the 1 + aD filter comes last.
     - Model sensitivity run at 11 taps: slicing after the post-filter changes 9 of 40 blocks
       with set 1 and 40 of 40 with set 2 of the short case. ``apply`` decodes with sets 1
       and 2, passes.
   * - S2
     - The ``axi_clk`` registers were not held to the core skew limit, so the ordinary
       synchronous paths between ``clk`` and ``axi_clk`` could see more than 100 ps of skew
       and fail hold or setup.
     - high
     - The ``axi_clk`` registers are included in the 100 ps core skew check at both corners,
       and the divider takes its clock from an early point of the tree.
     - ``scripts/core_skew.tcl`` on the routed top with all sixteen tiles, flat: 133.8 ps
       before the divider took its own clock chain from the root, 83.4 ps (slow) and 80.4 ps
       (fast) after (record of the top's skew). The sign-off lists the divider as a register
       clocked apart.
   * - S3
     - An APPLY write during the hold-off was held until busy cleared. Busy waits for sixteen
       block starts, so with the ADC idle the write response never came and the bus hung.
     - high
     - Fixed. An APPLY write while busy is answered SLVERR at once, and the bus never waits
       for ADC traffic.
     - ``apply_busy``, passes: APPLY with the ADC silent answered OKAY, bus answering while
       busy stays set for 2000 cycles, busy clearing once the stream starts.
   * - S4
     - The top and a tile could count a different block as the first to take an apply, when
       ``coef_apply`` and a ``beat_first`` met near the same cycle. Busy then cleared before
       the last flagged marker had passed, or a block was decoded with the wrong set.
     - high
     - Fixed. ``coef_apply`` travels through the same broadcast stages as ``beat_first``, and
       a block whose ``beat_first`` coincides with ``coef_apply`` takes the new set at the top
       and in the tile alike.
     - ``apply``, passes, with write offsets of 0 to 20 cycles. The tile testbench's
       ``apply_edges`` run, passes: ``coef_apply`` from 17 cycles before to 17 cycles after
       ``beat_first``, the same cycle included, every block checked against the model. The
       top's own count at the dispatcher is covered only through the top's ``apply`` run.
   * - S5
     - ``axi_rst_n`` during an apply could clear busy while the set was still on its way, so a
       second apply could start and a block could see a mixed set.
     - medium
     - Fixed. The snapshot, the loader, the marker count and busy live in the core domain and
       are reset only by ``rst_n``.
     - ``axi_reset_apply``, passes: ``axi_rst_n`` at each cycle from the one in which the
       APPLY can be taken, the apply completing with its snapshot.
   * - S6
     - The top's mutation check could not build its testbench. Elaboration read the static
       argument of the dispatcher's ``lost()`` function, called from a combinational and a
       clocked block, as one variable written by both, so a register and a subtractor drove
       the same net and Verilator refused the mutated netlist (BLKANDNBLK).
     - medium
     - Fixed. Both functions of the dispatcher are automatic, and the dispatcher's and the
       decision buffer's per-tile state, which elaborated as memories with many write ports,
       are sixteen registers each. ``make check-rtl-frozen`` proves both modules equal to
       their RTL at the freeze.
     - The top's mutation check now builds and passes, 28 of 30 and 19 of 20 in control
       logic (record Top mutation check). ``check-rtl-frozen`` fails on a copy whose word
       count steps by two.
   * - S7
     - The project's flat timing failed hold by 6.2 ps in shift mode at the fast corner, on
       functional inputs into scan flops and clock gates. The timer kept the Liberty's
       unconditioned copy of the D and ENA checks of cells whose SE the mode holds high.
     - low
     - Fixed in the flat load. Where the case analysis holds SE high, the CLK to D checks of
       the scan flop and the CLK to ENA checks of the clock gate are disabled, as the
       Liberty's own conditions say. No hold buffer was added.
     - ``make check-flat-timing``, passes in both modes at both corners, one corner a session
       (record Flat timing in shift mode).
   * - S8
     - Flat timing and the top's sign-off read port hold about 11 ps apart, and two hold
       paths from a top input into a tile read the tile views 10.7 and 10.8 ps optimistic.
       The port budgets counted from the register nearest the mean clock arrival, which flat
       timing takes over every register of the hierarchy and sign-off over the top's own.
     - medium
     - Fixed. The hand-off constraints name the top's reference register, and flat timing
       now reads them, so both count from the register that chip integration counts from.
       The views' corner, parasitics, port drive and load were compared and are not at fault.
     - Record Top flat timing against the tile views: no boundary path reads the views more
       than 0.1 ps optimistic in either mode at either corner.
   * - S9
     - Three of the tile's 30 mutants and one hand-made mutant of the top survived. Only
       ``scan_en`` opens a clock gate whose enable is low, and no run raised it. A skipped
       drain after the sixteenth marker went unseen because busy had only an upper bound.
     - medium
     - Tests added. The specification states that ``scan_en`` opens every clock gate, and the
       tile testbench's ``scan_load`` run loads every pending coefficient through it. The top
       testbench requires busy to stay set for 26 cycles after the sixteenth flagged lead beat.
       The line-valid reset (19) cannot be seen at any port, and the rounding-bias mutant (5)
       is equivalent, each with its reason in the record.
     - The tile's mutation check, 28 of 30 and 20 of 20 (record Tile mutants). All 16
       hand-made mutants of the top fail at least one run. The top's mutation check, 29 of
       30 and 19 of 20, with the AXI clock mux mutant caught by the test-mode part of
       ``axi_phase`` and two survivors that no port can observe (record Top mutation check).
   * - S10
     - No run tested a reset at its minimum length from a random start state. Every run began
       with both resets low for 24 cycles from zero, and the random start that existed gave
       every word of a memory the same value.
     - medium
     - Tests added. ``make test`` and CI run ``resets``, ``axi_phase`` and ``axi_reset_apply``
       from the simulator's two-state random start, which draws every register and memory word
       apart, with the first reset at exactly its minimum length, both resets together or each
       alone.
     - ``ci-random-start``, passes: seeds 11, 23 and 37, each with the three first resets, 27
       runs (record Resets from a random start). A copy that loses the reset of the AXI slave's
       apply request fails it. ``ci-random-start-lp2`` runs the same starts on the fourth copy's
       tile under the gated top, and fails on a copy whose level gate loses its reset term
       (record Sign-off guards).
   * - S11
     - The sign-off command's DRC reads a sample of the layout's windows in each draw (285 of
       the top's 1,424 and 36 of the tile's 60), so most of each die had never been checked.
     - medium
     - Not fully fixed. The DRC was run again with further seeds on the release layouts, and
       every draw passed. One tile window and 630 of the top's were never drawn.
     - Record DRC windows: the tile read on 59 of 60 windows over 28 draws, the top on 794 of
       1,424 over seven, no judged marker.

Review of the functional ECO of release 1.2
===========================================

Release 1.2 adds STATUS bit 2, the overflow event bit, to release 1.1's routed top as a
functional ECO (the record Top ECO, release 1.2). Its change was reviewed in the same way, and
each case below changed the design of the ECO before its RTL was written. The bench runs named
here are those of the patched copy's testbench (twelve runs, ``+test=status_event`` among
them), and the sign-off runs are those of ``signoff/rxdsp_top_eco.toml``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A clear held for the whole ``axi_clk`` cycle erases a set at the first of its two ``clk``
       edges, and the STATUS copy, sampled once per ``axi_clk`` cycle, never shows that event.
     - high
     - The clear request is an ``axi_clk`` register that acts, through ``axi_first_half``, at
       exactly one ``clk`` edge: the middle edge at which the copies sample the core's bits. A
       set at that edge wins, so every event reaches at least one STATUS sample.
     - ``status_event``, passes: the detector's last event placed at ``clk`` edge H + 1 and at
       H + 2 of a clear with handshake edge H (bit 2 must read 1 afterwards), and at H as the
       control (bit 2 must read 0). Hand-made copies of the RTL that clear at H + 2 or at both
       edges failed it.
   * - E2
     - Making bit 1 clearable loses its meaning: a block whose needed beat has reached an age of
       512 in the 10-bit beat count is never flagged, so after a clear the bit could read 0 for
       good while the decisions are wrong.
     - high
     - Bit 1 stays sticky until ``rst_n``, and bit 2 is the new, clearable bit. The detector's
       reach (ages 257 to 511) is written in the interface description.
     - ``status_event``, passes: an overrun past an age of 512, then a clear, after which bit 2
       stays 0 through 32 more beats while bit 1 stays 1. The scoreboard of every run holds
       bit 2 to bit 1 until a read can show a clear.
   * - E3
     - Editing ``rtl/`` would make ``make signoff`` build the 1.1 start from changed RTL, so its
       DEF could not equal 1.1's, and the freeze proof of ``dispatcher.v`` would fail.
     - high
     - The change is ``eco/status_event.patch``, applied to a copy in ``build/eco/source``. The
       freeze check keeps its proofs on ``rtl/`` and adds one of the patched copy, with the
       STATUS write decode tied low and bit 2 left out of the read, against release 1.1.
     - ``make signoff`` compares the start DEF with ``eco/start.md5`` before the ECO, passes.
       ``make check-rtl-frozen``, passes, and fails on a restriction that leaves bit 2 in the
       read (``s_axi_rdata[2]``) or the write decode live (``s_axi_bresp[1]``).
   * - E4
     - A new ``axi_clk`` flop hung on the nearest ``clk`` leaf is clocked at twice the rate, so
       ``equiv`` fails, and one stitched behind core flops makes a late-to-early shift path.
     - medium
     - Each new flop hangs on the leaf of the nearest start flop with the same clock root and no
       clock gate between, and is spliced into the chain right behind that flop, inside its
       clock's group.
     - Sign-off ``equiv`` and ``rtl`` of the patched top, 4,827 of 4,827 registers with clocks
       and edges proved. The project's scan shift simulation of all 16 chains (301 to 303 top
       flops each). Sign-off shift-mode hold, passes.
   * - E5
     - A repair step that resizes start cells or clock buffers moves them, so ``placement`` and
       ``clock_tree`` of ``[frozen]`` fail with lists that cannot be written ahead. A bound on
       the nets rerouted cannot be held, because the router moves untouched wires.
     - medium
     - The stage repairs by added delay cells and repeaters alone, with every start cell
       locked, and checks the start cells' places after each step. The nets rerouted are
       reported, split into those whose pins changed and those the router moved.
     - Sign-off ``frozen``: ports, pins, pin order, outline, placement, clock tree (three new
       sinks listed) and the M8, V8 and M9 wiring unchanged, cells moved 0, resized 0,
       removed 0. ``make eco-report``: 59 nets whose pins changed and 9 that the router moved.

Review of the 1.1 GHz grade of release 1.3
==========================================

Release 1.3 lays out both levels again at 909 ps with release 1.2's function and the 1.0 GHz
outline and pins (the record 1.1 GHz grade, release 1.3). Its plan was reviewed in the same
way before the grade's first layout. The sign-off runs named here are those of
``signoff/rxdsp_tile_1100.toml`` and ``signoff/rxdsp_top_1100.toml``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The floorplan sizes the core from the synthesized area, and release 1.0's width comes
       out only within a 0.11 % window of it. A netlist synthesized at 909 ps about 1 % larger
       gives 1,820 sites by 182 rows, a die over the 5,150 um2 goal, every south pin moved and
       a wider top, so ``frozen`` fails at both levels.
     - high
     - The grade's tile settings fix the core at 1,810 sites by 181 rows. The area formula
       stays for the 1.0 GHz settings. The grade's top copies its pins from release 1.2's top,
       because the pin placer also follows the netlist.
     - Sign-off ``frozen`` (outline, ports, pins, pin order) of both grade levels, passes.
       ``make check-released-layouts``, passes, and fails on a changed md5. The floorplan
       check of the grade, which fails on a core one row taller than the settings'
       (``make fault-floorplan-rows``).
   * - G2
     - The plan read its first paths from a superseded table. Under the hand-off reference the
       ADC input is the top's worst path, +68.7 ps at 1.0 GHz and about -22 ps at 909 ps, with
       its capture registers up to 190 um from the pins.
     - medium
     - The ADC class was read first at placement and after the tree, with the other classes.
       After the final stage it read +38.4 ps, so the capture slice stayed at its 1.0 GHz
       sites. The class that missed was the phase input (-25.1 ps), mended by the divider's
       site.
     - Record 1.1 GHz grade (path classes of runs S1 to S6). Sign-off slack of the grade's
       top, passes.
   * - G3
     - The flat timing check and the hand-off SDC read the fixed 1.0 GHz constraint files, so
       a grade at -50 ps at 909 ps reads +40.9 ps and passes, and ``make handoff`` ships a
       1,000 ps SDC.
     - high
     - Constraints, checks and hand-off folders are per grade. The flat timing and skew checks
       print each clock's period and fail unless it is the level's locked period.
     - ``make GRADE=1100 check-flat-timing`` on the 1.0 GHz hand-off SDCs fails (clk 1,000 ps
       against 909, ``axi_clk`` 2,000 against 1,818; ``make fault-flat-period``). The grade's
       hand-off SDCs are written at 909 ps.
   * - G4
     - A tile closed at +5 ps alone reads about -2.3 ps flat, because the same tile read
       7.3 ps less inside the top at 1.0 GHz, and the miss shows only after the top is routed.
     - medium
     - The tile aims at +10 ps alone. The 7.3 ps was traced too: it is the difference between
       sign-off's extraction and the layout tool's, which the flat check reads. On the same
       SPEF the tile reads the same inside the top as alone.
     - Tile sign-off slack, +20.9 ps. Flat timing, +14.8 ps on the tile path that the tile's
       own final report gives +14.8 ps.
   * - G5
     - CI runs the early sign-off only on the 1.0 GHz levels, so a grade SDC left at 1,000 ps
       or tile budgets that disagree with the configuration pass CI and show only in
       ``make signoff``.
     - medium
     - CI runs the lock, design and early sign-off checks of both grade configurations. The
       early sign-off fails a period above the locked one and a budget below the
       configuration's, but not a larger budget, so CI also compares the grade's tile budgets
       with the configuration.
     - CI steps ``ci-design-*-1100``, ``ci-early-*-1100`` and ``ci-budgets-1100``. The budget
       check fails on a spine budget of 600 ps against 545 (``make fault-tile-budgets``).

Review of the spare cells and the metal-only ECO of release 1.4
===============================================================

Release 1.4 adds spare cells to release 1.0's routed tile and release 1.2's
routed top, and makes a first metal-only ECO of the top with three of its
spares (the records Spare cells, release 1.4 and Top metal ECO, release 1.4).
The cases below were found while the release was planned and built, and each
one changed the stage, the ECO or the checks. The sign-off runs named here are
those of ``signoff/rxdsp_tile_spare.toml``, ``signoff/rxdsp_top_spare.toml``
and ``signoff/rxdsp_top_metal.toml``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - Synthesis keeps ``u_axi.rdata_q[24]`` as a register that loads a constant and drives
       ``s_axi_rdata[24]``. A spare flop in its place would leave a register of the same name
       loading 0 on an INFO read where the RTL loads 1, so ``equiv`` and ``rtl`` fail. A spare
       flop hung on the nearest ``axi_clk`` leaf could also land behind a coefficient clock
       gate.
     - high
     - The register stays, with its clock leaf and its place in the scan chain. Only its D pin
       moves, to a mux built from spares.
     - The patched testbench's INFO read on the RTL (the metal copy's bench, 12 of 12 runs,
       ``regmap`` reads 0x0110200B). ``gatesim``, ``equiv``, ``rtl`` and ``frozen`` of
       ``rxdsp_top_metal``, run U29.
   * - M2
     - A tied spare flop reads as a flop on no chain, with an SE that does not follow
       ``scan_en``, so the floorplan and scan check fails on every spare base.
     - medium
     - The check reads the spare list and accepts a listed flop only while its ``CLK`` and
       ``SE`` stay on tie cells and its outputs are open.
     - The floorplan and scan check passes on the spare tile and on the metal-ECO'd top with
       the top's spare list (8 and 9 items, 26 and 28 spare flops tied off) and fails on a spare
       flop clocked from a gated clock net (``make check-spare-faults``,
       ``fault-floorplan-spare-clock``).
   * - M3
     - Release 1.2's restriction applied at fuzz 0 fails on the edited INFO line. Applied with
       fuzz, the restricted copy still reads 0x0110200B and the freeze proof fails. A revision
       put into the first copy would make the 1.1 GHz grade and the spare top, which read that
       copy, fail their bench.
     - medium
     - A second copy of the sources with both patches, and a second restriction that turns
       off the event bit and the revision. The first copy stays at release 1.2.
     - ``make check-rtl-frozen``, both proofs, and ``make fault-rtl-frozen-revision``, which
       fails with the revision left on. The bench of the first copy: ``rxdsp_top_eco`` in CI
       (INFO reads 0x0010200B), ``rxdsp_top_spare`` (runs U27 and U29) and the grade's top in run
       U21, whose sources are unchanged.
   * - M4
     - A decode from the AXI ports through ``read_fire`` into the D pin is a two-gate path from
       an input with no minimum delay outside. Release 1.2's comparable new paths read
       -33.4 ps and -11.2 ps of hold before repair, and a metal-only change cannot add delay
       cells.
     - high
     - The INFO hit is taken from the D net of ``rdata_q[20]``, behind the slave's own decode.
       The slave's cluster holds three delay cells, and the new paths are timed before
       routing, so that a short path is seen while those cells can still be wired in.
     - The new paths' hold before routing (+40.2 ps on the start's parasitics with the new
       nets unwired) and after (+51.4 ps, extracted) in the stage's log, so no delay cell was
       used. The stage stops on a miss through the used spares (``make fault-metal-hold``,
       hold -55.2 ps). Sign-off slack of ``rxdsp_top_metal``, +74.3 ps and +9.3 ps in run U29.
   * - M5
     - Clusters at every second tile column leave the merge stage registers of the other
       columns about 110 um from both clusters, beyond the 50 um reach.
     - medium
     - One cluster at every tile column, aimed at the pipeline's control registers within
       that column.
     - ``make check-spares`` on the spare top, worst control register 42.87 um of 50.
   * - M6
     - The pins of a ``dont_touch`` spare cannot be disconnected or connected. The database
       stops the patch with ODB-0370 ("Attempt to disconnect term A of dont_touch instance").
     - low
     - ``metal_take_spare`` clears ``dont_touch`` on exactly the spares that the patch takes,
       and refuses a spare that is not ``dont_touch``, since it may already be in use.
     - The metal stage's log, three "dont_touch cleared" lines for ``spare_axi_nand0``,
       ``spare_axi_inv0`` and ``spare_axi_nand1``. No run that shows the refusal is recorded.

Release 1.5
-----------

Release 1.5 lays out a new 1.0 GHz top, ``rxdsp_top_lp``, with a clock gate in
front of each SRAM clock pin (record Top with gated SRAM clocks, release 1.5).
The cases below were found while the release was planned, and each one
changed the wrapper, the clock tree stage, the sign-off configuration or the
proof. The sign-off runs named here are those of
``signoff/rxdsp_top_lp.toml``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - The top's clock tree stage disconnects ``rclk`` and ``wclk`` of every SRAM and hangs
       both on one buffer tapped from the ungated tree. Run unchanged on the new top, it leaves
       the 24 gates driving nothing, every pin toggles in every cycle, and ``equiv`` fails on
       the macros' clock sources.
     - high
     - Under ``sram_gated_clocks`` (set in ``flow/top_lp.cfg`` alone) the stage leaves each pin
       on its gate, takes the gates' clock inputs off the net before the tree is built and
       hangs each gate on the released top's early branch. The released tops' layouts are
       unchanged.
     - The clock tree stage's log (24 "gated by" lines, and the stage stops unless each pin has
       a gate of its own). ``equiv`` of ``rxdsp_top_lp``, run U31. ``make check-sram-toggles``:
       24 of 24 pins toggle at their enable's rate (ratio 1.000), and it fails on a gate whose
       enable is tied high (``make fault-sram-toggle``). ``make check-released-layouts``.
   * - W2
     - An ``ICGx1`` at 25 fF gives about 357 ps of transition at SS against the library's
       320 ps and the macro's 227 ps clock-slew table, and its delay scales 2.35 times from FF
       to SS against the tree's 1.7, so no tap matches release 1.4's arrival at both corners.
     - high
     - The wrapper uses ``ICGx4`` (about 73 ps at SS into 27 fF). The stage chooses each gate's
       level and cell among ``ICGx4`` and ``ICGx5`` in three flavors, aiming at the released
       top's lead.
     - Sign-off ``electrical`` and ``clocks`` of ``rxdsp_top_lp``, run U31. Each pin's lead at
       both corners beside release 1.4's (``make VARIANT=lp lp-report``): within 9.4 ps at the
       slow corner and 9.4 ps at the fast one, limits 10 and 15 ps; ``make fault-sram-arrival``
       shows the comparison failing.
   * - W3
     - The sign-off adds one power figure to every instance of a macro. A figure taken from the
       ring leaves the decision SRAMs below 3.5 mW in the static drop.
     - medium
     - ``macro_mw`` is 3.5 mW less the lowest SRAM's own power in the sign-off's instance
       table (decision high, 2.104 mW), 1.396 mW. The ring's SRAMs are then counted up to
       0.28 mW above 3.5 mW, which the specification states.
     - ``make sram-power`` on run U31: every SRAM at 3.5 mW or more in the drop, the figure
       equal to 3.5 mW less the lowest own power.
   * - W4
     - A ``scan_en`` port on the shared wrapper changes the black box of the freeze proofs of
       releases 1.2 and 1.4, so they stop and ``make signoff`` fails.
     - high
     - A new wrapper and its ``scan_en`` wiring come in by a third patch
       (``eco/clock_gated_memories.patch``) to a third copy of the sources. ``rtl/common`` and
       the released modules are unchanged.
     - ``make check-rtl-frozen`` with the third copy present (own checks of the new top), and
       the released DEFs' md5 (``make check-released-layouts``).
   * - W5
     - A proof with the wrapper as a black box and clock pulses not compared passes without
       seeing a gate.
     - high
     - ``make check-lp-rtl`` loads the macro model on both sides, keeps only the tile as a
       black box, stops unless it counts two gates per macro, and takes the gates as enables.
       The specification states that an edge with the enable low doing nothing rests on the
       project's macro model, because the kit's Liberty read arc has no ``when``.
     - ``make check-lp-rtl`` (equivalent, 81 s) and ``make fault-lp-rtl-wrong-port``, which
       opens every read gate with the write enable and fails with 704 differing points.

Release 1.6
-----------

Release 1.6 lays out a new 1.0 GHz tile, ``rxdsp_tile_lp``, whose port
register, level tables and decision word are clocked only when they load, and
signs it off under release 1.5's top (record Tile with gated registers). The
cases below were found while the release was planned, and each one changed
the RTL, the layout, a check or the budget. The sign-off runs named here are
those of ``signoff/rxdsp_tile_lp.toml`` and ``signoff/rxdsp_top_lp2.toml``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Q1
     - With beats sixteen cycles apart, the input stage emits the previous beat's symbol 15 at
       the edge at which a port register gated by the port's ``beat_valid`` already holds the
       next beat, so dropping the input stage's copy breaks nearly every block.
     - high
     - The input stage keeps its gated copy, and the budget counts no saving from it.
     - ``make check-lp2-rtl``, the sequential proof of the fourth copy's tile against release
       1.0's at the tile's ports; the locked bench on the fourth copy and on the new tile's
       netlist (``bench``, ``coverage``, ``mutants`` and ``gatesim`` of runs U35 and U36).
   * - Q2
     - The chain tracer passes only buffers and inverters, so a gated scan link reads as a
       broken chain, and the floorplan check and the shift simulation fail at both levels.
     - medium
     - The tracer passes a two-input AND only when its other input follows ``scan_en``, and
       names any other gate on a link. The new tile gates no link (the lever budget prices
       the links' hold cells at 0.011 mW), so its chains are plain.
     - ``make check-link-gate`` and ``make check-link-gate-shift`` on a gated copy of release
       1.0's tile, ``make fault-link-gate-net`` and ``make fault-link-gate-shift-net`` with the
       gate on ``test_mode``; the floorplan check and the shift simulation of the new tile and
       the top in ``make own-checks-lp2``.
   * - Q3
     - The kept top's skew and flat hold were closed against release 1.0's tile insertion, and
       a replanned tile tree can spend the 21 ps of skew margin or the 8 ps of hold unseen by
       the sign-off, which times the tile by its Liberty.
     - high
     - The tile's earliest, mean and latest register arrival are held within 5 ps of release
       1.0's at both corners, at the clock tree stage and on the routed tile. The port
       register's gate is split in four so that no gated branch deepens the tree. The views'
       port timing stays outside 5 ps for most port groups (pending ``tile-views``).
     - ``make lp2-insertion`` (within 3.8 ps at the tree stage and 2.6 ps routed);
       ``make check-tile-lp-views`` (fails, listed); the own skew and flat timing checks on
       the new tile under the top in ``make own-checks-lp2``; sign-off of
       ``rxdsp_top_lp2``, runs U36 and U37.
   * - Q4
     - Gating the port register alone saves about 0.4 mW, because the broadcast keeps its
       inputs switching, and the listed levers give 0.6 to 0.8 mW against 0.871 mW.
     - high
     - A lever budget from run U30's instance table came first. It found that 1,162 of the
       1,497 hold cells delay the beat and pass-through inputs, and priced HB1xp67 hold cells
       and two register groups with enables in their RTL (the level tables and the decision
       word) beside the port register: 1.320 mW. The levers kept save 1.307 mW.
     - ``make lever-budget`` (``runs/tile_lp_levers.tsv``) and ``make lever-measure``
       (``runs/tile_lp_lever_measure.tsv``); the power of runs U35 and U37.
