# Tool commands

THREADS ?= 8

# Synthesis: tools/synth.tcl takes its level from SYNTH_* in the environment
SYNTHESIS := gatesyn
run_synthesis = $(SYNTHESIS) tools/synth.tcl 2>&1 | tee $(1)

# Layout: one flow script per call, with its own log
LAYOUT := laypnr
run_layout = $(LAYOUT) -threads $(THREADS) -no_splash -log $(2) -exit $(1)

# Simulation and equivalence
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Router settings beyond OpenROAD's own commands
ROUTE_HOOK_TILE := tools/hooks/pass_through_routing.tcl
