# Spare cell checks

# The spare stage's lists. The floorplan checks accept the tied spare flops of
# a list, and check-spares joins the own checks, once a level's list is named.
SPARE_LIST_TILE ?=
SPARE_LIST_TOP ?=

.PHONY: check-spares
OWN_CHECKS += $(if $(SPARE_LIST_TILE),check-spares)

# Spare share and reach at both levels, both run before the verdict
check-spares:
	@if [ -z "$(SPARE_LIST_TILE)" ] || [ -z "$(SPARE_LIST_TOP)" ]; then \
	    echo "check-spares: FAIL, SPARE_LIST_TILE and SPARE_LIST_TOP must both name a spare list"; exit 1; fi
	@status=0; \
	$(PYTHON) scripts/spare_check.py --level tile --def $(TILE_FINAL_DEF) --lef $(KIT_LEFS) \
	    --slices $(TILE_SLICES) --spares $(SPARE_LIST_TILE) || status=1; \
	$(PYTHON) scripts/spare_check.py --level top --def $(TOP_FINAL_DEF) --lef $(KIT_LEFS) $(SRAM_LEF) $(TILE_LEF) \
	    --slices $(TOP_SLICES) --spares $(SPARE_LIST_TOP) || status=1; \
	exit $$status
