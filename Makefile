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

.PHONY: all library synth synth-slice synth-top FORCE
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
SYNTH_SDC    = $(filter constraints/$*.func.sdc constraints/$*.crossings.sdc constraints/pagg_common.sdc,$(SDC))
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

synth: synth-slice synth-top
synth-slice: $(BUILD)/synth/pagg_slice/synth.v
synth-top: $(BUILD)/synth/pagg_top/synth.v

$(BUILD)/synth/%/inputs.sha256: $(LIBRARY)/manifest.txt FORCE
	@$(STAMP) $@ $(RTL_ORDERED) $(SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(LIBRARY)/manifest.txt \
	    --text "$(SYNTH_VERSION)" --text "threads $(SYNTH_THREADS)" --text "blackbox $(BLACKBOX_$*)" \
	    --text "keep $(KEEP_$*)" --text "goal $(GOAL_$*)"

$(BUILD)/synth/%/synth.v: $(BUILD)/synth/%/inputs.sha256
	rm -rf $(@D)/stages
	$(SYNTH) $(SYNTH_FLAGS) $(SYNTH_SCRIPT) top=$* out=$(@D) lib=$(LIBRARY) \
	    sdc=constraints/$*.func.sdc rtl="$(RTL_ORDERED)" blackbox="$(BLACKBOX_$*)" \
	    keep="$(KEEP_$*)" goal=$(GOAL_$*) threads=$(SYNTH_THREADS) > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	! grep -E '$(SYNTH_LOG_FAULTS)' $(@D)/synth.log
	$(PYTHON) scripts/cell_counts.py $@ --lib $(LIBRARY) --top $* --min-rvt 30 > $(@D)/counts.txt
	@cat $(@D)/counts.txt

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
.PHONY: ci
ci:
	scripts/ci.sh
