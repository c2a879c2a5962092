# Checks of the tile with gated ports and units, included by the Makefile

LP2_EQUIVALENCE ?= $(BUILD)/equivalence/lp2_rxdsp_tile
LP2_RTL_FAULTS ?= $(BUILD)/faults

.PHONY: check-lp2-rtl fault-lp2-rtl-wrong-enable fault-lp2-rtl-level-gate

# The fourth copy's tile against release 1.0's at the tile's ports, from
# reset, with scan_en and test_mode low and the gates as enables, and its
# detectors and packer against the release's from any power-up
check-lp2-rtl: lp2-source
	mkdir -p $(CHECKS)
	tools/tile_lp_equivalence.sh . $(LP2_SOURCE) $(CHECKS)/lp2_rtl.log $(LP2_EQUIVALENCE)

# Copy the fourth copy's RTL into the fault's folder and change one line of
# LP2_FAULT_FILE, which must hold LP2_FAULT_OLD once
lp2_rtl_fault = $(CHECKS_MAKE) lp2-source && rm -rf $(FAULTS)/copy && mkdir -p $(FAULTS)/copy && \
    cp -r $(LP2_SOURCE)/rtl $(FAULTS)/copy/ && \
    [ $$(grep -cF '$(LP2_FAULT_OLD)' $(FAULTS)/copy/rtl/tile/$(LP2_FAULT_FILE)) -eq 1 ] && \
    sed -i 's/$(LP2_FAULT_OLD)/$(LP2_FAULT_NEW)/' $(FAULTS)/copy/rtl/tile/$(LP2_FAULT_FILE) && \
    [ $$(grep -cF '$(LP2_FAULT_NEW)' $(FAULTS)/copy/rtl/tile/$(LP2_FAULT_FILE)) -eq 1 ] && \
    tools/tile_lp_equivalence.sh . $(FAULTS)/copy $(FAULTS)/proof.log $(FAULTS)/work

# Keep the fault logs beside the copies, away from the released checks
fault-lp2-rtl-wrong-enable: FAULTS = $(LP2_RTL_FAULTS)/lp2_wrong_enable
fault-lp2-rtl-level-gate: FAULTS = $(LP2_RTL_FAULTS)/lp2_level_gate

# The port gates opened by the registered beat_valid_q, one edge after the beat
# has left the port
fault-lp2-rtl-wrong-enable: LP2_FAULT_FILE = rxdsp_tile.v
fault-lp2-rtl-wrong-enable: LP2_FAULT_OLD = enable      (beat_valid)
fault-lp2-rtl-wrong-enable: LP2_FAULT_NEW = enable      (beat_valid_q)

fault-lp2-rtl-wrong-enable:
	@$(call expect_failure,$@,$(lp2_rtl_fault),counterexample against the release tile)

# The level gate opened by take_alpha alone, so that reset no longer loads the
# level table
fault-lp2-rtl-level-gate: LP2_FAULT_FILE = branch_metric.v
fault-lp2-rtl-level-gate: LP2_FAULT_OLD = enable      (take_alpha | ~rst_n)
fault-lp2-rtl-level-gate: LP2_FAULT_NEW = enable      (take_alpha)

fault-lp2-rtl-level-gate:
	@$(call expect_failure,$@,$(lp2_rtl_fault),counterexample against the release viterbi_detector)

# The project's checks in CI's steps for the new tile, each on a bad input.
# Each fault works in its own folder under build/faults and reads the placed
# tile of make VARIANT=lp2 place-tile, so that neither CI's results nor the
# build's are written over. The early steps run the sign-off's own checks,
# which the project does not test.
CI_LP_FAULTS ?= $(BUILD)/faults
CI_LP_FAULT_TARGETS := fault-tile-lp-placed-query fault-tile-lp-placed-output fault-tile-lp-placed-overlap \
    fault-tile-lp-placed-supply fault-tile-lp-floorplan-rows fault-tile-lp-gate-scan-enable fault-tile-lp-equivalence \
    fault-random-start-lp2
TILE_LP_PLACED := $(LP2)/tile

.PHONY: check-ci-lp-faults $(CI_LP_FAULT_TARGETS)

$(CI_LP_FAULT_TARGETS): FAULTS = $(CI_LP_FAULTS)/$(patsubst fault-%,%,$@)

check-ci-lp-faults:
	$(MAKE) --no-print-directory lp-source lp2-source
	$(MAKE) --no-print-directory VARIANT=lp2 place-tile
	@passed=0; failed=0; \
	for fault in $(CI_LP_FAULT_TARGETS); do \
	    if $(MAKE) --no-print-directory $$fault; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "check-ci-lp-faults: $$passed failed as expected, $$failed did not"; \
	[ $$failed -eq 0 ]

# Placed check: a constraint on a pin that does not exist, decision outputs
# without their budget, one cell on top of another, and VDD cut to its rails
tile_lp_placed_check = $(CHECKS_MAKE) check-placed PLACED_DEF=$(1) PLACED_SDC_DIR=$(2) CHECKS=$(FAULTS)

fault-tile-lp-placed-query:
	@$(call expect_failure,$@,$(DAMAGE) bad_query constraints/rxdsp_tile_func.sdc $(FAULTS)/sdc/rxdsp_tile_func.sdc && \
	    $(call tile_lp_placed_check,$(TILE_LP_PLACED)/3_place.def,$(FAULTS)/sdc),queries match nothing)

fault-tile-lp-placed-output:
	@$(call expect_failure,$@,$(DAMAGE) open_output constraints/rxdsp_tile_func.sdc $(FAULTS)/sdc/rxdsp_tile_func.sdc && \
	    $(call tile_lp_placed_check,$(TILE_LP_PLACED)/3_place.def,$(FAULTS)/sdc),unconstrained endpoints)

fault-tile-lp-placed-overlap:
	@$(call expect_failure,$@,$(DAMAGE) overlap $(TILE_LP_PLACED)/3_place.def $(FAULTS)/overlap.def && \
	    $(call tile_lp_placed_check,$(FAULTS)/overlap.def,constraints),placement is not legal)

fault-tile-lp-placed-supply:
	@$(call expect_failure,$@,$(DAMAGE) supply $(TILE_LP_PLACED)/3_place.def $(FAULTS)/supply.def && \
	    $(call tile_lp_placed_check,$(FAULTS)/supply.def,constraints),FAIL  supply VDD)

# Floorplan check: the new tile's settings with one more core row, and the
# inverter pair between test_mode's OR and the clock gates' SE pins made odd
tile_lp_floorplan_check = $(CHECKS_MAKE) VARIANT=lp2 check-floorplan-tile FLOORPLAN_TILE_DEF=$(1) \
    FLOORPLAN_TILE_SETTINGS=$(2) CHECKS=$(FAULTS)

fault-tile-lp-floorplan-rows:
	@$(call expect_failure,$@,mkdir -p $(FAULTS)/settings && cp flow/tile.cfg $(FAULTS)/settings/tile.cfg && \
	    sed 's/^set core_rows 181$$/set core_rows 182/' flow/tile_lp.cfg > $(FAULTS)/settings/tile_lp.cfg && \
	    [ $$(grep -c '^set core_rows 182$$' $(FAULTS)/settings/tile_lp.cfg) -eq 1 ] && \
	    $(call tile_lp_floorplan_check,$(TILE_LP_PLACED)/3_place.def,$(FAULTS)/settings/tile_lp.cfg),the DEF has 181 rows where the flow fixes 182)

fault-tile-lp-gate-scan-enable:
	@$(call expect_failure,$@,$(DAMAGE) inverted_gate_enable $(TILE_LP_PLACED)/3_place.def $(FAULTS)/gate_enable.def && \
	    $(call tile_lp_floorplan_check,$(FAULTS)/gate_enable.def,flow/tile_lp.cfg),u_icg/SE does not follow scan_en)

# Copy the fourth copy's sources into the fault's folder and change one line
# of CI_LP_FAULT_FILE, which must hold CI_LP_FAULT_OLD once
ci_lp_fault_copy = rm -rf $(FAULTS)/copy && mkdir -p $(FAULTS)/copy && cp -r $(LP2_SOURCE)/rtl $(LP2_SOURCE)/tb $(FAULTS)/copy/ && \
    [ $$(grep -cF '$(CI_LP_FAULT_OLD)' $(FAULTS)/copy/rtl/tile/$(CI_LP_FAULT_FILE)) -eq 1 ] && \
    sed -i 's/$(CI_LP_FAULT_OLD)/$(CI_LP_FAULT_NEW)/' $(FAULTS)/copy/rtl/tile/$(CI_LP_FAULT_FILE) && \
    [ $$(grep -cF '$(CI_LP_FAULT_NEW)' $(FAULTS)/copy/rtl/tile/$(CI_LP_FAULT_FILE)) -eq 1 ]

# Equivalence: the placed netlist against a copy whose port register gates
# open on the inverted beat_valid
fault-tile-lp-equivalence: CI_LP_FAULT_FILE = rxdsp_tile.v
fault-tile-lp-equivalence: CI_LP_FAULT_OLD = .enable      (beat_valid),
fault-tile-lp-equivalence: CI_LP_FAULT_NEW = .enable      (~beat_valid),

fault-tile-lp-equivalence:
	@$(call expect_failure,$@,$(ci_lp_fault_copy) && \
	    $(call run_equivalence,$(TILE_LP_PLACED)/3_place.v,rxdsp_tile,$(FAULTS)/proof.log,$(FAULTS)/copy, \
	    $(TILE_LP_PLACED)/stages,$(FAULTS)/work),the netlist differs from the RTL)

# Random start: a copy whose level gate no longer opens in reset, so that the
# detectors' level tables keep their power-up values
fault-random-start-lp2: CI_LP_FAULT_FILE = branch_metric.v
fault-random-start-lp2: CI_LP_FAULT_OLD = enable      (take_alpha | ~rst_n)
fault-random-start-lp2: CI_LP_FAULT_NEW = enable      (take_alpha)

fault-random-start-lp2:
	@$(call expect_failure,$@,$(ci_lp_fault_copy) && \
	    $(call random_start_lp2,$(FAULTS)/copy,$(FAULTS)/bench),ERROR block .* set 0 gives)
