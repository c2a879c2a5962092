# Metal-only ECO of the top, included by the Makefile

# The metal ECO's copy of the sources takes release 1.2's patch and then the
# layout revision's patch. The ECO's own copy in $(ECO_SOURCE) keeps release
# 1.2's function, which the spare bases and the 1.1 GHz grade are read from.
METAL ?= $(BUILD)/metal
METAL_SOURCE ?= $(METAL)/source
METAL_TOP := $(METAL)/top
METAL_PATCH := eco/layout_revision.patch

.PHONY: metal-source synth-metal

metal-source: $(METAL_SOURCE)/.patched
synth-metal: $(METAL)/synth.v

# Copy the sources and apply both patches
# Neither patch may apply with fuzz, so that the revision's hunks never land
# on lines they were not written for.
$(METAL_SOURCE)/.patched: $(call stamp,$(METAL)/stamps/source,$(ECO_PATCH) $(METAL_PATCH) $(ECO_PATCHED_FILES))
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	cp -r rtl tb doc $(METAL_SOURCE)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(METAL_SOURCE) < $(ECO_PATCH)
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(METAL_SOURCE) < $(METAL_PATCH)
	touch $@

ifeq ($(GRADE),)

# Synthesize the second copy's top, as the ECO's copy is synthesized
METAL_RTL := $(addprefix $(METAL_SOURCE)/,$(TOP_RTL))

$(METAL)/synth.v: $(METAL_SOURCE)/.patched $(call stamp,$(METAL)/stamps/synth,$(TOP_SDC) tools/synth.tcl tools/tools.mk)
	mkdir -p $(METAL)/logs
	SYNTH_TOP=rxdsp_top SYNTH_OUT=$(METAL) SYNTH_SDC=$(TOP_FLOW_SDC) \
	SYNTH_RTL="$(METAL_RTL)" SYNTH_BLACKBOX=rxdsp_tile SYNTH_MACRO_LIBS="$(SRAM_LIB)" \
	$(call run_synthesis,$(METAL)/logs/synth.log)

endif
