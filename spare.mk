# Spare cell clusters on the routed levels, included by the Makefile

# Release 1.0's routed tile and release 1.2's ECO'd top take clusters of
# spare cells in $(SPARE). Neither start is a prerequisite with a rule here,
# so that no date can make them again: each start's DEF must have the md5 of
# its release, and the top's tile views are read where the top's run left
# them, with their content in the stage's stamp.
SPARE ?= $(BUILD)/spare
SPARE_TILE := $(SPARE)/tile
SPARE_TOP := $(SPARE)/top
SPARE_SCRIPTS := flow/spares.tcl flow/spare_procs.tcl flow/eco_procs.tcl
SPARE_TILE_LEF_REFERENCE ?= $(TILE)/rxdsp_tile.lef
SPARE_TOP_LEF_REFERENCE ?= $(ECO_TOP)/rxdsp_top.lef

.PHONY: spare-tile gds-spare-tile views-spare-tile spare-top gds-spare-top views-spare-top check-spare-lefs spare-report

# The 1.1 GHz grade gets no spares
ifeq ($(GRADE),)

spare-tile: $(SPARE_TILE)/6_final.odb
gds-spare-tile: $(SPARE_TILE)/rxdsp_tile.gds
views-spare-tile: $(SPARE_TILE)/rxdsp_tile.lef $(SPARE_TILE)/rxdsp_tile_slow.lib $(SPARE_TILE)/rxdsp_tile_typical.lib \
    $(SPARE_TILE)/rxdsp_tile_fast.lib
spare-top: $(SPARE_TOP)/6_final.odb
gds-spare-top: $(SPARE_TOP)/rxdsp_top.gds
views-spare-top: $(SPARE_TOP)/rxdsp_top.lef $(SPARE_TOP)/rxdsp_top_slow.lib $(SPARE_TOP)/rxdsp_top_fast.lib
spare-report: $(SPARE_TILE)/spare_compare.txt $(SPARE_TOP)/spare_compare.txt

# Check a start's DEF, given by its path under $(BUILD), against its release
check_released_start = expected=$$(awk '$$2 == "$(1)" { print $$1 }' flow/released_layouts.md5); \
    actual=$$(md5sum < $(BUILD)/$(1) | cut -d ' ' -f 1); \
    if [ -z "$$expected" ] || [ "$$actual" != "$$expected" ]; then \
        echo "spares: $(BUILD)/$(1) is not as released (md5 $$actual, expected $${expected:-none})"; exit 1; \
    fi; \
    echo "spares: $(BUILD)/$(1) is as released (md5 $$actual)"

$(SPARE)/start_tile.ok: $(TILE)/6_final.def $(call stamp,$(SPARE)/stamps/released,flow/released_layouts.md5)
	@$(call check_released_start,tile/6_final.def)
	touch $@

$(SPARE)/start_top.ok: $(ECO_TOP)/6_final.def $(call stamp,$(SPARE)/stamps/released,flow/released_layouts.md5)
	@$(call check_released_start,eco/top/6_final.def)
	touch $@

# Tile clusters
$(SPARE_TILE)/6_final.odb: $(SPARE)/start_tile.ok $(call stamp,$(SPARE)/stamps/tile,$(SPARE_SCRIPTS) flow/spares_tile.cfg \
        $(FLOW_SETUP) flow/check_slices.tcl $(TILE_SETTINGS_FILES) $(TILE_FLOW_SDC))
	mkdir -p $(SPARE_TILE)/logs
	cp $(TILE)/slices.tsv $(SPARE_TILE)/slices.tsv
	FLOW_LEVEL=tile FLOW_SETTINGS=$(TILE_SETTINGS) RESULTS_DIR=$(SPARE_TILE) SPARE_START=$(TILE)/6_final.odb \
	$(call run_layout,flow/spares.tcl,$(SPARE_TILE)/logs/6_spares.log)

$(SPARE_TILE)/rxdsp_tile.gds: $(SPARE_TILE)/6_final.odb $(call stamp,$(SPARE)/stamps/tile_gds,flow/gds.py)
	klayout -zz -r flow/gds.py -rd def_file=$(SPARE_TILE)/6_final.def -rd gds_file=$@ -rd platform_dir=$(PLATFORM_DIR) \
	    2>&1 | tee $(SPARE_TILE)/logs/7_gds.log

$(SPARE_TILE)/rxdsp_tile.lef $(SPARE_TILE)/rxdsp_tile_slow.lib $(SPARE_TILE)/rxdsp_tile_typical.lib $(SPARE_TILE)/rxdsp_tile_fast.lib &: \
        $(SPARE_TILE)/6_final.odb $(call stamp,$(SPARE)/stamps/tile_views,flow/views.tcl constraints/rxdsp_tile_views.sdc)
	for corner in slow typical fast; do \
	    FLOW_LEVEL=tile FLOW_SETTINGS=$(TILE_SETTINGS) RESULTS_DIR=$(SPARE_TILE) VIEW_CORNER=$$corner \
	    $(call run_layout,flow/views.tcl,$(SPARE_TILE)/logs/7_views_$$corner.log) || exit 1; \
	done

# Top clusters, on the tile views that the top was laid out with. The
# mode timing of flow/top_timing.tcl is not run: its clock arrivals take
# every register's clock, and the spare flops have none.
$(SPARE_TOP)/%: export TILE_LEF := $(TILE_COPY)/rxdsp_tile.lef
$(SPARE_TOP)/%: export TILE_LIB_SLOW := $(TILE_COPY)/rxdsp_tile_slow.lib
$(SPARE_TOP)/%: export TILE_LIB_FAST := $(TILE_COPY)/rxdsp_tile_fast.lib
$(SPARE_TOP)/%: export FLOW_LEVEL := top
$(SPARE_TOP)/%: export TOP_FLOW_SDC := $(TOP_FLOW_SDC)

$(SPARE_TOP)/6_final.odb: $(SPARE)/start_top.ok $(call stamp,$(SPARE)/stamps/top,$(SPARE_SCRIPTS) flow/spares_top.cfg \
        $(TOP_FLOW_SETUP) flow/top_report.tcl $(TOP_FLOW_SDC) $(TOP_TILE_VIEWS))
	mkdir -p $(SPARE_TOP)/logs
	cp $(ECO_TOP)/slices.tsv $(SPARE_TOP)/slices.tsv
	RESULTS_DIR=$(SPARE_TOP) SPARE_START=$(ECO_TOP)/6_final.odb \
	$(call run_layout,flow/spares.tcl,$(SPARE_TOP)/logs/6_spares.log)

# The top's GDS holds the spare tile's GDS
$(SPARE_TOP)/rxdsp_top.gds: $(SPARE_TOP)/6_final.odb $(SPARE_TILE)/rxdsp_tile.gds \
        $(call stamp,$(SPARE)/stamps/top_gds,flow/top_gds.py $(TILE_COPY)/rxdsp_tile.lef)
	klayout -zz -r flow/top_gds.py -rd def_file=$(SPARE_TOP)/6_final.def -rd gds_file=$@ \
	    -rd platform_dir=$(PLATFORM_DIR) -rd tile_lef=$(TILE_COPY)/rxdsp_tile.lef -rd tile_gds=$(SPARE_TILE)/rxdsp_tile.gds \
	    2>&1 | tee $(SPARE_TOP)/logs/7_gds.log

$(SPARE_TOP)/rxdsp_top.lef $(SPARE_TOP)/rxdsp_top_slow.lib $(SPARE_TOP)/rxdsp_top_fast.lib &: \
        $(SPARE_TOP)/6_final.odb $(call stamp,$(SPARE)/stamps/top_views,flow/top_views.tcl $(TOP_VIEWS_SDC) constraints/rxdsp_top.sdc)
	for corner in slow fast; do \
	    RESULTS_DIR=$(SPARE_TOP) VIEW_CORNER=$$corner VIEWS_SDC=$(TOP_VIEWS_SDC) \
	    $(call run_layout,flow/top_views.tcl,$(SPARE_TOP)/logs/7_views_$$corner.log) || exit 1; \
	done

# Picture of the routed spare tile
$(SPARE_TILE)/%.png: $(SPARE_TILE)/%.odb flow/picture.tcl
	DEF=$(SPARE_TILE)/$*.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

# The spare levels' LEF views must equal the released ones byte for byte
check-spare-lefs: $(SPARE_TILE)/rxdsp_tile.lef $(SPARE_TOP)/rxdsp_top.lef
	@status=0; \
	for pair in "$(SPARE_TILE)/rxdsp_tile.lef $(SPARE_TILE_LEF_REFERENCE)" "$(SPARE_TOP)/rxdsp_top.lef $(SPARE_TOP_LEF_REFERENCE)"; do \
	    set -- $$pair; \
	    if [ ! -f "$$2" ]; then \
	        echo "spare lefs: the reference $$2 is missing"; status=1; \
	    elif cmp -s "$$1" "$$2"; then \
	        echo "spare lefs: $$1 equals $$2"; \
	    else \
	        echo "spare lefs: $$1 differs from $$2 ($$(cmp "$$1" "$$2" 2>&1 | head -n 1))"; status=1; \
	    fi; \
	done; \
	exit $$status

# Cells and nets changed against each start
$(SPARE_TILE)/spare_compare.txt: $(SPARE_TILE)/6_final.odb scripts/eco_compare.py
	$(PYTHON) scripts/eco_compare.py --start $(TILE)/6_final.def --final $(SPARE_TILE)/6_final.def | tee $@.part
	mv $@.part $@

$(SPARE_TOP)/spare_compare.txt: $(SPARE_TOP)/6_final.odb scripts/eco_compare.py
	$(PYTHON) scripts/eco_compare.py --start $(ECO_TOP)/6_final.def --final $(SPARE_TOP)/6_final.def | tee $@.part
	mv $@.part $@

else

spare-tile gds-spare-tile views-spare-tile spare-top gds-spare-top views-spare-top check-spare-lefs spare-report:
	@echo "spares: the $(GRADE) grade has no spare cells; run $@ without GRADE"; exit 1

endif
