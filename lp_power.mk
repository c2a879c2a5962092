# Power of the top with gated SRAM clocks, included by the Makefile

LP ?= $(BUILD)/lp
LP_FINAL_DEF ?= $(LP)/spare/6_final.def
LP_FINAL_NETLIST ?= $(LP)/spare/6_final.v
LP_SIGNOFF ?= $(BUILD)/signoff/rxdsp_top_lp
POWER_TOP_RUN ?= $(LP_SIGNOFF)
POWER_TILE_RUN ?= $(BUILD)/signoff/rxdsp_tile_spare
POWER_REPORTS ?= $(LP)/power

.PHONY: sram-power power-breakdown check-sram-toggles fault-sram-toggle fault-sram-gate-scan

# Each SRAM's own power against the 3.5 mW that the IR analysis must count,
# with the addition of the run's own configuration
sram-power:
	mkdir -p $(POWER_REPORTS)
	$(PYTHON) scripts/sram_power.py $(POWER_TOP_RUN) --config signoff/$(notdir $(POWER_TOP_RUN)).toml \
	    --out $(POWER_REPORTS)/sram_power_$(notdir $(POWER_TOP_RUN)).rst

# Workload power by unit and class of the tile and of the top, whose tiles
# count with the tile run's power
power-breakdown:
	mkdir -p $(POWER_REPORTS)
	$(PYTHON) scripts/power_breakdown.py $(POWER_TILE_RUN) --config signoff/$(notdir $(POWER_TILE_RUN)).toml \
	    --out $(POWER_REPORTS)/power_breakdown_$(notdir $(POWER_TILE_RUN)).rst
	$(PYTHON) scripts/power_breakdown.py $(POWER_TOP_RUN) --config signoff/$(notdir $(POWER_TOP_RUN)).toml \
	    --block rxdsp_tile=$(POWER_TILE_RUN) --out $(POWER_REPORTS)/power_breakdown_$(notdir $(POWER_TOP_RUN)).rst

check-sram-toggles:
	$(PYTHON) scripts/sram_toggle_check.py --activity $(LP_SIGNOFF)/activity/activity.tcl --netlist $(LP_FINAL_NETLIST)

# Tie the enable of bank 0's even read gate high, run the sign-off's power
# step on that layout and expect the toggle check to name that pin alone. The
# configuration is a copy of the top's, so it is compared with the top's first.
TIED_GATE := $(FAULTS)/tied_gate
TIED_GATE_CONFIG := tests/faults/rxdsp_top_lp_tied_gate.toml
config_lines = grep -v -e '^\#' -e '^$$' -e '^def = ' -e '^\[vars\]' -e '^faults = ' $(1)

fault-sram-toggle:
	@$(call expect_failure,$@,$(PYTHON) tests/faults/tied_gate.py --def $(LP_FINAL_DEF) --netlist $(LP_FINAL_NETLIST) \
	    --pin 'u_beat_ring.bank[0].u_even.u_macro.rclk' \
	    --out-def $(TIED_GATE)/6_final.def --out-netlist $(TIED_GATE)/6_final.v && \
	    diff <($(call config_lines,signoff/rxdsp_top_lp.toml)) <($(call config_lines,$(TIED_GATE_CONFIG))) && \
	    signoff run $(TIED_GATE_CONFIG) -D faults=$(FAULTS) --only power -j $(THREADS) --out $(TIED_GATE)/signoff && \
	    $(PYTHON) scripts/sram_toggle_check.py --activity $(TIED_GATE)/signoff/activity/activity.tcl \
	    --netlist $(TIED_GATE)/6_final.v,FAIL on 1 of 24 clock pins: u_beat_ring.bank.0..u_even.u_macro.rclk$$)

# Tie SE of bank 0's odd read gate low and expect the toggle check to name
# the gate as closed while shifting
GATE_SCAN_LOW := $(FAULTS)/gate_scan_low

fault-sram-gate-scan:
	@$(call expect_failure,$@,mkdir -p $(GATE_SCAN_LOW) && \
	    $(PYTHON) tests/faults/gate_scan_low.py --netlist $(LP_FINAL_NETLIST) \
	    --gate 'u_beat_ring.bank[0].u_odd.u_read_gate' --out $(GATE_SCAN_LOW)/6_final.v && \
	    $(PYTHON) scripts/sram_toggle_check.py --activity $(LP_SIGNOFF)/activity/activity.tcl \
	    --netlist $(GATE_SCAN_LOW)/6_final.v,u_read_gate has SE from 1.b0)
