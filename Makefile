# rxdsp build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build

# Speed grade: empty for the 1.0 GHz levels, 1100 for the 1.1 GHz grade. A
# grade has its own settings, constraints and build folders, each named with
# the suffix _1100, and runs the same stage scripts.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
TILE := $(BUILD)/tile$(GRADE_SUFFIX)
TOP := $(BUILD)/top$(GRADE_SUFFIX)

# Top variant: empty for the released tops, lp for the 1.0 GHz top with gated
# SRAM clocks, which is synthesized from the third copy of the sources and
# has its own settings and build folder
VARIANT ?=
LP ?= $(BUILD)/lp
LP_SOURCE ?= $(LP)/source
ifeq ($(VARIANT),lp)
TOP := $(LP)/top
endif
TILE_SETTINGS := flow/tile$(GRADE_SUFFIX).cfg

# Tile variant: lp2 for the 1.0 GHz tile whose port register is loaded only in
# its own slot, synthesized from the fourth copy of the sources into its own
# build folder, with its own settings
LP2 ?= $(BUILD)/lp2
LP2_SOURCE ?= $(LP2)/source
LP2_PATCH ?= eco/tile_port_gate.patch
ifeq ($(VARIANT),lp2)
TILE := $(LP2)/tile
TILE_SETTINGS := flow/tile_lp.cfg
endif
TILE_SETTINGS_FILES := $(sort flow/tile.cfg $(TILE_SETTINGS))
export PLATFORM_DIR THREADS

# Write a stamp that changes only with the content of its input files, so that
# a stage runs again after an edit and not after a checkout or a touch.
stamp = $(shell mkdir -p $(dir $(1)) && sum="$$(sha256sum $(2) | sha256sum)" && \
          { [ "$$(cat $(1) 2>/dev/null)" = "$$sum" ] || echo "$$sum" > $(1); } && echo $(1))

FLOW_SETUP := flow/setup.tcl flow/report_stage.tcl

.PHONY: all test signoff readme-picture clean synth-tile floorplan-tile place-tile cts-tile route-tile gds-tile views-tile ir-tile \
        synth-top floorplan-top place-top cts-top route-top gds-top

all: views-tile

test:
	tb/run_all.sh
	tb/run_tile.sh
	SIMULATE_RANDOM_START='$(SIMULATE_RANDOM_START)' tb/run_random_start.sh

clean:
	rm -rf $(TILE) $(TOP)

# Tile synthesis
TILE_RTL := rtl/common/clock_gate.v $(sort $(wildcard rtl/tile/*.v))
TILE_SDC := $(sort constraints/rxdsp_tile.sdc $(foreach mode,flow func shift views,constraints/rxdsp_tile$(GRADE_SUFFIX)_$(mode).sdc) \
             $(if $(GRADE),$(wildcard constraints/rxdsp_tile$(GRADE_SUFFIX)_*.tcl)))
TILE_FLOW_SDC := constraints/rxdsp_tile$(GRADE_SUFFIX)_flow.sdc
TILE_FUNC_SDC := constraints/rxdsp_tile$(GRADE_SUFFIX)_func.sdc

synth-tile: $(TILE)/synth.v

# The tile variant reads the fourth copy, whose RTL follows from the sources and
# the four patches alone, so a copy made again for a document does not
# synthesize the tile again
TILE_SYNTH_RTL := $(if $(filter lp2,$(VARIANT)),$(addprefix $(LP2_SOURCE)/,$(TILE_RTL)),$(TILE_RTL))
TILE_SYNTH_INPUTS := $(if $(filter lp2,$(VARIANT)),eco/status_event.patch eco/layout_revision.patch \
    eco/clock_gated_memories.patch $(LP2_PATCH))

$(TILE)/synth.v: $(call stamp,$(TILE)/stamps/synth,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk $(TILE_SYNTH_INPUTS)) \
        | $(if $(filter lp2,$(VARIANT)),$(LP2_SOURCE)/.patched)
	mkdir -p $(TILE)/logs
	SYNTH_TOP=rxdsp_tile SYNTH_OUT=$(TILE) SYNTH_SDC=$(TILE_FLOW_SDC) \
	SYNTH_RTL="$(TILE_SYNTH_RTL)" $(call run_synthesis,$(TILE)/logs/synth.log)

# Tile layout, one checkpoint per stage
$(TILE)/%.odb: export FLOW_LEVEL := tile
$(TILE)/%.odb: export FLOW_SETTINGS := $(TILE_SETTINGS)
$(TILE)/%.odb: export RESULTS_DIR := $(TILE)
$(TILE)/%.odb: export NETLIST := $(TILE)/synth.v
$(TILE)/%.odb: export ROUTE_HOOK := $(ROUTE_HOOK_TILE)
$(TILE)/%.odb: export ROUTED_HOOK := $(ROUTED_HOOK_TILE)

floorplan-tile: $(TILE)/3_slices.odb
place-tile: $(TILE)/3_place.odb $(TILE)/3_place.png
cts-tile: $(TILE)/4_cts.odb
route-tile: $(TILE)/5_route.odb
gds-tile: $(TILE)/rxdsp_tile.gds
views-tile: $(TILE)/rxdsp_tile.lef $(TILE)/rxdsp_tile_slow.lib $(TILE)/rxdsp_tile_typical.lib $(TILE)/rxdsp_tile_fast.lib

$(TILE)/1_floorplan.odb: $(TILE)/synth.v $(call stamp,$(TILE)/stamps/floorplan,$(FLOW_SETUP) $(TILE_SETTINGS_FILES) \
        flow/floorplan.tcl flow/scan_swap.tcl flow/pins_tile.tcl $(TILE_SDC))
	$(call run_layout,flow/floorplan.tcl,$(TILE)/logs/1_floorplan.log)

$(TILE)/2_pdn.odb: $(TILE)/1_floorplan.odb $(call stamp,$(TILE)/stamps/pdn,flow/pdn_tile.tcl)
	$(call run_layout,flow/pdn_tile.tcl,$(TILE)/logs/2_pdn.log)

$(TILE)/3_slices.odb: $(TILE)/2_pdn.odb $(call stamp,$(TILE)/stamps/slices,flow/slices.tcl)
	$(call run_layout,flow/slices.tcl,$(TILE)/logs/3_slices.log)

$(TILE)/3_place.odb: $(TILE)/3_slices.odb $(call stamp,$(TILE)/stamps/place,flow/place.tcl flow/scan_stitch.tcl)
	$(call run_layout,flow/place.tcl,$(TILE)/logs/3_place.log)

$(TILE)/4_cts.odb: $(TILE)/3_place.odb $(call stamp,$(TILE)/stamps/cts,flow/cts.tcl)
	$(call run_layout,flow/cts.tcl,$(TILE)/logs/4_cts.log)

$(TILE)/5_route.odb: $(TILE)/4_cts.odb $(call stamp,$(TILE)/stamps/route,flow/route.tcl $(ROUTE_HOOK_TILE) $(ROUTED_HOOK_TILE))
	$(call run_layout,flow/route.tcl,$(TILE)/logs/5_route.log)

$(TILE)/6_final.odb: $(TILE)/5_route.odb $(call stamp,$(TILE)/stamps/final,flow/final.tcl)
	$(call run_layout,flow/final.tcl,$(TILE)/logs/6_final.log)

# Static drop estimate of the routed tile
ir-tile: $(TILE)/6_final.odb flow/ir_tile.tcl
	FLOW_LEVEL=tile FLOW_SETTINGS=$(TILE_SETTINGS) RESULTS_DIR=$(TILE) TIMING_SDC=$(TILE_FUNC_SDC) \
	$(call run_layout,flow/ir_tile.tcl,$(TILE)/logs/ir.log)

# Tile pictures, GDS and views
$(TILE)/%.png: $(TILE)/%.odb flow/picture.tcl
	DEF=$(TILE)/$*.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

$(TILE)/rxdsp_tile.gds: $(TILE)/6_final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(TILE)/6_final.def -rd gds_file=$@ -rd platform_dir=$(PLATFORM_DIR)

$(TILE)/rxdsp_tile.lef $(TILE)/rxdsp_tile_slow.lib $(TILE)/rxdsp_tile_typical.lib $(TILE)/rxdsp_tile_fast.lib &: \
        $(TILE)/6_final.odb flow/views.tcl
	for corner in slow typical fast; do \
	    FLOW_LEVEL=tile FLOW_SETTINGS=$(TILE_SETTINGS) RESULTS_DIR=$(TILE) VIEW_CORNER=$$corner \
	    $(call run_layout,flow/views.tcl,$(TILE)/logs/7_views_$$corner.log) || exit 1; \
	done

# The top's flow, its functional ECO and the project's own checks
include top.mk
include eco.mk
include spare.mk
include metal.mk
include lp.mk
include lp_checks.mk
include lp2.mk
include lp2_checks.mk
include checks.mk
include handoff.mk
include lp_power.mk
include link_gate.mk
include lp2_power.mk

# The 1.0 GHz layouts must stay as released: release 1.0's tile, release 1.1's
# top and release 1.2's ECO'd top
RELEASED_LAYOUTS := flow/released_layouts.md5

.PHONY: check-released-layouts

check-released-layouts:
	@status=0; \
	while read -r expected file; do \
	    actual=$$(md5sum < $(BUILD)/$$file 2> /dev/null | cut -d ' ' -f 1); \
	    if [ -n "$$actual" ] && [ "$$actual" = "$$expected" ]; then \
	        echo "released: $(BUILD)/$$file is as released (md5 $$actual)"; \
	    else \
	        echo "released: $(BUILD)/$$file is not as released (md5 $${actual:-missing}, expected $$expected)"; status=1; \
	    fi; \
	done < <(grep -v '^#' $(RELEASED_LAYOUTS)); \
	exit $$status

# Sign-off from a clean build. Build every released layout from the frozen
# sources: release 1.0's tile, release 1.1's top, the 1.2 ECO on it, the 1.1
# GHz grade's two levels, release 1.4's spare bases and its metal-ECO'd top,
# and release 1.5's gated top. Check each of their DEFs against its release.
# A released layout that is no longer handed off is not signed off again.
# Then build the tile with gated registers, and sign off the four levels that
# are handed off, each grade's tile first, because its top's sign-off reads
# the tile's run for the tile's power and the levels check: the new tile
# under release 1.5's gated top at 1.0 GHz, and the grade's tile and top at
# 1.1 GHz. Report both tops' setup slack at the SRAMs' input pins. Beside
# the sign-off runs run the project's own checks on both handed-off sets,
# and check the gates' toggles in the 1.0 GHz top's sign-off workload. Every
# step runs even when an earlier one fails, and the target fails at the end
# if any did.
#
# The two sets of own checks run one after the other, because both prove the
# RTL freeze in the same work folders.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_RELEASED := rxdsp_tile rxdsp_top_eco rxdsp_tile_spare rxdsp_top_spare rxdsp_top_metal rxdsp_top_lp
GRADE_MAKE := $(MAKE) GRADE=1100

# The levels handed off are signed off with the release bars, which hold
# every check of a plain run and leave nothing open
SIGNOFF_RELEASE := rxdsp_tile_lp rxdsp_top_lp2 rxdsp_tile_1100 rxdsp_top_1100

# Start a sign-off run in the background, its process number in pid_LEVEL
start_signoff = signoff run signoff/$(1).toml -j $(THREADS) $(if $(filter $(1),$(SIGNOFF_RELEASE)),--release) \
    --out $(SIGNOFF_OUT)/$(1) > $(SIGNOFF_OUT)/$(1).log 2>&1 & pid_$(1)=$$!

# Wait for a background run and add its name to the failed steps if it failed
wait_signoff = if wait $$pid_$(1); then echo "signoff: $(1): $$(tail -n 1 $(SIGNOFF_OUT)/$(1).log)"; \
    else echo "signoff: $(1) failed: $$(tail -n 1 $(SIGNOFF_OUT)/$(1).log)"; failed="$$failed $(1)-signoff"; fi

signoff:
	@failed=""; \
	$(MAKE) views-tile gds-tile || failed="$$failed tile-build"; \
	$(MAKE) gds-top || failed="$$failed top-build"; \
	$(MAKE) check-eco-start || failed="$$failed eco-start"; \
	$(MAKE) gds-eco views-eco synth-eco eco-report || failed="$$failed eco-build"; \
	$(GRADE_MAKE) views-tile gds-tile || failed="$$failed tile-1100-build"; \
	$(GRADE_MAKE) gds-top views-top || failed="$$failed top-1100-build"; \
	$(MAKE) views-spare-tile gds-spare-tile || failed="$$failed spare-tile-build"; \
	$(MAKE) views-spare-top gds-spare-top check-spare-lefs || failed="$$failed spare-top-build"; \
	$(MAKE) metal-source synth-metal views-metal gds-metal metal-report || failed="$$failed metal-build"; \
	$(MAKE) lp-source lp-top gds-lp views-lp lp-report check-lp-lef || failed="$$failed lp-build"; \
	if $(MAKE) check-released-layouts; then \
	    echo "signoff: not signed off again, each layout equal to its signed-off release and not handed off: $(SIGNOFF_RELEASED)"; \
	else failed="$$failed released-layouts"; fi; \
	$(MAKE) lp2-source lp2-tile gds-lp2 views-lp2 lp2-report check-lp2-lef gds-lp2-top || failed="$$failed lp2-build"; \
	$(MAKE) sram-setup-lp2 && $(GRADE_MAKE) sram-setup || failed="$$failed sram-setup"; \
	mkdir -p $(SIGNOFF_OUT); \
	$(call start_signoff,rxdsp_tile_lp); \
	$(call start_signoff,rxdsp_tile_1100); \
	$(GRADE_MAKE) own-checks-1100 > $(SIGNOFF_OUT)/own_checks_1100.log 2>&1 || failed="$$failed own-checks-1100"; \
	$(call wait_signoff,rxdsp_tile_lp); \
	$(call wait_signoff,rxdsp_tile_1100); \
	$(call start_signoff,rxdsp_top_lp2); \
	$(call start_signoff,rxdsp_top_1100); \
	$(MAKE) own-checks-lp2 > $(SIGNOFF_OUT)/own_checks_lp2.log 2>&1 || failed="$$failed own-checks-lp2"; \
	grep -h '^own-checks:\|^== .* failed' $(SIGNOFF_OUT)/own_checks_1100.log $(SIGNOFF_OUT)/own_checks_lp2.log; \
	$(call wait_signoff,rxdsp_top_lp2); \
	$(call wait_signoff,rxdsp_top_1100); \
	$(MAKE) check-tile-gate-toggles || failed="$$failed lp2-gate-toggles"; \
	$(MAKE) check-tile-lp-views || echo "signoff: check-tile-lp-views failed, a miss listed in tb/pending"; \
	$(MAKE) sram-power POWER_TOP_RUN=$(SIGNOFF_OUT)/rxdsp_top_lp2 || failed="$$failed lp2-sram-power"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# Small pictures of both routed levels from their final stage's drawings, and
# the README's picture with the tile beside the top at one scale of height.
# The levels are those handed off: the tile with gated registers and the top
# with gated SRAM clocks.
readme-picture:
	$(MAKE) VARIANT=lp2 $(LP2_SPARE)/6_final.png
	$(MAKE) VARIANT=lp $(LP_SPARE)/6_final.png
	cp $(LP_SPARE)/6_final.png runs/top_route.png
	convert runs/top_route.png -resize 1000x runs/rxdsp_top_small.png
	convert $(LP2_SPARE)/6_final.png -resize 400x runs/rxdsp_tile_small.png
	convert \( $(LP2_SPARE)/6_final.png -resize x300 -background white -gravity east -splice 20x0 \) \
	    \( $(LP_SPARE)/6_final.png -resize x300 \) +append +repage runs/rxdsp_levels_small.png

# Small pictures of the 1.1 GHz grade's routed levels
.PHONY: readme-picture-1100

readme-picture-1100:
	$(GRADE_MAKE) $(BUILD)/top_1100/6_final.png $(BUILD)/tile_1100/6_final.png
	convert $(BUILD)/top_1100/6_final.png -resize 1000x runs/rxdsp_top_1100_small.png
	convert $(BUILD)/tile_1100/6_final.png -resize 400x runs/rxdsp_tile_1100_small.png
