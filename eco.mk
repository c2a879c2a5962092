# Functional ECO of the top, included by the Makefile

# The frozen design's RTL and scripts build release 1.1's routed top in
# $(TOP). The ECO applies its patch to a copy of the sources, synthesizes
# the copy for the proofs, and patches 1.1's routed database by script.
ECO ?= $(BUILD)/eco
ECO_SOURCE ?= $(ECO)/source
ECO_TOP := $(ECO)/top
ECO_PATCH := eco/status_event.patch
ECO_EDITS := eco/status_event.tcl
ECO_START_MD5 := eco/start.md5
ECO_SCRIPTS := flow/eco.tcl flow/eco_procs.tcl

.PHONY: eco-source synth-eco check-eco-start eco-top gds-eco views-eco eco-report

eco-source: $(ECO_SOURCE)/.patched
synth-eco: $(ECO)/synth.v
check-eco-start: $(ECO)/start.ok
eco-top: $(ECO_TOP)/6_final.odb
gds-eco: $(ECO_TOP)/rxdsp_top.gds
views-eco: $(ECO_TOP)/rxdsp_top.lef $(ECO_TOP)/rxdsp_top_slow.lib $(ECO_TOP)/rxdsp_top_fast.lib
eco-report: $(ECO_TOP)/eco_compare.txt

# Copy the sources and apply the patch
ECO_PATCHED_FILES := $(sort $(wildcard rtl/*/*.v tb/*.sv tb/*.sh tb/models/*.v)) doc/interface.rst doc/specification.rst

$(ECO_SOURCE)/.patched: $(call stamp,$(ECO)/stamps/source,$(ECO_PATCH) $(ECO_PATCHED_FILES))
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb doc $(ECO_SOURCE)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	touch $@

# The ECO's build works on the 1.0 GHz top alone. A speed grade's make reads
# only the patched sources above, so that its settings and constraints never
# touch the ECO's stamps.
ifeq ($(GRADE),)

# Synthesize the patched top, as the frozen top is synthesized
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))

$(ECO)/synth.v: $(ECO_SOURCE)/.patched $(call stamp,$(ECO)/stamps/synth,$(TOP_SDC) tools/synth.tcl tools/tools.mk)
	mkdir -p $(ECO)/logs
	SYNTH_TOP=rxdsp_top SYNTH_OUT=$(ECO) SYNTH_SDC=$(TOP_FLOW_SDC) \
	SYNTH_RTL="$(ECO_RTL)" SYNTH_BLACKBOX=rxdsp_tile SYNTH_MACRO_LIBS="$(SRAM_LIB)" \
	$(call run_synthesis,$(ECO)/logs/synth.log)

# The start must be release 1.1's routed top, byte for byte
$(ECO)/start.ok: $(TOP)/6_final.odb $(call stamp,$(ECO)/stamps/start,$(ECO_START_MD5))
	mkdir -p $(ECO)
	@actual=$$(md5sum < $(TOP)/6_final.def | cut -d ' ' -f 1); expected=$$(cut -d ' ' -f 1 $(ECO_START_MD5)); \
	if [ "$$actual" != "$$expected" ]; then \
	    echo "eco: $(TOP)/6_final.def is not release 1.1's routed top (md5 $$actual, expected $$expected)"; exit 1; \
	fi; \
	echo "eco: $(TOP)/6_final.def is release 1.1's routed top (md5 $$actual)"
	touch $@

# Patch, place, route, repair and fill the routed top
$(ECO_TOP)/%: export TILE_LEF := $(TILE_COPY)/rxdsp_tile.lef
$(ECO_TOP)/%: export TILE_LIB_SLOW := $(TILE_COPY)/rxdsp_tile_slow.lib
$(ECO_TOP)/%: export TILE_LIB_FAST := $(TILE_COPY)/rxdsp_tile_fast.lib
$(ECO_TOP)/%: export FLOW_LEVEL := top
$(ECO_TOP)/%: export TOP_FLOW_SDC := $(TOP_FLOW_SDC)

$(ECO_TOP)/6_final.odb: $(ECO)/start.ok $(TOP)/6_final.odb \
        $(call stamp,$(ECO)/stamps/layout,$(ECO_SCRIPTS) $(ECO_EDITS) $(TOP_FLOW_SETUP) flow/top_report.tcl)
	mkdir -p $(ECO_TOP)/logs
	cp $(TOP)/slices.tsv $(ECO_TOP)/slices.tsv
	RESULTS_DIR=$(ECO_TOP) ECO_START=$(TOP)/6_final.odb ECO_EDITS=$(ECO_EDITS) \
	$(call run_layout,flow/eco.tcl,$(ECO_TOP)/logs/6_eco.log)
	RESULTS_DIR=$(ECO_TOP) TIMING_SDC=constraints/rxdsp_top_func.sdc \
	$(call run_layout,flow/top_timing.tcl,$(ECO_TOP)/logs/6_timing_func.log)

# Cells and nets changed against the start
$(ECO_TOP)/eco_compare.txt: $(ECO_TOP)/6_final.odb scripts/eco_compare.py
	$(PYTHON) scripts/eco_compare.py --start $(TOP)/6_final.def --final $(ECO_TOP)/6_final.def | tee $@.part
	mv $@.part $@

# GDS and views of the patched top
$(ECO_TOP)/rxdsp_top.gds: $(ECO_TOP)/6_final.odb $(TILE)/rxdsp_tile.gds $(TILE_COPY)/rxdsp_tile.lef flow/top_gds.py
	klayout -zz -r flow/top_gds.py -rd def_file=$(ECO_TOP)/6_final.def -rd gds_file=$@ \
	    -rd platform_dir=$(PLATFORM_DIR) -rd tile_lef=$(TILE_COPY)/rxdsp_tile.lef -rd tile_gds=$(TILE)/rxdsp_tile.gds

$(ECO_TOP)/rxdsp_top.lef $(ECO_TOP)/rxdsp_top_slow.lib $(ECO_TOP)/rxdsp_top_fast.lib &: \
        $(ECO_TOP)/6_final.odb flow/top_views.tcl constraints/rxdsp_top_views.sdc constraints/rxdsp_top.sdc
	for corner in slow fast; do \
	    RESULTS_DIR=$(ECO_TOP) VIEW_CORNER=$$corner VIEWS_SDC=constraints/rxdsp_top_views.sdc \
	    $(call run_layout,flow/top_views.tcl,$(ECO_TOP)/logs/7_views_$$corner.log) || exit 1; \
	done

$(ECO_TOP)/%.png: $(ECO_TOP)/%.odb flow/top_image.tcl
	IMAGE_DEF=$(ECO_TOP)/$*.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/top_image.tcl

# The project's own checks read the patched top
ECO_CHECK_VARIABLES := TOP_FINAL_DEF=$(ECO_TOP)/6_final.def TOP_FINAL_NETLIST=$(ECO_TOP)/6_final.v \
    TOP_SYNTH_NETLIST=$(ECO)/synth.v TOP_SPEF_SLOW=$(ECO_TOP)/6_final_slow.spef \
    TOP_SPEF_FAST=$(ECO_TOP)/6_final_fast.spef TOP_SLICES=$(ECO_TOP)/slices.tsv LAYOUT_TOP=$(ECO_TOP) \
    TOP_RTL_CHECKED="$(addprefix $(ECO_SOURCE)/,$(sort $(wildcard rtl/common/*.v rtl/tile/*.v rtl/top/*.v)))" \
    POWER_CONFIG=signoff/rxdsp_top_eco.toml

.PHONY: own-checks-eco

own-checks-eco: $(ECO_TOP)/6_final.odb $(ECO)/synth.v
	$(MAKE) own-checks $(ECO_CHECK_VARIABLES)

endif
