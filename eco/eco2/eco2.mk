# =============================================================================
# eco2.mk    ECO 2 on release 1.3's routed top
# =============================================================================

.PHONY: eco2 eco2-sources eco2-synth eco2-layout eco2-selftest eco2-sim eco2-unit eco2-checks

ECO2          = $(BUILD)/eco2
ECO2_SRC      = $(ECO2)/src
ECO2_PATCHES  = $(sort $(wildcard eco/eco2/*.patch))
ECO2_FROZEN   = $(shell git ls-files rtl tb model tests)
ECO2_LAYOUT   = $(ECO2)/pnr/pagg_top
ECO2_START    = $(LAYOUT)/pagg_top

# Signal layers of the ECO's new wires (design specification, section 13.3)
ECO2_LAYERS   = M2-M3

eco2: $(ECO2_LAYOUT)/final.gds

# -----------------------------------------------------------------------------
# Sources: the frozen files with the patches applied
# -----------------------------------------------------------------------------
# A patch that no longer applies exactly stops the build.
eco2-sources: $(ECO2_SRC)/applied

$(ECO2_SRC)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO2_FROZEN) $(ECO2_PATCHES) eco/eco2/eco2.mk

$(ECO2_SRC)/applied: $(ECO2_SRC)/inputs.sha256
	@rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model $(ECO2_SRC)/tests $@
	@for file in $(ECO2_FROZEN); do install -D -m 644 $$file $(ECO2_SRC)/$$file; done
	@for patch in $(ECO2_PATCHES); do \
	    patch -d $(ECO2_SRC) -p1 -F0 -s --no-backup-if-mismatch < $$patch \
	        || { echo "eco2: $$patch no longer applies"; exit 1; }; \
	done
	@echo "eco2: $(words $(ECO2_PATCHES)) patches applied" > $@
	@cat $@

ECO2_RTL = $(ECO2_SRC)/rtl/pagg_pkg.sv $(filter-out %/pagg_pkg.sv,$(filter %_pkg.sv,$(addprefix $(ECO2_SRC)/,$(filter rtl/%,$(ECO2_FROZEN))))) \
           $(filter-out %_pkg.sv,$(addprefix $(ECO2_SRC)/,$(filter rtl/%.sv,$(ECO2_FROZEN))))

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------
# Sign-off compares the ECO'd layout with this netlist.
eco2-synth: $(ECO2)/synth/pagg_top/synth.v

$(ECO2)/synth/pagg_top/inputs.sha256: $(ECO2_SRC)/applied $(LIBRARY)/manifest.txt FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO2_RTL) $(SYNTH_SDC_pagg_top) $(SYNTH_SCRIPT) tools/tools.mk \
	    $(LIBRARY)/manifest.txt --text "$(SYNTH_VERSION)" --text "threads $(SYNTH_THREADS)" \
	    --text "blackbox $(BLACKBOX_pagg_top)" --text "keep $(KEEP_pagg_top)"

$(ECO2)/synth/pagg_top/synth.v: $(ECO2)/synth/pagg_top/inputs.sha256
	rm -rf $(@D)/stages
	$(SYNTH) $(SYNTH_FLAGS) $(SYNTH_SCRIPT) top=pagg_top out=$(@D) lib=$(LIBRARY) \
	    sdc=constraints/pagg_top.func.sdc rtl="$(ECO2_RTL)" blackbox="$(BLACKBOX_pagg_top)" \
	    keep="$(KEEP_pagg_top)" threads=$(SYNTH_THREADS) > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	! grep -E '$(SYNTH_LOG_FAULTS)' $(@D)/synth.log
	$(PYTHON) scripts/cell_counts.py $@ --lib $(LIBRARY) --top pagg_top --min-rvt 30 > $(@D)/counts.txt
	@cat $(@D)/counts.txt

SYNTH_SDC_pagg_top = constraints/pagg_top.func.sdc constraints/pagg_top.crossings.sdc constraints/pagg_common.sdc

# -----------------------------------------------------------------------------
# ECO stage on the routed top
# -----------------------------------------------------------------------------
eco2-layout: $(ECO2_LAYOUT)/eco2.odb

ECO2_STAGE_INPUTS = $(ECO2_START)/10_eco.odb $(ECO2_START)/10_eco.spef

# eco2_run FOLDER START, with the stage's environment
eco2_run = env $(call layout_env,pagg_top) RESULTS=$(1) START_ODB=$(2) START_SPEF=$(ECO2_START)/10_eco.spef \
    ECO_LAYERS=$(ECO2_LAYERS) $(PNR) eco/eco2/eco2.tcl

$(ECO2_LAYOUT)/eco2.inputs: $(ECO2_STAGE_INPUTS) $(BLOCK_LEFS_pagg_top) $(BLOCK_LIBS_pagg_top) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO2_STAGE_INPUTS) eco/eco2/eco2.tcl flow/stage.tcl flow/report.tcl flow/settings.tcl \
	    $(call SDC_FILES,pagg_top) $(BLOCK_LEFS_pagg_top) $(BLOCK_LIBS_pagg_top) $(LIBRARY)/manifest.txt $(PNR_HOOKS) \
	    --text "$$(tclsh flow/settings.tcl flow/settings/pagg_top.tcl design route)" \
	    --text "$(PNR)" --text "threads $(LAYOUT_THREADS)" --text "layers $(ECO2_LAYERS)"

$(ECO2_LAYOUT)/eco2.odb: $(ECO2_LAYOUT)/eco2.inputs
	@echo "layout: pagg_top ECO 2"
	@rm -f $@ $(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/final.odb
	@/usr/bin/time -f "eco2: %e s, %M kB" -o $(ECO2_LAYOUT)/eco2.time \
	    $(call eco2_run,$(ECO2_LAYOUT),$(ECO2_START)/10_eco.odb) > $(ECO2_LAYOUT)/eco2.log 2>&1 \
	    || { grep -E "^(Error|\[ERROR)" $(ECO2_LAYOUT)/eco2.log | tail -n 5; exit 1; }
	@cat $(ECO2_LAYOUT)/eco2.time
	@grep -E '^(handshake|cells_|nets_|layers|router_|final_)' $(ECO2_LAYOUT)/eco2.rpt

$(ECO2_LAYOUT)/final.gds: $(ECO2_LAYOUT)/eco2.odb flow/gds.py $(GDS_CELLS_pagg_top) $(BLOCK_LEFS_pagg_top)
	@echo "layout: pagg_top ECO 2 GDS"
	@/usr/bin/time -f "gds: %e s, %M kB" -o $(ECO2_LAYOUT)/gds.time \
	    $(GDS_TOOL) -rd def=$(ECO2_LAYOUT)/final.def -rd out=$@ -rd top=pagg_top -rd lyt=$(GDS_TECH) \
	    -rd lefs="$(call level_lefs,pagg_top)" -rd cells="$(GDS_CELLS_pagg_top)" -rd empty="$(GDS_EMPTY)" \
	    -r flow/gds.py > $(ECO2_LAYOUT)/gds.log 2>&1 || { tail -n 5 $(ECO2_LAYOUT)/gds.log; exit 1; }
	@tail -n 1 $(ECO2_LAYOUT)/gds.log

# -----------------------------------------------------------------------------
# Self-test on a spoiled start
# -----------------------------------------------------------------------------
# The stage must stop with a message when the spares that it needs are in
# use: here every OR2 spare of the top drives a net in a copy of the start.
ECO2_SPOILED = $(ECO2)/selftest

eco2-selftest: $(ECO2_START)/10_eco.odb
	@rm -rf $(ECO2_SPOILED)
	@mkdir -p $(ECO2_SPOILED)/pnr
	env LIBRARY=$(LIBRARY) BLOCK_LEFS="$(BLOCK_LEFS_pagg_top)" START_ODB=$< SPOILED_ODB=$(ECO2_SPOILED)/start.odb \
	    MASTER=OR2x2_ASAP7_75t_R $(PNR) eco/eco2/spoil.tcl > $(ECO2_SPOILED)/spoil.log 2>&1
	! $(call eco2_run,$(ECO2_SPOILED)/pnr,$(ECO2_SPOILED)/start.odb) > $(ECO2_SPOILED)/eco2.log 2>&1
	grep -F 'eco: no island within 50.0 um has a free NOR2 or AOI21 and a free OR2 for u_cdc_snapshot.u_snapshot' $(ECO2_SPOILED)/eco2.log
	grep -E 'eco: spare_[0-9]+_[0-9]+ is in use \(output Y on spoiled_' $(ECO2_SPOILED)/eco2.log | head -n 1
	@rm -f $(ECO2_SPOILED)/start.odb
	@echo "selftest: the ECO stage stopped on the spoiled start"

# -----------------------------------------------------------------------------
# Testbench runs of the patched sources
# -----------------------------------------------------------------------------
# The sign-off configuration takes twelve runs at most, so it leaves out the
# second random seed. All thirteen run here.
ECO2_TB_DIR  = $(ECO2)/tb
ECO2_TB_RUNS = $(TB_RUNS)
ECO2_TB_SOURCES = $(ECO2_SRC)/rtl/pagg_pkg.sv $(filter-out %/pagg_pkg.sv,$(filter %_pkg.sv,$(ECO2_RTL))) \
                  $(filter-out %_pkg.sv,$(ECO2_RTL)) $(sort $(wildcard tb/macros/*.sv tb/macros/*.v)) $(TB_CELLS) \
                  $(addprefix $(ECO2_SRC)/tb/,pagg_hash_pkg.sv pagg_tb_pkg.sv pagg_cache_pkg.sv \
                  pagg_scoreboard_pkg.sv pagg_tb.sv)

$(ECO2_TB_DIR)/verilator/V$(TB_TOP): $(ECO2_SRC)/applied
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO2_TB_SOURCES) > $(ECO2_TB_DIR)/files.f
	$(TB_VERILATOR) -Mdir $(@D) -o V$(TB_TOP) -f $(ECO2_TB_DIR)/files.f > $(ECO2_TB_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(ECO2_TB_DIR)/build.log; exit 1; }

eco2-sim: $(ECO2_TB_DIR)/verilator/V$(TB_TOP)
	@mkdir -p $(ECO2_TB_DIR)/runs
	@failed=0; \
	for run in $(ECO2_TB_RUNS); do \
	  $< $(call TB_ARGS,$$run) > $(ECO2_TB_DIR)/runs/$$run.log 2>&1; \
	  verdict=$$(grep -v '^- \|^FIGURE ' $(ECO2_TB_DIR)/runs/$$run.log | grep -v '^$$' | tail -n 1); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(ECO2_TB_DIR)/runs/$$run.log); \
	  printf '%-22s %-12s %6s s\n' "$$run" "$$verdict" "$$seconds"; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(ECO2_TB_DIR)/runs/$$run.log; then \
	    failed=1; grep -m 3 'BENCH FAIL' $(ECO2_TB_DIR)/runs/$$run.log; \
	  fi; \
	done; \
	grep -h '^FIGURE' $(ECO2_TB_DIR)/runs/test=workload.log; \
	exit $$failed

# Unit testbenches of the patched sources, in a copy of the tree
eco2-unit: $(ECO2_SRC)/applied
	@rm -rf $(ECO2)/unit-tree
	@mkdir -p $(ECO2)/unit-tree
	@cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/tests $(ECO2_SRC)/model $(ECO2)/unit-tree/
	@cp -r tools scripts Makefile $(ECO2)/unit-tree/
	$(MAKE) -C $(ECO2)/unit-tree -f $(CURDIR)/Makefile BUILD=$(CURDIR)/$(ECO2)/unit-build unit

# -----------------------------------------------------------------------------
# The project's own checks on the ECO'd top
# -----------------------------------------------------------------------------
# The level's checks run on a build folder of the ECO, which links the
# library and the slice's results and holds the ECO'd top, against the
# patched RTL. The scan chains are release 1.3's.
ECO2_MAIN_LAYOUT := $(LAYOUT)
ECO2_CHECK = $(MAKE) BUILD=$(ECO2) CHECK_STAGE=final CHECK_RTL="$(ECO2_RTL)" \
    'CHAIN_REPORT=$(ECO2_MAIN_LAYOUT)/$$(1)/4_global_place.chains.rpt'

.PHONY: eco2-links eco2-flat-timing eco2-hold-report eco2-equiv-top eco2-scansim eco2-xsim eco2-spare-report
eco2-links:
	@mkdir -p $(ECO2)/pnr $(ECO2)/synth
	@ln -sfn ../lib $(ECO2)/lib
	@ln -sfn ../../pnr/pagg_slice $(ECO2)/pnr/pagg_slice
	@ln -sfn ../../synth/pagg_slice $(ECO2)/synth/pagg_slice

eco2-checks: eco2-equiv-top eco2-scansim eco2-xsim

eco2-equiv-top eco2-scansim eco2-xsim: eco2-%: $(ECO2_LAYOUT)/eco2.odb eco2-links
	$(ECO2_CHECK) $*

# Flat timing of the ECO'd top with release 1.3's slices, from the sign-off
# runs' netlists and parasitics of pagg_slice and pagg_top_eco2
ECO2_SIGNOFF_OUT = $(ECO2)/signoff

eco2-flat-timing: eco2-links
	@mkdir -p $(ECO2_SIGNOFF_OUT)
	@ln -sfn ../../signoff/pagg_slice $(ECO2_SIGNOFF_OUT)/pagg_slice
	@ln -sfn ../../signoff/pagg_top_eco2 $(ECO2_SIGNOFF_OUT)/pagg_top
	@test -e $(ECO2_SIGNOFF_OUT)/pagg_top/layout/final.v \
	    || { echo "eco2: no sign-off run of pagg_top_eco2 under $(SIGNOFF_OUT)"; exit 1; }
	$(MAKE) -j 4 BUILD=$(ECO2) SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) flat-timing

# Spare cells of the ECO'd top, each used one with the net that it drives
eco2-spare-report: $(ECO2_LAYOUT)/eco2.odb eco2-links
	$(PYTHON) scripts/spare_report.py pagg_top --results $(ECO2_LAYOUT) --library $(LIBRARY) \
	    --lef $(LAYOUT)/pagg_slice/pagg_slice.lef --def $(ECO2_LAYOUT)/final.def --used

# -----------------------------------------------------------------------------
# The ECO'd top under the last layout stage's names
# -----------------------------------------------------------------------------
# The hold report, the views and the hand-off read a routed level as
# 10_eco.odb with its extraction and stamp. Here these names point at the
# ECO's database, extraction, DEF and stamp.
ECO2_ENV         = RESULTS=$(ECO2_LAYOUT)
ECO2_STAGE_NAMES = $(addprefix $(ECO2_LAYOUT)/10_eco.,odb spef def inputs)

$(ECO2_STAGE_NAMES) &: $(ECO2_LAYOUT)/eco2.odb
	@ln -sfn eco2.odb $(ECO2_LAYOUT)/10_eco.odb
	@ln -sfn eco2.spef $(ECO2_LAYOUT)/10_eco.spef
	@ln -sfn final.def $(ECO2_LAYOUT)/10_eco.def
	@ln -sfn eco2.inputs $(ECO2_LAYOUT)/10_eco.inputs

$(ECO2_LAYOUT)/11_abstract.inputs: $(ECO2_STAGE_NAMES) $(BLOCK_LEFS_pagg_top) $(BLOCK_LIBS_pagg_top) FORCE
	@$(STAMP) $@ $(ECO2_LAYOUT)/10_eco.odb $(ECO2_LAYOUT)/10_eco.spef flow/abstract.tcl flow/stage.tcl \
	    $(call SDC_FILES,pagg_top) $(BLOCK_LEFS_pagg_top) $(BLOCK_LIBS_pagg_top) \
	    --text "$$(tclsh flow/settings.tcl flow/settings/pagg_top.tcl design)" --text "$(PNR)" \
	    --text "corners $(VIEW_CORNERS)"

# Hold cells of the ECO'd top by endpoint class
eco2-hold-report: $(ECO2_STAGE_NAMES)
	@echo "hold: pagg_top after ECO 2"
	@rm -f $(ECO2_LAYOUT)/hold_buffers.rpt
	@env $(call layout_env,pagg_top) $(ECO2_ENV) $(PNR) flow/hold_report.tcl \
	    > $(ECO2_LAYOUT)/hold_report.log 2>&1 \
	    || { grep -E "^(Error|\[ERROR)" $(ECO2_LAYOUT)/hold_report.log | tail -n 5; exit 1; }
	@sed -n '/^class/,/^total/p' $(ECO2_LAYOUT)/hold_buffers.rpt

# -----------------------------------------------------------------------------
# Picture of the spares used and the rerouted nets
# -----------------------------------------------------------------------------
.PHONY: eco2-image
ECO2_IMAGE = $(IMAGES)/pagg_top_eco2.png

eco2-image: $(ECO2_IMAGE)

$(ECO2_IMAGE): $(ECO2_LAYOUT)/eco2.odb eco/eco2/image.py
	$(PYTHON) eco/eco2/image.py --def $(ECO2_LAYOUT)/final.def --report $(ECO2_LAYOUT)/eco2.rpt \
	    --lef $(call level_lefs,pagg_top) --image $@ --pixels 1000

# The spare report must fail on a copy of the ECO'd top in which a used
# spare has lost an input
.PHONY: eco2-spare-report-selftest
eco2-spare-report-selftest: $(ECO2_LAYOUT)/eco2.odb
	@mkdir -p $(ECO2)/selftest
	sed 's/ ( spare_09_06 B )//' $(ECO2_LAYOUT)/final.def > $(ECO2)/selftest/unconnected.def
	! cmp -s $(ECO2_LAYOUT)/final.def $(ECO2)/selftest/unconnected.def
	@echo "selftest: spare report with spare_09_06/B unconnected (a failure is expected)"
	! $(PYTHON) scripts/spare_report.py pagg_top --results $(ECO2_LAYOUT) --library $(LIBRARY) \
	    --lef $(LAYOUT)/pagg_slice/pagg_slice.lef --def $(ECO2)/selftest/unconnected.def --used \
	    > $(ECO2)/selftest/unconnected.log 2>&1
	grep -Fx 'FAIL  used spare_09_06/B is on no net' $(ECO2)/selftest/unconnected.log
	@rm -f $(ECO2)/selftest/unconnected.def
	@echo "selftest: the spare report failed on the spoiled ECO'd top"

# -----------------------------------------------------------------------------
# The new tests on release 1.3's RTL
# -----------------------------------------------------------------------------
# The testbench and unit testbench patches without the RTL patch must fail:
# the run reset_core on a snapshot answered before a core reset, and the
# handshake's sweep on a request served again.
ECO2_BEFORE     = $(ECO2)/before
ECO2_TB_BEFORE  = $(subst $(ECO2_SRC)/rtl/,$(ECO2_BEFORE)/src/rtl/,$(subst $(ECO2_SRC)/tb/,$(ECO2_BEFORE)/src/tb/,$(ECO2_TB_SOURCES)))

.PHONY: eco2-before
eco2-before: $(ECO2_SRC)/applied
	@rm -rf $(ECO2_BEFORE)/src
	@for file in $(ECO2_FROZEN); do install -D -m 644 $$file $(ECO2_BEFORE)/src/$$file; done
	@for patch in $(filter-out eco/eco2/rtl.patch,$(ECO2_PATCHES)); do \
	    patch -d $(ECO2_BEFORE)/src -p1 -F0 -s --no-backup-if-mismatch < $$patch; done
	@mkdir -p $(ECO2_BEFORE)/verilator
	@printf '%s\n' $(ECO2_TB_BEFORE) > $(ECO2_BEFORE)/files.f
	$(TB_VERILATOR) -Mdir $(ECO2_BEFORE)/verilator -o V$(TB_TOP) -f $(ECO2_BEFORE)/files.f \
	    > $(ECO2_BEFORE)/build.log 2>&1 || { tail -n 40 $(ECO2_BEFORE)/build.log; exit 1; }
	@echo "eco2: run reset_core on release 1.3's RTL (a failure is expected)"
	$(ECO2_BEFORE)/verilator/V$(TB_TOP) $(call TB_ARGS,test=reset_core) > $(ECO2_BEFORE)/reset_core.log 2>&1 || true
	grep -m 3 'BENCH FAIL .*holds the counters after the reset' $(ECO2_BEFORE)/reset_core.log
	! grep -qx 'BENCH PASS' $(ECO2_BEFORE)/reset_core.log
	grep 'snapshot across a core reset:' $(ECO2_BEFORE)/reset_core.log | tail -n 1
	@echo "eco2: handshake sweep on release 1.3's RTL (a failure is expected)"
	cd $(ECO2_BEFORE)/src && $(UNIT_SIM) -f tests/cases/pagg_cdc_handshake/pagg_cdc_handshake.f \
	    $(SIM_TOP_FLAG) pagg_cdc_handshake_tb +seed=1 +mode=0 +random=0 > ../sweep.log 2>&1 || true
	grep -m 2 'served again' $(ECO2_BEFORE)/sweep.log
	grep 'BENCH FAIL' $(ECO2_BEFORE)/sweep.log | tail -n 1
	@echo "eco2: both new tests failed on release 1.3's RTL"
