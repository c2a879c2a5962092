# Clock gates and views of the tile with a gated port register, included by the Makefile

LP2_FINAL_DEF ?= $(LP2)/spare/6_final.def
LP2_FINAL_NETLIST ?= $(LP2)/spare/6_final.v
LP2_SIGNOFF ?= $(BUILD)/signoff/rxdsp_tile_lp
LP2_VIEWS ?= $(LP2)/spare
LP2_REFERENCE_VIEWS ?= $(BUILD)/tile
LP2_VIEWS_LIMIT ?= 5
LP2_FAULTS ?= $(BUILD)/faults
LP2_SIGNOFF_JOBS ?= 4

.PHONY: check-tile-gate-toggles fault-tile-gate-toggle check-tile-lp-views fault-tile-lp-views

check-tile-gate-toggles:
	$(PYTHON) scripts/tile_gate_toggle_check.py --activity $(LP2_SIGNOFF)/activity/activity.tcl \
	    --netlist $(LP2_FINAL_NETLIST)

# Tie the port gate's enable high, run the sign-off's power step on that layout
# and expect the toggle check to name that gate alone. The configuration is a
# copy of the tile's, so it is compared with the tile's first.
TILE_GATE_TIED := $(LP2_FAULTS)/tile_gate_tied
TILE_GATE_TIED_CONFIG := tests/faults/rxdsp_tile_lp_tied_gate.toml
TILE_GATE_PORT := g_beat_port[0].u_gate.u_icg
tile_config_lines = grep -v -e '^\#' -e '^$$' -e '^def = ' -e '^synth = ' -e '^gds = ' -e '^\[vars\]' \
    -e '^faults = ' $(1)

# Keep the fault logs beside the copies, away from the released checks
fault-tile-gate-toggle: FAULTS = $(TILE_GATE_TIED)

fault-tile-gate-toggle:
	@$(call expect_failure,$@,$(PYTHON) tests/faults/tied_gate.py --def $(LP2_FINAL_DEF) \
	    --netlist $(LP2_FINAL_NETLIST) --gate '$(TILE_GATE_PORT)' \
	    --out-def $(TILE_GATE_TIED)/6_final.def --out-netlist $(TILE_GATE_TIED)/6_final.v && \
	    diff <($(call tile_config_lines,signoff/rxdsp_tile_lp.toml)) \
	    <($(call tile_config_lines,$(TILE_GATE_TIED_CONFIG))) && \
	    signoff run $(TILE_GATE_TIED_CONFIG) -D faults=$(LP2_FAULTS) --only power -j $(LP2_SIGNOFF_JOBS) \
	    --out $(TILE_GATE_TIED)/signoff && \
	    $(PYTHON) scripts/tile_gate_toggle_check.py --activity $(TILE_GATE_TIED)/signoff/activity/activity.tcl \
	    --netlist $(TILE_GATE_TIED)/6_final.v,FAIL on 1 of 7 clock gates: g_beat_port.0..u_gate.u_icg$$)

check-tile-lp-views:
	$(PYTHON) scripts/views_port_compare.py --reference $(LP2_REFERENCE_VIEWS) --new $(LP2_VIEWS) \
	    --limit $(LP2_VIEWS_LIMIT)

# Shift every setup and hold table of beat_data by 10 ps in a copy of the
# reference's slow view, and expect the comparison with the reference to name
# that group alone
TILE_GATE_VIEWS := $(LP2_FAULTS)/tile_gate_views
shift_view = awk -v pins='$(1)' -v shift=$(2) ' \
    /pin\("/ { match($$0, /pin\("[^"]*"/); inside = substr($$0, RSTART + 5, RLENGTH - 6) ~ pins } \
    /(cell_rise|cell_fall|rise_constraint|fall_constraint) *\(/ { table = inside } \
    /(rise_transition|fall_transition) *\(/ { table = 0 } \
    table && /^ *(values\(|")/ { rest = $$0; line = ""; \
        while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) { \
            line = line substr(rest, 1, RSTART - 1) (substr(rest, RSTART, RLENGTH) + shift); \
            rest = substr(rest, RSTART + RLENGTH) } \
        $$0 = line rest; shifted++ } \
    { print } \
    END { print "shifted " shifted + 0 " table lines of pins " pins > "/dev/stderr"; exit !shifted }' $(3) > $(4)

fault-tile-lp-views: FAULTS = $(TILE_GATE_VIEWS)

fault-tile-lp-views:
	@$(call expect_failure,$@,mkdir -p $(TILE_GATE_VIEWS) && \
	    $(call shift_view,^beat_data[[],10,$(LP2_REFERENCE_VIEWS)/rxdsp_tile_slow.lib,\
	    $(TILE_GATE_VIEWS)/rxdsp_tile_slow.lib) && \
	    cp $(LP2_REFERENCE_VIEWS)/rxdsp_tile_fast.lib $(TILE_GATE_VIEWS)/ && \
	    $(PYTHON) scripts/views_port_compare.py --reference $(LP2_REFERENCE_VIEWS) --new $(TILE_GATE_VIEWS) \
	    --limit $(LP2_VIEWS_LIMIT),than 5 ps: slow beat_data setup +10.00 ps. slow beat_data hold +10.00 ps$$)
