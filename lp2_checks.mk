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
