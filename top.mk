# rxdsp_top build, included by the Makefile

.PHONY: ir-top views-top

TOP_RTL := $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/top/*.v)) rtl/tile/rxdsp_tile.v
TOP_SDC := $(sort constraints/rxdsp_top.sdc $(foreach mode,flow func shift views,constraints/rxdsp_top$(GRADE_SUFFIX)_$(mode).sdc) \
             $(if $(GRADE),$(wildcard constraints/rxdsp_top$(GRADE_SUFFIX)_*.tcl)))
TOP_FLOW_SDC ?= constraints/rxdsp_top$(GRADE_SUFFIX)_flow.sdc
TOP_FUNC_SDC := constraints/rxdsp_top$(GRADE_SUFFIX)_func.sdc
TOP_VIEWS_SDC := constraints/rxdsp_top$(GRADE_SUFFIX)_views.sdc
TOP_SETTINGS := $(if $(filter lp,$(VARIANT)),flow/top_lp.cfg,flow/top$(GRADE_SUFFIX).cfg)
TOP_FLOW_SETUP := $(FLOW_SETUP) $(sort flow/top.cfg $(TOP_SETTINGS)) flow/top_setup.tcl

# A speed grade's top has release 1.2's function: it is synthesized from the
# ECO's patched copy of the sources (make eco-source).
ECO ?= $(BUILD)/eco
ECO_SOURCE ?= $(ECO)/source
TOP_SYNTH_RTL := $(if $(GRADE),$(addprefix $(ECO_SOURCE)/,$(TOP_RTL)),$(TOP_RTL))
TOP_SYNTH_SOURCE := $(if $(GRADE),$(ECO_SOURCE)/.patched)

# The top with gated SRAM clocks is synthesized from the third copy, which
# adds the gated wrapper
ifeq ($(VARIANT),lp)
TOP_SYNTH_RTL := $(addprefix $(LP_SOURCE)/,$(TOP_RTL)) $(LP_SOURCE)/rtl/top/sram_2p_128x64_gated.v
TOP_SYNTH_SOURCE := $(LP_SOURCE)/.patched
endif

# A grade's top copies its pins from release 1.2's routed top. Every layout
# session of the grade reads its settings, which name the file.
TOP_PIN_REFERENCE := $(if $(GRADE)$(VARIANT),$(ECO)/top/6_final.def)
export PIN_REFERENCE_DEF := $(TOP_PIN_REFERENCE)
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The top reads the tile's own views. TILE_VIEWS=$(TOP)/provisional takes an
# abstract of an earlier tile checkpoint instead, while the tile is not done.
TILE_VIEWS ?= $(if $(filter lp,$(VARIANT)),$(BUILD)/spare/tile,$(TILE))
TOP_TILE_GDS ?= $(if $(filter lp,$(VARIANT)),$(BUILD)/spare/tile,$(TILE))/rxdsp_tile.gds
TILE_ABSTRACT_FROM ?= 4_cts
TILE_COPY := $(TOP)/tile_views
TOP_TILE_VIEWS := $(TILE_COPY)/rxdsp_tile.lef $(TILE_COPY)/rxdsp_tile_slow.lib $(TILE_COPY)/rxdsp_tile_fast.lib

$(TOP)/%: export TILE_LEF := $(TILE_COPY)/rxdsp_tile.lef
$(TOP)/%: export TILE_LIB_SLOW := $(TILE_COPY)/rxdsp_tile_slow.lib
$(TOP)/%: export TILE_LIB_FAST := $(TILE_COPY)/rxdsp_tile_fast.lib

# Copy the tile's views for the top's run. A tile LEF written without
# SYMMETRY X Y gets the line in the copy, because the south row is mirrored.
$(TOP_TILE_VIEWS) &: $(TILE_VIEWS)/rxdsp_tile.lef $(TILE_VIEWS)/rxdsp_tile_slow.lib $(TILE_VIEWS)/rxdsp_tile_fast.lib
	mkdir -p $(TILE_COPY)
	cp $(TILE_VIEWS)/rxdsp_tile_slow.lib $(TILE_VIEWS)/rxdsp_tile_fast.lib $(TILE_COPY)/
	if grep -q '^  SYMMETRY' $(TILE_VIEWS)/rxdsp_tile.lef; then \
	    cp $(TILE_VIEWS)/rxdsp_tile.lef $(TILE_COPY)/rxdsp_tile.lef; \
	else \
	    sed '/^  CLASS BLOCK ;$$/a\  SYMMETRY X Y ;' $(TILE_VIEWS)/rxdsp_tile.lef > $(TILE_COPY)/rxdsp_tile.lef; \
	fi
	grep -q '^  SYMMETRY X Y ;' $(TILE_COPY)/rxdsp_tile.lef

# Top synthesis. The tile is a black box without timing: synthesis then
# takes its outputs at 0.4 and its inputs due at 0.6 of the period, close to
# the 600/400 ps split of the tile's port budgets, and the top needs no tile
# views before layout.
synth-top: $(TOP)/synth.v

$(TOP)/synth.v: $(TOP_SYNTH_SOURCE) $(call stamp,$(TOP)/stamps/synth,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk)
	mkdir -p $(TOP)/logs
	SYNTH_TOP=rxdsp_top SYNTH_OUT=$(TOP) SYNTH_SDC=$(TOP_FLOW_SDC) \
	SYNTH_RTL="$(TOP_SYNTH_RTL)" SYNTH_BLACKBOX=rxdsp_tile SYNTH_MACRO_LIBS="$(SRAM_LIB)" \
	$(call run_synthesis,$(TOP)/logs/synth.log)

# Provisional tile abstract, one session a corner
$(TOP)/provisional/rxdsp_tile.lef $(TOP)/provisional/rxdsp_tile_slow.lib $(TOP)/provisional/rxdsp_tile_fast.lib &: \
        $(TILE)/$(TILE_ABSTRACT_FROM).odb flow/top_tile_abstract.tcl
	mkdir -p $(TOP)/provisional $(TOP)/logs
	for corner in slow fast; do \
	    FLOW_LEVEL=tile RESULTS_DIR=$(TILE) ABSTRACT_FROM=$(TILE_ABSTRACT_FROM) ABSTRACT_DIR=$(TOP)/provisional \
	    VIEW_CORNER=$$corner $(call run_layout,flow/top_tile_abstract.tcl,$(TOP)/logs/tile_abstract_$$corner.log) || exit 1; \
	done

# Top layout, one checkpoint per stage, with the repair hooks of tools/
HOLD_HOOK_TOP := tools/hooks/top_hold_repair.tcl
ROUTED_HOOK_TOP := tools/hooks/top_routed_repair.tcl
SETUP_HOOK_TOP := tools/hooks/top_setup_repair.tcl
$(TOP)/%.odb: export FLOW_LEVEL := top
$(TOP)/%.odb: export FLOW_SETTINGS := $(TOP_SETTINGS)
$(TOP)/%.odb: export RESULTS_DIR := $(TOP)
$(TOP)/%.odb: export NETLIST := $(TOP)/synth.v
$(TOP)/%.odb: export TOP_FLOW_SDC := $(TOP_FLOW_SDC)
$(TOP)/%.odb: export HOLD_HOOK := $(HOLD_HOOK_TOP)
$(TOP)/%.odb: export ROUTED_HOOK := $(ROUTED_HOOK_TOP)
$(TOP)/%.odb: export SETUP_HOOK := $(SETUP_HOOK_TOP)

floorplan-top: $(TOP)/2_pdn.odb $(TOP)/2_pdn.png
place-top: $(TOP)/3_place.odb $(TOP)/3_place.png
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_route.odb
gds-top: $(TOP)/rxdsp_top.gds

$(TOP)/1_floorplan.odb: $(TOP)/synth.v $(TOP_TILE_VIEWS) $(TOP_PIN_REFERENCE) $(call stamp,$(TOP)/stamps/floorplan,$(TOP_FLOW_SETUP) \
        flow/top_floorplan.tcl flow/top_scan_swap.tcl flow/top_pins.tcl $(TOP_SDC))
	mkdir -p $(TOP)/logs
	$(call run_layout,flow/top_floorplan.tcl,$(TOP)/logs/1_floorplan.log)

$(TOP)/2_pdn.odb: $(TOP)/1_floorplan.odb $(call stamp,$(TOP)/stamps/pdn,flow/top_pdn.tcl)
	$(call run_layout,flow/top_pdn.tcl,$(TOP)/logs/2_pdn.log)

$(TOP)/3_slices.odb: $(TOP)/2_pdn.odb $(call stamp,$(TOP)/stamps/slices,flow/top_slices.tcl)
	$(call run_layout,flow/top_slices.tcl,$(TOP)/logs/3_slices.log)

$(TOP)/3_place.odb: $(TOP)/3_slices.odb $(call stamp,$(TOP)/stamps/place,flow/top_place.tcl flow/top_scan_stitch.tcl)
	$(call run_layout,flow/top_place.tcl,$(TOP)/logs/3_place.log)

$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(call stamp,$(TOP)/stamps/cts,flow/top_cts.tcl flow/top.cfg $(HOLD_HOOK_TOP) \
        $(if $(filter lp,$(VARIANT)),flow/sram_gates.tcl flow/sram_lead_reference.tsv $(TOP_SETTINGS)))
	$(call run_layout,flow/top_cts.tcl,$(TOP)/logs/4_cts.log)

$(TOP)/5_route.odb: $(TOP)/4_cts.odb $(call stamp,$(TOP)/stamps/route,flow/top_route.tcl $(HOLD_HOOK_TOP) $(ROUTED_HOOK_TOP) $(SETUP_HOOK_TOP))
	$(call run_layout,flow/top_route.tcl,$(TOP)/logs/5_route.log)

$(TOP)/6_final.odb: $(TOP)/5_route.odb $(call stamp,$(TOP)/stamps/final,flow/top_final.tcl flow/top_timing.tcl)
	$(call run_layout,flow/top_final.tcl,$(TOP)/logs/6_final.log)
	TIMING_SDC=$(TOP_FUNC_SDC) $(call run_layout,flow/top_timing.tcl,$(TOP)/logs/6_timing_func.log)

# The top's own views, one session a corner, from constraints without
# driving cells
views-top: $(TOP)/rxdsp_top.lef $(TOP)/rxdsp_top_slow.lib $(TOP)/rxdsp_top_fast.lib

$(TOP)/rxdsp_top.lef $(TOP)/rxdsp_top_slow.lib $(TOP)/rxdsp_top_fast.lib &: \
        $(TOP)/6_final.odb flow/top_views.tcl $(TOP_VIEWS_SDC) constraints/rxdsp_top.sdc
	for corner in slow fast; do \
	    FLOW_LEVEL=top FLOW_SETTINGS=$(TOP_SETTINGS) RESULTS_DIR=$(TOP) TOP_FLOW_SDC=$(TOP_FLOW_SDC) VIEW_CORNER=$$corner VIEWS_SDC=$(TOP_VIEWS_SDC) \
	    $(call run_layout,flow/top_views.tcl,$(TOP)/logs/7_views_$$corner.log) || exit 1; \
	done

# Setup slack at the SRAMs' input pins, at the slow corner in the functional
# mode's constraints
.PHONY: sram-setup

sram-setup: $(TOP)/sram_setup.tsv

$(TOP)/sram_setup.tsv: $(TOP)/6_final.odb flow/sram_setup.tcl $(call stamp,$(TOP)/stamps/sram_setup,$(TOP_SDC))
	FLOW_LEVEL=top FLOW_SETTINGS=$(TOP_SETTINGS) RESULTS_DIR=$(TOP) TOP_FLOW_SDC=$(TOP_FLOW_SDC) TIMING_SDC=$(TOP_FUNC_SDC) \
	SRAM_SETUP_REPORT=$@.part $(call run_layout,flow/sram_setup.tcl,$(TOP)/logs/sram_setup.log)
	mv $@.part $@

# GDS: the kit's cells, the tile's own GDS and the empty SRAM cell
$(TOP)/rxdsp_top.gds: $(TOP)/6_final.odb $(TOP_TILE_GDS) $(TILE_COPY)/rxdsp_tile.lef flow/top_gds.py
	klayout -zz -r flow/top_gds.py -rd def_file=$(TOP)/6_final.def -rd gds_file=$@ \
	    -rd platform_dir=$(PLATFORM_DIR) -rd tile_lef=$(TILE_COPY)/rxdsp_tile.lef -rd tile_gds=$(TOP_TILE_GDS)

# Static drop of a placed stage, with the bumps of flow/top.cfg
IR_STAGE ?= 3_place

ir-top: $(TOP)/$(IR_STAGE).odb flow/top_ir.tcl
	FLOW_LEVEL=top FLOW_SETTINGS=$(TOP_SETTINGS) RESULTS_DIR=$(TOP) TOP_FLOW_SDC=$(TOP_FLOW_SDC) IR_STAGE=$(IR_STAGE) \
	TILE_LEF=$(TILE_COPY)/rxdsp_tile.lef TILE_LIB_SLOW=$(TILE_COPY)/rxdsp_tile_slow.lib \
	TILE_LIB_FAST=$(TILE_COPY)/rxdsp_tile_fast.lib $(call run_layout,flow/top_ir.tcl,$(TOP)/logs/ir_$(IR_STAGE).log)

# Top pictures
$(TOP)/%.png: $(TOP)/%.odb flow/top_image.tcl
	IMAGE_DEF=$(TOP)/$*.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/top_image.tcl

# Layout buffers of the top by repair class and driver, and the power of its
# own clock network from the sign-off power table
TOP_POWER_INSTANCES ?= $(BUILD)/signoff/rxdsp_top/power/instances.tsv

.PHONY: buffer-breakdown-top clock-power-top

buffer-breakdown-top:
	$(PYTHON) scripts/buffer_breakdown.py $(TOP)/6_final.v --synth $(TOP)/synth.v \
	    --tsv $(TOP)/buffer_breakdown.tsv | tee $(TOP)/buffer_breakdown.txt.part
	mv $(TOP)/buffer_breakdown.txt.part $(TOP)/buffer_breakdown.txt

clock-power-top:
	$(PYTHON) scripts/clock_power.py $(TOP)/6_final.v $(TOP_POWER_INSTANCES) | tee $(TOP)/clock_power.txt.part
	mv $(TOP)/clock_power.txt.part $(TOP)/clock_power.txt
