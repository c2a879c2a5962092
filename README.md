# toadflax-rxdsp

toadflax-rxdsp is the receive equalizer and MLSE detector for one wavelength of a 200G
short-reach optical DSP. It takes the ADC's 288-bit beats of 16 Stokes samples, cuts the
stream into blocks of 256 symbols and decodes each block in one of sixteen identical tiles.
A tile rotates the Stokes samples into two PAM4 tributaries, equalizes each with an 11-tap
FFE, cancels crosstalk from the other tributary's tentative decisions, applies a 1 + aD
post-filter and decides each tributary with a 4-state Viterbi detector. The top buffers the
stream in ten SRAMs, broadcasts it to the tiles, gathers the decisions in two more SRAMs and
sends them to the FEC decoder in block order. Coefficients are written over AXI4-Lite. The
block is hardened on ASAP7 at 1.0 GHz as two levels, the tile `rxdsp_tile` and the top
`rxdsp_top`, and in a 1.1 GHz grade of both levels with the same function, outline and pins.
The 1.0 GHz levels carry spare cells, the 1.0 GHz top handed off since release 1.5 clocks each
SRAM port only in the cycles that use it, and the 1.0 GHz tile handed off since release 1.6
clocks its port register, level tables and decision word only when they load.

## Targets and results

Release 1.7 keeps the layouts, function and pins of release 1.6 and changes two sign-off guards.
The SRAMs' setup checks are 10 % harder again, as their typical-only view asks
(`doc/specification.rst`, section Memories): `constraints/rxdsp_top.sdc`, which both grades'
tops read, derates the SRAMs' check times late by 1.10 in the timed modes, and still has no
early check derate, which would ease their hold checks. The layout mode leaves that derate out:
with it the timing-driven placement of release 1.1's top moved, on which every later released
top builds, so none would be rebuilt as released (record `runs/signoff_guards.rst`). At the slow corner every SRAM pin group lost
5.0 ps of setup slack and none fails, so no ECO was needed. The grade's constraints changed
with it, so `make signoff` now signs off all four levels that are handed off: the tile with
gated registers and release 1.5's gated top at 1.0 GHz, and the grade's tile and top at 1.1 GHz.
CI now places, checks, proves and judges early the 1.0 GHz tile that is handed off, judges the
gated top early, and runs the random-start resets on the fourth copy of the sources; each new
own step is seen failing on a bad input (`make check-ci-lp-faults`). The specification and the
interface description were corrected where they stated something false (busy in test mode, the
derivation of the burst bound) or left a figure open (`doc/release_notes.rst`, release 1.7).

One `make signoff` of a fresh clone of 8bb4201 (1 h 31 min) found the ten released DEFs as
released, built the new tile with its spares equal to release 1.6's, and gave SIGNOFF PASS with
the release bars for `rxdsp_tile_lp`, `rxdsp_tile_1100`, `rxdsp_top_lp2` and `rxdsp_top_1100`,
`lock` and `record` among them; every own check passed on both handed-off sets, and `make
handoff` and both grades' `make handoff-views` passed in the same clone (run U40,
`runs/clean_signoff.rst`, excerpts in `runs/signoff/*_1_7.txt`). An earlier clean build of the
same commit (U39) gave the same verdicts with `lock` not applicable, since its clone had no lock
to compare with; `signoff run --only lock` passed there for all four.

The targets of release 1.7, from the sign-off of the clean build (run U40) unless the figure
names one of the project's own checks or reports, which ran in the same clone:

| Figure | Start (1.6: U38; grade: U21) | 1.7 target | 1.7 (U40) | Result |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS with the release bars for `rxdsp_tile_lp` and `rxdsp_top_lp2`; the grade signed off at release 1.3 without the check derate | SIGNOFF PASS with the release bars for both grades' tiles and tops under the restored derate; every own check passes; released DEFs equal by md5 | SIGNOFF PASS with the release bars for `rxdsp_tile_lp` (28 checks), `rxdsp_tile_1100` (29), `rxdsp_top_lp2` (30) and `rxdsp_top_1100` (31), `record` passed on each; own checks 15 of 15 on the new tile under the gated top and 15 of 15 on the grade; the ten released DEFs as released; the views' port check fails as in release 1.6 | met |
| SRAM pins' worst setup slack at SS, 1.0 GHz gated top with the new tile | +287.7 ps without the check derate (`wen_in` of ring bank 0 odd) | reported before and after; at least 0 | +282.7 ps, same pin (`make sram-setup-lp2`, flow's extracted parasitics) | met |
| SRAM pins' worst setup slack at SS, 1.1 GHz grade's top | +244.3 ps without the check derate (`raddr_in[0]` of ring bank 0 even) | reported before and after; at least 0 | +239.3 ps, same pin (`make GRADE=1100 sram-setup`) | met |
| Top setup at SS / hold at FF | 1.0 GHz +79.3 / +9.1 ps; 1.1 GHz +27.9 / +8.4 ps | at least 0 | 1.0 GHz +79.3 / +9.1 ps; 1.1 GHz +27.9 / +8.4 ps | met |
| Tile setup at SS / hold at FF | 1.0 GHz +24.6 / +9.4 ps; 1.1 GHz +20.9 / +9.7 ps | at least 0 | the same | met |
| Released layouts | ten DEFs as released | the same | ten DEFs as released, the grade's among them (`make check-released-layouts`) | met |
| CI on the 1.0 GHz levels handed off | placement, placed, floorplan, proof and early steps on release 1.0's tile, early on release 1.1's top | those steps on `rxdsp_tile_lp`, early on `rxdsp_top_lp2`, random starts on the fourth copy; each own step seen failing | all eight steps pass; the eight faults fail as expected in 77 s (`make check-ci-lp-faults`) | met |
| CI | 22 of 22 steps in 955 s | within 20 minutes | 25 of 25 steps in 1,000 s on a fresh clone of 8bb4201 with an empty `HOME`, alone on the machine (`.ci/run`) | met |

What stays open: the layout mode does not see the SRAMs' check derate, so the flow repairs the
SRAM inputs against the view's bare setup and only the timed modes hold the 10 %; the worst pin
keeps over 239 ps. The released tops that are no longer handed off (release 1.1's top, the ECO'd
top, the spare and metal tops and release 1.5's gated top with the spare tile) were signed off
before the derate came back and are not signed off again. CI leaves out the hold-cell swap, which
runs after placement in the tree stage, so a change to it still lands with CI green; the gated
top's early run has no Liberty view of the new tile, so paths through the tiles' ports are not
judged there; and the released configurations' placed-check faults write their logs into
`build/checks` beside the real ones. The open items of release 1.6 below stand, and those of
releases 1.0 to 1.5 stand in `tb/pending` and the release notes.

### Release 1.6

Release 1.6 hands off a new 1.0 GHz tile, `rxdsp_tile_lp`, in place of release 1.4's spare tile,
under release 1.5's top with gated SRAM clocks, whose routed layout is kept byte for byte. The
tile clocks its 288-bit port register only with `beat_valid`, through four gates that each take a
quarter of the pin edge, and its detectors' level tables and its decision word only when they
load; its hold cells are `HB1xp67`, which has the delay of `BUFx2` for 57 % of its power
(`doc/specification.rst`, section Gated tile registers). Each lever was priced on release 1.5's
sign-off run before the RTL changed (`make lever-budget`, `runs/tile_lp_levers.tsv`) and measured
after (`make lever-measure`, record `runs/tile_lp.rst`). The change is a fourth patch,
`eco/tile_port_gate.patch`, applied after the three released ones to a fourth copy of the
sources (`make lp2-source`); `rtl/` and every released module are unchanged, and a sequential
proof shows the copy's tile equal to release 1.0's at its ports (`make check-lp2-rtl`). The tile
was laid out anew by the released stage scripts (`make VARIANT=lp2`) with release 1.0's core, so
its LEF equals release 1.0's byte for byte, and its register arrivals stay within 2.6 ps of
release 1.0's at both corners (`make lp2-insertion`, `doc/flow.rst`, section Tile with gated
registers). `doc/integration.rst` tells the two 1.0 GHz tiles apart.

One `make signoff` of a fresh clone of the release commit 47870a9 built every released layout
and found each of the ten DEFs equal to its release (tile 1.0, top 1.1, ECO'd top 1.2, the
grade's two of 1.3, the spare tile, spare top and metal top of 1.4, and now release 1.5's gated
top before and after its spares), and for that reason did not sign those off again; it built
the new tile with its spares, equal byte for byte to the working build's layout N5, gave
SIGNOFF PASS with the release bars for `rxdsp_tile_lp` (28 checks) and `rxdsp_top_lp2` (30
checks, the gated top's DEF with the new tile's views), `equiv`, `rtl` and `record` among them,
passed every own check on the grade and on the new tile under the gated top, and found every new
gate's clock at its enable's rate in the sign-off workload (run U38, `runs/clean_signoff.rst`,
excerpts in `runs/signoff/*_1_6.txt`). The views' port comparison failed there, as the listed
miss below. A first clean build of fb4b78c (run U37) gave the same sign-off; its hand-off
stopped on the manifest of the top's GDS, and its hand-off views read the kept top's release 1.5
views up to 10.7 ps off the layout through the tiles' ports, which 47870a9 mends by writing the
top's views again with the new tile's.

![The tile with gated registers (left) beside the top with gated SRAM clocks, with two rows of eight tiles on either side of the spine](runs/rxdsp_levels_small.png)

The targets of release 1.6, from the sign-off of the clean build (run U38) unless the figure
names one of the project's own checks or reports, which ran in the same clone:

| Figure | Start (1.5: spare tile U30, gated top U32) | 1.6 target | 1.6 (U38) | Result |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS `rxdsp_tile_spare`, `rxdsp_top_lp` | SIGNOFF PASS for `rxdsp_tile_lp` and `rxdsp_top_lp2`, `equiv` and `rtl` passed; `--release` PASS on both; every own check passes; released DEFs equal by md5 | SIGNOFF PASS for `rxdsp_tile_lp` (28 checks) and `rxdsp_top_lp2` (30), both with the release bars, `equiv`, `rtl` and `record` passed; own checks 15 of 15 on the new tile under the gated top and 15 of 15 on the grade, and the insertion report, LEF check, gate toggle check and the fourth copy's proof; the ten released DEFs as released; the views' port check fails (below) | met, but for the views' port timing |
| Tile workload power (TT, sign-off) | 8.571 mW | at most 7.70 mW | 7.264 mW | met |
| Block workload power (TT, tiles and SRAM addition) | 205.9 mW | at most 192 mW | 184.97 mW (168.2 mW without the addition) | met |
| Each lever | - | budgeted beforehand, measured after, side by side | budgeted 1.320 mW for six levers, four kept for 1.233 mW; measured 1.307 mW (port register and copy 0.507, level tables 0.309, decision word 0.067, hold cells 0.257, clock buffers 0.059; `runs/tile_lp.rst`) | met |
| Port register clock | every cycle | only with `beat_valid` (own check, seen failing) | each of the four gates at `beat_valid`'s rate, ratio 1.000 (`make check-tile-gate-toggles`); fails with one gate's enable tied high (`make fault-tile-gate-toggle`) | met |
| Tile setup at SS, hold at FF, both modes | +27.3 / +8.0 ps | at least 0 | +24.6 / +9.4 ps | met |
| Flat timing with the new tile, both modes | func +20.0 / +8.5 ps, shift +962.0 / +8.5 ps | at least 0 | func +16.2 / +9.6 ps, shift +962.0 / +9.6 ps (own flat timing) | met |
| Tile clock insertion and port timing | release 1.0's | within 5 ps at both corners | register arrivals within 2.6 ps at SS and 1.9 ps at FF, routed (`make lp2-insertion`); views' port arcs: 27 of 36 group figures beyond 5 ps, up to +34.7 ps (`make check-tile-lp-views`) | insertion met; port timing missed |
| Core skew, slow / fast | 78.8 / 57.7 ps | within 100 ps, reported against the start | 77.4 / 57.7 ps (own skew check) | met |
| Tile hold cells | 1,497 | at most 1,497 | 1,406, 1,104 of them `HB1xp67` | met |
| Tile LEF, outline | release 1.0's, 99.90 x 51.03 um | LEF equal byte for byte; utilization reported | equal (`make check-lp2-lef`); 57.8 % of the core (2,763 um2 of 4,776.6 um2) | met |
| Slices | every slice register within 2 um | the same | 1,093 registers at 0.00 um of release 1.0's sites (own slice check) | met |
| Scan | 4 chains per tile, 16 top chains | the same, shift simulation of every chain passes at both levels | 4 and 16 chains, shift simulation passes at both levels (own scan check) | met |
| Proof | - | sequential proof exit 0, seen failing on a wrong enable | exit 0 in 23 s; fails with the port gates on `beat_valid_q` and with the level gate without its reset term | met |
| Bench | 100 % lines and branches, mutants as released | the same on the fourth copy | lines and branches 100 % on the tile and the top; mutants: tile 28 of 30 (2 proved equivalent), top 29 of 30, survivors as released | met |
| Spares | 208, 1.10 %, worst 24.8 um | at least 1 % of placed cells; control registers within 30 um | 208 in 13 clusters, 1.10 %, worst control register 26.0 um (own spare check) | met |
| Static IR drop, tile | 0.19 / 0.20 % | within 0.8 % | 0.17 / 0.20 % | met |
| SLVT share | 6.7 % tile, 6.2 % with the top | at most 32 % | 6.7 % tile, 6.3 % with the top (own Vt check) | met |
| CI | 809 s | within 20 minutes | 22 of 22 steps in 955 s on a fresh clone of 2ffcdf9 with an empty `HOME`, run beside the clean build's hand-off steps; the later commits change only the hand-off, which CI does not run | met |

What stays open: the new tile's views keep 27 of their 36 port group figures beyond 5 ps of
release 1.0's, up to +34.7 ps (`scan_out`'s latest clock to output at SS), because each port
group's registers sit elsewhere in the rebuilt tree and `beat_valid` now also enables the port
register's gates; the register arrivals stay within 2.6 ps, and the top's sign-off, flat timing
and skew pass with the new views, but the top's setup falls from +101.3 to +79.3 ps. That target
stays pending after three layouts (`tb/pending`, item tile-views). The proof takes the clock gates
as enables, and the unit proofs of the detector and the packer run from any power-up with their
test enable low, both named among the checker's assumptions; a proof of the whole tile without
black boxes gave no answer in 600 s. The workload never writes coefficients nor applies a set
after reset, so the level gates open only in reset there; the simulator's four-state mode misses
a level gate without its reset term in two of the tile bench's three tests, which Verilator and
the proof catch. No scan link is gated (at most 0.011 mW to gain), though the chain tracer now
passes such a gate. The new tile's faults (`make check-lp2-faults`) run after `make signoff`, not
inside it; in U38's clone all six failed as expected. `make lever-budget` and `make lever-measure`
read release 1.5's spare tile run, which a clean build does not make (run `signoff run
signoff/rxdsp_tile_spare.toml` first). Any `make` of a `VARIANT=lp2` target writes release 1.4's
spare tile's stamp with the variant's settings files, so a plain `make handoff` after
`make signoff` builds the spare tile and the gated top again (both DEFs came out as released,
about 5 minutes more). The open items of releases 1.0 to 1.5 stand in `tb/pending` and the release notes.

### Release 1.5

Release 1.5 hands off a new 1.0 GHz top, `rxdsp_top_lp`, in place of release 1.4's metal-ECO'd
top. A clock gate (`ICGx4`) stands in front of each of the 24 SRAM clock pins, enabled by its
port's enable and opened by `scan_en` while shifting, so each pin sees an edge only in a cycle
that uses it (`doc/specification.rst`, section Gated memory clocks). The change is a third
patch, `eco/clock_gated_memories.patch`, applied after release 1.4's two to a third copy of the
sources (`make lp-source`); `rtl/common` and every released module are unchanged, and a proof
with the macro model loaded shows the third copy equal to the second (`make check-lp-rtl`). The
top was laid out anew by the released stage scripts (`make VARIANT=lp`), with release 1.2's pins,
release 1.4's spare tile and spare clusters from the start. Its clock tree stage keeps each pin
on its gate and hangs the gate where the released top hung the SRAM's buffer, at the level and
with the gate cell that bring the pin's arrival nearest release 1.4's (`doc/flow.rst`, section
Top with gated SRAM clocks, `runs/top_lp.rst`). The function, the registers, INFO (0x0110200B)
and the LEF view are release 1.4's; `doc/integration.rst` tells the two 1.0 GHz tops apart.

One `make signoff` of a fresh clone of the release commit 10c9d76 built every released layout
and found each of the eight DEFs equal to its release (tile 1.0, top 1.1, ECO'd top 1.2, the
grade's two of 1.3, and the spare tile, spare top and metal top of 1.4), and for that reason did
not sign those off again; it built the new top with its spares, equal byte for byte to the
working build's layout, gave SIGNOFF PASS with the release bars for `rxdsp_tile_spare` and
`rxdsp_top_lp` (`equiv` and `rtl` among the new top's 30 checks), passed every own check on the
grade and on the spare tile under the new top, and found every SRAM clock pin toggling at its
enable's rate in the sign-off workload (run U32, `runs/clean_signoff.rst`, excerpts in
`runs/signoff/*_1_5.txt`).

![The spare tile (left) beside the top with gated SRAM clocks, with two rows of eight tiles on either side of the spine](runs/rxdsp_levels_small.png)

The targets of release 1.5, from the sign-off of the clean build (run U32) unless the figure
names one of the project's own checks or reports, which ran in the same clone:

| Figure | Start (1.4 metal top, U29) | 1.5 target | 1.5 (U32) | Result |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS `rxdsp_top_metal` | SIGNOFF PASS for `rxdsp_top_lp` with `equiv` and `rtl`; `--release` PASS; every own check passes; released DEFs equal by md5 | SIGNOFF PASS for `rxdsp_top_lp` (30 checks) and `rxdsp_tile_spare` (29), both with the release bars, `equiv` and `rtl` passed; own checks 15 of 15 on the spare tile under the new top and 15 of 15 on the grade, and the new top's arrival report, LEF check and proof; the eight released DEFs as released | met |
| Workload power (TT, tiles and SRAM addition included) | 228.5 mW | at most 210 mW | 205.9 mW (189.2 mW without the addition) | met |
| SRAMs' own power, without the addition | 66.4 mW | at most 32 mW for the twelve | 27.461 mW, 2.104 to 2.379 mW each, with read rates 0.365 to 0.460 and write rates 0.368 (`make sram-power`, `runs/top_lp_sram_power.rst`) | met |
| SRAM clock pin toggles | every cycle | only in enabled cycles (own check) | all 24 pins at their enable's rate, ratio 1.000, each on its own gate with `SE` on `scan_en` (`make check-sram-toggles`); fails on a gate tied high (`make fault-sram-toggle`) | met |
| Setup at SS, hold at FF, both modes | +74.3 / +9.3 ps; flat +20.0 / +8.5 ps | at least 0 at the top and flat | +101.3 / +9.1 ps; flat func +20.0 / +8.5 ps, shift +962.0 / +8.5 ps (own flat timing) | met |
| SRAM pin arrival against the top's registers | release 1.4's | within 10 ps at SS and 15 ps at FF of release 1.4's, per macro | at most 9.4 ps at SS and 9.4 ps at FF, per pin (`make VARIANT=lp lp-report`, `runs/top_lp_sram_arrival.txt`) | met |
| Hold cells in the top | 2,252 | at most 2,365 | 2,217 (`make VARIANT=lp buffer-breakdown-top`, layout L3) | met |
| Clock gate pins | - | no transition, capacitance or clock-slew violation | sign-off `electrical` 13 of 13 and `clocks` 13 of 13; SRAM pins 44.8 to 77.4 ps at SS against 320 ps and the macro's 227 ps | met |
| LEF view | release 1.2's | equal byte for byte | equal (`make check-lp-lef`, `make handoff`) | met |
| Scan | 16 chains | 16 chains, the gates open in shift, shift simulation of every chain passes | 16 chains, shift simulation of every chain passes (own scan check); every gate's `SE` on `scan_en` (toggle check, fails on an `SE` tied low) | met |
| Spares | 224, 1.15 % | at least 1 % of placed cells; control registers within 50 um of a cluster | 304 spares in 19 clusters, 1.56 % of 19,499; worst control register 40.75 um (own spare check) | met |
| Static IR drop, top | 0.72 / 0.94 % | within 2.2 % with at least 3.5 mW for every SRAM | 0.63 / 0.75 %, each SRAM counted at 3.500 to 3.775 mW (1.396 mW added to each) | met |
| Core skew, slow / fast | 85.6 / 45.3 ps | within 100 ps, reported against the start | 78.8 / 57.7 ps (own skew check) | met |
| SLVT share | 6.3 % with tiles | at most 32 % | top 0.2 %, 6.2 % with the tiles (own Vt check) | met |
| CI | 737 s | within 20 minutes | 20 of 20 steps in 809 s on a fresh clone of b8e3611 | met |

What stays open: the proof of the third copy takes the clock gates as enables, which the
equivalence checker names among what it assumes, and that a gated edge with its enable low
does nothing rests on the project's macro model, because the kit's Liberty read arc has no
`when`; the largest SRAM lead change at the slow corner (9.4 ps, ring 4's odd read pin) leaves
0.6 ps to its limit; the sign-off's SRAM addition counts the ring's SRAMs up to 0.28 mW above
3.5 mW in the static drop, on the safe side; the workload starts and ends idle, so a steady
stream draws somewhat more than these rates give; the new top's fault demonstrations
(`make check-lp-faults`) run after `make signoff`, not inside it. The 1.1 GHz grade and release
1.4's metal top keep their ungated SRAM clocks, the grade has no spares and the tile's spares
are unused. The open items of releases 1.0 to 1.4 stand in `tb/pending` and the release notes.

### Release 1.4

Release 1.4 adds spare cells to the 1.0 GHz block and makes a first metal-only ECO with them.
A scripted stage put clusters of spare cells into release 1.0's routed tile and release 1.2's
routed top in free sites, with no start cell moved, removed or resized, only the tie nets routed
and both LEF views equal to the start's byte for byte (`doc/flow.rst`, section Spare cells,
`runs/spares.rst`). The metal-only ECO then wires three of the top's spares into a mux in front
of `u_axi.rdata_q[24]`, so that INFO bits [31:24] report the layout revision and INFO reads
0x0110200B: only metal and vias below M8 change, and every cell and fill cell keeps its place
(`doc/flow.rst`, section Metal-only ECO of the top, `runs/top_metal_eco.rst`). The RTL, bench
and document change is a second patch (`eco/layout_revision.patch`), applied with release 1.2's
to a second copy of the sources (`make metal-source`). The spare map and how firmware reads the
revision are in `doc/integration.rst`. The 1.1 GHz grade is as released and has no spares.

One `make signoff` of a fresh clone of the release commit 1069f87 built every released layout,
found each DEF equal to its release (tile 1.0, top 1.1, ECO'd top 1.2 and the grade's two of
1.3), and for that reason did not sign those off again; it built the spare bases and the
metal-ECO'd top and gave SIGNOFF PASS for `rxdsp_tile_spare` and `rxdsp_top_metal` (both with
the release bars) and for `rxdsp_top_spare`, with `frozen`, `equiv` and `rtl`, and every own
check passed on the grade and on the spare tile under the metal-ECO'd top (run U29,
`runs/clean_signoff.rst`, excerpts in `runs/signoff/*_1_4.txt`).

The targets of release 1.4, from run U29 unless the figure names one of the project's own
checks (`make own-checks-metal`), which ran in the same `make signoff`:

| Figure | Start (1.0 tile, 1.2 top) | 1.4 target | 1.4 (U29) | Result |
|---|---|---|---|---|
| Sign-off | tile and ECO'd top PASS (U16) | SIGNOFF PASS for `rxdsp_tile_spare`, `rxdsp_top_spare` and `rxdsp_top_metal` with `frozen`, `equiv` and `rtl`; every own check passes; `--release` PASS on `rxdsp_tile_spare` and `rxdsp_top_metal` | SIGNOFF PASS for `rxdsp_tile_spare` (29 checks) and `rxdsp_top_metal` (31), both with the release bars, and `rxdsp_top_spare` (31), each with `frozen`, `equiv` and `rtl`; own checks 15 of 15 on the spare tile under the metal top and 15 of 15 on the grade | met |
| Start cells moved, removed, resized | - | 0 at both spare bases (fill aside); spares and ties added, reported by kind | 0, 0, 0 at both; tile 234 cells added (per cluster: 2 NAND2, 2 NOR2, 3 INV, AOI22, OAI22, XOR2, BUF, 3 HB3, 2 SDFH, TIELO, TIEHI; 13 clusters), top 252 (14 clusters); fill cells taken out where the spares went (tile 1,025, top 1,076) and 122 and 117 put back in the gaps; no start net rerouted (`make spare-report`) | met |
| Spare share | 0 | at least 1 % of each level's placed cells | tile 208 of 18,920 (1.10 %), top 224 of 19,421 (1.15 %) (own spare check) | met |
| Control register to nearest cluster | - | at most 30 um in the tile, 50 um in the top | tile 24.79 um (`beat_data_q[0]`), top 42.87 um (`u_clock_reset.u_core_reset_sync.second_q`) (own spare check) | met |
| Setup at SS, hold at FF, both modes | tile +27.3 / +8.0 ps, top +74.3 / +9.3 ps | at least 0 at each level and flat; each spare base within 2 ps of its start | spare tile +27.3 / +8.0 ps, spare top +74.3 / +9.3 ps, metal top +74.3 / +9.3 ps; flat func +20.0 / +8.5 ps, shift +958.1 / +8.5 ps (own flat timing) | met |
| Tile utilization | 58.2 % | 55 to 61 % of the fixed rows | 58.4 % of the rows without taps, 58.8 % with them, 2,807 um2 of cells (own floorplan check) | met |
| LEF views | - | both levels equal to the start's byte for byte | equal (`make check-spare-lefs`, `make check-release-lef` in `make handoff`) | met |
| Scan | 4 and 16 chains | same chains, lengths and order; shift simulation of every chain passes | 4 chains of 813 or 814 flops, 16 of 3,556 to 3,558, the traced chains equal to the start's; 26 and 28 spare flops tied off; shift simulation passes (own checks) | met |
| Metal ECO cells added, removed, moved, resized | - | 0 each; nets rerouted reported, changed and moved apart | 0 each, fill included; 3 nets added, 4 rerouted whose pins changed, 0 moved by the router alone (`make metal-report`) | met |
| INFO | 0x0010200B | 0x0110200B on the patched RTL and the final netlist; every other read as before; new logic's mutants caught; lines and branches 100 % on the patched copy | 0x0110200B in the bench on the RTL and in `gatesim` on the final netlist, every other read as before; 10 of 10 mutants of the new lines caught (`make check-revision-mutants`), the sign-off draw 29 of 30 and 19 of 20 with none on the new lines; lines 672 of 672, branches 248 of 248 | met |
| New paths' hold at FF | - | at least 0, reported before and after the ECO | +40.2 ps before routing (new nets unwired), +51.4 ps routed and extracted (setup +622.5 and +590.4 ps); no delay cell used | met |
| Workload power (TT, tiles included) | 228.5 mW | spare base at most 229.0 mW; metal ECO within 0.1 mW of its base | spare base 228.514 mW, metal top 228.514 mW | met |
| Static IR drop | 0.19 / 0.20 %, 0.72 / 0.94 % | within 0.8 % and 2.2 % | tile 0.19 / 0.20 %, top 0.72 / 0.94 % | met |
| Core skew, slow / fast | 85.6 / 45.3 ps | within 100 ps, reported against the start | 85.6 / 45.3 ps, as the start (own skew check) | met |
| CI | 1,293 s | within 20 minutes | 19 of 19 steps in 737 s on a fresh clone of 1069f87 | met |

What stays open: the 1.1 GHz grade has no spares, so a fix of the grade needs a new layout; the
tile's 208 spares are not used by this ECO, and a fix with them would change all sixteen
tiles' metal; the sign-off command's mutant draw puts no mutant on the two new RTL lines, which
`make check-revision-mutants` mutates instead; the spare stage's and the metal ECO's own change
reports count every fill cell as added (the DEF comparisons give the true counts). The open
items of releases 1.0 to 1.3 stand in `tb/pending`, and the release notes list the rest.

### Release 1.3

Release 1.3 adds a 1.1 GHz grade: release 1.2's function laid out anew at a 909 ps core clock by
the same stage scripts, with its own settings, constraints and build folders (`make GRADE=1100`,
`doc/flow.rst`, section Speed grades), the 1.0 GHz tile's core and release 1.2's top pins, so
that both levels' LEF views equal the 1.0 GHz ones byte for byte and a chip can take either
grade's views into the same floorplan (`doc/integration.rst`, section Choosing a grade). One
`make signoff` of a fresh clone of the release commit 594f0db built the 1.0 GHz levels,
checked each DEF against its release, built the grade, and gave SIGNOFF PASS for all four
levels, with `frozen`, `equiv` and `rtl`; every own check passed on the ECO'd top and on the
grade (run U21, `runs/clean_signoff.rst`). The grade's closure by path class is in
`runs/grade_1100.rst`.

![The 1.1 GHz grade's routed top](runs/rxdsp_top_1100_small.png)

The targets of the 1.1 GHz grade, from run U21 unless the last column names one of the
project's own checks (`make own-checks-1100`), which ran in the same `make signoff`:

| Figure | 1.2 at 1.0 GHz (U16) | 1.3 grade target | 1.3 grade (U21) | Result |
|---|---|---|---|---|
| Sign-off | PASS, tile and ECO'd top | SIGNOFF PASS for `rxdsp_tile_1100` and `rxdsp_top_1100` with `frozen`, `equiv` and `rtl`; `rxdsp_tile` and `rxdsp_top_eco` still PASS; every own check passes on both grades | SIGNOFF PASS for all four levels; own checks 14 of 14 (ECO'd top) and 15 of 15 (grade) | met |
| Setup at SS, hold at FF, each level, both modes | tile +27.3 / +8.0 ps, top +74.3 / +9.3 ps | at least 0 at 909 ps; the tile alone at least +10 ps setup | tile +20.9 / +9.7 ps (shift +4,761.5 / +9.7), top +27.9 / +8.4 ps (shift +828.0 / +8.7) | met |
| Flat setup and hold, both modes | func +20.0 / +8.5 ps, shift +958.1 / +8.5 ps | at least 0 | func +14.8 / +9.4 ps, shift +866.0 / +9.4 ps (own flat timing, at 909 and 1,818 ps as locked) | met |
| Footprint | - | die, core, pins and pin order equal to 1.0 GHz at both levels | `frozen` outline, ports, pins and pin order pass at both levels; both LEF views equal 1.0 GHz's byte for byte (`make handoff`) | met |
| 1.0 GHz layouts | - | byte for byte as released | tile 3527a908..., ECO start 44cee467..., ECO'd top 408f7ee6... (`make check-released-layouts`) | met |
| SLVT share | tile 6.7 %, with tiles 6.3 % | at most 32 % at each level and with the tiles | tile 7.2 %, top 2.4 %, with 16 tiles 6.9 % (own Vt check) | met |
| Tile utilization in the same outline | 58.2 % | 55 to 61 % of the fixed rows | 58.4 % of the fixed rows, 2,791 um2 of cells (own floorplan check) | met |
| Core skew, slow / fast | 85.6 / 45.3 ps | within 100 ps | 68.3 / 48.2 ps (own skew check) | met |
| Workload power (TT, tiles included) | 228.5 mW | at most 260 mW | 254.2 mW | met |
| Static IR drop | tile 0.19 / 0.20 %, top 0.72 / 0.94 % | within 0.8 % and 2.2 % | tile 0.26 / 0.26 %, top 0.79 / 1.04 % | met |
| Throughput | 13.474 symbols per cycle | at least 13.4 | 13.474 | met |
| Mutants, coverage, release bars | as 1.2 | same bench; `--release` PASS on both grade configurations | tile 28 of 30, control 20 of 20; top 29 of 30, control 19 of 20; lines and branches 100 %; `--release` SIGNOFF PASS on both (29 and 31 checks, `runs/signoff/*_release_1_3.txt`) | met |
| Top hold buffers | 2,252 | reported | 2,493 (`make GRADE=1100 buffer-breakdown-top`) | reported |

### Release 1.2

Release 1.2 adds STATUS bit 2, the overflow event bit, which firmware can clear to see whether ring
overflows go on without resetting the core. It is made as a functional ECO on release 1.1's routed
top: a patch to a copy of the RTL, testbench and documents (`eco/status_event.patch`), a netlist
patch built from nets found by name (`eco/status_event.tcl`) and a stage that places, clocks,
stitches, routes and repairs it with no start cell moved (`flow/eco.tcl`, `doc/flow.rst`,
`runs/top_eco.rst`). The frozen RTL and scripts rebuild release 1.1's top first, and the flow checks
that its DEF equals the released one. One `make signoff` of a fresh clone of the release commit
d203cf0 gave SIGNOFF PASS for the tile and for the ECO'd top, with the `frozen`, `equiv` and `rtl`
checks, and every one of the project's own checks passed (run U16, `runs/clean_signoff.rst`,
excerpts in `runs/signoff/*_clean_1_2.txt`). `make handoff` in the same clone built the hand-off
views from the ECO'd layout. The tile is release 1.0's layout, its DEF unchanged byte for byte.
Releases 1.1 (commit 776cb75) and 1.0 (be92c87) stay buildable. The RTL was frozen at commit
f17a1ab; since then only the dispatcher and the decision buffer were rewritten, and
`make check-rtl-frozen` proves both equal to their frozen RTL, and the ECO's patched copy, with
the new bit turned off, equal to release 1.1.

Figures come from the sign-off command's run U16 unless the last column names one of the
project's own checks (`make own-checks-eco`, `checks.mk`), which ran in the same `make signoff`.
Slack is the worst over both modes. Where release 1.1's top differs, its figure (run U10) is
given in brackets. The 1.1 GHz grade's column comes from run U21 and its own checks
(`make own-checks-1100`) in the same `make signoff`.

| Target (specification) | Tile `rxdsp_tile` | Top `rxdsp_top` | 1.1 GHz grade (U21) | Source |
|---|---|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C: setup | +27.3 ps | +74.3 ps (+73.9) | 909 ps: tile +20.9 ps, top +27.9 ps | sign-off slack |
| Hold met at FF | +8.0 ps | +9.3 ps (+9.0) | tile +9.7 ps, top +8.4 ps | sign-off slack |
| Flat timing across the hierarchy | n/a | setup +20.0 ps, hold +8.5 ps (func); setup +958.1 ps, hold +8.5 ps (shift) | setup +14.8 ps, hold +9.4 ps (func); setup +866.0 ps, hold +9.4 ps (shift) | own flat timing |
| AXI4-Lite at 500 MHz from the core clock | n/a | `axi_clk` divided, timed in both modes | 550 MHz, divided, timed in both modes | sign-off slack |
| Scan shift at 100 MHz, full scan | 4 chains of 813 or 814 flops | 16 chains of 3,556 to 3,558 flops through the tiles | the same chains: 4 of 813 or 814 flops, 16 of 3,556 or 3,557 | sign-off slack, own scan shift simulation of every chain |
| Clock gating | 40 clock gates | 33 clock gates | 40 and 33 clock gates | flow's final report |
| Uncertainty 30 ps setup, 10 ps hold | met | met | met | sign-off sdc |
| Core skew within 100 ps across the hierarchy | 5.7 ps at the port registers (SS) | 85.6 ps slow, 45.3 ps fast (85.2, 45.3), over 56,918 clock pins with the tiles and `axi_clk` | 68.3 ps slow, 48.2 ps fast, 56,918 clock pins | own skew check (flat) |
| Port budgets ADC 500, FEC 400, pass-through 550/450, AXI4-Lite 800 ps | tile budgets 600/400, 750/700 ps | met | top budgets the same in ps, met; tile budgets 545/364, 682/227, 636/273 ps | sign-off sdc and slack |
| SLVT at most 32 % of cells | 6.7 % | 0.2 %, 6.3 % with the tiles | tile 7.2 %, top 2.4 %, 6.9 % with the tiles | own Vt check |
| Tile about 2:1 at 58 %, M1 to M6 | 99.90 x 51.03 um (1.96:1), 58.2 %, signals to M6 | n/a | the 1.0 GHz outline, 58.4 % | own floorplan check |
| Top rectangle on M1 to M7, channels at most 12 um, M8 and M9 for power | n/a | 889.22 x 158.22 um, channels 9.97 to 10.01 um, signals to M7 | the 1.0 GHz outline and pins | own floorplan check |
| Outline at RTL freeze | 5,097.9 um2 (at most 5,150) | 140,692 um2 (at most 142,000) | 5,097.9 and 140,692 um2 | sign-off goals |
| Static IR drop within 3 % (0.8 % tile, 2.2 % top), 3.5 mW per SRAM | 0.19 % VDD, 0.20 % VSS | 0.72 % VDD, 0.94 % VSS (estimate: typical SRAM view) | tile 0.26 / 0.26 %, top 0.79 / 1.04 % | sign-off ir, power |
| 13.4 symbols per tributary per cycle | n/a | 13.474 | 13.474 | testbench workload run |
| Planned size: tile 29,000 cells, top 16,000 | 15,987 synthesized, 18,712 placed at `FFE_TAPS` = 11 | 12,337 synthesized (12,268), 19,169 placed (19,128) | tile 15,868 synthesized, 18,430 placed; top 12,334 synthesized, 19,355 placed | sign-off size, flow's final report |
| Slice registers within 2 um of their sites | 1,093 registers, 0.00 um | 3,544 registers, 0.00 um | 1,093 and 3,546 registers, 0.00 um | own slice check |
| Mutants, coverage | 28 of 30, control 20 of 20; lines and branches 100 % | 29 of 30, control 19 of 20, and the one mutant of eight further draws that landed in the new logic caught; lines and branches 100 % | tile 28 of 30, control 20 of 20; top 29 of 30, control 19 of 20; lines and branches 100 % | sign-off mutants, coverage, `runs/top_eco.rst` |
| DRC, LVS | 0 judged markers, 59 of 60 windows read over 28 draws; LVS clean | 0 judged markers, 285 of 1,424 windows read in U16; LVS clean | 0 judged markers; LVS clean | sign-off drc, lvs |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 31 checks with `frozen` | SIGNOFF PASS, 29 and 31 checks with `frozen` | `runs/signoff/` |

The targets of the ECO of release 1.2, against release 1.1:

| Figure | 1.1 (U10) | 1.2 target | 1.2 (U16) | Result |
|---|---|---|---|---|
| Sign-off | PASS at both levels | PASS for the tile and the ECO'd top, with `frozen`, `equiv` and `rtl`; every own check passes | SIGNOFF PASS for both, 14 own checks passed | met |
| Start cells moved | - | 0, removed and replaced cells listed | 0 moved, 0 removed, 0 replaced | met |
| Cells added, removed, resized; nets rerouted | - | reported | 41 added (28 of the patch, 8 repeaters, 5 delay cells), 0 removed, 0 resized; 106 nets rerouted: 41 new, 60 whose pins changed, 5 that the router moved | met |
| Top setup at SS, hold at FF; flat setup and hold, both modes | +73.9, +9.0; +20.0 / +8.5 ps | met, each reported | +74.3, +9.3; func +20.0 / +8.5 ps, shift +958.1 / +8.5 ps | met |
| Workload power (TT, tiles included) | 228.5 mW | at most 228.6 mW | 228.5 mW | met |
| Core skew, slow and fast | 85.2 / 45.3 ps | no worse | 85.6 / 45.3 ps | missed by 0.4 ps at the slow corner |
| Die, pins, power grid, IR drop | as 1.1 | byte for byte; IR 0.72 / 0.94 % | die, pins, rows and special nets byte for byte; IR 0.72 / 0.94 % | met |
| Tile | release 1.0's layout | DEF byte for byte release 1.0's | equal (md5 3527a908...) | met |
| Mutants, coverage on the patched copy | top 29 of 30 | the new logic's mutants caught; lines and branches 100 % | 1 of 1 caught over seeds 1 to 8, and 22 of 23 mutants made by hand (the 23rd changes nothing); lines 672 of 672, branches 248 of 248 | met |

The missed skew aim stands in `tb/pending` (row eco-core-skew): the new branches of the
`axi_clk` phase register's outputs lie beside the divider's inverter and delay every `axi_clk`
register by about 0.3 ps. The aims of release 1.1 that were missed (hold buffers, workload power
against 227.0 mW, core skew against 60 and 45 ps, clock arrival at the tiles and the designed
clock trunk) stand there too, with their release 1.1 figures. What else stays open or partly
checked is listed in the release notes: SRAM figures rest on a typical-only model with no layout,
the sign-off DRC reads a sample of each die's windows, the hand-off SDC names its port-budget
reference as a pin rather than a number, and the top's size is over its plan.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the frozen top-level testbench (11 runs), the tile testbench and the random-start reset runs on the frozen RTL |
| `make eco-source` | the copy of the sources with the ECO's patch in `build/eco/source`, whose `tb/run_all.sh` runs the patched testbench (12 runs) |
| `make metal-source` | the second copy, with the ECO's patch and the layout revision's (`eco/layout_revision.patch`), in `build/metal/source` |
| `make lp-source` | the third copy, with both patches and the gated SRAM clocks' (`eco/clock_gated_memories.patch`), in `build/lp/source` |
| `make lp2-source` | the fourth copy, with the three patches and the tile's gated registers' (`eco/tile_port_gate.patch`), in `build/lp2/source` |
| `make ci` | what CI runs, its steps side by side: the sign-off command's lock, design, bench, coverage and mutant checks at both levels and on the four patched copies, the lock, design and bench of the spare configurations and of the new tile; the 1.0 GHz tile that is handed off (the fourth copy with its own settings) through placement with its placed-design and floorplan checks, the proof of that netlist against the fourth copy's RTL and its early sign-off, the early sign-off of the gated top synthesized from the third copy, and the random-start reset runs on `rtl/` and on the fourth copy; for the 1.1 GHz grade the lock and design checks, the tile budgets against the configuration and the early sign-off of both levels on release 1.0's placed tile and release 1.1's synthesized top |
| `make views-tile gds-tile` | the tile from synthesis to GDS, LEF and Liberty at the slow, typical and fast corners |
| `make gds-top views-top` | release 1.1's top from synthesis to GDS, LEF and Liberty |
| `make gds-eco views-eco eco-report` | the ECO on release 1.1's routed top, in `build/eco/top`, and its changes against the start |
| `make GRADE=1100 views-tile gds-tile gds-top views-top` | the 1.1 GHz grade's tile and top, in `build/tile_1100` and `build/top_1100` |
| `make views-spare-tile gds-spare-tile views-spare-top gds-spare-top check-spare-lefs` | the spare bases in `build/spare/tile` and `build/spare/top`, from release 1.0's tile and release 1.2's top, and their LEF views against the starts' |
| `make gds-metal views-metal metal-report` | the metal-only ECO on the spare top, in `build/metal/top`, and its changes against the spare top |
| `make VARIANT=lp lp-top gds-lp views-lp lp-report check-lp-lef` | the top with gated SRAM clocks from the third copy, in `build/lp/top`, with its spares in `build/lp/spare`, its GDS and views, the SRAM pins' arrivals and transitions against release 1.4's metal top, and its LEF view against release 1.2's |
| `make VARIANT=lp2 lp2-tile gds-lp2 views-lp2 lp2-report lp2-insertion check-lp2-lef` | the tile with gated registers from the fourth copy, in `build/lp2/tile`, with its spares in `build/lp2/spare`, its GDS and views, its register arrivals and port slacks against release 1.0's tile, and its LEF view against release 1.0's; `make gds-lp2-top` writes the gated top's GDS with it |
| `make lever-budget`, `make lever-measure` | each power lever of the tile priced on the spare tile's sign-off run, and measured in the new tile's |
| `make signoff` | every layout from a clean build: the released tile, top, ECO'd top, grade, spare bases, metal-ECO'd top and gated top, each checked against its release's DEF, then the tile with gated registers; the four levels handed off with the sign-off command and the release bars (the new tile and the 1.1 GHz grade's tile, then the gated top with the new tile and the grade's top), the released layouts that are no longer handed off not again; the SRAM pins' setup slack of both tops, the project's own checks on the grade and on the new tile under the gated top, and the new gates' toggles and the SRAM power in the sign-off workloads |
| `make handoff` | the hand-off views of the tile with gated registers and the top with gated SRAM clocks in `build/handoff` (release 1.5's set with `make handoff-lp`), and of the 1.1 GHz grade's tile and top in `build/handoff_1100`, each with a manifest and a comparison of its LEF views |
| `make own-checks-lp2` | the project's own checks on the new tile under the gated top, the spare checks, the insertion report, the LEF check and the fourth copy's proof among them, in `build/checks` |
| `make check-tile-gate-toggles`, `make check-tile-lp-views`, `make check-lp2-faults` | each new gate's clock against its enable in the tile's sign-off workload, the views' port arcs against release 1.0's, and the new tile's checks and the SRAM setup report on bad inputs |
| `make own-checks-lp` | the project's own checks on the spare tile under the top with gated SRAM clocks, the spare checks, the pin arrival report, the LEF check and the third copy's proof among them, in `build/checks` |
| `make check-sram-toggles`, `make sram-power`, `make power-breakdown` | each SRAM pin's edges against its enable, each SRAM's own power with its rates, and the workload power by unit and class, from the sign-off runs |
| `make check-lp-faults` | the new top's checks on bad inputs: pin arrival and transition, a gate closed in shift, a gate enabled high (through the sign-off's power step) and the proof on a gate enabled by the wrong port |
| `make own-checks-metal` | the project's own checks on the spare tile under the metal-ECO'd top, the spare checks among them, in `build/checks` |
| `make check-spare-faults`, `make check-revision-mutants` | the spare checks on bad inputs, and the metal copy's testbench against mutants of the layout revision's RTL lines |
| `make sram-setup-lp2`, `make GRADE=1100 sram-setup` | the worst setup slack at each group of SRAM input pins at the slow corner, of the 1.0 GHz gated top with the new tile and of the grade's top, in `build/lp2/top/sram_setup.tsv` and `build/top_1100/sram_setup.tsv` |
| `make check-ci-lp-faults` | CI's own checks of the handed-off 1.0 GHz tile on bad inputs: placed design, floorplan and scan, proof and random start |
| `make own-checks-1100` | the project's own checks on the 1.1 GHz grade's tile and top, its constraints and its hand-off, with their logs in `build/checks_1100` |
| `make readme-picture`, `make readme-picture-1100` | the small pictures of the routed levels handed off at each grade in `runs/` |

The project needs the sign-off command `signoff`, which holds the locked limits of both levels
(`signoff/*.limits.toml`), OpenROAD, KLayout, Verilator and Python 3.11 with NumPy. The
synthesis, layout, simulation and equivalence tools, their versions and which step each runs
are described in [tools/README.rst](tools/README.rst). `build/` holds every result and is not
committed.

## Documents

- [doc/specification.rst](doc/specification.rst): the function, number formats, schedule,
  resets, clocks and floorplan, with the main sizes and margins derived.
- [doc/interface.rst](doc/interface.rst): every port and register of both levels. Release 1.2's
  STATUS bit 2 is described in the copy that `make eco-source` writes to `build/eco/source/doc/`
  from [eco/status_event.patch](eco/status_event.patch), which changes the specification too,
  and release 1.4's layout revision in INFO in the copy that `make metal-source` writes to
  `build/metal/source/doc/` from [eco/layout_revision.patch](eco/layout_revision.patch).
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and the test or run
  that covers each finding.
- [doc/integration.rst](doc/integration.rst): placing the block in a chip, its clocks, port
  budgets, resets, scan, power and hand-off views, the spare map and the layout revision.
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.7 to 1.0, what is signed off and
  the known limits.
- [doc/flow.rst](doc/flow.rst) and [doc/top_floorplan.rst](doc/top_floorplan.rst): the
  physical plans of the tile and the top, the ECO stage with how to make the next ECO, the spare
  stage, the metal-only ECO, the top with gated SRAM clocks and the tile with gated registers.
- [runs/runs.rst](runs/runs.rst): the table of runs and the records of the runs that decided
  something.
