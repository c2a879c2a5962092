# Project checks and continuous integration

ifndef CHECKS_MK_READ
CHECKS_MK_READ := 1

ifeq ($(filter %tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build

# A speed grade's checks read its own build, settings, constraints, limits
# and hand-off, and write to their own folder
GRADE ?=
GRADE_SUFFIX ?= $(if $(GRADE),_$(GRADE))
TILE ?= $(BUILD)/tile$(GRADE_SUFFIX)
TOP ?= $(BUILD)/top$(GRADE_SUFFIX)
TILE_SETTINGS ?= flow/tile$(GRADE_SUFFIX).cfg
TOP_SETTINGS ?= flow/top$(GRADE_SUFFIX).cfg
HANDOFF ?= $(BUILD)/handoff$(GRADE_SUFFIX)
CHECKS := $(BUILD)/checks$(GRADE_SUFFIX)
PYTHON ?= python3

# Sub-makes read the same files, whether the Makefile includes this one or not
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f checks.mk

# Commands expected from tools/tools.mk. Until it defines them, each of these
# stands in and fails with its name, so that a check never passes unrun.
ifndef SIMULATE_RTL
SIMULATE_RTL = echo "SIMULATE_RTL (the simulator command for RTL, with FILE_LIST and TOP_MODULE in place of the file list and the top) is not defined in tools/tools.mk"; false
endif
ifndef SIMULATE_NETLIST
SIMULATE_NETLIST = echo "SIMULATE_NETLIST (the simulator command for a netlist with the kit's cell models, with FILE_LIST and TOP_MODULE) is not defined in tools/tools.mk"; false
endif
ifndef run_equivalence
run_equivalence = echo "run_equivalence (netlist, top module, log, and optionally a source copy, its synthesis stages and a work folder: the equivalence check of a netlist against the RTL) is not defined in tools/tools.mk"; false
endif
ifndef run_rtl_equivalence
run_rtl_equivalence = echo "run_rtl_equivalence (commit, module, log: the equivalence check of a module against its RTL at a commit) is not defined in tools/tools.mk"; false
endif
ifndef simulate_random_start_with
simulate_random_start_with = echo "simulate_random_start_with (SIMULATE_RANDOM_START with more source files and plusargs) is not defined in tools/tools.mk"; false
endif
ifndef run_layout
run_layout = echo "run_layout (script, log) is not defined in tools/tools.mk"; false
endif

# Kit views
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
kit_libs = $(foreach flavor,L R SL,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
             AO_$(flavor)VT_$(1)_nldm_211120.lib.gz INVBUF_$(flavor)VT_$(1)_nldm_220122.lib.gz \
             OA_$(flavor)VT_$(1)_nldm_211120.lib.gz SEQ_$(flavor)VT_$(1)_nldm_220123.lib \
             SIMPLE_$(flavor)VT_$(1)_nldm_211120.lib.gz))
SLOW_LIBS := $(call kit_libs,SS) $(SRAM_LIB)
FAST_LIBS := $(call kit_libs,FF) $(SRAM_LIB)

# Flow outputs that the checks read
TILE_PLACED_DEF ?= $(TILE)/3_place.def
TILE_PLACED_NETLIST ?= $(TILE)/3_place.v
TILE_FINAL_DEF ?= $(TILE)/6_final.def
TILE_FINAL_NETLIST ?= $(TILE)/6_final.v
TILE_SYNTH_NETLIST ?= $(TILE)/synth.v
TILE_SLICES ?= $(TILE)/slices.tsv
TOP_SLICES ?= $(TOP)/slices.tsv
TILE_LEF ?= $(TILE)/rxdsp_tile.lef
TILE_SPEF_SLOW ?= $(TILE)/6_final_slow.spef
TILE_SPEF_FAST ?= $(TILE)/6_final_fast.spef
TOP_FINAL_DEF ?= $(TOP)/6_final.def
TOP_FINAL_NETLIST ?= $(TOP)/6_final.v
TOP_SYNTH_NETLIST ?= $(TOP)/synth.v
TOP_SPEF_SLOW ?= $(TOP)/6_final_slow.spef
TOP_SPEF_FAST ?= $(TOP)/6_final_fast.spef
FLOORPLAN_TILE_DEF ?= $(TILE_FINAL_DEF)
FLOORPLAN_TILE_SETTINGS ?= $(TILE_SETTINGS)
FLOORPLAN_TOP_DEF ?= $(TOP_FINAL_DEF)
SDC_FILES ?= $(wildcard constraints/*.sdc)
FLAT_SDC_DIR ?= $(HANDOFF)/rxdsp_top
FLAT_HANDOFF_SDC := $(foreach mode,func shift,$(foreach corner,slow fast,$(HANDOFF)/rxdsp_top/rxdsp_top_$(mode)_$(corner).sdc))
SKEW_SDC ?= constraints/rxdsp_top$(GRADE_SUFFIX)_func.sdc
FLAT_LIMITS ?= signoff/rxdsp_top$(GRADE_SUFFIX).limits.toml

.PHONY: own-checks own-checks-1100 check-rtl-frozen check-floorplan check-floorplan-tile check-floorplan-top check-slices check-vt \
        check-flat-timing check-skew check-scan check-scan-tile check-scan-top check-four-state \
        check-four-state-rtl check-four-state-netlist check-sdc-clock-slew check-placed check-faults \
        ci ci-steps

OWN_CHECKS := check-rtl-frozen check-floorplan-tile check-floorplan-top check-slices check-vt check-flat-timing check-skew \
              check-scan-tile check-scan-top check-four-state-rtl check-four-state-netlist check-sdc-clock-slew

# Run every check, go on past a failure, and count
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	    echo "== $$check"; \
	    if $(CHECKS_MAKE) $$check; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "== $$check failed"; fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The same checks on the 1.1 GHz grade, into $(BUILD)/checks_1100
own-checks-1100:
	$(CHECKS_MAKE) own-checks GRADE=1100

# Modules changed since the RTL freeze, each against its frozen RTL
RTL_FREEZE := f17a1ab
RTL_CHANGED := dispatcher decision_buffer

# Both patched copies of the RTL against release 1.1 at the top's ports: the
# ECO's with the STATUS event bit turned off, and the metal ECO's with the
# event bit and the layout revision turned off
ECO_RELEASE := 776cb75
ECO_SOURCE ?= $(BUILD)/eco/source
ECO_RESTRICTION ?= eco/status_event_disabled.patch
METAL_SOURCE ?= $(BUILD)/metal/source
METAL_RESTRICTION ?= eco/layout_revision_disabled.patch
METAL_EQUIVALENCE ?= $(BUILD)/equivalence/metal_rxdsp_top

check-rtl-frozen:
	mkdir -p $(CHECKS)
	for module in $(RTL_CHANGED); do \
	    $(call run_rtl_equivalence,$(RTL_FREEZE),$$module,$(CHECKS)/rtl_frozen_$$module.log) || exit 1; \
	done
	tools/eco_rtl_equivalence.sh $(ECO_RELEASE) $(ECO_SOURCE) $(ECO_RESTRICTION) $(CHECKS)/rtl_frozen_eco.log
	tools/eco_rtl_equivalence.sh $(ECO_RELEASE) $(METAL_SOURCE) $(METAL_RESTRICTION) $(CHECKS)/rtl_frozen_metal.log \
	    $(METAL_EQUIVALENCE)

# Floorplan, pins, layers, macros, keep-outs, supply and scan chains
check-floorplan: check-floorplan-tile check-floorplan-top

check-floorplan-tile:
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_floorplan.py --level tile --def $(FLOORPLAN_TILE_DEF) --settings $(FLOORPLAN_TILE_SETTINGS) \
	    --lef $(KIT_LEFS) --chains-out $(CHECKS)/tile_chains.txt $(if $(SPARE_LIST_TILE),--spares $(SPARE_LIST_TILE))

check-floorplan-top:
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_floorplan.py --level top --def $(FLOORPLAN_TOP_DEF) --settings $(TOP_SETTINGS) \
	    --lef $(KIT_LEFS) $(SRAM_LEF) $(TILE_LEF) --chains-out $(CHECKS)/top_chains.txt \
	    $(if $(SPARE_LIST_TOP),--spares $(SPARE_LIST_TOP))

# Slice registers near their sites in the routed tile and top
check-slices:
	$(PYTHON) scripts/slice_check.py --sites $(TILE_SLICES) --def $(TILE_FINAL_DEF)
	$(PYTHON) scripts/slice_check.py --sites $(TOP_SLICES) --def $(TOP_FINAL_DEF)

# SLVT share at each level
check-vt:
	$(PYTHON) scripts/vt_share.py --tile $(TILE_FINAL_DEF) --top $(TOP_FINAL_DEF)

# Flat timing and skew across the hierarchy, in the router's shell
flat_environment = FLAT_TOP_NETLIST=$(TOP_FINAL_NETLIST) FLAT_TILE_NETLIST=$(TILE_FINAL_NETLIST) \
    FLAT_SLOW_LIBS="$(SLOW_LIBS)" FLAT_FAST_LIBS="$(FAST_LIBS)" \
    FLAT_SPEF_TOP_SLOW=$(TOP_SPEF_SLOW) FLAT_SPEF_TOP_FAST=$(TOP_SPEF_FAST) \
    FLAT_SPEF_TILE_SLOW=$(TILE_SPEF_SLOW) FLAT_SPEF_TILE_FAST=$(TILE_SPEF_FAST) FLAT_LIMITS=$(FLAT_LIMITS)

# Clock names or patterns with their locked periods in ps, in the mode that the shell variable mode names
locked_periods = periods="$$($(PYTHON) scripts/locked_periods.py $(FLAT_LIMITS) $$mode)" || exit 1

# One corner a session, because a divided clock's latency mixes loaded corners.
# Each session reads the top's hand-off constraints of its mode and corner, so
# that port budgets count from the reference register that the top's sign-off
# and chip integration count from. The constraints' own mean over every
# register of the hierarchy lies about 11 ps earlier, dominated by the tiles.
# Each session fails first where a clock's period is not the one that the
# level's limits lock for the mode.
check-flat-timing: THREADS := 4
check-flat-timing: $(FLAT_HANDOFF_SDC)
	mkdir -p $(CHECKS)
	for mode in func shift; do $(locked_periods); for corner in slow fast; do \
	    $(flat_environment) FLAT_MODE=$$mode FLAT_CORNERS=$$corner FLAT_SDC=$(FLAT_SDC_DIR)/rxdsp_top_$${mode}_$$corner.sdc \
	    FLAT_LOCKED_PERIODS="$$periods" \
	    $(call run_layout,scripts/flat_timing.tcl,$(CHECKS)/flat_timing_$${mode}_$$corner.log) || exit 1; \
	done; done

check-skew: THREADS := 4
check-skew:
	mkdir -p $(CHECKS)
	mode=func; $(locked_periods); for corner in slow fast; do \
	    $(flat_environment) FLAT_MODE=$$mode FLAT_CORNERS=$$corner FLAT_SDC=$(SKEW_SDC) FLAT_LOCKED_PERIODS="$$periods" \
	    $(call run_layout,scripts/core_skew.tcl,$(CHECKS)/core_skew_$$corner.log) || exit 1; \
	done

# Scan shift through every chain of the final netlists
check-scan: check-scan-tile check-scan-top

check-scan-tile:
	$(PYTHON) scripts/sim_check.py --command '$(SIMULATE_NETLIST)' --out $(CHECKS)/scan_tile --top rxdsp_tile \
	    --cell-models $(CELL_MODELS) scan --netlist $(TILE_FINAL_NETLIST) --lef $(KIT_LEFS)

check-scan-top:
	$(PYTHON) scripts/sim_check.py --command '$(SIMULATE_NETLIST)' --out $(CHECKS)/scan_top --top rxdsp_top \
	    --cell-models $(CELL_MODELS) --model tb/models/fakeregfile_128x64.v \
	    scan --netlist $(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST) --lef $(KIT_LEFS) $(SRAM_LEF)

# Control outputs known after reset, on RTL and on the synthesized netlists.
# A speed grade's top has release 1.2's function, from the ECO's patched copy.
TOP_RTL_CHECKED ?= $(addprefix $(if $(GRADE),$(ECO_SOURCE)/),$(sort $(wildcard rtl/common/*.v rtl/tile/*.v rtl/top/*.v)))
TOP_RTL_MODELS ?=

check-four-state: check-four-state-rtl check-four-state-netlist

check-four-state-rtl:
	$(PYTHON) scripts/sim_check.py --command '$(SIMULATE_RTL)' --out $(CHECKS)/four_state_tile_rtl --top rxdsp_tile \
	    --model tb/models/asap7_cells.v four-state --rtl rtl/common/clock_gate.v $(sort $(wildcard rtl/tile/*.v))
	$(PYTHON) scripts/sim_check.py --command '$(SIMULATE_RTL)' --out $(CHECKS)/four_state_top_rtl --top rxdsp_top \
	    --model tb/models/asap7_cells.v --model tb/models/fakeregfile_128x64.v $(addprefix --model ,$(TOP_RTL_MODELS)) \
	    four-state --rtl $(TOP_RTL_CHECKED)

check-four-state-netlist:
	$(PYTHON) scripts/sim_check.py --command '$(SIMULATE_NETLIST)' --out $(CHECKS)/four_state_tile_netlist \
	    --top rxdsp_tile --cell-models $(CELL_MODELS) four-state --netlist $(TILE_SYNTH_NETLIST)
	$(PYTHON) scripts/sim_check.py --command '$(SIMULATE_NETLIST)' --out $(CHECKS)/four_state_top_netlist \
	    --top rxdsp_top --cell-models $(CELL_MODELS) --model tb/models/fakeregfile_128x64.v \
	    four-state --netlist $(TOP_SYNTH_NETLIST) $(TILE_SYNTH_NETLIST)

# A slew limit on clock paths would need its own measurement on the final
# layout, which the project does not have, so none may be set.
check-sdc-clock-slew:
	@if [ -z "$(SDC_FILES)" ]; then echo "check-sdc-clock-slew: no constraints to read"; exit 1; fi
	@if grep -n 'set_max_transition.*-clock_path' $(SDC_FILES); then \
	    echo "check-sdc-clock-slew: FAIL, a clock-path slew limit is set"; exit 1; fi
	@echo "check-sdc-clock-slew: no clock-path slew limit in $(words $(SDC_FILES)) files"

# Placed tile: constraints that match, endpoints, legality and supply
PLACED_DEF ?= $(TILE_PLACED_DEF)
PLACED_LEVEL ?= rxdsp_tile
PLACED_SDC_DIR ?= constraints
PLACED_MACRO_LEFS ?=
PLACED_MACRO_LIBS ?=

check-placed: THREADS := 4
check-placed:
	mkdir -p $(CHECKS)
	for mode in func shift; do \
	    PLACED_DEF=$(PLACED_DEF) PLACED_SDC=$(PLACED_SDC_DIR)/$(PLACED_LEVEL)_$$mode.sdc \
	    PLACED_LEFS="$(KIT_LEFS) $(PLACED_MACRO_LEFS)" PLACED_LIBS="$(call kit_libs,SS) $(PLACED_MACRO_LIBS)" \
	    $(call run_layout,scripts/check_placed.tcl,$(CHECKS)/placed_$$mode.log) || exit 1; \
	done

# Power sources of the top, from the routed M9 straps and the bumps of the top's settings
POWER_CONFIG ?= signoff/rxdsp_top$(GRADE_SUFFIX).toml
power_sources = $(PYTHON) scripts/power_sources.py --def $(TOP_FINAL_DEF) --settings $(TOP_SETTINGS) \
    --config $(POWER_CONFIG)

.PHONY: power-sources-top check-power-sources
OWN_CHECKS += check-power-sources

power-sources-top:
	$(power_sources) write

check-power-sources:
	$(power_sources) check

# A speed grade's tile budgets in its constraints against its sign-off
# configuration. The early sign-off fails only a budget below the
# configuration's, so a larger one would pass unseen.
TILE_BUDGETS ?= constraints/rxdsp_tile$(GRADE_SUFFIX)_budgets.tcl
TILE_CONFIG ?= signoff/rxdsp_tile$(GRADE_SUFFIX).toml

.PHONY: check-tile-budgets
OWN_CHECKS += $(if $(GRADE),check-tile-budgets)

check-tile-budgets:
	$(PYTHON) scripts/budget_match.py $(TILE_BUDGETS) $(TILE_CONFIG)

include tests/faults/faults.mk
include spare_checks.mk

# The speed grade's checks on bad inputs: a fixed core one row taller than the
# placed tile, and the hand-off constraints of one grade against the locked
# periods of the other
.PHONY: fault-floorplan-rows fault-flat-period fault-tile-budgets

fault-floorplan-rows:
	@$(call expect_failure,$@,mkdir -p $(FAULTS)/rows && cp flow/tile.cfg $(FAULTS)/rows/tile.cfg && \
	    sed 's/^set core_rows .*/set core_rows 182/' flow/tile_1100.cfg > $(FAULTS)/rows/tile_1100.cfg && \
	    $(PYTHON) scripts/check_floorplan.py --level tile --def $(TILE_PLACED_DEF) --settings $(FAULTS)/rows/tile_1100.cfg \
	    --lef $(KIT_LEFS),the DEF has 181 rows where the flow fixes 182)

fault-tile-budgets:
	@$(call expect_failure,$@,mkdir -p $(FAULTS)/budgets && \
	    sed 's/core 545/core 600/' constraints/rxdsp_tile_1100_budgets.tcl > $(FAULTS)/budgets/budgets.tcl && \
	    $(PYTHON) scripts/budget_match.py $(FAULTS)/budgets/budgets.tcl signoff/rxdsp_tile_1100.toml,budgets differ)

fault-flat-period:
	@$(call expect_failure,$@,$(CHECKS_MAKE) check-flat-timing \
	    FLAT_LIMITS=signoff/rxdsp_top$(if $(GRADE),,_1100).limits.toml,does not hold the periods)

# Continuous integration: each step records its result, and make goes on past a failure
CI_OUT := $(BUILD)/ci
# The bench passes on the RTL and the RTL is frozen, so mutants and coverage run too
CI_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
CI_GRADE_CHECKS ?= lock,design
CI_SPARE_CHECKS ?= lock,design,bench
CI_PLACE_TARGET ?= place-tile
CI_TOP_SYNTH_TARGET ?= synth-top
CI_STEPS := ci-bench-top ci-bench-eco ci-bench-metal ci-bench-lp ci-bench-lp2 ci-bench-tile ci-sources ci-place-tile-lp \
            ci-synth-top-lp ci-place-tile ci-synth-top ci-random-start ci-random-start-lp2 ci-placed-tile-lp \
            ci-equivalence-tile-lp ci-early-tile-lp ci-early-top-lp2 ci-floorplan-tile-lp ci-design-tile-1100 \
            ci-design-top-1100 ci-early-tile-1100 ci-early-top-1100 ci-budgets-1100 ci-design-spare ci-design-tile-lp

# Steps run side by side, the six benches first, because a top's bench is
# the longest step. The new tile's placement and the gated top's synthesis
# come next, so that their checks finish long before the benches. A bench's
# mutant check runs one proof process for each core it is given, of up to
# 0.8 GB each, so each bench gets CI_BENCH_CORES cores to keep six benches
# within the machine's memory.
CI_JOBS ?= 8
CI_BENCH_CORES ?= 6

ci_step = mkdir -p $(CI_OUT)/steps; started=$$(date +%s); \
    if ( $(2) ) > $(CI_OUT)/$(1).log 2>&1; then echo pass > $(CI_OUT)/steps/$(1); \
    echo "$(1): pass in $$(( $$(date +%s) - started )) s"; \
    else echo fail > $(CI_OUT)/steps/$(1); tail -n 40 $(CI_OUT)/$(1).log; \
    echo "$(1): FAIL in $$(( $$(date +%s) - started )) s (log $(CI_OUT)/$(1).log)"; exit 1; fi

ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)/steps
	-@$(CHECKS_MAKE) -k -j $(CI_JOBS) --output-sync=target $(CI_STEPS)
	@passed=$$(grep -l pass $(CI_OUT)/steps/* 2>/dev/null | wc -l); \
	echo "ci: $$passed of $(words $(CI_STEPS)) steps passed"; \
	[ $$passed -eq $(words $(CI_STEPS)) ]

ci-steps:
	@echo $(CI_STEPS)

ci-bench-tile:
	@$(call ci_step,$@,signoff run signoff/rxdsp_tile.toml -j $(CI_BENCH_CORES) --only $(CI_BENCH_CHECKS) --out $(CI_OUT)/bench_tile)

ci-bench-top:
	@$(call ci_step,$@,signoff run signoff/rxdsp_top.toml -j $(CI_BENCH_CORES) --only $(CI_BENCH_CHECKS) --out $(CI_OUT)/bench_top)

# The four patched copies of the sources, written once before the steps that
# read them, because each make of a copy first empties its folder
ci-sources:
	@$(call ci_step,$@,$(CHECKS_MAKE) eco-source metal-source lp-source lp2-source)

# The ECO's patched copy and the metal ECO's second copy, each with its own bench
ci-bench-eco: ci-sources
	@$(call ci_step,$@,signoff run signoff/rxdsp_top_eco.toml -j $(CI_BENCH_CORES) --only $(CI_BENCH_CHECKS) --out $(CI_OUT)/bench_eco)

ci-bench-metal: ci-sources
	@$(call ci_step,$@,signoff run signoff/rxdsp_top_metal.toml -j $(CI_BENCH_CORES) --only $(CI_BENCH_CHECKS) \
	    --out $(CI_OUT)/bench_metal)

# The third copy's bench, under the gated top's configuration
ci-bench-lp: ci-sources
	@$(call ci_step,$@,signoff run signoff/rxdsp_top_lp.toml -j $(CI_BENCH_CORES) --only $(CI_BENCH_CHECKS) \
	    --out $(CI_OUT)/bench_lp)

# Resets at their minimum length from random starts, three seeds
ci-random-start:
	@$(call ci_step,$@,SIMULATE_RANDOM_START='$(SIMULATE_RANDOM_START)' BENCH_BUILD=$(CI_OUT)/bench tb/run_random_start.sh)

# Release 1.0's placed tile and release 1.1's synthesized top, which the
# 1.1 GHz grade's early steps read
ci-place-tile:
	@$(call ci_step,$@,$(CHECKS_MAKE) $(CI_PLACE_TARGET) && { test -s $(TILE_PLACED_DEF) || { echo "no $(TILE_PLACED_DEF)"; false; }; })

ci-synth-top:
	@$(call ci_step,$@,$(CHECKS_MAKE) $(CI_TOP_SYNTH_TARGET) && { test -s $(TOP_SYNTH_NETLIST) || { echo "no $(TOP_SYNTH_NETLIST)"; false; }; })

# The 1.0 GHz levels handed off: the new tile placed from the fourth copy with
# its own settings, and the gated top synthesized from the third copy
.PHONY: ci-place-tile-lp ci-placed-tile-lp ci-equivalence-tile-lp ci-early-tile-lp ci-floorplan-tile-lp \
        ci-synth-top-lp ci-early-top-lp2 ci-random-start-lp2

CI_TILE_LP := $(LP2)/tile
CI_TOP_LP := $(LP)/top

ci-place-tile-lp: ci-sources
	@$(call ci_step,$@,$(CHECKS_MAKE) VARIANT=lp2 place-tile && \
	    { test -s $(CI_TILE_LP)/3_place.def || { echo "no $(CI_TILE_LP)/3_place.def"; false; }; })

ci-placed-tile-lp: ci-place-tile-lp
	@$(call ci_step,$@,$(CHECKS_MAKE) check-placed PLACED_DEF=$(CI_TILE_LP)/3_place.def CHECKS=$(CI_OUT)/checks_tile_lp)

# The placed netlist against the fourth copy's RTL, in a work folder apart
# from the proof of that RTL against the release's
ci-equivalence-tile-lp: ci-place-tile-lp
	@$(call ci_step,$@,$(call run_equivalence,$(CI_TILE_LP)/3_place.v,rxdsp_tile,$(CI_OUT)/equivalence_tile_lp.log, \
	    $(LP2_SOURCE),$(CI_TILE_LP)/stages,$(BUILD)/equivalence/placed_lp2_rxdsp_tile))

ci-early-tile-lp: ci-place-tile-lp
	@$(call ci_step,$@,signoff run signoff/rxdsp_tile_lp.toml --early $(CI_TILE_LP)/3_place.def --out $(CI_OUT)/early_tile_lp)

ci-floorplan-tile-lp: ci-place-tile-lp
	@$(call ci_step,$@,$(CHECKS_MAKE) VARIANT=lp2 check-floorplan-tile FLOORPLAN_TILE_DEF=$(CI_TILE_LP)/3_place.def \
	    CHECKS=$(CI_OUT)/checks_tile_lp)

ci-synth-top-lp: ci-sources
	@$(call ci_step,$@,$(CHECKS_MAKE) VARIANT=lp synth-top && \
	    { test -s $(CI_TOP_LP)/synth.v || { echo "no $(CI_TOP_LP)/synth.v"; false; }; })

ci-early-top-lp2: ci-synth-top-lp
	@$(call ci_step,$@,signoff run signoff/rxdsp_top_lp2.toml --early $(CI_TOP_LP)/synth.v --out $(CI_OUT)/early_top_lp2)

# Random starts of the fourth copy's tile under the gated top, with the
# copy's own bench scripts, which run the copy's RTL and bench from the copy's
# folder. The copy must differ from the third only in rtl/tile. The SRAM
# wrapper's clock gate needs its cell model beside the bench's, and the bench
# its cases, which the copy does not hold.
random_start_lp2 = diff -r -x tile $(LP_SOURCE)/rtl $(1)/rtl && \
    echo "random start: $(1)/rtl is $(LP_SOURCE)/rtl outside rtl/tile" && \
    { BENCH_BUILD=$(abspath $(2)) SIMULATE_RANDOM_START='$(call simulate_random_start_with, \
      $(abspath scripts/models/gated_sram_cells.v) +cases=$(abspath tests/cases))' \
      $(1)/tb/run_random_start.sh || { grep -h -m 1 ERROR $(2)/start_*/random_start_*/*.log | head -n 5; false; }; }

ci-random-start-lp2: ci-sources
	@$(call ci_step,$@,$(call random_start_lp2,$(LP2_SOURCE),$(CI_OUT)/random_start_lp2))

# The 1.1 GHz grade's configurations: lock and design, and its constraints
# judged early on the 1.0 GHz placed tile and synthesized top, which have the
# same ports and instance names
.PHONY: ci-design-tile-1100 ci-design-top-1100 ci-early-tile-1100 ci-early-top-1100 ci-budgets-1100

ci-design-tile-1100:
	@$(call ci_step,$@,signoff run signoff/rxdsp_tile_1100.toml --only $(CI_GRADE_CHECKS) --out $(CI_OUT)/design_tile_1100)

ci-design-top-1100: ci-sources
	@$(call ci_step,$@,signoff run signoff/rxdsp_top_1100.toml --only $(CI_GRADE_CHECKS) --out $(CI_OUT)/design_top_1100)

ci-budgets-1100:
	@$(call ci_step,$@,$(CHECKS_MAKE) check-tile-budgets GRADE=1100)

ci-early-tile-1100: ci-place-tile
	@$(call ci_step,$@,signoff run signoff/rxdsp_tile_1100.toml --early $(TILE_PLACED_DEF) --out $(CI_OUT)/early_tile_1100)

ci-early-top-1100: ci-synth-top
	@$(call ci_step,$@,signoff run signoff/rxdsp_top_1100.toml --early $(TOP_SYNTH_NETLIST) --out $(CI_OUT)/early_top_1100)

# The spare bases' configurations: lock, design and bench, without mutants and
# coverage, which the benches of the same sources run above. The top's reads
# the ECO's patched copy.
.PHONY: ci-sources ci-bench-metal ci-bench-lp ci-design-spare ci-bench-lp2 ci-design-tile-lp

ci-design-spare: ci-sources
	@$(call ci_step,$@,status=0; \
	    signoff run signoff/rxdsp_tile_spare.toml --only $(CI_SPARE_CHECKS) --out $(CI_OUT)/design_tile_spare & tile=$$!; \
	    signoff run signoff/rxdsp_top_spare.toml --only $(CI_SPARE_CHECKS) --out $(CI_OUT)/design_top_spare || status=1; \
	    wait $$tile || status=1; \
	    exit $$status)

# The fourth copy's bench under the gated top with the new tile, and the new
# tile's own configuration
ci-bench-lp2: ci-sources
	@$(call ci_step,$@,signoff run signoff/rxdsp_top_lp2.toml -j $(CI_BENCH_CORES) --only $(CI_BENCH_CHECKS) \
	    --out $(CI_OUT)/bench_lp2)

ci-design-tile-lp: ci-sources
	@$(call ci_step,$@,signoff run signoff/rxdsp_tile_lp.toml --only $(CI_SPARE_CHECKS) --out $(CI_OUT)/design_tile_lp)

endif

