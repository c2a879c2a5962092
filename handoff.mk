# Hand-off views of both levels, included by the Makefile

.PHONY: handoff handoff-1100 handoff-tile handoff-top handoff-sdc check-handoff-sdc handoff-views

# The 1.0 GHz hand-off is the tile with gated registers under the top with
# gated SRAM clocks and its spares, whose GDS then holds the new tile's.
# make handoff-lp writes release 1.5's set, with the spare tile, into its own
# folders. A speed grade's levels are its own routed layouts, and its
# hand-off has folders of its own.
LAYOUT_TILE ?= $(if $(GRADE),$(TILE),$(LP2_SPARE))
LAYOUT_TOP ?= $(if $(GRADE),$(TOP),$(LP_SPARE))
LAYOUT_TILE_VIEWS ?= $(if $(GRADE),$(TILE_COPY),$(LAYOUT_TILE))
LAYOUT_TOP_GDS ?= $(if $(GRADE),$(TOP),$(LP2_TOP))/rxdsp_top.gds
LAYOUT_TOP_VIEWS ?= $(if $(GRADE),$(TOP),$(LP2_TOP))

HANDOFF ?= $(BUILD)/handoff$(GRADE_SUFFIX)
HANDOFF_WORK ?= $(BUILD)/handoff_work$(GRADE_SUFFIX)
HANDOFF_TILE := $(HANDOFF)/rxdsp_tile
HANDOFF_TOP := $(HANDOFF)/rxdsp_top
HANDOFF_MODES := func shift
TILE_CORNERS := slow typical fast
TOP_CORNERS := slow fast
PYTHON ?= python3

HANDOFF_TILE_FILES := $(addprefix $(HANDOFF_TILE)/, rxdsp_tile.gds rxdsp_tile.lef \
    $(foreach corner,$(TILE_CORNERS),rxdsp_tile_$(corner).lib rxdsp_tile_$(corner).spef) \
    rxdsp_tile_lvs.v rxdsp_tile_sim.v slices.tcl slices.tsv \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(TILE_CORNERS),rxdsp_tile_$(mode)_$(corner).sdc)))

HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/, rxdsp_top.gds rxdsp_top.lef \
    $(foreach corner,$(TOP_CORNERS),rxdsp_top_$(corner).lib) \
    $(foreach corner,slow typical fast,rxdsp_top_$(corner).spef) \
    rxdsp_top_lvs.v rxdsp_top_sim.v \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(TOP_CORNERS),rxdsp_top_$(mode)_$(corner).sdc)))

HANDOFF_SDC_FILES := $(filter %.sdc,$(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES))

handoff: $(if $(GRADE),,lp-layout lp2-layout) $(HANDOFF)/manifest.csv $(if $(GRADE),,check-release-lef handoff-1100 check-grade-lef)
handoff-tile: $(HANDOFF_TILE_FILES)
handoff-top: $(HANDOFF_TOP_FILES)
handoff-sdc: $(HANDOFF_SDC_FILES)

# The 1.1 GHz grade's hand-off, beside the 1.0 GHz one
handoff-1100:
	$(MAKE) --no-print-directory handoff GRADE=1100

# Release 1.5's 1.0 GHz hand-off, the spare tile under the gated top
.PHONY: handoff-lp

handoff-lp:
	$(MAKE) --no-print-directory lp-layout
	$(MAKE) --no-print-directory $(BUILD)/handoff_lp/manifest.csv check-release-lef HANDOFF=$(BUILD)/handoff_lp \
	    HANDOFF_WORK=$(BUILD)/handoff_work_lp LAYOUT_TILE=$(SPARE_TILE) LAYOUT_TOP_GDS=$(LP_SPARE)/rxdsp_top.gds \
	    LAYOUT_TOP_VIEWS=$(LP_SPARE)

# The grade's LEF views against the 1.0 GHz ones: size, pins and pin shapes
# must be equal, and the differences are printed
.PHONY: check-grade-lef

check-grade-lef: handoff-1100 $(HANDOFF)/manifest.csv
	mkdir -p $(BUILD)/handoff_work_1100
	for level in tile top; do \
	    $(PYTHON) scripts/lef_compare.py $(HANDOFF)/rxdsp_$$level/rxdsp_$$level.lef \
	        $(BUILD)/handoff_1100/rxdsp_$$level/rxdsp_$$level.lef | tee $(BUILD)/handoff_work_1100/lef_compare_$$level.txt || exit 1; \
	done

# The 1.0 GHz LEF views against those of the releases that the spare stage
# and the metal ECO started from: release 1.0's tile and release 1.2's top
.PHONY: check-release-lef

check-release-lef: $(HANDOFF)/manifest.csv
	mkdir -p $(HANDOFF_WORK)
	$(PYTHON) scripts/lef_compare.py $(TILE)/rxdsp_tile.lef $(HANDOFF_TILE)/rxdsp_tile.lef | tee $(HANDOFF_WORK)/lef_compare_tile.txt
	$(PYTHON) scripts/lef_compare.py $(ECO_TOP)/rxdsp_top.lef $(HANDOFF_TOP)/rxdsp_top.lef | tee $(HANDOFF_WORK)/lef_compare_top.txt
	cmp $(TILE)/rxdsp_tile.lef $(HANDOFF_TILE)/rxdsp_tile.lef
	cmp $(ECO_TOP)/rxdsp_top.lef $(HANDOFF_TOP)/rxdsp_top.lef

# Manifest of every hand-off file, with the commit and the state of the tree
$(HANDOFF)/manifest.csv: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF) --build $(BUILD) --tile-layout $(patsubst $(BUILD)/%,%,$(LAYOUT_TILE)) \
	    --top-layout $(patsubst $(BUILD)/%,%,$(LAYOUT_TOP)) --top-gds $(patsubst $(BUILD)/%,%,$(LAYOUT_TOP_GDS)) \
	    --top-views $(patsubst $(BUILD)/%,%,$(LAYOUT_TOP_VIEWS)) \
	    --out $@$(if $(GRADE), --grade $(GRADE))

# Tile files as the flow wrote them
$(HANDOFF_TILE)/rxdsp_tile.gds: $(LAYOUT_TILE)/rxdsp_tile.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/rxdsp_tile.lef: $(LAYOUT_TILE)/rxdsp_tile.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/rxdsp_tile_%.lib: $(LAYOUT_TILE)/rxdsp_tile_%.lib
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/rxdsp_tile_%.spef: $(LAYOUT_TILE)/6_final.odb
	mkdir -p $(@D)
	cp $(LAYOUT_TILE)/6_final_$*.spef $@

$(HANDOFF_TILE)/rxdsp_tile_lvs.v: $(LAYOUT_TILE)/6_final.odb
	mkdir -p $(@D)
	cp $(LAYOUT_TILE)/6_final_power.v $@

$(HANDOFF_TILE)/slices.tcl: flow/slices.tcl
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/slices.tsv: $(LAYOUT_TILE)/6_final.odb
	mkdir -p $(@D)
	cp $(LAYOUT_TILE)/slices.tsv $@

# Top files as the flow wrote them; the GDS holds the tiles' own
$(HANDOFF_TOP)/rxdsp_top.gds: $(LAYOUT_TOP_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/rxdsp_top.lef $(HANDOFF_TOP)/rxdsp_top_slow.lib $(HANDOFF_TOP)/rxdsp_top_fast.lib: \
        $(LAYOUT_TOP_VIEWS)/rxdsp_top.lef $(LAYOUT_TOP_VIEWS)/rxdsp_top_slow.lib $(LAYOUT_TOP_VIEWS)/rxdsp_top_fast.lib
	mkdir -p $(@D)
	cp $(LAYOUT_TOP_VIEWS)/$(@F) $@

$(HANDOFF_TOP)/rxdsp_top_%.spef: $(LAYOUT_TOP)/6_final.odb
	mkdir -p $(@D)
	cp $(LAYOUT_TOP)/6_final_$*.spef $@

$(HANDOFF_TOP)/rxdsp_top_lvs.v: $(LAYOUT_TOP)/6_final.odb
	mkdir -p $(@D)
	cp $(LAYOUT_TOP)/6_final_power.v $@

# Simulation netlists, written in a scratch session without fill and tap cells
$(HANDOFF_TILE)/rxdsp_tile_sim.v: $(LAYOUT_TILE)/6_final.odb flow/handoff_netlist.tcl
	mkdir -p $(HANDOFF_WORK)/logs
	RESULTS_DIR=$(LAYOUT_TILE) HANDOFF_NETLIST=$@ $(call run_layout,flow/handoff_netlist.tcl,$(HANDOFF_WORK)/logs/netlist_tile.log)

$(HANDOFF_TOP)/rxdsp_top_sim.v: $(LAYOUT_TOP)/6_final.odb flow/handoff_netlist.tcl
	mkdir -p $(HANDOFF_WORK)/logs
	RESULTS_DIR=$(LAYOUT_TOP) HANDOFF_NETLIST=$@ $(call run_layout,flow/handoff_netlist.tcl,$(HANDOFF_WORK)/logs/netlist_top.log)

# Stand-alone constraints, one session for each mode and corner
HANDOFF_SDC_SCRIPTS := flow/handoff_sdc.tcl flow/handoff_setup.tcl
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

$(HANDOFF_TILE)/rxdsp_tile_%.sdc: $(LAYOUT_TILE)/6_final.odb $(TILE_SDC) $(HANDOFF_SDC_SCRIPTS)
	mkdir -p $(HANDOFF_WORK)/logs
	HANDOFF_LEVEL=tile RESULTS_DIR=$(LAYOUT_TILE) HANDOFF_MODE=$(call mode_of,$*) HANDOFF_CORNER=$(call corner_of,$*) \
	HANDOFF_SOURCE_SDC=constraints/rxdsp_tile$(GRADE_SUFFIX)_$(call mode_of,$*).sdc HANDOFF_SDC=$@ \
	$(call run_layout,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/logs/sdc_tile_$*.log)

$(HANDOFF_TOP)/rxdsp_top_%.sdc: $(LAYOUT_TOP)/6_final.odb $(TOP_TILE_VIEWS) $(TOP_SDC) $(HANDOFF_SDC_SCRIPTS)
	mkdir -p $(HANDOFF_WORK)/logs
	HANDOFF_LEVEL=top RESULTS_DIR=$(LAYOUT_TOP) HANDOFF_MODE=$(call mode_of,$*) HANDOFF_CORNER=$(call corner_of,$*) \
	HANDOFF_TILE_LIB=$(LAYOUT_TILE_VIEWS)/rxdsp_tile_$(call corner_of,$*).lib \
	HANDOFF_SOURCE_SDC=constraints/rxdsp_top$(GRADE_SUFFIX)_$(call mode_of,$*).sdc HANDOFF_SDC=$@ \
	$(call run_layout,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/logs/sdc_top_$*.log)

# Read each hand-off SDC back alone and compare its slack, and the constraints
# as the timer holds them, with the mode's own constraints read as the flow
# reads them, one corner a session.
# CHECK_SDC_DIR points the check at another copy of the hand-off SDC.
CHECK_SDC_DIR ?= $(HANDOFF)
CHECK_SDC_LOGS ?= $(HANDOFF_WORK)/check_sdc

handoff_timing = HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner RESULTS_DIR=$$results \
    HANDOFF_TILE_LIB=$(LAYOUT_TILE_VIEWS)/rxdsp_tile_$$corner.lib HANDOFF_READ=$(1) HANDOFF_SDC=$(2) \
    HANDOFF_WRITTEN_SDC=$(CHECK_SDC_LOGS)/$${level}_$${mode}_$${corner}_$(1).sdc \
    $(call run_layout,flow/handoff_timing.tcl,$(CHECK_SDC_LOGS)/$${level}_$${mode}_$${corner}_$(1).log) > /dev/null || \
    { tail -n 20 $(CHECK_SDC_LOGS)/$${level}_$${mode}_$${corner}_$(1).log; exit 1; }

OWN_CHECKS += check-handoff-sdc

check-handoff-sdc: THREADS := 2
check-handoff-sdc: $(if $(filter $(HANDOFF),$(CHECK_SDC_DIR)),$(HANDOFF_SDC_FILES))
	rm -rf $(CHECK_SDC_LOGS)
	mkdir -p $(CHECK_SDC_LOGS)
	@for level in tile top; do \
	    if [ $$level = tile ]; then corners="$(TILE_CORNERS)"; results=$(LAYOUT_TILE); else corners="$(TOP_CORNERS)"; results=$(LAYOUT_TOP); fi; \
	    for mode in $(HANDOFF_MODES); do for corner in $$corners; do \
	        echo "check-handoff-sdc: $$level $$mode $$corner, the mode's own constraints"; \
	        $(call handoff_timing,flow,constraints/rxdsp_$${level}$(GRADE_SUFFIX)_$$mode.sdc); \
	        echo "check-handoff-sdc: $$level $$mode $$corner, the hand-off SDC alone"; \
	        $(call handoff_timing,handoff,$(CHECK_SDC_DIR)/rxdsp_$$level/rxdsp_$${level}_$${mode}_$$corner.sdc); \
	    done; done; \
	done
	$(PYTHON) scripts/handoff_sdc_check.py --logs $(CHECK_SDC_LOGS) --tolerance 1.0 \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(TILE_CORNERS),--session tile,$(mode),$(corner)) \
	        $(foreach corner,$(TOP_CORNERS),--session top,$(mode),$(corner))) \
	    --flow-report top,func,$(LAYOUT_TOP)/logs/6_timing_func.log

# Paths through each level's views against the same paths in its layout, on
# the clock period that the level's limits lock
VIEWS_LOGS ?= $(HANDOFF_WORK)/views

handoff-views: THREADS := 2
handoff-views: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES)
	rm -rf $(VIEWS_LOGS)
	mkdir -p $(VIEWS_LOGS)
	@for level in tile top; do \
	    if [ $$level = tile ]; then results=$(LAYOUT_TILE); design=rxdsp_tile; else results=$(LAYOUT_TOP); design=rxdsp_top; fi; \
	    period=$$($(PYTHON) scripts/locked_periods.py signoff/$${design}$(GRADE_SUFFIX).limits.toml func --clock clk) || exit 1; \
	    for corner in slow fast; do for side in layout view; do \
	        echo "handoff-views: $$level $$corner, the $$side"; \
	        HANDOFF_SIDE=$$side HANDOFF_LEVEL=$$level HANDOFF_CORNER=$$corner HANDOFF_PERIOD=$$period RESULTS_DIR=$$results \
	        HANDOFF_TILE_LIB=$(LAYOUT_TILE_VIEWS)/rxdsp_tile_$$corner.lib HANDOFF_VIEW_DIR=$(HANDOFF)/$$design HANDOFF_WORK=$(VIEWS_LOGS) \
	        $(call run_layout,flow/handoff_views.tcl,$(VIEWS_LOGS)/$${level}_$${corner}_$$side.log) > /dev/null || \
	            { tail -n 20 $(VIEWS_LOGS)/$${level}_$${corner}_$$side.log; exit 1; }; \
	    done; done; \
	done
	$(PYTHON) scripts/handoff_views_compare.py --logs $(VIEWS_LOGS) \
	    --session tile,slow --session tile,fast --session top,slow --session top,fast
