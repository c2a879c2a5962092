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
`rxdsp_top`.

![The routed tile (left) beside the routed top, with two rows of eight tiles on either side of the spine](runs/rxdsp_levels_small.png)

## Targets and results

Release 1.1 lays out the top again, with the RTL, the tile and the tile's layout of release 1.0
(commit be92c87). The spine's bus registers now stand in bit-ordered slices under the tile pins
they serve, and the top's clock tree has scripted corrections (`doc/top_floorplan.rst`,
`runs/top_bus_slices.rst`, `runs/top_clock.rst`). One `make signoff` of a fresh clone of the
release commit 776cb75 gave SIGNOFF PASS for the tile and for the top, and every one of
the project's own checks passed (run U10, `runs/clean_signoff.rst`, excerpts in
`runs/signoff/*_clean_1_1.txt`), and `make handoff` in the same clone built the hand-off views.
A scripted clock trunk with matched taps was laid out and not kept (`runs/top_clock.rst`).
Release 1.0 stays buildable from its commit. The RTL was frozen at commit f17a1ab; since then
only the dispatcher and the decision buffer were rewritten, and `make check-rtl-frozen` proves
both equal to their frozen RTL.

Figures come from the sign-off command's run U10 unless the last column names one of the
project's own checks (`make own-checks`, `checks.mk`), which ran in the same `make signoff`.
Slack is the worst over both modes. Where release 1.0's top differs, its figure (run U7) is
given in brackets.

| Target (specification) | Tile `rxdsp_tile` | Top `rxdsp_top` | Source |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C: setup | +27.3 ps | +73.9 ps (+45.0) | sign-off slack |
| Hold met at FF | +8.0 ps | +9.0 ps (+5.2) | sign-off slack |
| Flat timing across the hierarchy | n/a | setup +20.0 ps, hold +8.5 ps (func); setup +958.1 ps (+966.0), hold +8.5 ps (shift) | own flat timing |
| AXI4-Lite at 500 MHz from the core clock | n/a | `axi_clk` divided, timed in both modes | sign-off slack |
| Scan shift at 100 MHz, full scan | 4 chains of 813 or 814 flops | 16 chains of 3,556 or 3,557 flops through the tiles | sign-off slack, own scan shift simulation of every chain |
| Clock gating | 40 clock gates | 33 clock gates | flow's final report |
| Uncertainty 30 ps setup, 10 ps hold | met | met | sign-off sdc |
| Core skew within 100 ps across the hierarchy | 5.7 ps at the port registers (SS) | 85.2 ps slow, 45.3 ps fast (88.8, 53.9), over 56,915 clock pins with the tiles and `axi_clk` | own skew check (flat) |
| Port budgets ADC 500, FEC 400, pass-through 550/450, AXI4-Lite 800 ps | tile budgets 600/400, 750/700 ps | met | sign-off sdc and slack |
| SLVT at most 32 % of cells | 6.7 % | 0.2 % (2.1 %), 6.3 % with the tiles | own Vt check |
| Tile about 2:1 at 58 %, M1 to M6 | 99.90 x 51.03 um (1.96:1), 58.2 %, signals to M6 | n/a | own floorplan check |
| Top rectangle on M1 to M7, channels at most 12 um, M8 and M9 for power | n/a | 889.22 x 158.22 um, channels 9.97 to 10.01 um, signals to M7 | own floorplan check |
| Outline at RTL freeze | 5,097.9 um2 (at most 5,150) | 140,692 um2 (at most 142,000) | sign-off goals |
| Static IR drop within 3 % (0.8 % tile, 2.2 % top), 3.5 mW per SRAM | 0.19 % VDD, 0.20 % VSS | 0.72 % VDD, 0.94 % VSS (estimate: typical SRAM view) | sign-off ir, power |
| 13.4 symbols per tributary per cycle | n/a | 13.474 | testbench workload run |
| Planned size: tile 29,000 cells, top 16,000 | 15,987 synthesized, 18,712 placed at `FFE_TAPS` = 11 | 12,268 synthesized, 19,128 placed (30,093) | sign-off size, flow's final report |
| Slice registers within 2 um of their sites | 1,093 registers, 0.00 um | 3,544 registers, 0.00 um | own slice check |
| Mutants, coverage | 28 of 30, control 20 of 20; lines and branches 100 % | 29 of 30, control 19 of 20; lines and branches 100 % | sign-off mutants, coverage |
| DRC, LVS | 0 judged markers, 59 of 60 windows read over 28 draws; LVS clean | 0 judged markers, 652 of 1,424 windows read over 5 draws of the 1.1 layout; LVS clean | sign-off drc, lvs, `runs/drc_windows.rst` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | `runs/signoff/` |

The aims of release 1.1 for the top, against release 1.0:

| Figure | 1.0 (U7) | 1.1 aim | 1.1 | Result |
|---|---|---|---|---|
| Top own placed cells (no macros, taps or fill) | 30,093 | at most 24,000 | 19,128 | met |
| Top hold buffers | 2,459 | at most 1,200 | 2,247 | missed |
| Workload power (TT, tiles included) | 231.0 mW | at most 227.0 mW | 228.5 mW; the top's own clock network 3.617 mW (3.882) | missed |
| Core skew across both levels, slow and fast | 88.8 / 53.9 ps | at most 60 / 45 ps | 85.2 / 45.3 ps | missed |
| Mean clock arrival at the tile registers, slow | 506.4 ps | at most 450 ps | 528.4 ps | missed |
| Sign-off | PASS at both levels | PASS at both levels, all own checks pass | SIGNOFF PASS at both levels, 14 own checks passed (U10) | met |
| Top setup at SS, hold at FF, flat setup and hold | +45.0, +5.2, +20.0 / +8.5 ps | met, each reported | +73.9, +9.0, +20.0 / +8.5 ps | met |
| Die, channels, pins, power grid, IR drop | as 1.0 | unchanged outline and pins, IR within the specification's share | die, pins, special nets and macro places byte for byte those of 1.0; IR 0.72 / 0.94 % | met |

The aims that are missed stand in `signoff/pending` with their reasons. What else stays open or
partly checked is listed in the release notes: SRAM figures rest on a typical-only model with no
layout, the sign-off DRC reads a sample of each die's windows, the hand-off SDC names its
port-budget reference as a pin rather than a number, and the top's size is over its plan.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the top-level testbench (11 runs), the tile testbench and the random-start reset runs on the RTL |
| `make ci` | what CI runs: the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the tile's flow through placement with its checks, equivalence of that netlist with the RTL, the early sign-off of both levels, the floorplan check and the random-start reset runs |
| `make views-tile gds-tile` | the tile from synthesis to GDS, LEF and Liberty at the slow, typical and fast corners |
| `make gds-top views-top` | the top from synthesis to GDS, LEF and Liberty |
| `make signoff` | both levels from a clean build through the sign-off command, then the project's own checks |
| `make handoff` | the hand-off views of both levels in `build/handoff`, with a manifest |
| `make readme-picture` | the small pictures of both routed levels in `runs/` |

The project needs the sign-off command `signoff`, which holds the locked limits of both levels
(`signoff/*.limits.toml`), OpenROAD, KLayout, Verilator and Python 3.11 with NumPy. The
synthesis, layout, simulation and equivalence tools, their versions and which step each runs
are described in [tools/README.rst](tools/README.rst). `build/` holds every result and is not
committed.

## Documents

- [doc/specification.rst](doc/specification.rst): the function, number formats, schedule,
  resets, clocks and floorplan, with the main sizes and margins derived.
- [doc/interface.rst](doc/interface.rst): every port and register of both levels.
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and the test or run
  that covers each finding.
- [doc/integration.rst](doc/integration.rst): placing the block in a chip, its clocks, port
  budgets, resets, scan, power and hand-off views.
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.1 and 1.0, what is signed off and
  the known limits.
- [doc/flow.rst](doc/flow.rst) and [doc/top_floorplan.rst](doc/top_floorplan.rst): the
  physical plans of the tile and the top.
- [runs/runs.rst](runs/runs.rst): the table of runs and the records of the runs that decided
  something.
