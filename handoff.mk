# Hand-off views of both levels, included by the Makefile

.PHONY: handoff handoff-tile handoff-top handoff-sdc

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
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

handoff: $(HANDOFF)/manifest.csv
handoff-tile: $(HANDOFF_TILE_FILES)
handoff-top: $(HANDOFF_TOP_FILES)
handoff-sdc: $(HANDOFF_SDC_FILES)

# Manifest of every hand-off file, with the commit and the state of the tree
$(HANDOFF)/manifest.csv: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF) --build $(BUILD) --out $@

# Tile files as the flow wrote them
$(HANDOFF_TILE)/rxdsp_tile.gds: $(TILE)/rxdsp_tile.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/rxdsp_tile.lef: $(TILE)/rxdsp_tile.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/rxdsp_tile_%.lib: $(TILE)/rxdsp_tile_%.lib
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/rxdsp_tile_%.spef: $(TILE)/6_final.odb
	mkdir -p $(@D)
	cp $(TILE)/6_final_$*.spef $@

$(HANDOFF_TILE)/rxdsp_tile_lvs.v: $(TILE)/6_final.odb
	mkdir -p $(@D)
	cp $(TILE)/6_final_power.v $@

$(HANDOFF_TILE)/slices.tcl: flow/slices.tcl
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/slices.tsv: $(TILE)/3_slices.odb
	mkdir -p $(@D)
	cp $(TILE)/slices.tsv $@

# Top files as the flow wrote them; the GDS holds the tiles' own
$(HANDOFF_TOP)/rxdsp_top.gds: $(TOP)/rxdsp_top.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/rxdsp_top.lef $(HANDOFF_TOP)/rxdsp_top_slow.lib $(HANDOFF_TOP)/rxdsp_top_fast.lib: \
        $(TOP)/rxdsp_top.lef $(TOP)/rxdsp_top_slow.lib $(TOP)/rxdsp_top_fast.lib
	mkdir -p $(@D)
	cp $(TOP)/$(@F) $@

$(HANDOFF_TOP)/rxdsp_top_%.spef: $(TOP)/6_final.odb
	mkdir -p $(@D)
	cp $(TOP)/6_final_$*.spef $@

$(HANDOFF_TOP)/rxdsp_top_lvs.v: $(TOP)/6_final.odb
	mkdir -p $(@D)
	cp $(TOP)/6_final_power.v $@

# Simulation netlists, written in a scratch session without fill and tap cells
$(HANDOFF_TILE)/rxdsp_tile_sim.v: $(TILE)/6_final.odb flow/handoff_netlist.tcl
	mkdir -p $(HANDOFF_WORK)/logs
	RESULTS_DIR=$(TILE) HANDOFF_NETLIST=$@ $(call run_layout,flow/handoff_netlist.tcl,$(HANDOFF_WORK)/logs/netlist_tile.log)

$(HANDOFF_TOP)/rxdsp_top_sim.v: $(TOP)/6_final.odb flow/handoff_netlist.tcl
	mkdir -p $(HANDOFF_WORK)/logs
	RESULTS_DIR=$(TOP) HANDOFF_NETLIST=$@ $(call run_layout,flow/handoff_netlist.tcl,$(HANDOFF_WORK)/logs/netlist_top.log)

# Stand-alone constraints, one session for each mode and corner
HANDOFF_SDC_SCRIPTS := flow/handoff_sdc.tcl flow/handoff_setup.tcl
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

$(HANDOFF_TILE)/rxdsp_tile_%.sdc: $(TILE)/6_final.odb $(TILE_SDC) $(HANDOFF_SDC_SCRIPTS)
	mkdir -p $(HANDOFF_WORK)/logs
	HANDOFF_LEVEL=tile RESULTS_DIR=$(TILE) HANDOFF_MODE=$(call mode_of,$*) HANDOFF_CORNER=$(call corner_of,$*) \
	HANDOFF_SOURCE_SDC=constraints/rxdsp_tile_$(call mode_of,$*).sdc HANDOFF_SDC=$@ \
	$(call run_layout,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/logs/sdc_tile_$*.log)

$(HANDOFF_TOP)/rxdsp_top_%.sdc: $(TOP)/6_final.odb $(TOP_TILE_VIEWS) $(TOP_SDC) $(HANDOFF_SDC_SCRIPTS)
	mkdir -p $(HANDOFF_WORK)/logs
	HANDOFF_LEVEL=top RESULTS_DIR=$(TOP) HANDOFF_MODE=$(call mode_of,$*) HANDOFF_CORNER=$(call corner_of,$*) \
	HANDOFF_TILE_LIB=$(TILE_COPY)/rxdsp_tile_$(call corner_of,$*).lib \
	HANDOFF_SOURCE_SDC=constraints/rxdsp_top_$(call mode_of,$*).sdc HANDOFF_SDC=$@ \
	$(call run_layout,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/logs/sdc_top_$*.log)
