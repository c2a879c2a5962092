# Checks of the tile with a gated port register, included by the Makefile

LP2_EQUIVALENCE ?= $(BUILD)/equivalence/lp2_rxdsp_tile

.PHONY: check-lp2-rtl fault-lp2-rtl-wrong-enable

# The fourth copy's tile against release 1.0's at the tile's ports, from
# reset, with scan_en and test_mode low and the gates as enables
check-lp2-rtl: lp2-source
	mkdir -p $(CHECKS)
	tools/tile_lp_equivalence.sh . $(LP2_SOURCE) $(CHECKS)/lp2_rtl.log $(LP2_EQUIVALENCE)

# The fourth copy with the port gate opened by the registered beat_valid_q,
# one edge after the beat has left the port
fault-lp2-rtl-wrong-enable:
	@$(call expect_failure,$@,$(CHECKS_MAKE) lp2-source && rm -rf $(FAULTS)/wrong_enable && \
	    mkdir -p $(FAULTS)/wrong_enable && cp -r $(LP2_SOURCE)/rtl $(FAULTS)/wrong_enable/ && \
	    sed -i 's/enable      (beat_valid)/enable      (beat_valid_q)/' $(FAULTS)/wrong_enable/rtl/tile/rxdsp_tile.v && \
	    [ $$(grep -c 'enable      (beat_valid_q)' $(FAULTS)/wrong_enable/rtl/tile/rxdsp_tile.v) -eq 1 ] && \
	    tools/tile_lp_equivalence.sh . $(FAULTS)/wrong_enable $(FAULTS)/wrong_enable/proof.log \
	    $(FAULTS)/wrong_enable/work,counterexample against the release tile)
