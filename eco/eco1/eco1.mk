# =============================================================================
# eco1.mk    ECO 1 on release 1.1's routed top
# =============================================================================

.PHONY: eco1 eco1-sources eco1-synth eco1-layout eco1-selftest eco1-sim eco1-checks

ECO1          = $(BUILD)/eco1
ECO1_SRC      = $(ECO1)/src
ECO1_PATCHES  = $(sort $(wildcard eco/eco1/*.patch))
ECO1_FROZEN   = $(shell git ls-files rtl tb model tests)
ECO1_LAYOUT   = $(ECO1)/pnr/pagg_top
ECO1_SDC_FUNC  = constraints/pagg_top_eco1.func.sdc
ECO1_SDC_SHIFT = constraints/pagg_top_eco1.shift.sdc

eco1: $(ECO1_LAYOUT)/final.gds

# -----------------------------------------------------------------------------
# Sources: the frozen files with the patches applied
# -----------------------------------------------------------------------------
# A patch that no longer applies exactly stops the build.
eco1-sources: $(ECO1_SRC)/applied

$(ECO1_SRC)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO1_FROZEN) $(ECO1_PATCHES) eco/eco1/eco1.mk

$(ECO1_SRC)/applied: $(ECO1_SRC)/inputs.sha256
	@rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $(ECO1_SRC)/tests $@
	@for file in $(ECO1_FROZEN); do install -D -m 644 $$file $(ECO1_SRC)/$$file; done
	@for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1_SRC) -p1 -F0 -s --no-backup-if-mismatch < $$patch \
	        || { echo "eco1: $$patch no longer applies"; exit 1; }; \
	done
	@echo "eco1: $(words $(ECO1_PATCHES)) patches applied" > $@
	@cat $@

ECO1_RTL = $(ECO1_SRC)/rtl/pagg_pkg.sv $(filter-out %/pagg_pkg.sv,$(filter %_pkg.sv,$(addprefix $(ECO1_SRC)/,$(filter rtl/%,$(ECO1_FROZEN))))) \
           $(filter-out %_pkg.sv,$(addprefix $(ECO1_SRC)/,$(filter rtl/%.sv,$(ECO1_FROZEN))))

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------
# The new registers' names and functions come from here, and sign-off
# compares the ECO'd layout with this netlist.
eco1-synth: $(ECO1)/synth/pagg_top/synth.v

$(ECO1)/synth/pagg_top/inputs.sha256: $(ECO1_SRC)/applied $(LIBRARY)/manifest.txt FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO1_RTL) $(ECO1_SDC_FUNC) $(SYNTH_SDC_pagg_top) $(SYNTH_SCRIPT) tools/tools.mk \
	    $(LIBRARY)/manifest.txt --text "$(SYNTH_VERSION)" --text "threads $(SYNTH_THREADS)" \
	    --text "blackbox $(BLACKBOX_pagg_top)" --text "keep $(KEEP_pagg_top)"

$(ECO1)/synth/pagg_top/synth.v: $(ECO1)/synth/pagg_top/inputs.sha256
	rm -rf $(@D)/stages
	$(SYNTH) $(SYNTH_FLAGS) $(SYNTH_SCRIPT) top=pagg_top out=$(@D) lib=$(LIBRARY) \
	    sdc=$(ECO1_SDC_FUNC) rtl="$(ECO1_RTL)" blackbox="$(BLACKBOX_pagg_top)" \
	    keep="$(KEEP_pagg_top)" threads=$(SYNTH_THREADS) > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	! grep -E '$(SYNTH_LOG_FAULTS)' $(@D)/synth.log
	$(PYTHON) scripts/cell_counts.py $@ --lib $(LIBRARY) --top pagg_top --min-rvt 30 > $(@D)/counts.txt
	@cat $(@D)/counts.txt

SYNTH_SDC_pagg_top = constraints/pagg_top.func.sdc constraints/pagg_top.crossings.sdc constraints/pagg_common.sdc

# -----------------------------------------------------------------------------
# ECO stage on the routed top
# -----------------------------------------------------------------------------
eco1-layout: $(ECO1_LAYOUT)/eco1.odb

ECO1_STAGE_INPUTS = $(LAYOUT)/pagg_top/10_eco.odb $(LAYOUT)/pagg_top/10_eco.spef

$(ECO1_LAYOUT)/eco1.inputs: $(ECO1_STAGE_INPUTS) $(BLOCK_LEFS_pagg_top) $(BLOCK_LIBS_pagg_top) $(ECO1)/synth/pagg_top/synth.v FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO1_STAGE_INPUTS) eco/eco1/eco1.tcl flow/stage.tcl flow/report.tcl flow/scan.tcl \
	    flow/scan_order.tcl flow/settings.tcl $(call SDC_FILES,pagg_top) $(ECO1_SDC_FUNC) $(ECO1_SDC_SHIFT) \
	    $(BLOCK_LEFS_pagg_top) $(BLOCK_LIBS_pagg_top) $(LIBRARY)/manifest.txt $(PNR_HOOKS) \
	    --text "$$(tclsh flow/settings.tcl flow/settings/pagg_top.tcl design scan cts route eco)" \
	    --text "$(PNR)" --text "threads $(LAYOUT_THREADS)"

$(ECO1_LAYOUT)/eco1.odb: $(ECO1_LAYOUT)/eco1.inputs
	@echo "layout: pagg_top ECO 1"
	@rm -f $@ $(ECO1_LAYOUT)/final.def $(ECO1_LAYOUT)/final.odb
	@/usr/bin/time -f "eco1: %e s, %M kB" -o $(ECO1_LAYOUT)/eco1.time \
	    env $(call layout_env,pagg_top) RESULTS=$(ECO1_LAYOUT) \
	    START_ODB=$(LAYOUT)/pagg_top/10_eco.odb START_SPEF=$(LAYOUT)/pagg_top/10_eco.spef \
	    ECO_SDC_FUNC=$(ECO1_SDC_FUNC) ECO_SDC_SHIFT=$(ECO1_SDC_SHIFT) \
	    $(PNR) eco/eco1/eco1.tcl > $(ECO1_LAYOUT)/eco1.log 2>&1 \
	    || { grep -E "^(Error|\[ERROR)" $(ECO1_LAYOUT)/eco1.log | tail -n 5; exit 1; }
	@cat $(ECO1_LAYOUT)/eco1.time
	@grep -E '^(cells_|final_)' $(ECO1_LAYOUT)/eco1.rpt

$(ECO1_LAYOUT)/final.gds: $(ECO1_LAYOUT)/eco1.odb flow/gds.py $(GDS_CELLS_pagg_top) $(BLOCK_LEFS_pagg_top)
	@echo "layout: pagg_top ECO 1 GDS"
	@/usr/bin/time -f "gds: %e s, %M kB" -o $(ECO1_LAYOUT)/gds.time \
	    $(GDS_TOOL) -rd def=$(ECO1_LAYOUT)/final.def -rd out=$@ -rd top=pagg_top -rd lyt=$(GDS_TECH) \
	    -rd lefs="$(call level_lefs,pagg_top)" -rd cells="$(GDS_CELLS_pagg_top)" -rd empty="$(GDS_EMPTY)" \
	    -r flow/gds.py > $(ECO1_LAYOUT)/gds.log 2>&1 || { tail -n 5 $(ECO1_LAYOUT)/gds.log; exit 1; }
	@tail -n 1 $(ECO1_LAYOUT)/gds.log

# -----------------------------------------------------------------------------
# Self-test on a spoiled start
# -----------------------------------------------------------------------------
# The stage must stop with a message when a register that it joins is
# missing: here one bit of the egress's held count is taken out of a copy of
# the start.
ECO1_SPOILED = $(ECO1)/selftest

eco1-selftest: $(LAYOUT)/pagg_top/10_eco.odb
	@rm -rf $(ECO1_SPOILED)
	@mkdir -p $(ECO1_SPOILED)/pnr
	env LIBRARY=$(LIBRARY) BLOCK_LEFS="$(BLOCK_LEFS_pagg_top)" START_ODB=$< SPOILED_ODB=$(ECO1_SPOILED)/start.odb \
	    REMOVE='u_packer.u_egress.held_q\[3\]*' $(PNR) eco/eco1/spoil.tcl > $(ECO1_SPOILED)/spoil.log 2>&1
	! env $(call layout_env,pagg_top) RESULTS=$(ECO1_SPOILED)/pnr \
	    START_ODB=$(ECO1_SPOILED)/start.odb START_SPEF=$(LAYOUT)/pagg_top/10_eco.spef \
	    ECO_SDC_FUNC=$(ECO1_SDC_FUNC) ECO_SDC_SHIFT=$(ECO1_SDC_SHIFT) \
	    $(PNR) eco/eco1/eco1.tcl > $(ECO1_SPOILED)/eco1.log 2>&1
	grep -F 'eco: no register u_packer.u_egress.held_q[3] in the start database' $(ECO1_SPOILED)/eco1.log
	@echo "selftest: the ECO stage stopped on the spoiled start"

# -----------------------------------------------------------------------------
# Testbench runs of the patched sources
# -----------------------------------------------------------------------------
# The sign-off configuration takes twelve runs at most, so it leaves out the
# second random seed. All thirteen run here.
ECO1_TB_DIR  = $(ECO1)/tb
ECO1_TB_RUNS = $(TB_RUNS) test=credit_overflow
ECO1_TB_SOURCES = $(ECO1_SRC)/rtl/pagg_pkg.sv $(filter-out %/pagg_pkg.sv,$(filter %_pkg.sv,$(ECO1_RTL))) \
                  $(filter-out %_pkg.sv,$(ECO1_RTL)) $(sort $(wildcard tb/macros/*.sv tb/macros/*.v)) $(TB_CELLS) \
                  $(addprefix $(ECO1_SRC)/tb/,pagg_hash_pkg.sv pagg_tb_pkg.sv pagg_cache_pkg.sv \
                  pagg_scoreboard_pkg.sv pagg_tb.sv)

$(ECO1_TB_DIR)/verilator/V$(TB_TOP): $(ECO1_SRC)/applied
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO1_TB_SOURCES) > $(ECO1_TB_DIR)/files.f
	$(TB_VERILATOR) -Mdir $(@D) -o V$(TB_TOP) -f $(ECO1_TB_DIR)/files.f > $(ECO1_TB_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(ECO1_TB_DIR)/build.log; exit 1; }

eco1-sim: $(ECO1_TB_DIR)/verilator/V$(TB_TOP)
	@mkdir -p $(ECO1_TB_DIR)/runs
	@failed=0; \
	for run in $(ECO1_TB_RUNS); do \
	  $< $(call TB_ARGS,$$run) > $(ECO1_TB_DIR)/runs/$$run.log 2>&1; \
	  verdict=$$(grep -v '^- \|^FIGURE ' $(ECO1_TB_DIR)/runs/$$run.log | grep -v '^$$' | tail -n 1); \
	  printf '%-22s %s\n' "$$run" "$$verdict"; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(ECO1_TB_DIR)/runs/$$run.log; then \
	    failed=1; grep -m 3 'BENCH FAIL' $(ECO1_TB_DIR)/runs/$$run.log; \
	  fi; \
	done; \
	grep -h '^FIGURE' $(ECO1_TB_DIR)/runs/test=workload.log; \
	exit $$failed

# -----------------------------------------------------------------------------
# The project's own checks on the ECO'd top
# -----------------------------------------------------------------------------
# The level's checks run on a build folder of the ECO, which links the
# library and the slice's results and holds the ECO'd top, against the
# patched RTL and the new chain lengths.
ECO1_CHECK = $(MAKE) BUILD=$(ECO1) CHECK_STAGE=final CHECK_RTL="$(ECO1_RTL)" \
    'CHAIN_REPORT=$$(BUILD)/pnr/$$(1)/$$(if $$(filter pagg_top,$$(1)),eco1,4_global_place).chains.rpt'

.PHONY: eco1-links eco1-checks eco1-flat-timing eco1-hold-report
eco1-links:
	@mkdir -p $(ECO1)/pnr $(ECO1)/synth
	@ln -sfn ../lib $(ECO1)/lib
	@ln -sfn ../../pnr/pagg_slice $(ECO1)/pnr/pagg_slice
	@ln -sfn ../../synth/pagg_slice $(ECO1)/synth/pagg_slice

eco1-checks: eco1-equiv-top eco1-scansim eco1-xsim

# Threshold voltages, utilization, outline and channels of the ECO'd top,
# against the start's scan swap
.PHONY: eco1-check-cells
eco1-check-cells: $(ECO1_LAYOUT)/eco1.odb
	$(PYTHON) scripts/check_cells.py pagg_top --results $(ECO1_LAYOUT) --def $(ECO1_LAYOUT)/final.def \
	    --start-def $(LAYOUT)/pagg_top/3_scan_swap.def --library $(LIBRARY) \
	    --lef $(LAYOUT)/pagg_slice/pagg_slice.lef --slice-results $(LAYOUT)/pagg_slice

.PHONY: eco1-equiv-top eco1-scansim eco1-xsim
eco1-equiv-top eco1-scansim eco1-xsim: eco1-%: $(ECO1_LAYOUT)/eco1.odb eco1-links
	$(ECO1_CHECK) $*

# Flat timing of the ECO'd top with release 1.1's slices, from the sign-off
# runs' netlists and parasitics of pagg_slice and pagg_top_eco1, under the
# ECO's constraints
ECO1_SIGNOFF_OUT = $(ECO1)/signoff

eco1-flat-timing: eco1-links
	@mkdir -p $(ECO1_SIGNOFF_OUT)
	@ln -sfn ../../signoff/pagg_slice $(ECO1_SIGNOFF_OUT)/pagg_slice
	@ln -sfn ../../signoff/pagg_top_eco1 $(ECO1_SIGNOFF_OUT)/pagg_top
	@test -e $(ECO1_SIGNOFF_OUT)/pagg_top/layout/final.v \
	    || { echo "eco1: no sign-off run of pagg_top_eco1 under $(SIGNOFF_OUT)"; exit 1; }
	$(MAKE) -j 4 BUILD=$(ECO1) SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) FLAT_SDC=constraints/pagg_top_eco1 flat-timing

# -----------------------------------------------------------------------------
# The ECO'd top under the last layout stage's names
# -----------------------------------------------------------------------------
# The hold report, the views and the hand-off read a routed level as
# 10_eco.odb with its extraction and stamp. Here these names point at the
# ECO's database, extraction, DEF and stamp.
ECO1_ENV         = RESULTS=$(ECO1_LAYOUT) SDC_FUNC=$(ECO1_SDC_FUNC) SDC_SHIFT=$(ECO1_SDC_SHIFT)
ECO1_STAGE_NAMES = $(addprefix $(ECO1_LAYOUT)/10_eco.,odb spef def inputs)

$(ECO1_STAGE_NAMES) &: $(ECO1_LAYOUT)/eco1.odb
	@ln -sfn eco1.odb $(ECO1_LAYOUT)/10_eco.odb
	@ln -sfn eco1.spef $(ECO1_LAYOUT)/10_eco.spef
	@ln -sfn final.def $(ECO1_LAYOUT)/10_eco.def
	@ln -sfn eco1.inputs $(ECO1_LAYOUT)/10_eco.inputs

$(ECO1_LAYOUT)/11_abstract.inputs: $(ECO1_STAGE_NAMES) $(BLOCK_LEFS_pagg_top) $(BLOCK_LIBS_pagg_top) FORCE
	@$(STAMP) $@ $(ECO1_LAYOUT)/10_eco.odb $(ECO1_LAYOUT)/10_eco.spef flow/abstract.tcl flow/stage.tcl \
	    $(ECO1_SDC_FUNC) $(ECO1_SDC_SHIFT) $(filter-out $(SDC_FUNC_pagg_top) $(SDC_SHIFT_pagg_top),$(call SDC_FILES,pagg_top)) \
	    $(BLOCK_LEFS_pagg_top) $(BLOCK_LIBS_pagg_top) \
	    --text "$$(tclsh flow/settings.tcl flow/settings/pagg_top.tcl design)" --text "$(PNR)" \
	    --text "corners $(VIEW_CORNERS)"

# Hold cells of the ECO'd top by endpoint class
eco1-hold-report: $(ECO1_STAGE_NAMES)
	@echo "hold: pagg_top after ECO 1"
	@rm -f $(ECO1_LAYOUT)/hold_buffers.rpt
	@env $(call layout_env,pagg_top) $(ECO1_ENV) $(PNR) flow/hold_report.tcl \
	    > $(ECO1_LAYOUT)/hold_report.log 2>&1 \
	    || { grep -E "^(Error|\[ERROR)" $(ECO1_LAYOUT)/hold_report.log | tail -n 5; exit 1; }
	@sed -n '/^class/,/^total/p' $(ECO1_LAYOUT)/hold_buffers.rpt

# -----------------------------------------------------------------------------
# Picture of the cells that the ECO added
# -----------------------------------------------------------------------------
.PHONY: eco1-image
ECO1_IMAGE = $(IMAGES)/pagg_top_eco1.png

eco1-image: $(ECO1_IMAGE)

$(ECO1_IMAGE): $(ECO1_LAYOUT)/eco1.odb $(LAYOUT)/pagg_top/10_eco.odb eco/eco1/image.py
	$(PYTHON) eco/eco1/image.py --start $(LAYOUT)/pagg_top/final.def --eco $(ECO1_LAYOUT)/final.def \
	    --lef $(filter-out %/asap7_tech_1x_201209.lef,$(call level_lefs,pagg_top)) --image $@ --pixels 1000
