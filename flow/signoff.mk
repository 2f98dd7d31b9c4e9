# =============================================================================
# signoff.mk    Flat timing, cell checks and the whole sign-off
# =============================================================================

.PHONY: flat-timing flat-timing-selftest check-cells check-cells-selftest bump-sources check-bump-sources signoff

CHECKS        = $(BUILD)/checks
FLAT          = $(CHECKS)/flat

# The layout tool's timer runs the flat sessions, because OpenSTA leaves
# the registers behind clock gates untimed in shift, where scan_en holds
# each gate's test enable at 1. OpenROAD writes the fallback wires, because
# the layout tool's estimate leaves out the nets of tie cells and of SRAM
# pins. Both scripts hold only commands that the three tools share.
FLAT_TIMER    = $(PNR)
EXTRACTOR     = openroad -no_init -no_splash -exit
FLAT_MODES    = func shift
FLAT_CORNERS  = SS FF
FLAT_SDC      = constraints/pagg_top
SIGNOFF_OUT   = $(BUILD)/signoff

# -----------------------------------------------------------------------------
# Sources of the flat netlist
# -----------------------------------------------------------------------------
# Both levels come from the same kind of source, the best that both have:
# the sign-off runs' netlists and parasitics, else an extraction of each
# final DEF, else wires estimated on FLAT_STAGE. The layouts are read as
# they stand and never rebuilt from here.
FLAT_STAGE        = 5_place
FLAT_IDEAL_STAGES = 1_floorplan 2_pdn 3_scan_swap 4_global_place 5_place

both_have = $(and $(wildcard $(subst LEVEL,pagg_slice,$(1))),$(wildcard $(subst LEVEL,pagg_top,$(1))))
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
$(foreach level,pagg_slice pagg_top,$(eval $(call flat_wires,$(level))))

FLAT_INPUTS = $(if $(filter signoff,$(FLAT_SOURCE)),,$(foreach level,pagg_slice pagg_top,\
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
    TOP_NETLIST=$(call flat_netlist,pagg_top) SLICE_NETLIST=$(call flat_netlist,pagg_slice) \
    TOP_SPEF=$(call flat_spef,pagg_top,$(2)) SLICE_SPEF=$(call flat_spef,pagg_slice,$(2)) \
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
	@echo "flat: $(FLAT_SOURCE) netlists and parasitics, clocks $(if $(filter 1,$(FLAT_PROPAGATED)),propagated,ideal)"
	@for session in $(FLAT_SESSIONS); do \
	    log=$(FLAT)/report/$$session.log; \
	    line=$$(grep -h '^flat ' $$log); \
	    echo "$${line:-flat $$session  no result}  $$(tail -n 1 $(FLAT)/report/$$session.time) s"; \
	    if [ -e $(FLAT)/report/$$session.failed ]; then grep -hE '^(Error|fault)' $$log $(FLAT)/report/$$session.summary | head -n 4 | sed 's/^/    /'; fi; \
	done
	@! ls $(FLAT)/report/*.failed > /dev/null 2>&1

# A session must fail on each spoiled input: core_clk cut to 1.0 ns in a
# copy of the constraints, row_ready left without an output delay, and the
# slice's parasitics missing
FLAT_SPOILED = $(FLAT)/selftest

flat-timing-selftest: $(FLAT_INPUTS)
	@rm -rf $(FLAT_SPOILED)
	@mkdir -p $(FLAT_SPOILED)/period $(FLAT_SPOILED)/output $(FLAT_SPOILED)/missing
	cp constraints/pagg_top.func.sdc constraints/pagg_top.crossings.sdc constraints/pagg_common.sdc $(FLAT_SPOILED)/period/
	cp constraints/pagg_top.func.sdc constraints/pagg_top.crossings.sdc constraints/pagg_common.sdc $(FLAT_SPOILED)/output/
	sed -i 's/-period 1250 /-period 1000 /' $(FLAT_SPOILED)/period/pagg_top.func.sdc
	sed -i '/set_output_delay .*get_ports row_ready/d' $(FLAT_SPOILED)/output/pagg_top.func.sdc
	! cmp -s constraints/pagg_top.func.sdc $(FLAT_SPOILED)/period/pagg_top.func.sdc
	! cmp -s constraints/pagg_top.func.sdc $(FLAT_SPOILED)/output/pagg_top.func.sdc

	@echo "selftest: flat timing with core_clk at 1.0 ns (a failure is expected)"
	! $(call flat_session,func,SS,$(FLAT_SPOILED)/period/pagg_top.func.sdc,$(FLAT_SPOILED)/period)
	grep -E '^flat func  SS .*FAIL: setup slack -' $(FLAT_SPOILED)/period/func_SS.log

	@echo "selftest: flat timing with row_ready unconstrained (a failure is expected)"
	! $(call flat_session,func,SS,$(FLAT_SPOILED)/output/pagg_top.func.sdc,$(FLAT_SPOILED)/output)
	grep -E '^fault: check_setup: .*unconstrained endpoint.* first row_ready' $(FLAT_SPOILED)/output/func_SS.summary

	@echo "selftest: flat timing without the slice's parasitics (a failure is expected)"
	! $(call flat_session,func,SS,constraints/pagg_top.func.sdc,$(FLAT_SPOILED)/missing,\
	    SLICE_SPEF=$(FLAT_SPOILED)/missing/none.spef)
	grep -F 'SLICE_SPEF $(FLAT_SPOILED)/missing/none.spef is missing' $(FLAT_SPOILED)/missing/func_SS.log
	@echo "selftest: flat timing failed on every spoiled input"

# -----------------------------------------------------------------------------
# Cells, outline and slices
# -----------------------------------------------------------------------------
check-cells:
	$(PYTHON) scripts/check_cells.py pagg_slice --results $(LAYOUT)/pagg_slice --library $(LIBRARY)
	$(PYTHON) scripts/check_cells.py pagg_top --results $(LAYOUT)/pagg_top --library $(LIBRARY) \
	    --lef $(LAYOUT)/pagg_slice/pagg_slice.lef --slice-results $(LAYOUT)/pagg_slice

check-cells-selftest:
	$(PYTHON) scripts/check_cells_selftest.py --layout $(LAYOUT) --library $(LIBRARY) --work $(CHECKS)/cells

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# The report lists each level's spare islands from its final DEF. Its
# selftest must see it fail on release 1.2's top, which holds no spare cell,
# and on three spoiled copies of the slice: one cell placed rather than
# fixed, one input off its tie net and one output on a net. Release 1.2's
# top is built from its own commit, and SPARE_SELFTEST_DEF names its final
# DEF (build/eco1/pnr/pagg_top/final.def of that checkout).
.PHONY: spare-report spare-report-selftest

SPARES              = $(CHECKS)/spares
SPARE_SELFTEST_DEF ?=

# spare_report LEVEL [DEF]
spare_report = $(PYTHON) scripts/spare_report.py $(1) --results $(LAYOUT)/$(1) --library $(LIBRARY) \
    $(if $(filter pagg_top,$(1)),--lef $(LAYOUT)/pagg_slice/pagg_slice.lef) $(if $(2),--def $(2))

spare-report:
	$(call spare_report,pagg_slice)
	$(call spare_report,pagg_top)

spare-report-selftest:
	@test -f "$(SPARE_SELFTEST_DEF)" || { echo "selftest: SPARE_SELFTEST_DEF names no DEF of release 1.2's top"; exit 1; }
	@rm -rf $(SPARES)
	@mkdir -p $(SPARES)
	sed 's/\(- spare_00_03 [^ ]* + \)FIXED/\1PLACED/' $(LAYOUT)/pagg_slice/final.def > $(SPARES)/placed.def
	sed 's/ ( spare_01_02 A )//' $(LAYOUT)/pagg_slice/final.def > $(SPARES)/untied.def
	sed 's/- spare_02_low0 ( spare_02_tie0 L )/& ( spare_02_17 Y )/' $(LAYOUT)/pagg_slice/final.def > $(SPARES)/driving.def
	sed 's/- spare_05_low0 ( spare_05_tie0 L )/& ( u_spoiled A )/' \
	    $(LAYOUT)/pagg_slice/final.def > $(SPARES)/shared.def
	! cmp -s $(LAYOUT)/pagg_slice/final.def $(SPARES)/placed.def
	! cmp -s $(LAYOUT)/pagg_slice/final.def $(SPARES)/untied.def
	! cmp -s $(LAYOUT)/pagg_slice/final.def $(SPARES)/driving.def
	! cmp -s $(LAYOUT)/pagg_slice/final.def $(SPARES)/shared.def

	@echo "selftest: spare report on release 1.2's top (a failure is expected)"
	! $(call spare_report,pagg_top,$(SPARE_SELFTEST_DEF)) > $(SPARES)/release.log 2>&1
	grep -F 'spare_report: FAIL, no spare cell' $(SPARES)/release.log

	@echo "selftest: spare report with spare_00_03 placed, not fixed (a failure is expected)"
	! $(call spare_report,pagg_slice,$(SPARES)/placed.def) > $(SPARES)/placed.log 2>&1
	grep -Fx 'FAIL  spare_00_03 is PLACED, not FIXED' $(SPARES)/placed.log

	@echo "selftest: spare report with spare_01_02/A off its tie net (a failure is expected)"
	! $(call spare_report,pagg_slice,$(SPARES)/untied.def) > $(SPARES)/untied.log 2>&1
	grep -Fx 'FAIL  input spare_01_02/A is on no net' $(SPARES)/untied.log

	@echo "selftest: spare report with spare_02_17/Y on a tie net (a failure is expected)"
	! $(call spare_report,pagg_slice,$(SPARES)/driving.def) > $(SPARES)/driving.log 2>&1
	grep -Fx 'FAIL  output spare_02_17/Y is on net spare_02_low0' $(SPARES)/driving.log

	@echo "selftest: spare report with a tie net that reaches another cell (a failure is expected)"
	! $(call spare_report,pagg_slice,$(SPARES)/shared.def) > $(SPARES)/shared.log 2>&1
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
# Bump points
# -----------------------------------------------------------------------------
# The top's feed points in its sign-off configuration follow its M9 straps.
# bump-sources writes them after a change of the grid, and
# check-bump-sources fails when they no longer match the routed top.
bump-sources: $(LAYOUT)/pagg_top/10_eco.odb
	$(PYTHON) scripts/bump_sources.py $(LAYOUT)/pagg_top/final.def --toml signoff/pagg_top.toml

check-bump-sources: $(LAYOUT)/pagg_top/10_eco.odb
	$(PYTHON) scripts/bump_sources.py $(LAYOUT)/pagg_top/final.def --toml signoff/pagg_top.toml --check

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# The flow stops at its first failure. Every check after it runs, and the
# last line counts them. The checks of netlists take the final layouts.
SIGNOFF_LOGS = $(CHECKS)/signoff
SIGNOFF_JOBS = 4
FINAL_CHECK  = CHECK_STAGE=final

# signoff_step NAME COMMAND [TEST], TEST run on success
define signoff_step
	@start=$$(date +%s); \
	if $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1 $(if $(3),&& $(3)); then \
	    echo "$(1) pass" >> $(SIGNOFF_LOGS)/results; \
	    printf 'PASS  %-16s %6d s\n' $(1) $$(($$(date +%s) - start)); \
	else \
	    echo "$(1) fail" >> $(SIGNOFF_LOGS)/results; \
	    printf 'FAIL  %-16s %6d s, see %s\n' $(1) $$(($$(date +%s) - start)) $(SIGNOFF_LOGS)/$(1).log; \
	    tail -n 8 $(SIGNOFF_LOGS)/$(1).log | sed 's/^/      /'; \
	fi
endef

# A level passes only with the verdict SIGNOFF PASS, since OPEN and
# PARTIAL exit 0 as well. SIGNOFF_FLAGS=--record renews runs/signoff.csv
# from a closing run, and SIGNOFF_FLAGS_<level> gives one level's flags, so
# that a new level can be recorded while the others are compared with their
# records.
SIGNOFF_FLAGS ?=
signoff_level = $(call signoff_step,signoff-$(2),signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(SIGNOFF_FLAGS_$(1)),\
    tail -n 1 $(SIGNOFF_LOGS)/signoff-$(2).log | grep -q '^SIGNOFF PASS')

signoff:
	$(MAKE) library synth
	$(MAKE) layout-gds
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	$(call signoff_step,bump-sources,$(MAKE) check-bump-sources)
	$(call signoff_level,pagg_slice,slice)
	$(call signoff_level,pagg_top,top)
	$(call signoff_step,flat-timing,$(MAKE) -j 4 flat-timing)
	$(call signoff_step,check-cells,$(MAKE) check-cells)
	$(call signoff_step,check-floorplan,$(MAKE) check-floorplan)
	$(call signoff_step,xsim,$(MAKE) $(FINAL_CHECK) xsim)
	$(call signoff_step,scansim,$(MAKE) $(FINAL_CHECK) scansim)
	$(call signoff_step,equiv-slice,$(MAKE) $(FINAL_CHECK) equiv-slice)
	$(call signoff_step,equiv-top,$(MAKE) $(FINAL_CHECK) equiv-top)
	$(call signoff_step,hold-report,$(MAKE) hold-report)
	$(call signoff_step,spare-report,$(MAKE) spare-report)
	@passed=$$(grep -c ' pass$$' $(SIGNOFF_LOGS)/results); failed=$$(grep -c ' fail$$' $(SIGNOFF_LOGS)/results); \
	echo "signoff: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]
