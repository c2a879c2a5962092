# Gated scan links on copies of the routed tile

LINK_GATE ?= $(BUILD)/faults/link_gate
LINK_GATE_DEF ?= $(TILE_FINAL_DEF)
LINK_GATE_NETLIST ?= $(TILE_FINAL_NETLIST)
LINK_GATE_MESSAGE := link gate link_gate .* on net test_mode. which does not follow scan_en

.PHONY: check-link-gate check-link-gate-shift fault-link-gate-net fault-link-gate-shift-net

# Gate one link, its B input on net $(1)
link_gate_def = $(PYTHON) tests/faults/link_gate.py --def $(LINK_GATE_DEF) --other-net $(1) --out $(LINK_GATE)/$(1).def
link_gate_netlist = $(PYTHON) tests/faults/link_gate.py --def $(LINK_GATE_DEF) --other-net $(1) \
    --netlist $(LINK_GATE_NETLIST) --netlist-out $(LINK_GATE)/$(1).v

# Write the traced chains beside the copies, not over those of the released checks
link_gate_floorplan = $(CHECKS_MAKE) check-floorplan-tile FLOORPLAN_TILE_DEF=$(2) CHECKS=$(LINK_GATE)/$(1)
link_gate_shift = $(PYTHON) scripts/sim_check.py --command '$(SIMULATE_NETLIST)' --out $(LINK_GATE)/$(1)/scan_tile \
    --top rxdsp_tile --cell-models $(CELL_MODELS) scan --netlist $(LINK_GATE)/$(1).v --lef $(KIT_LEFS)

# The gated copy must pass and trace to the tile's own chains
check-link-gate:
	$(call link_gate_def,scan_en)
	$(call link_gate_floorplan,scan_en,$(LINK_GATE)/scan_en.def)
	$(call link_gate_floorplan,ungated,$(LINK_GATE_DEF))
	cmp $(LINK_GATE)/ungated/tile_chains.txt $(LINK_GATE)/scan_en/tile_chains.txt
	@echo "check-link-gate: the gated copy traces to the chains of $(LINK_GATE_DEF)"

# Shift through the gated link in the netlist copy, with scan_en high
check-link-gate-shift:
	$(call link_gate_netlist,scan_en)
	$(call link_gate_shift,scan_en)

# Keep the fault logs beside the copies, away from the released checks
fault-link-gate-net fault-link-gate-shift-net: FAULTS = $(LINK_GATE)

fault-link-gate-net:
	@$(call expect_failure,$@,$(call link_gate_def,test_mode) && \
	    $(call link_gate_floorplan,test_mode,$(LINK_GATE)/test_mode.def),$(LINK_GATE_MESSAGE))

fault-link-gate-shift-net:
	@$(call expect_failure,$@,$(call link_gate_netlist,test_mode) && $(call link_gate_shift,test_mode),$(LINK_GATE_MESSAGE))
