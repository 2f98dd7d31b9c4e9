# =============================================================================
# Makefile    Library, synthesis and the make files of each step
# =============================================================================

.DEFAULT_GOAL := all

BUILD  = build
PYTHON = python3
STAMP  = $(PYTHON) scripts/stamp.py

-include tools/tools.mk
-include flow/layout.mk
-include tb/tb.mk
-include tools/sim.mk
-include model/model.mk
-include flow/signoff.mk

.PHONY: all library synth synth-slice synth-top synth-top-ram64 FORCE
.PRECIOUS: $(BUILD)/synth/%/inputs.sha256
.DELETE_ON_ERROR:
all: library synth
FORCE:

# A step's stamp holds the SHA-256 of its inputs and is rewritten only when
# one of them changes, so a step reruns on new content, never on a new date.

# -----------------------------------------------------------------------------
# Library
# -----------------------------------------------------------------------------
KIT         = $(FLOW_HOME)/platforms/asap7
LIBRARY     = $(BUILD)/lib
KIT_VIEWS   = $(sort $(wildcard $(KIT)/lef/*.lef $(KIT)/lib/NLDM/*.lib* $(KIT)/gds/*.gds))

library: $(LIBRARY)/manifest.txt

$(LIBRARY)/inputs.sha256: FORCE
	@$(STAMP) $@ scripts/make_library.py $(KIT_VIEWS)

$(LIBRARY)/manifest.txt: $(LIBRARY)/inputs.sha256
	$(PYTHON) scripts/make_library.py $(LIBRARY)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# Committed RTL only, packages first. The top keeps each slice as a hardened
# block and builds its own units apart, which gives far fewer cells than a
# flat top at no cost in slack (rukwa-pagg tools, section 4.2).
RTL          = $(shell git ls-files 'rtl/*.sv')
RTL_ORDERED  = $(filter %_pkg.sv,$(RTL)) $(filter-out %_pkg.sv,$(RTL))
SDC          = $(shell git ls-files 'constraints/*.sdc')
BLACKBOX_pagg_slice =
BLACKBOX_pagg_top   = pagg_slice
KEEP_pagg_slice     =
# The top's own cells must fit the kept outline at 54%, so its synthesis
# weighs area first and keeps the balanced build only where that is smaller
# or faster (design specification, section 14)
GOAL_pagg_slice     = balanced
GOAL_pagg_top       = area
KEEP_pagg_top       = pagg_ingress pagg_packer pagg_counters pagg_cdc_config pagg_cdc_snapshot \
                      pagg_ring_node_config pagg_ring_node_stats
MACROS_pagg_slice   = fakeregfile_128x64 fakeram_256x128
MACROS_pagg_top     = fakeregfile_128x64 fakeram_256x128

# The derivative on 64-bit staging SRAMs is the top with the other bank
# wrapper, which its define selects, synthesized in a folder of its own
# with the top's settings
SYNTH_TOP_pagg_top_ram64 = pagg_top
DEFINES_pagg_top_ram64   = PAGG_STAGING_RAM64
BLACKBOX_pagg_top_ram64  = $(BLACKBOX_pagg_top)
GOAL_pagg_top_ram64      = $(GOAL_pagg_top)
KEEP_pagg_top_ram64      = $(KEEP_pagg_top)
MACROS_pagg_top_ram64    = fakeregfile_128x64 fakeram_256x64

# Module and constraints of a synthesis folder
synth_top   = $(or $(SYNTH_TOP_$(1)),$(1))
synth_sdc   = $(filter constraints/$(1).func.sdc constraints/$(call synth_top,$(1)).func.sdc \
              constraints/$(call synth_top,$(1)).crossings.sdc constraints/pagg_common.sdc,$(SDC))

synth: synth-slice synth-top synth-top-ram64
synth-slice: $(BUILD)/synth/pagg_slice/synth.v
synth-top: $(BUILD)/synth/pagg_top/synth.v
synth-top-ram64: $(BUILD)/synth/pagg_top_ram64/synth.v

$(BUILD)/synth/%/inputs.sha256: $(LIBRARY)/manifest.txt FORCE
	@$(STAMP) $@ $(RTL_ORDERED) $(call synth_sdc,$*) $(SYNTH_SCRIPT) tools/tools.mk $(LIBRARY)/manifest.txt \
	    --text "$(SYNTH_VERSION)" --text "threads $(SYNTH_THREADS)" --text "blackbox $(BLACKBOX_$*)" \
	    --text "keep $(KEEP_$*)" --text "goal $(GOAL_$*)" --text "macros $(MACROS_$*)" \
	    --text "defines $(DEFINES_$*)"

$(BUILD)/synth/%/synth.v: $(BUILD)/synth/%/inputs.sha256
	rm -rf $(@D)/stages
	$(SYNTH) $(SYNTH_FLAGS) $(SYNTH_SCRIPT) top=$(call synth_top,$*) out=$(@D) lib=$(LIBRARY) \
	    sdc=constraints/$*.func.sdc rtl="$(RTL_ORDERED)" defines="$(DEFINES_$*)" blackbox="$(BLACKBOX_$*)" \
	    keep="$(KEEP_$*)" goal=$(GOAL_$*) macros="$(MACROS_$*)" threads=$(SYNTH_THREADS) \
	    > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	! grep -E '$(SYNTH_LOG_FAULTS)' $(@D)/synth.log
	$(PYTHON) scripts/cell_counts.py $@ --lib $(LIBRARY) --top $(call synth_top,$*) --min-rvt 30 > $(@D)/counts.txt
	@cat $(@D)/counts.txt

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
.PHONY: ci
ci:
	scripts/ci.sh
