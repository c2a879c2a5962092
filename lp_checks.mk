# Checks of the top with gated SRAM clocks, included by the Makefile

LP_EQUIVALENCE ?= $(BUILD)/equivalence/lp_rxdsp_top

.PHONY: check-lp-rtl

# The third copy of the RTL against the second at the top's ports, with the
# macro model in both and the gates as enables
check-lp-rtl: lp-source metal-source
	mkdir -p $(CHECKS)
	tools/lp_rtl_equivalence.sh $(METAL_SOURCE) $(LP_SOURCE) $(CHECKS)/lp_rtl.log $(LP_EQUIVALENCE)
