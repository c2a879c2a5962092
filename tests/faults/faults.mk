# Each check on a bad input, which it must fail with the expected message

FAULTS := $(CHECKS)/faults
DAMAGE := $(PYTHON) tests/faults/damage.py

FAULT_TARGETS := fault-floorplan-pin fault-floorplan-layer fault-floorplan-chain fault-floorplan-flop \
                 fault-floorplan-utilization fault-floorplan-channel fault-floorplan-orientation fault-placed-overlap fault-placed-supply fault-placed-query \
                 fault-placed-output fault-slices fault-vt fault-four-state fault-scan-broken fault-scan-gated \
                 fault-sdc-slew fault-flat-spef fault-flat-setup fault-skew fault-rtl-frozen-revision \
                 fault-lp-rtl-wrong-port

.PHONY: $(FAULT_TARGETS)

# Run a command that must fail, and find the expected text in its output
expect_failure = mkdir -p $(FAULTS); \
    if ( $(2) ) > $(FAULTS)/$(1).log 2>&1; then echo "$(1): the check passed on a bad input"; exit 1; \
    elif grep -q -- '$(3)' $(FAULTS)/$(1).log; then echo "$(1): failed as expected"; grep -m 2 -- '$(3)' $(FAULTS)/$(1).log; \
    else echo "$(1): failed without '$(3)'"; tail -n 5 $(FAULTS)/$(1).log; exit 1; fi

check-faults:
	@passed=0; failed=0; \
	for fault in $(FAULT_TARGETS); do \
	    if $(CHECKS_MAKE) $$fault; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "check-faults: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

fault_floorplan = $(DAMAGE) $(1) $(TILE_PLACED_DEF) $(FAULTS)/$(1).def && \
    $(CHECKS_MAKE) check-floorplan-tile FLOORPLAN_TILE_DEF=$(FAULTS)/$(1).def

fault-floorplan-pin:
	@$(call expect_failure,$@,$(call fault_floorplan,pin_north),pin clk is on the N edge)

fault-floorplan-layer:
	@$(call expect_failure,$@,$(call fault_floorplan,pin_layer),pin dac_in_valid is on M7)

fault-floorplan-chain:
	@$(call expect_failure,$@,$(call fault_floorplan,broken_chain),broken after)

fault-floorplan-flop:
	@$(call expect_failure,$@,$(call fault_floorplan,plain_flop),is not a scan flop)

fault-floorplan-utilization:
	@$(call expect_failure,$@,$(DAMAGE) dense_setting flow/tile.cfg $(FAULTS)/dense.cfg && \
	    $(PYTHON) scripts/check_floorplan.py --level tile --def $(TILE_PLACED_DEF) --settings $(FAULTS)/dense.cfg \
	    --lef $(KIT_LEFS),the flow sets utilization 70)

fault_top_floorplan = $(DAMAGE) $(1) $(TOP_FINAL_DEF) $(FAULTS)/$(1).def && \
    $(CHECKS_MAKE) check-floorplan-top FLOORPLAN_TOP_DEF=$(FAULTS)/$(1).def

fault-floorplan-channel:
	@$(call expect_failure,$@,$(call fault_top_floorplan,wide_channel),channel between u_tile_0 and u_tile_1)

fault-floorplan-orientation:
	@$(call expect_failure,$@,$(call fault_top_floorplan,tile_orientation),u_tile_9 in the south row has orientation N)

fault-placed-overlap:
	@$(call expect_failure,$@,$(DAMAGE) overlap $(TILE_PLACED_DEF) $(FAULTS)/overlap.def && \
	    $(CHECKS_MAKE) check-placed PLACED_DEF=$(FAULTS)/overlap.def,placement is not legal)

fault-placed-supply:
	@$(call expect_failure,$@,$(DAMAGE) supply $(TILE_PLACED_DEF) $(FAULTS)/supply.def && \
	    $(CHECKS_MAKE) check-placed PLACED_DEF=$(FAULTS)/supply.def,FAIL  supply VDD)

fault-placed-query:
	@$(call expect_failure,$@,$(DAMAGE) bad_query constraints/rxdsp_tile_func.sdc $(FAULTS)/query/rxdsp_tile_func.sdc && \
	    $(CHECKS_MAKE) check-placed PLACED_SDC_DIR=$(FAULTS)/query,queries match nothing)

fault-placed-output:
	@$(call expect_failure,$@,$(DAMAGE) open_output constraints/rxdsp_tile_func.sdc $(FAULTS)/output/rxdsp_tile_func.sdc && \
	    $(CHECKS_MAKE) check-placed PLACED_SDC_DIR=$(FAULTS)/output,unconstrained endpoints)

fault-slices:
	@$(call expect_failure,$@,$(DAMAGE) moved_site $(TILE_SLICES) $(FAULTS)/moved_site.tsv && \
	    $(PYTHON) scripts/slice_check.py --sites $(FAULTS)/moved_site.tsv --def $(TILE_PLACED_DEF),3.00 um from its site)

fault-vt:
	@$(call expect_failure,$@,$(DAMAGE) fast_cells $(TILE_PLACED_DEF) $(FAULTS)/fast_cells.def && \
	    $(PYTHON) scripts/vt_share.py --tile $(FAULTS)/fast_cells.def,SLVT 100.0 %)

fault-four-state:
	@$(call expect_failure,$@,$(PYTHON) scripts/sim_check.py --command '$(SIMULATE_RTL)' --out $(FAULTS)/four_state \
	    --top rxdsp_tile four-state --rtl tests/faults/unreset_valid.v,dec_valid is x)

fault_scan = $(PYTHON) tests/faults/scan_netlist.py --out $(FAULTS)/scan && \
    $(PYTHON) scripts/sim_check.py --command '$(SIMULATE_NETLIST)' --out $(FAULTS)/scan_$(1) --top rxdsp_tile \
    --cell-models $(CELL_MODELS) scan --netlist $(FAULTS)/scan/$(1).v --lef $(KIT_LEFS)

fault-scan-broken:
	@$(call expect_failure,$@,$(call fault_scan,tile_broken),broken after)

fault-scan-gated:
	@$(call expect_failure,$@,$(call fault_scan,tile_gated),64 of 64 bits wrong)

fault-sdc-slew:
	@$(call expect_failure,$@,$(CHECKS_MAKE) check-sdc-clock-slew \
	    SDC_FILES=tests/faults/clock_slew_limit.sdc,a clock-path slew limit is set)

fault-flat-spef:
	@$(call expect_failure,$@,$(CHECKS_MAKE) check-flat-timing \
	    TILE_SPEF_FAST=$(FAULTS)/no_such_file.spef,tile parasitics at fast)

fault-flat-setup:
	@$(call expect_failure,$@,$(DAMAGE) setup_margin $(BUILD)/handoff/rxdsp_top/rxdsp_top_func_slow.sdc \
	    $(FAULTS)/setup/rxdsp_top_func_slow.sdc && \
	    $(CHECKS_MAKE) check-flat-timing FLAT_SDC_DIR=$(FAULTS)/setup,FAIL  func slow worst setup slack)

fault-skew:
	@$(call expect_failure,$@,DAMAGE_TILE_NETLIST=$(TILE_FINAL_NETLIST) $(DAMAGE) slow_clock_tree \
	    constraints/rxdsp_top_func.sdc $(FAULTS)/skew.sdc && \
	    $(CHECKS_MAKE) check-skew SKEW_SDC=$(FAULTS)/skew.sdc,FAIL  slow skew)

# The metal copy's restriction with the layout revision left on
fault-rtl-frozen-revision:
	@$(call expect_failure,$@,$(CHECKS_MAKE) metal-source && mkdir -p $(FAULTS)/revision && \
	    sed -e '/^+.*read_value\[23:0\]/d' -e 's/^-\(.*{REVISION_FIELD\)/ \1/' $(METAL_RESTRICTION) \
	    > $(FAULTS)/revision/revision_on.patch && \
	    tools/eco_rtl_equivalence.sh $(ECO_RELEASE) $(METAL_SOURCE) $(FAULTS)/revision/revision_on.patch \
	    $(FAULTS)/revision/proof.log $(FAULTS)/revision/work,FAIL against the release RTL)

# The third copy with each read gate opened by the write enable
fault-lp-rtl-wrong-port:
	@$(call expect_failure,$@,$(CHECKS_MAKE) lp-source metal-source && rm -rf $(FAULTS)/wrong_port && \
	    mkdir -p $(FAULTS)/wrong_port && cp -r $(LP_SOURCE)/rtl $(FAULTS)/wrong_port/ && \
	    sed -i 's/ENA  (read_enable)/ENA  (write_enable)/' $(FAULTS)/wrong_port/rtl/top/sram_2p_128x64_gated.v && \
	    [ $$(grep -c 'ENA  (write_enable)' $(FAULTS)/wrong_port/rtl/top/sram_2p_128x64_gated.v) -eq 2 ] && \
	    tools/lp_rtl_equivalence.sh $(METAL_SOURCE) $(FAULTS)/wrong_port $(FAULTS)/wrong_port/proof.log \
	    $(FAULTS)/wrong_port/work,differs from the second copy)

# The metal copy's bench against mutants of the layout revision's two lines
.PHONY: check-revision-mutants

check-revision-mutants:
	$(CHECKS_MAKE) metal-source
	METAL_SOURCE=$(METAL_SOURCE) tests/faults/revision_mutants.sh $(BUILD)/revision_mutants

# The spare checks on bad inputs. They damage the spare tile and its list, which
# the start layouts of FAULT_TARGETS do not have, so they run on their own and
# need SPARE_LIST_TILE with the spare tile as TILE_FINAL_DEF.
SPARE_FAULT_TARGETS := fault-spares-cluster fault-floorplan-spare-clock

# Of the spare tile's 13 clusters only rotation leaves control registers beyond
# 30 um when it is taken out (26 of them, beat_data_q[0] at 33.81 um from
# shadow), and the share stays above 1 % without it
SPARE_FAULT_CLUSTER ?= rotation

.PHONY: check-spare-faults $(SPARE_FAULT_TARGETS)

check-spare-faults:
	@passed=0; failed=0; \
	for fault in $(SPARE_FAULT_TARGETS); do \
	    if $(CHECKS_MAKE) $$fault; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "check-spare-faults: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

spare_list_named = { [ -n "$(SPARE_LIST_TILE)" ] || { echo "SPARE_LIST_TILE names no spare list"; false; }; }
damage_spares = DAMAGE_SPARES=$(SPARE_LIST_TILE) DAMAGE_CLUSTER=$(SPARE_FAULT_CLUSTER) $(DAMAGE)

fault-spares-cluster:
	@$(call expect_failure,$@,$(spare_list_named) && \
	    $(damage_spares) drop_cluster $(TILE_FINAL_DEF) $(FAULTS)/drop_cluster.def && \
	    $(damage_spares) drop_cluster_list $(SPARE_LIST_TILE) $(FAULTS)/drop_cluster.tsv && \
	    $(PYTHON) scripts/spare_check.py --level tile --def $(FAULTS)/drop_cluster.def --lef $(KIT_LEFS) \
	    --slices $(TILE_SLICES) --spares $(FAULTS)/drop_cluster.tsv,FAIL  register .* um from cluster)

fault-floorplan-spare-clock:
	@$(call expect_failure,$@,$(spare_list_named) && \
	    $(damage_spares) spare_clock $(TILE_FINAL_DEF) $(FAULTS)/spare_clock.def && \
	    $(CHECKS_MAKE) check-floorplan-tile FLOORPLAN_TILE_DEF=$(FAULTS)/spare_clock.def,spare flop .* has CLK on net)

# The metal ECO's stage on a patch whose new path misses hold
fault-metal-hold:
	@$(call expect_failure,$@,mkdir -p $(FAULTS)/metal_hold/logs && \
	    FLOW_LEVEL=top TILE_LEF=$(SPARE_TILE)/rxdsp_tile.lef TILE_LIB_SLOW=$(SPARE_TILE)/rxdsp_tile_slow.lib \
	    TILE_LIB_FAST=$(SPARE_TILE)/rxdsp_tile_fast.lib TOP_FLOW_SDC=$(TOP_FLOW_SDC) RESULTS_DIR=$(FAULTS)/metal_hold \
	    METAL_START=$(SPARE_TOP)/6_final.odb METAL_START_SPEF_PREFIX=$(SPARE_TOP)/6_final SPARE_LIST=$(SPARE_TOP)/spares.tsv \
	    METAL_EDITS=tests/faults/metal_hold_edits.tcl \
	    $(call run_layout,flow/metal_eco.tcl,$(FAULTS)/metal_hold/logs/6_metal.log),hold slack .* through the used spares)
