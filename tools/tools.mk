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
ROUTED_HOOK_TILE := tools/hooks/routed_repair.tcl

# Simulation: the checks put their file list and top in place of the words
SIMULATE_RTL = $(SIMULATOR) sim -f FILE_LIST --top TOP_MODULE
SIMULATE_NETLIST = $(SIMULATOR) sim -f FILE_LIST --top TOP_MODULE -nospecify

# Random start: every register and memory word under DESIGN_MODULE drawn from SEED, two-state
SIMULATE_RANDOM_START = $(SIMULATOR) sim -f FILE_LIST --top TOP_MODULE --two-state=random:SEED \
    --two-state-module DESIGN_MODULE

# The same with more words after it: source files by absolute path and plusargs
simulate_random_start_with = $(SIMULATE_RANDOM_START) $(1)

# Equivalence of a netlist with the RTL: netlist, top module, log, and for a
# patched copy of the sources its folder, the stages of its synthesis and a
# work folder of its own
run_equivalence = tools/equivalence.sh $(1) $(2) $(3) $(4) $(5) $(6)

# Equivalence of a module with its RTL at a commit: commit, module, log
run_rtl_equivalence = tools/rtl_equivalence.sh $(1) $(2) $(3)
