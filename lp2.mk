# Tile with a gated port register, included by the Makefile

# The fourth copy of the sources takes the three released patches and the
# tile's port gate. The first three copies stay as released.
LP2 ?= $(BUILD)/lp2
LP2_SOURCE ?= $(LP2)/source
LP2_PATCH ?= eco/tile_port_gate.patch

.PHONY: lp2-source

lp2-source: $(LP2_SOURCE)/.patched

# Copy the sources and apply the four patches, none of them with fuzz
$(LP2_SOURCE)/.patched: $(call stamp,$(LP2)/stamps/source,$(ECO_PATCH) $(METAL_PATCH) $(LP_PATCH) $(LP2_PATCH) \
        $(ECO_PATCHED_FILES))
	rm -rf $(LP2_SOURCE)
	mkdir -p $(LP2_SOURCE)
	cp -r rtl tb doc $(LP2_SOURCE)/
	for patch in $(ECO_PATCH) $(METAL_PATCH) $(LP_PATCH) $(LP2_PATCH); do \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(LP2_SOURCE) < $$patch || exit 1; \
	done
	touch $@

# The tile's layout runs through the Makefile's tile stages with VARIANT=lp2,
# into $(LP2)/tile. Its spare clusters then go in as on release 1.0's tile,
# into $(LP2_SPARE), which is the layout handed off and signed off.
LP2_SPARE := $(LP2)/spare
LP2_TARGETS := lp2-tile gds-lp2 views-lp2 check-lp2-lef lp2-insertion lp2-report

.PHONY: $(LP2_TARGETS)

ifeq ($(VARIANT),lp2)

lp2-tile: $(LP2_SPARE)/6_final.odb
gds-lp2: $(LP2_SPARE)/rxdsp_tile.gds
views-lp2: $(LP2_SPARE)/rxdsp_tile.lef $(LP2_SPARE)/rxdsp_tile_slow.lib $(LP2_SPARE)/rxdsp_tile_typical.lib \
    $(LP2_SPARE)/rxdsp_tile_fast.lib
lp2-insertion: $(TILE)/insertion_cts.txt $(LP2_SPARE)/insertion_final.txt
lp2-report: $(LP2_SPARE)/spare_compare.txt

# Spare clusters on the routed tile
$(LP2_SPARE)/6_final.odb: $(TILE)/6_final.odb $(call stamp,$(LP2)/stamps/spares,$(SPARE_SCRIPTS) flow/spares_tile.cfg \
        $(FLOW_SETUP) flow/check_slices.tcl $(TILE_SETTINGS_FILES) $(TILE_FLOW_SDC))
	mkdir -p $(LP2_SPARE)/logs
	cp $(TILE)/slices.tsv $(LP2_SPARE)/slices.tsv
	FLOW_LEVEL=tile FLOW_SETTINGS=$(TILE_SETTINGS) RESULTS_DIR=$(LP2_SPARE) SPARE_START=$(TILE)/6_final.odb \
	$(call run_layout,flow/spares.tcl,$(LP2_SPARE)/logs/6_spares.log)

$(LP2_SPARE)/rxdsp_tile.gds: $(LP2_SPARE)/6_final.odb $(call stamp,$(LP2)/stamps/gds,flow/gds.py)
	klayout -zz -r flow/gds.py -rd def_file=$(LP2_SPARE)/6_final.def -rd gds_file=$@ -rd platform_dir=$(PLATFORM_DIR) \
	    2>&1 | tee $(LP2_SPARE)/logs/7_gds.log

$(LP2_SPARE)/rxdsp_tile.lef $(LP2_SPARE)/rxdsp_tile_slow.lib $(LP2_SPARE)/rxdsp_tile_typical.lib $(LP2_SPARE)/rxdsp_tile_fast.lib &: \
        $(LP2_SPARE)/6_final.odb $(call stamp,$(LP2)/stamps/views,flow/views.tcl constraints/rxdsp_tile_views.sdc)
	for corner in slow typical fast; do \
	    FLOW_LEVEL=tile FLOW_SETTINGS=$(TILE_SETTINGS) RESULTS_DIR=$(LP2_SPARE) VIEW_CORNER=$$corner \
	    $(call run_layout,flow/views.tcl,$(LP2_SPARE)/logs/7_views_$$corner.log) || exit 1; \
	done

$(LP2_SPARE)/%.png: $(LP2_SPARE)/%.odb flow/picture.tcl
	DEF=$(LP2_SPARE)/$*.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

$(LP2_SPARE)/spare_compare.txt: $(LP2_SPARE)/6_final.odb scripts/eco_compare.py
	$(PYTHON) scripts/eco_compare.py --start $(TILE)/6_final.def --final $(LP2_SPARE)/6_final.def | tee $@.part
	mv $@.part $@

# The LEF must equal release 1.0's byte for byte, which is read, never made here
check-lp2-lef: $(LP2_SPARE)/rxdsp_tile.lef
	@if [ ! -f $(BUILD)/tile/rxdsp_tile.lef ]; then \
	    echo "lp2 lef: release 1.0's $(BUILD)/tile/rxdsp_tile.lef is missing"; exit 1; \
	elif cmp -s $(LP2_SPARE)/rxdsp_tile.lef $(BUILD)/tile/rxdsp_tile.lef; then \
	    echo "lp2 lef: $(LP2_SPARE)/rxdsp_tile.lef equals $(BUILD)/tile/rxdsp_tile.lef"; \
	else \
	    echo "lp2 lef: $(LP2_SPARE)/rxdsp_tile.lef differs from $(BUILD)/tile/rxdsp_tile.lef"; exit 1; \
	fi

# Clock insertion and port timing at the clock tree stage and on the routed
# tile with spares, each against release 1.0's tile at the same stage
INSERTION_LIMIT_PS ?= 5
insertion_run = FLOW_LEVEL=tile FLOW_SETTINGS=$(3) RESULTS_DIR=$(1) INSERTION_STAGE=$(2) INSERTION_REPORT=$(4) \
    $(call run_layout,flow/tile_insertion.tcl,$(5))

$(LP2)/reference_insertion_%.tsv: flow/tile_insertion.tcl
	mkdir -p $(LP2)/logs
	$(call insertion_run,$(BUILD)/tile,$*,flow/tile.cfg,$@.part,$(LP2)/logs/reference_insertion_$*.log)
	mv $@.part $@

$(TILE)/insertion_cts.txt: $(TILE)/4_cts.odb $(LP2)/reference_insertion_4_cts.tsv flow/tile_insertion.tcl \
        scripts/insertion_compare.py
	$(call insertion_run,$(TILE),4_cts,$(TILE_SETTINGS),$(TILE)/insertion_cts.tsv,$(TILE)/logs/insertion_cts.log)
	$(PYTHON) scripts/insertion_compare.py --reference $(LP2)/reference_insertion_4_cts.tsv \
	    --measured $(TILE)/insertion_cts.tsv --limit-ps $(INSERTION_LIMIT_PS) --stage "clock tree stage" | tee $@.part
	mv $@.part $@

$(LP2_SPARE)/insertion_final.txt: $(LP2_SPARE)/6_final.odb $(LP2)/reference_insertion_6_final.tsv flow/tile_insertion.tcl \
        scripts/insertion_compare.py
	$(call insertion_run,$(LP2_SPARE),6_final,$(TILE_SETTINGS),$(LP2_SPARE)/insertion_final.tsv,$(LP2_SPARE)/logs/insertion_final.log)
	$(PYTHON) scripts/insertion_compare.py --reference $(LP2)/reference_insertion_6_final.tsv \
	    --measured $(LP2_SPARE)/insertion_final.tsv --limit-ps $(INSERTION_LIMIT_PS) --stage "routed tile" | tee $@.part
	mv $@.part $@

else

$(LP2_TARGETS):
	$(MAKE) VARIANT=lp2 $@

endif

# Release 1.5's gated top, kept as routed, with the new tile's GDS in place of
# the spare tile's. Its DEF is read and never made here.
LP2_TOP := $(LP2)/top

.PHONY: gds-lp2-top lp2-layout

gds-lp2-top: $(LP2_TOP)/rxdsp_top.gds

# The hand-off reads the new tile and the top's GDS and views through this
lp2-layout: lp2-source
	$(MAKE) VARIANT=lp2 lp2-tile gds-lp2 views-lp2
	$(MAKE) gds-lp2-top views-lp2-top

# The kept top's views with the new tile's, one session a corner, since paths
# through the tiles' ports reach the top's ports
.PHONY: views-lp2-top

views-lp2-top: $(LP2_TOP)/rxdsp_top.lef $(LP2_TOP)/rxdsp_top_slow.lib $(LP2_TOP)/rxdsp_top_fast.lib

$(LP2_TOP)/rxdsp_top.lef $(LP2_TOP)/rxdsp_top_slow.lib $(LP2_TOP)/rxdsp_top_fast.lib &: $(LP_SPARE)/6_final.def \
        $(LP2_SPARE)/rxdsp_tile_slow.lib $(LP2_SPARE)/rxdsp_tile_fast.lib \
        $(call stamp,$(LP2)/stamps/top_views,flow/top_views.tcl constraints/rxdsp_top_views.sdc constraints/rxdsp_top.sdc)
	mkdir -p $(LP2_TOP)/logs
	for corner in slow fast; do \
	    TILE_LEF=$(LP2_SPARE)/rxdsp_tile.lef TILE_LIB_SLOW=$(LP2_SPARE)/rxdsp_tile_slow.lib \
	    TILE_LIB_FAST=$(LP2_SPARE)/rxdsp_tile_fast.lib FLOW_LEVEL=top FLOW_SETTINGS=flow/top_lp.cfg \
	    TOP_FLOW_SDC=constraints/rxdsp_top_flow.sdc PIN_REFERENCE_DEF=$(ECO)/top/6_final.def RESULTS_DIR=$(LP_SPARE) \
	    VIEWS_DIR=$(LP2_TOP) VIEW_CORNER=$$corner \
	    VIEWS_SDC=constraints/rxdsp_top_views.sdc \
	    $(call run_layout,flow/top_views.tcl,$(LP2_TOP)/logs/7_views_$$corner.log) || exit 1; \
	done

# Setup slack at the kept top's SRAM input pins with the new tile's views, at
# the slow corner in the functional mode's constraints
.PHONY: sram-setup-lp2

sram-setup-lp2: $(LP2_TOP)/sram_setup.tsv

$(LP2_TOP)/sram_setup.tsv: $(LP_SPARE)/6_final.def $(LP2_SPARE)/rxdsp_tile_slow.lib flow/sram_setup.tcl \
        $(call stamp,$(LP2)/stamps/sram_setup,constraints/rxdsp_top.sdc constraints/rxdsp_top_func.sdc)
	mkdir -p $(LP2_TOP)/logs
	TILE_LEF=$(LP2_SPARE)/rxdsp_tile.lef TILE_LIB_SLOW=$(LP2_SPARE)/rxdsp_tile_slow.lib \
	TILE_LIB_FAST=$(LP2_SPARE)/rxdsp_tile_fast.lib FLOW_LEVEL=top FLOW_SETTINGS=flow/top_lp.cfg \
	TOP_FLOW_SDC=constraints/rxdsp_top_flow.sdc PIN_REFERENCE_DEF=$(ECO)/top/6_final.def RESULTS_DIR=$(LP_SPARE) \
	TIMING_SDC=constraints/rxdsp_top_func.sdc SRAM_SETUP_REPORT=$@.part \
	$(call run_layout,flow/sram_setup.tcl,$(LP2_TOP)/logs/sram_setup.log)
	mv $@.part $@

# The same report in constraints that time nothing, which must stop it
.PHONY: fault-sram-setup

fault-sram-setup:
	@$(call expect_failure,$@,mkdir -p $(FAULTS)/sram_setup && : > $(FAULTS)/sram_setup/empty.sdc && \
	    TILE_LEF=$(LP2_SPARE)/rxdsp_tile.lef TILE_LIB_SLOW=$(LP2_SPARE)/rxdsp_tile_slow.lib \
	    TILE_LIB_FAST=$(LP2_SPARE)/rxdsp_tile_fast.lib FLOW_LEVEL=top FLOW_SETTINGS=flow/top_lp.cfg \
	    TOP_FLOW_SDC=constraints/rxdsp_top_flow.sdc PIN_REFERENCE_DEF=$(ECO)/top/6_final.def RESULTS_DIR=$(LP_SPARE) \
	    TIMING_SDC=$(FAULTS)/sram_setup/empty.sdc SRAM_SETUP_REPORT=$(FAULTS)/sram_setup/report.tsv \
	    $(call run_layout,flow/sram_setup.tcl,$(FAULTS)/sram_setup/sram_setup.log),no setup path to the SRAMs)

$(LP2_TOP)/rxdsp_top.gds: $(LP_SPARE)/6_final.def $(LP2_SPARE)/rxdsp_tile.gds $(LP2_SPARE)/rxdsp_tile.lef \
        $(call stamp,$(LP2)/stamps/top_gds,flow/top_gds.py)
	mkdir -p $(LP2_TOP)/logs
	klayout -zz -r flow/top_gds.py -rd def_file=$(LP_SPARE)/6_final.def -rd gds_file=$@ \
	    -rd platform_dir=$(PLATFORM_DIR) -rd tile_lef=$(LP2_SPARE)/rxdsp_tile.lef -rd tile_gds=$(LP2_SPARE)/rxdsp_tile.gds \
	    2>&1 | tee $(LP2_TOP)/logs/7_gds.log

# The project's own checks read the new tile under release 1.5's gated top
LP2_CHECK_VARIABLES := TILE_FINAL_DEF=$(LP2_SPARE)/6_final.def TILE_FINAL_NETLIST=$(LP2_SPARE)/6_final.v \
    TILE_SYNTH_NETLIST=$(LP2)/tile/synth.v \
    TILE_SPEF_SLOW=$(LP2_SPARE)/6_final_slow.spef TILE_SPEF_FAST=$(LP2_SPARE)/6_final_fast.spef \
    TILE_SLICES=$(LP2_SPARE)/slices.tsv TILE_LEF=$(LP2_SPARE)/rxdsp_tile.lef \
    TOP_FINAL_DEF=$(LP_SPARE)/6_final.def TOP_FINAL_NETLIST=$(LP_SPARE)/6_final.v \
    TOP_SYNTH_NETLIST=$(LP)/top/synth.v TOP_SPEF_SLOW=$(LP_SPARE)/6_final_slow.spef \
    TOP_SPEF_FAST=$(LP_SPARE)/6_final_fast.spef TOP_SLICES=$(LP_SPARE)/slices.tsv LAYOUT_TOP=$(LP_SPARE) \
    TOP_RTL_CHECKED="$(addprefix $(LP2_SOURCE)/,$(sort $(wildcard rtl/common/*.v rtl/tile/*.v rtl/top/*.v)) rtl/top/sram_2p_128x64_gated.v)" \
    TOP_RTL_MODELS=scripts/models/gated_sram_cells.v \
    POWER_CONFIG=signoff/rxdsp_top_lp2.toml SPARE_LIST_TILE=$(LP2_SPARE)/spares.tsv SPARE_LIST_TOP=$(LP_SPARE)/spares.tsv

.PHONY: own-checks-lp2

# Beside the checks of the released levels: the new tile's clock insertion and
# LEF against release 1.0's, and the proof of the fourth copy's tile
own-checks-lp2:
	@status=0; \
	$(MAKE) VARIANT=lp2 lp2-tile lp2-report check-lp2-lef lp2-insertion || status=1; \
	$(MAKE) own-checks $(LP2_CHECK_VARIABLES) || status=1; \
	$(MAKE) check-lp2-rtl || status=1; \
	if [ $$status -ne 0 ]; then echo "own-checks-lp2: FAIL"; exit 1; fi; \
	echo "own-checks-lp2: every check passed"

# Price each power lever on the spare tile with its sign-off run's workload
# activity and parasitics, the timer of the sign-off's power step
LEVER_RUN ?= $(BUILD)/signoff/rxdsp_tile_spare
LEVER_DEF ?= $(BUILD)/spare/tile/6_final.def
LEVER_BUDGET := $(LP2)/lever_budget

.PHONY: lever-budget

lever-budget:
	mkdir -p $(LEVER_BUDGET)
	$(PYTHON) scripts/link_cells.py --def $(LEVER_DEF) --lef $(KIT_LEFS) --out $(LEVER_BUDGET)/link_cells.txt
	BUDGET_SIGNOFF=$(LEVER_RUN) BUDGET_DEF=$(LEVER_DEF) BUDGET_OUT=$(LEVER_BUDGET)/levers.tsv \
	BUDGET_LINK_CELLS=$(LEVER_BUDGET)/link_cells.txt \
	openroad -no_splash -exit scripts/lever_budget.tcl 2>&1 | grep -v 'STA-1212' | tee $(LEVER_BUDGET)/levers.log
	grep -q '^chosen' $(LEVER_BUDGET)/levers.tsv
	{ echo "# Generated by make lever-budget (scripts/lever_budget.tcl) from $(LEVER_RUN) and $(LEVER_DEF)"; \
	  cat $(LEVER_BUDGET)/levers.tsv; } > runs/tile_lp_levers.tsv

# Each lever's cells before and after, from the two tiles' sign-off runs
LEVER_AFTER_RUN ?= $(BUILD)/signoff/rxdsp_tile_lp

.PHONY: lever-measure

lever-measure:
	mkdir -p $(LEVER_BUDGET)
	$(PYTHON) scripts/lever_measure.py --before $(LEVER_RUN)/power/instances.tsv \
	    --after $(LEVER_AFTER_RUN)/power/instances.tsv --out $(LEVER_BUDGET)/measured.tsv
	{ echo "# Generated by make lever-measure (scripts/lever_measure.py) from $(LEVER_RUN) and $(LEVER_AFTER_RUN)"; \
	  cat $(LEVER_BUDGET)/measured.tsv; } > runs/tile_lp_lever_measure.tsv


# The new tile's checks on bad inputs, one after the other, going on past a
# failure, and the gated scan link's two good copies. The toggle fault runs
# the sign-off's power step (about 5 minutes).
LP2_FAULT_TARGETS := fault-lp2-rtl-wrong-enable fault-lp2-rtl-level-gate fault-tile-gate-toggle fault-tile-lp-views fault-link-gate-net \
    fault-link-gate-shift-net fault-sram-setup

.PHONY: check-lp2-faults

check-lp2-faults:
	@passed=0; failed=0; \
	for fault in $(LP2_FAULT_TARGETS); do \
	    if $(MAKE) --no-print-directory $$fault; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	good=0; \
	for check in check-link-gate check-link-gate-shift; do \
	    if $(MAKE) --no-print-directory $$check; then good=$$((good + 1)); fi; \
	done; \
	echo "check-lp2-faults: $$passed failed as expected, $$failed did not; $$good of 2 gated link copies passed"; \
	[ $$failed -eq 0 ] && [ $$good -eq 2 ]
