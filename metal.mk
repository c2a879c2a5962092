# Metal-only ECO of the top, included by the Makefile

# The metal ECO's copy of the sources takes release 1.2's patch and then the
# layout revision's patch. The ECO's own copy in $(ECO_SOURCE) keeps release
# 1.2's function, which the spare bases and the 1.1 GHz grade are read from.
METAL ?= $(BUILD)/metal
METAL_SOURCE ?= $(METAL)/source
METAL_TOP := $(METAL)/top
METAL_PATCH := eco/layout_revision.patch

.PHONY: metal-source synth-metal

metal-source: $(METAL_SOURCE)/.patched
synth-metal: $(METAL)/synth.v

# Copy the sources and apply both patches
# Neither patch may apply with fuzz, so that the revision's hunks never land
# on lines they were not written for.
$(METAL_SOURCE)/.patched: $(call stamp,$(METAL)/stamps/source,$(ECO_PATCH) $(METAL_PATCH) $(ECO_PATCHED_FILES))
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	cp -r rtl tb doc $(METAL_SOURCE)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(METAL_SOURCE) < $(ECO_PATCH)
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(METAL_SOURCE) < $(METAL_PATCH)
	touch $@

ifeq ($(GRADE),)

# Synthesize the second copy's top, as the ECO's copy is synthesized
METAL_RTL := $(addprefix $(METAL_SOURCE)/,$(TOP_RTL))

$(METAL)/synth.v: $(METAL_SOURCE)/.patched $(call stamp,$(METAL)/stamps/synth,$(TOP_SDC) tools/synth.tcl tools/tools.mk)
	mkdir -p $(METAL)/logs
	SYNTH_TOP=rxdsp_top SYNTH_OUT=$(METAL) SYNTH_SDC=$(TOP_FLOW_SDC) \
	SYNTH_RTL="$(METAL_RTL)" SYNTH_BLACKBOX=rxdsp_tile SYNTH_MACRO_LIBS="$(SRAM_LIB)" \
	$(call run_synthesis,$(METAL)/logs/synth.log)

endif

# The ECO wires spares of the top's spare base by metal, on the spare tile's
# views, and is timed in the mode's constraints as the released top is
ifeq ($(GRADE),)

METAL_EDITS := eco/layout_revision.tcl
METAL_SCRIPTS := flow/metal_eco.tcl flow/metal_procs.tcl flow/eco_procs.tcl

.PHONY: metal-top gds-metal views-metal metal-report own-checks-metal

metal-top: $(METAL_TOP)/6_final.odb
gds-metal: $(METAL_TOP)/rxdsp_top.gds
views-metal: $(METAL_TOP)/rxdsp_top.lef $(METAL_TOP)/rxdsp_top_slow.lib $(METAL_TOP)/rxdsp_top_fast.lib
metal-report: $(METAL_TOP)/eco_compare.txt

$(METAL_TOP)/%: export TILE_LEF := $(SPARE_TILE)/rxdsp_tile.lef
$(METAL_TOP)/%: export TILE_LIB_SLOW := $(SPARE_TILE)/rxdsp_tile_slow.lib
$(METAL_TOP)/%: export TILE_LIB_FAST := $(SPARE_TILE)/rxdsp_tile_fast.lib
$(METAL_TOP)/%: export FLOW_LEVEL := top
$(METAL_TOP)/%: export TOP_FLOW_SDC := $(TOP_FLOW_SDC)

$(METAL_TOP)/6_final.odb: $(SPARE_TOP)/6_final.odb $(SPARE_TILE)/rxdsp_tile_slow.lib $(SPARE_TILE)/rxdsp_tile_fast.lib \
        $(call stamp,$(METAL)/stamps/layout,$(METAL_SCRIPTS) $(METAL_EDITS) $(TOP_FLOW_SETUP) flow/top_report.tcl)
	mkdir -p $(METAL_TOP)/logs
	cp $(SPARE_TOP)/slices.tsv $(METAL_TOP)/slices.tsv
	RESULTS_DIR=$(METAL_TOP) METAL_START=$(SPARE_TOP)/6_final.odb METAL_START_SPEF_PREFIX=$(SPARE_TOP)/6_final \
	SPARE_LIST=$(SPARE_TOP)/spares.tsv METAL_EDITS=$(METAL_EDITS) \
	$(call run_layout,flow/metal_eco.tcl,$(METAL_TOP)/logs/6_metal.log)
	RESULTS_DIR=$(METAL_TOP) TIMING_SDC=constraints/rxdsp_top_func.sdc \
	$(call run_layout,flow/top_timing.tcl,$(METAL_TOP)/logs/6_timing_func.log)

# Cells and nets changed against the spare base
$(METAL_TOP)/eco_compare.txt: $(METAL_TOP)/6_final.odb scripts/eco_compare.py
	$(PYTHON) scripts/eco_compare.py --start $(SPARE_TOP)/6_final.def --final $(METAL_TOP)/6_final.def | tee $@.part
	mv $@.part $@

$(METAL_TOP)/rxdsp_top.gds: $(METAL_TOP)/6_final.odb $(SPARE_TILE)/rxdsp_tile.gds $(TILE_COPY)/rxdsp_tile.lef flow/top_gds.py
	klayout -zz -r flow/top_gds.py -rd def_file=$(METAL_TOP)/6_final.def -rd gds_file=$@ \
	    -rd platform_dir=$(PLATFORM_DIR) -rd tile_lef=$(TILE_COPY)/rxdsp_tile.lef -rd tile_gds=$(SPARE_TILE)/rxdsp_tile.gds

$(METAL_TOP)/rxdsp_top.lef $(METAL_TOP)/rxdsp_top_slow.lib $(METAL_TOP)/rxdsp_top_fast.lib &: \
        $(METAL_TOP)/6_final.odb flow/top_views.tcl constraints/rxdsp_top_views.sdc constraints/rxdsp_top.sdc
	for corner in slow fast; do \
	    RESULTS_DIR=$(METAL_TOP) VIEW_CORNER=$$corner VIEWS_SDC=constraints/rxdsp_top_views.sdc \
	    $(call run_layout,flow/top_views.tcl,$(METAL_TOP)/logs/7_views_$$corner.log) || exit 1; \
	done

$(METAL_TOP)/%.png: $(METAL_TOP)/%.odb flow/top_image.tcl
	IMAGE_DEF=$(METAL_TOP)/$*.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/top_image.tcl

# The project's own checks read the spare tile under the metal-ECO'd top
METAL_CHECK_VARIABLES := TILE_FINAL_DEF=$(SPARE_TILE)/6_final.def TILE_FINAL_NETLIST=$(SPARE_TILE)/6_final.v \
    TILE_SPEF_SLOW=$(SPARE_TILE)/6_final_slow.spef TILE_SPEF_FAST=$(SPARE_TILE)/6_final_fast.spef \
    TILE_SLICES=$(SPARE_TILE)/slices.tsv TILE_LEF=$(SPARE_TILE)/rxdsp_tile.lef \
    TOP_FINAL_DEF=$(METAL_TOP)/6_final.def TOP_FINAL_NETLIST=$(METAL_TOP)/6_final.v \
    TOP_SYNTH_NETLIST=$(METAL)/synth.v TOP_SPEF_SLOW=$(METAL_TOP)/6_final_slow.spef \
    TOP_SPEF_FAST=$(METAL_TOP)/6_final_fast.spef TOP_SLICES=$(METAL_TOP)/slices.tsv LAYOUT_TOP=$(METAL_TOP) \
    TOP_RTL_CHECKED="$(addprefix $(METAL_SOURCE)/,$(sort $(wildcard rtl/common/*.v rtl/tile/*.v rtl/top/*.v)))" \
    POWER_CONFIG=signoff/rxdsp_top_metal.toml SPARE_LIST_TILE=$(SPARE_TILE)/spares.tsv SPARE_LIST_TOP=$(SPARE_TOP)/spares.tsv

own-checks-metal: $(METAL_TOP)/6_final.odb $(METAL)/synth.v
	$(MAKE) own-checks $(METAL_CHECK_VARIABLES)

endif
