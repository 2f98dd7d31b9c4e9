# =============================================================================
# signoff.mk    Flat timing, cell checks and the whole sign-off
# =============================================================================

.PHONY: flat-timing flat-timing-selftest check-cells check-cells-selftest bump-sources check-bump-sources \
        check-bump-sources-selftest signoff

# -----------------------------------------------------------------------------
# Speed grade
# -----------------------------------------------------------------------------
# GRADE=1g checks pagg_slice_1g and pagg_top_1g, and writes under
# build/checks/1g; GRADE=ram64 checks the derivative on 64-bit staging
# SRAMs with the 800 MHz slice, under build/checks/ram64. The 800 MHz grade
# keeps the plain paths.
GRADE ?=
ifneq ($(filter-out 1g ram64,$(GRADE)),)
$(error GRADE '$(GRADE)' names no build: leave it empty for 800 MHz, or give 1g or ram64)
endif
SIGNOFF_SLICE = pagg_slice$(if $(filter 1g,$(GRADE)),_1g)
SIGNOFF_TOP   = pagg_top$(if $(GRADE),_$(GRADE))

CHECKS        = $(BUILD)/checks
GRADE_CHECKS  = $(CHECKS)$(if $(GRADE),/$(GRADE))
FLAT          = $(GRADE_CHECKS)/flat

# The layout tool's timer runs the flat sessions, because OpenSTA leaves
# the registers behind clock gates untimed in shift, where scan_en holds
# each gate's test enable at 1. OpenROAD writes the fallback wires, because
# the layout tool's estimate leaves out the nets of tie cells and of SRAM
# pins. Both scripts hold only commands that the three tools share.
FLAT_TIMER    = $(PNR)
EXTRACTOR     = openroad -no_init -no_splash -exit
FLAT_MODES    = func shift
FLAT_CORNERS  = SS FF
FLAT_SDC      = constraints/$(SIGNOFF_TOP)
SIGNOFF_OUT   = $(BUILD)/signoff

# -----------------------------------------------------------------------------
# Sources of the flat netlist
# -----------------------------------------------------------------------------
# Both levels of the grade come from the same kind of source, the best that
# both have: the sign-off runs' netlists and parasitics, else an extraction
# of each final DEF, else wires estimated on FLAT_STAGE. The layouts are
# read as they stand and never rebuilt from here.
FLAT_STAGE        = 5_place
FLAT_IDEAL_STAGES = 1_floorplan 2_pdn 3_scan_swap 4_global_place 5_place

both_have = $(and $(wildcard $(subst LEVEL,$(SIGNOFF_SLICE),$(1))),$(wildcard $(subst LEVEL,$(SIGNOFF_TOP),$(1))))
FLAT_SOURCE = $(if $(call both_have,$(SIGNOFF_OUT)/LEVEL/layout/final.v),signoff,$(if \
    $(call both_have,$(LAYOUT)/LEVEL/final.def),extracted,placed))

FLAT_DEF_STAGE   = $(if $(filter extracted,$(FLAT_SOURCE)),final,$(FLAT_STAGE))
FLAT_PARASITICS  = $(if $(filter extracted,$(FLAT_SOURCE)),extract,estimate)
FLAT_PROPAGATED  = $(if $(filter placed,$(FLAT_SOURCE)),$(if $(filter $(FLAT_STAGE),$(FLAT_IDEAL_STAGES)),0,1),1)

# flat_netlist LEVEL, flat_spef LEVEL CORNER
flat_netlist = $(if $(filter signoff,$(FLAT_SOURCE)),$(SIGNOFF_OUT)/$(1)/layout/final.v,$(FLAT)/$(1)/$(FLAT_DEF_STAGE).v)
flat_spef    = $(if $(filter signoff,$(FLAT_SOURCE)),$(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef,$(FLAT)/$(1)/$(FLAT_DEF_STAGE).spef)

define flat_wires
$(FLAT)/$(1)/$(FLAT_DEF_STAGE).v $(FLAT)/$(1)/$(FLAT_DEF_STAGE).spef &: $(LAYOUT)/$(1)/$(FLAT_DEF_STAGE).def \
    flow/flat_parasitics.tcl
	@mkdir -p $(FLAT)/$(1)
	@echo "flat: $(1) $(FLAT_DEF_STAGE), wires by $(FLAT_PARASITICS)"
	@env LEVEL=$(1) LIBRARY=$(LIBRARY) PLATFORM_DIR=$(PLATFORM_DIR) DEF=$$< PARASITICS=$(FLAT_PARASITICS) \
	    BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$(filter %_SS.lib,$(BLOCK_LIBS_$(1)))" \
	    NETLIST=$(FLAT)/$(1)/$(FLAT_DEF_STAGE).v SPEF=$(FLAT)/$(1)/$(FLAT_DEF_STAGE).spef \
	    $(EXTRACTOR) flow/flat_parasitics.tcl > $(FLAT)/$(1)/$(FLAT_DEF_STAGE).log 2>&1 \
	    || { grep -E "^(Error|\[ERROR)" $(FLAT)/$(1)/$(FLAT_DEF_STAGE).log | tail -n 5; exit 1; }
endef
$(foreach level,$(SIGNOFF_SLICE) $(SIGNOFF_TOP),$(eval $(call flat_wires,$(level))))

FLAT_INPUTS = $(if $(filter signoff,$(FLAT_SOURCE)),,$(foreach level,$(SIGNOFF_SLICE) $(SIGNOFF_TOP),\
    $(call flat_netlist,$(level)) $(call flat_spef,$(level),SS)))

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------
# One session a mode and corner, each on one thread, so -j 4 runs them
# side by side. A session that fails leaves a mark and lets the others
# run, and flat-timing then fails.
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# flat_session MODE CORNER SDC FOLDER [SETTINGS], later settings winning
flat_session = env CORNER=$(2) MODE=$(1) LIBRARY=$(LIBRARY) SDC=$(3) PROPAGATED=$(FLAT_PROPAGATED) \
    TOP_NETLIST=$(call flat_netlist,$(SIGNOFF_TOP)) SLICE_NETLIST=$(call flat_netlist,$(SIGNOFF_SLICE)) \
    TOP_SPEF=$(call flat_spef,$(SIGNOFF_TOP),$(2)) SLICE_SPEF=$(call flat_spef,$(SIGNOFF_SLICE),$(2)) \
    REPORT=$(4)/$(1)_$(2) $(5) $(FLAT_TIMER) flow/flat_timing.tcl > $(4)/$(1)_$(2).log 2>&1

define flat_target
.PHONY: flat-$(1)-$(2)
flat-$(1)-$(2): $(FLAT_INPUTS)
	@mkdir -p $(FLAT)/report
	@rm -f $(FLAT)/report/$(1)_$(2).failed
	@/usr/bin/time -f %e -o $(FLAT)/report/$(1)_$(2).time \
	    $(call flat_session,$(1),$(2),$(FLAT_SDC).$(1).sdc,$(FLAT)/report) \
	    || touch $(FLAT)/report/$(1)_$(2).failed
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_target,$(mode),$(corner)))))

flat-timing: $(foreach session,$(FLAT_SESSIONS),flat-$(subst _,-,$(session)))
	@echo "flat: $(SIGNOFF_TOP) and $(SIGNOFF_SLICE), $(FLAT_SOURCE) netlists and parasitics," \
	    "clocks $(if $(filter 1,$(FLAT_PROPAGATED)),propagated,ideal)"
	@for session in $(FLAT_SESSIONS); do \
	    log=$(FLAT)/report/$$session.log; \
	    line=$$(grep -h '^flat ' $$log); \
	    echo "$${line:-flat $$session  no result}  $$(tail -n 1 $(FLAT)/report/$$session.time) s"; \
	    if [ -e $(FLAT)/report/$$session.failed ]; then grep -hE '^(Error|fault)' $$log $(FLAT)/report/$$session.summary | head -n 4 | sed 's/^/    /'; fi; \
	done
	@! ls $(FLAT)/report/*.failed > /dev/null 2>&1

# A session must fail on each spoiled input: core_clk shortened by a fifth
# in a copy of the grade's constraints, row_ready left without an output
# delay, and the slice's parasitics missing. The base file's period is a
# default that the 1 GHz grade's file overrides, so the 800 MHz grade and
# the derivative spoil that line and the 1 GHz grade its own file. Each
# file sources the base from its own folder, so the copies sit side by side.
FLAT_SPOILED        = $(FLAT)/selftest
FLAT_SDC_COPIES     = $(sort constraints/pagg_top.func.sdc constraints/pagg_top.crossings.sdc \
                      constraints/pagg_common.sdc $(FLAT_SDC).func.sdc)
FLAT_PERIOD         = $(if $(filter 1g,$(GRADE)),1000,1250)
FLAT_SPOILED_PERIOD = $(if $(filter 1g,$(GRADE)),800,1000)
FLAT_PERIOD_SDC     = $(if $(filter 1g,$(GRADE)),$(notdir $(FLAT_SDC)),pagg_top).func.sdc

flat-timing-selftest: $(FLAT_INPUTS)
	@rm -rf $(FLAT_SPOILED)
	@mkdir -p $(FLAT_SPOILED)/period $(FLAT_SPOILED)/output $(FLAT_SPOILED)/missing
	cp $(FLAT_SDC_COPIES) $(FLAT_SPOILED)/period/
	cp $(FLAT_SDC_COPIES) $(FLAT_SPOILED)/output/
	sed -i 's/^\( *set core_period\) $(FLAT_PERIOD)$$/\1 $(FLAT_SPOILED_PERIOD)/' \
	    $(FLAT_SPOILED)/period/$(FLAT_PERIOD_SDC)
	sed -i '/set_output_delay .*get_ports row_ready/d' $(FLAT_SPOILED)/output/pagg_top.func.sdc
	! cmp -s constraints/$(FLAT_PERIOD_SDC) $(FLAT_SPOILED)/period/$(FLAT_PERIOD_SDC)
	! cmp -s constraints/pagg_top.func.sdc $(FLAT_SPOILED)/output/pagg_top.func.sdc

	@echo "selftest: flat timing with core_clk at $(FLAT_SPOILED_PERIOD) ps (a failure is expected)"
	! $(call flat_session,func,SS,$(FLAT_SPOILED)/period/$(notdir $(FLAT_SDC)).func.sdc,$(FLAT_SPOILED)/period)
	grep -E '^flat func  SS .*FAIL: setup slack -' $(FLAT_SPOILED)/period/func_SS.log

	@echo "selftest: flat timing with row_ready unconstrained (a failure is expected)"
	! $(call flat_session,func,SS,$(FLAT_SPOILED)/output/$(notdir $(FLAT_SDC)).func.sdc,$(FLAT_SPOILED)/output)
	grep -E '^fault: check_setup: .*unconstrained endpoint.* first row_ready' $(FLAT_SPOILED)/output/func_SS.summary

	@echo "selftest: flat timing without the slice's parasitics (a failure is expected)"
	! $(call flat_session,func,SS,$(FLAT_SDC).func.sdc,$(FLAT_SPOILED)/missing,\
	    SLICE_SPEF=$(FLAT_SPOILED)/missing/none.spef)
	grep -F 'SLICE_SPEF $(FLAT_SPOILED)/missing/none.spef is missing' $(FLAT_SPOILED)/missing/func_SS.log
	@echo "selftest: flat timing failed on every spoiled input"

# -----------------------------------------------------------------------------
# Cells, outline and slices
# -----------------------------------------------------------------------------
check-cells:
	$(PYTHON) scripts/check_cells.py $(SIGNOFF_SLICE) --results $(LAYOUT)/$(SIGNOFF_SLICE) --library $(LIBRARY)
	$(PYTHON) scripts/check_cells.py $(SIGNOFF_TOP) --results $(LAYOUT)/$(SIGNOFF_TOP) --library $(LIBRARY) \
	    $(addprefix --lef ,$(BLOCK_LEFS_$(SIGNOFF_TOP))) --slice-results $(LAYOUT)/$(SIGNOFF_SLICE)

check-cells-selftest:
	$(PYTHON) scripts/check_cells_selftest.py --layout $(LAYOUT) --library $(LIBRARY) --work $(GRADE_CHECKS)/cells \
	    --slice $(SIGNOFF_SLICE) --top $(SIGNOFF_TOP)

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# The report lists each level's spare islands from its final DEF. Its
# selftest must see it fail on release 1.2's top, which holds no spare cell,
# and on four spoiled copies of the grade's slice: one cell placed rather
# than fixed, one input off its tie net, one output on a tie net and a tie
# net that reaches another cell. Release 1.2's top is built from its own
# commit, and SPARE_SELFTEST_DEF names its final DEF
# (build/eco1/pnr/pagg_top/final.def of that checkout).
.PHONY: spare-report spare-report-selftest

SPARES              = $(GRADE_CHECKS)/spares
SPARE_SELFTEST_DEF ?=
SPARE_SLICE_DEF     = $(LAYOUT)/$(SIGNOFF_SLICE)/final.def

# spare_report CONFIG [DEF]
spare_report = $(PYTHON) scripts/spare_report.py $(1) --results $(LAYOUT)/$(1) --library $(LIBRARY) \
    $(addprefix --lef ,$(BLOCK_LEFS_$(1))) $(if $(2),--def $(2))

spare-report:
	$(call spare_report,$(SIGNOFF_SLICE))
	$(call spare_report,$(SIGNOFF_TOP))

spare-report-selftest:
	@test -f "$(SPARE_SELFTEST_DEF)" || { echo "selftest: SPARE_SELFTEST_DEF names no DEF of release 1.2's top"; exit 1; }
	@rm -rf $(SPARES)
	@mkdir -p $(SPARES)
	sed 's/\(- spare_00_03 [^ ]* + \)FIXED/\1PLACED/' $(SPARE_SLICE_DEF) > $(SPARES)/placed.def
	sed 's/ ( spare_01_02 A )//' $(SPARE_SLICE_DEF) > $(SPARES)/untied.def
	sed 's/- spare_02_low0 ( spare_02_tie0 L )/& ( spare_02_17 Y )/' $(SPARE_SLICE_DEF) > $(SPARES)/driving.def
	sed 's/- spare_05_low0 ( spare_05_tie0 L )/& ( u_spoiled A )/' \
	    $(SPARE_SLICE_DEF) > $(SPARES)/shared.def
	! cmp -s $(SPARE_SLICE_DEF) $(SPARES)/placed.def
	! cmp -s $(SPARE_SLICE_DEF) $(SPARES)/untied.def
	! cmp -s $(SPARE_SLICE_DEF) $(SPARES)/driving.def
	! cmp -s $(SPARE_SLICE_DEF) $(SPARES)/shared.def

	@echo "selftest: spare report on release 1.2's top (a failure is expected)"
	! $(call spare_report,$(SIGNOFF_TOP),$(SPARE_SELFTEST_DEF)) > $(SPARES)/release.log 2>&1
	grep -F 'spare_report: FAIL, no spare cell' $(SPARES)/release.log

	@echo "selftest: spare report with spare_00_03 placed, not fixed (a failure is expected)"
	! $(call spare_report,$(SIGNOFF_SLICE),$(SPARES)/placed.def) > $(SPARES)/placed.log 2>&1
	grep -Fx 'FAIL  spare_00_03 is PLACED, not FIXED' $(SPARES)/placed.log

	@echo "selftest: spare report with spare_01_02/A off its tie net (a failure is expected)"
	! $(call spare_report,$(SIGNOFF_SLICE),$(SPARES)/untied.def) > $(SPARES)/untied.log 2>&1
	grep -Fx 'FAIL  input spare_01_02/A is on no net' $(SPARES)/untied.log

	@echo "selftest: spare report with spare_02_17/Y on a tie net (a failure is expected)"
	! $(call spare_report,$(SIGNOFF_SLICE),$(SPARES)/driving.def) > $(SPARES)/driving.log 2>&1
	grep -Fx 'FAIL  output spare_02_17/Y is on net spare_02_low0' $(SPARES)/driving.log

	@echo "selftest: spare report with a tie net that reaches another cell (a failure is expected)"
	! $(call spare_report,$(SIGNOFF_SLICE),$(SPARES)/shared.def) > $(SPARES)/shared.log 2>&1
	grep -F 'FAIL  tie net spare_05_low0 also reaches u_spoiled/A' $(SPARES)/shared.log
	@rm -f $(SPARES)/*.def
	@echo "selftest: the spare report failed on every spoiled input"

# Pictures of each routed level with its islands in red
.PHONY: spare-images
spare-images: $(IMAGES)/pagg_slice_spares.png $(IMAGES)/pagg_top_spares.png

$(IMAGES)/%_spares.png: $(LAYOUT)/%/10_eco.odb scripts/spare_image.py
	$(PYTHON) scripts/spare_image.py --def $(LAYOUT)/$*/final.def \
	    --lef $(filter-out %/asap7_tech_1x_201209.lef,$(call level_lefs,$*)) --image $@ --pixels 1000

# -----------------------------------------------------------------------------
# Drop at the staging SRAMs
# -----------------------------------------------------------------------------
# The worst node of each rail beside the worst at the staging SRAMs and in
# their block, from the top's sign-off run, whose layout and solver output
# it reads as they stand
.PHONY: ir-block
ir-block:
	$(PYTHON) scripts/ir_block.py $(SIGNOFF_OUT)/$(SIGNOFF_TOP) \
	    $(addprefix --lef ,$(wildcard $(LIBRARY)/macros/fakeram_256x*.lef))

# -----------------------------------------------------------------------------
# Bump points
# -----------------------------------------------------------------------------
# The feed points in each top's sign-off configuration follow its M9
# straps. bump-sources writes them after a change of the grid, and
# check-bump-sources fails when they no longer match the routed top.
BUMPS         = $(PYTHON) scripts/bump_sources.py $(SIGNOFF_TOP) --def $(LAYOUT)/$(SIGNOFF_TOP)/final.def
BUMPS_SPOILED = $(GRADE_CHECKS)/bumps

bump-sources: $(LAYOUT)/$(SIGNOFF_TOP)/10_eco.odb
	$(BUMPS)

check-bump-sources: $(LAYOUT)/$(SIGNOFF_TOP)/10_eco.odb
	$(BUMPS) --check

# The check must fail on a copy of the configuration without the first VDD point
check-bump-sources-selftest:
	@rm -rf $(BUMPS_SPOILED)
	@mkdir -p $(BUMPS_SPOILED)
	sed '/^sources\.VDD = \[$$/{n;s/\[[^]]*\], //}' signoff/$(SIGNOFF_TOP).toml > $(BUMPS_SPOILED)/$(SIGNOFF_TOP).toml
	! cmp -s signoff/$(SIGNOFF_TOP).toml $(BUMPS_SPOILED)/$(SIGNOFF_TOP).toml

	@echo "selftest: bump points of $(SIGNOFF_TOP) with one VDD point left out (a failure is expected)"
	! $(BUMPS) --toml $(BUMPS_SPOILED)/$(SIGNOFF_TOP).toml --check > $(BUMPS_SPOILED)/check.log 2>&1
	grep -F 'bump_sources: the bump block of $(BUMPS_SPOILED)/$(SIGNOFF_TOP).toml differs' $(BUMPS_SPOILED)/check.log
	@echo "selftest: the bump check failed on the spoiled configuration"

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# The library, synthesis and the layouts of all five configurations are
# built first, and a failure there stops the target. The steps then check
# the bump points of the three tops, run the sign-off command on each
# configuration, each slice before the tops that read it, and run the
# project's own checks once for each grade and for the derivative, their
# steps named with -1g and -ram64. Every step runs after a failed one, and
# the last line counts them. The checks of netlists take the final layouts.
SIGNOFF_LOGS = $(CHECKS)/signoff
SIGNOFF_JOBS = 4
FINAL_CHECK  = CHECK_STAGE=final

# signoff_step NAME COMMAND [TEST], TEST run on success
define signoff_step
	@start=$$(date +%s); \
	if $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1 $(if $(3),&& $(3)); then \
	    echo "$(1) pass" >> $(SIGNOFF_LOGS)/results; \
	    printf 'PASS  %-20s %6d s\n' $(1) $$(($$(date +%s) - start)); \
	else \
	    echo "$(1) fail" >> $(SIGNOFF_LOGS)/results; \
	    printf 'FAIL  %-20s %6d s, see %s\n' $(1) $$(($$(date +%s) - start)) $(SIGNOFF_LOGS)/$(1).log; \
	    tail -n 8 $(SIGNOFF_LOGS)/$(1).log | sed 's/^/      /'; \
	fi
endef

# A level passes only with the verdict SIGNOFF PASS, since OPEN and
# PARTIAL exit 0 as well. SIGNOFF_FLAGS=--record renews runs/signoff.csv
# from a closing run, and SIGNOFF_FLAGS_<config> gives one configuration's
# flags (such as SIGNOFF_FLAGS_pagg_top_1g=--record), so that a new
# configuration can be recorded while the others are compared with their
# records.
SIGNOFF_FLAGS ?=
signoff_level = $(call signoff_step,signoff-$(2),signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(SIGNOFF_FLAGS_$(1)),\
    tail -n 1 $(SIGNOFF_LOGS)/signoff-$(2).log | grep -q '^SIGNOFF PASS')

# grade_checks MAKE GRADE SUFFIX, the project's own checks of one grade.
# The make command comes in as an argument, because make runs a line as a
# sub-make (under -n too) only where $(MAKE) stands in the line's own text.
# The derivative's slice is the 800 MHz grade's, so its proof is not
# repeated. GRADE is passed even when empty, so that a GRADE given to make signoff
# reaches no step of the 800 MHz grade.
define grade_checks
	$(call signoff_step,flat-timing$(3),$(1) -j 4 flat-timing GRADE=$(2))
	$(call signoff_step,check-cells$(3),$(1) check-cells GRADE=$(2))
	$(call signoff_step,check-floorplan$(3),$(1) check-floorplan GRADE=$(2))
	$(call signoff_step,xsim$(3),$(1) $(FINAL_CHECK) xsim GRADE=$(2))
	$(call signoff_step,scansim$(3),$(1) $(FINAL_CHECK) scansim GRADE=$(2))
	$(if $(filter ram64,$(2)),,$(call signoff_step,equiv-slice$(3),$(1) $(FINAL_CHECK) equiv-slice GRADE=$(2)))
	$(call signoff_step,equiv-top$(3),$(1) $(FINAL_CHECK) equiv-top GRADE=$(2))
	$(call signoff_step,hold-report$(3),$(1) hold-report GRADE=$(2))
	$(call signoff_step,spare-report$(3),$(1) spare-report GRADE=$(2))
endef

signoff:
	$(MAKE) library synth
	$(MAKE) layout-gds
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	$(call signoff_step,bump-sources,$(MAKE) check-bump-sources GRADE=)
	$(call signoff_step,bump-sources-1g,$(MAKE) check-bump-sources GRADE=1g)
	$(call signoff_step,bump-sources-ram64,$(MAKE) check-bump-sources GRADE=ram64)
	$(call signoff_level,pagg_slice,slice)
	$(call signoff_level,pagg_top,top)
	$(call signoff_level,pagg_slice_1g,slice-1g)
	$(call signoff_level,pagg_top_1g,top-1g)
	$(call signoff_level,pagg_top_ram64,top-ram64)
	$(call grade_checks,$(MAKE),,)
	$(call grade_checks,$(MAKE),1g,-1g)
	$(call grade_checks,$(MAKE),ram64,-ram64)
	@passed=$$(grep -c ' pass$$' $(SIGNOFF_LOGS)/results); failed=$$(grep -c ' fail$$' $(SIGNOFF_LOGS)/results); \
	echo "signoff: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]
