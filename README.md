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

![The routed top: two rows of eight tiles on either side of the spine](runs/rxdsp_top_small.png)

## Targets and results

The tile is signed off: the sign-off command gave SIGNOFF PASS on the routed tile (layout of
commit 344a5c7, run recorded in commit f433902, `runs/tile_signoff.rst`). **The top is not signed
off.** Its last whole run (layout of commit 2ab1daf, run recorded in the commit that adds this README, `runs/top_signoff.rst`) leaves one check open, the mutation check, which the
sign-off command cannot run on this design because the mutated netlist it writes does not build
(`signoff/pending`, a `tool:` row). The tile's mutation check, run through the same top-level
testbench, passes and stands in for it. The project's own flat timing across the hierarchy
also misses one shift-mode hold path by 6.2 ps and is listed there too. The RTL is frozen at
commit f17a1ab; later commits changed only constraints, flow scripts, tests and documents.
`make signoff` rebuilds both levels from a clean checkout and runs the command and the
project's own checks.

Figures come from the sign-off command's runs unless the last column names one of the
project's own checks (`make own-checks`, `checks.mk`). Slack is the worst over both modes.

| Target (specification) | Tile `rxdsp_tile` | Top `rxdsp_top` | Source |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C: setup | +27.3 ps | +52.9 ps | sign-off slack |
| Hold met at FF | +8.0 ps | +8.4 ps | sign-off slack |
| AXI4-Lite at 500 MHz from the core clock | n/a | `axi_clk` divided, timed in both modes | sign-off slack |
| Scan shift at 100 MHz, full scan | 4 chains, 3,255 flops, setup +4,741 ps | 16 chains through the tiles, 4,824 own flops | sign-off slack, own scan shift simulation of every chain |
| Clock gating | 36 clock gates | 33 clock gates | synthesis |
| Uncertainty 30 ps setup, 10 ps hold | met | met | sign-off sdc |
| Core skew within 100 ps across the hierarchy | 20.6 ps | 83.4 ps slow, 80.4 ps fast, 16 tiles and `axi_clk` included | own skew check (flat) |
| Port budgets ADC 500, FEC 400, pass-through 550/450, AXI4-Lite 800 ps | tile budgets 600/400, 750/700 ps | met | sign-off sdc and slack |
| SLVT at most 32 % of cells | 6.7 % | 1.5 %, 6.2 % with the tiles | own Vt check |
| Tile about 2:1 at 58 %, M1 to M6 | 99.90 x 51.03 um (1.96:1), 58.2 %, M2 to M6 signals | n/a | sign-off placement, own floorplan check |
| Top rectangle on M1 to M7, channels at most 12 um, M8 and M9 for power | n/a | 889.22 x 158.22 um, channels 9.97 to 10.01 um, signals to M7 | own floorplan check |
| Static IR drop within 3 % (0.8 % tile, 2.2 % top), 3.5 mW per SRAM | 0.20 % | 0.94 %, each SRAM 5.54 mW (estimate: typical SRAM view) | sign-off ir, power |
| 13.4 symbols per tributary per cycle | n/a | 13.474 | testbench workload run |
| Planned size: tile 29,000 cells, top 16,000 | 15,987 synthesized, 18,712 placed at `FFE_TAPS` = 11 | 12,329 synthesized, 29,501 placed | sign-off size, placement |
| Slice registers within 2 um of their sites | 1,093 registers, 0.00 um | n/a | own slice check |
| DRC, LVS | 0 judged markers, LVS clean | 0 judged markers, LVS clean | sign-off drc, lvs |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN (28 passed, mutants open: `tool:` row) | `runs/signoff/` |


## Using the repository

| Command | What it does |
|---|---|
| `make test` | the top-level testbench (11 runs) and the tile testbench (3 runs) on the RTL |
| `make ci` | what CI runs: the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the tile's flow through placement with its checks, equivalence of that netlist with the RTL, the early sign-off of both levels and the floorplan check |
| `make views-tile gds-tile` | the tile from synthesis to GDS, LEF and Liberty at the slow, typical and fast corners |
| `make gds-top views-top` | the top from synthesis to GDS, LEF and Liberty |
| `make signoff` | both levels from a clean build through the sign-off command, then the project's own checks |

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
- [doc/flow.rst](doc/flow.rst) and [doc/top_floorplan.rst](doc/top_floorplan.rst): the
  physical plans of the tile and the top.
- [runs/runs.rst](runs/runs.rst): the table of runs and the records of the runs that decided
  something.
