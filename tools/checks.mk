# =============================================================================
# checks.mk    Equivalence, reset and scan checks of placed netlists
# =============================================================================

.PHONY: equiv-slice equiv-top xsim scansim checks-selftest

# -----------------------------------------------------------------------------
# Speed grade
# -----------------------------------------------------------------------------
# GRADE=1g checks pagg_slice_1g and pagg_top_1g, GRADE=ram64 the derivative
# on 64-bit staging SRAMs with the 800 MHz slice, each in folders of its own
# under each output folder. The 800 MHz grade keeps the plain paths.
GRADE ?=
ifneq ($(filter-out 1g ram64,$(GRADE)),)
$(error GRADE '$(GRADE)' names no build: leave it empty for 800 MHz, or give 1g or ram64)
endif
CHECK_SLICE  = pagg_slice$(if $(filter 1g,$(GRADE)),_1g)
CHECK_TOP    = pagg_top$(if $(GRADE),_$(GRADE))
CHECK_FOLDER = $(if $(GRADE),/$(GRADE))
# The synthesis whose stages the top's proof reads
CHECK_TOP_SYNTH = $(BUILD)/synth/pagg_top$(if $(filter ram64,$(GRADE)),_ram64)

EQUIV_DIR     = $(BUILD)/eq$(CHECK_FOLDER)
XSIM_DIR      = $(BUILD)/xsim$(CHECK_FOLDER)
SCANSIM_DIR   = $(BUILD)/scansim$(CHECK_FOLDER)
NETLIST_DIR   = $(EQUIV_DIR)/netlists/$(CHECK_STAGE)
EQUIV_THREADS = 4
EQUIV_BUDGET  = 600
SIM_THREADS   = 4

# Committed RTL, the shared package first. The derivative's define selects
# the bank wrapper of two 64-bit SRAMs.
CHECK_RTL = rtl/pagg_pkg.sv $(filter-out rtl/pagg_pkg.sv,$(shell git ls-files 'rtl/*_pkg.sv')) \
            $(filter-out %_pkg.sv,$(shell git ls-files 'rtl/*.sv'))
CHECK_DEFINES = $(if $(filter ram64,$(GRADE)),PAGG_STAGING_RAM64)

# -----------------------------------------------------------------------------
# Netlists of the placed databases
# -----------------------------------------------------------------------------
# A later stage of the layout can be checked with CHECK_STAGE=NAME. The full
# netlist is simulated, and the copy without scan_out goes to eqcheck. Each
# netlist is named by its configuration and holds the module of its level.
CHECK_STAGE = 5_place

$(NETLIST_DIR)/%.v: $(BUILD)/pnr/%/$(CHECK_STAGE).odb tools/netlist.tcl
	@mkdir -p $(@D)
	env ODB=$< NETLIST=$@.part EQUIV_NETLIST=$(NETLIST_DIR)/$*.equiv.v REMOVE_PORTS=scan_out \
	    $(PNR) tools/netlist.tcl > $(NETLIST_DIR)/$*.log 2>&1 || { tail -n 5 $(NETLIST_DIR)/$*.log; exit 1; }
	mv $@.part $@

EQUIV_NETLIST_pagg_slice = $(NETLIST_DIR)/$(CHECK_SLICE).equiv.v
EQUIV_NETLIST_pagg_top   = $(NETLIST_DIR)/$(CHECK_TOP).equiv.v
SIM_NETLIST_pagg_slice   = $(NETLIST_DIR)/$(CHECK_SLICE).v
SIM_NETLIST_pagg_top     = $(NETLIST_DIR)/$(CHECK_TOP).v

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# SS views of every cell family and the SRAMs. The DFFHQN views that the
# library adds are left out, since no such cell is used.
EQUIV_LIBS = $(filter-out %FAKE.lib,$(wildcard $(BUILD)/lib/lib/asap7sc7p5t_*_SS_nldm_*.lib)) \
             $(BUILD)/lib/macros/fakeregfile_128x64.lib \
             $(BUILD)/lib/macros/$(if $(filter ram64,$(GRADE)),fakeram_256x64,fakeram_256x128).lib

EQUIV_RUN = $(PYTHON) tools/equiv.py --gatesyn $(SYNTH) --eqcheck $(EQUIV) --threads $(EQUIV_THREADS) \
            --budget $(EQUIV_BUDGET) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out --constant scan_en=0

equiv-slice: $(SIM_NETLIST_pagg_slice)
	@echo "equiv: $(CHECK_STAGE) netlist of $(CHECK_SLICE) against the RTL"
	@$(EQUIV_RUN) --top pagg_slice --work $(EQUIV_DIR)/pagg_slice --netlist $(EQUIV_NETLIST_pagg_slice) \
	    --stages $(BUILD)/synth/pagg_slice/stages --clock core_clk $(CHECK_RTL)

equiv-top: $(SIM_NETLIST_pagg_top)
	@echo "equiv: $(CHECK_STAGE) netlist of $(CHECK_TOP) against the RTL, slices as boxes"
	@$(EQUIV_RUN) --top pagg_top --work $(EQUIV_DIR)/pagg_top --netlist $(EQUIV_NETLIST_pagg_top) \
	    --stages $(CHECK_TOP_SYNTH)/stages --clock core_clk --clock ring_clk \
	    --blackbox pagg_slice $(addprefix --define ,$(CHECK_DEFINES)) $(CHECK_RTL)

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
# The kit ships RVT models alone. LVT copies are made by renaming, which is
# sound because both thresholds share each cell's function.
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

$(BUILD)/%/cells/models.f:
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for file in $(KIT_VERILOG)/asap7sc7p5t_*.v; do \
	    cp $$file $(@D)/; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$file > $(@D)/$$(basename $$file .v)_L.v; \
	done
	@cp $(KIT_VERILOG)/empty.v $(@D)/
	@for file in $(@D)/*.v; do echo "-v $$file"; done > $@

# -----------------------------------------------------------------------------
# Simulation runs
# -----------------------------------------------------------------------------
# Four states, every register and memory word starting at x, cell timing off
SIM_RUN = $(SIM) sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --seed 1

# Arguments: folder, run name, word of a passing run, sources and options
define sim_run
	@/usr/bin/time -f %e -o $(1)/$(2).time $(SIM_RUN) $(4) > $(1)/$(2).log 2>&1; code=$$?; \
	if [ $$code -eq 0 ] && grep -qx '$(3)' $(1)/$(2).log; then \
	    printf '%-10s pass  %6s s\n' $(2) $$(tail -n 1 $(1)/$(2).time); \
	else \
	    printf '%-10s FAIL  exit %s, see %s\n' $(2) $$code $(1)/$(2).log; \
	    grep -E -m 12 '^(xsim|scan|ERROR|Error|error)' $(1)/$(2).log | sed 's/^/           /'; \
	    touch $(1)/failed; \
	fi
endef

XSIM_RTL    = $(CHECK_RTL)
XSIM_BENCH  = tests/cases/xsim
SIM_MACROS  = tb/macros/fakeregfile_128x64.sv tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv

xsim: $(SIM_NETLIST_pagg_slice) $(SIM_NETLIST_pagg_top) $(XSIM_DIR)/cells/models.f
	@echo "xsim: the RTL and the $(CHECK_STAGE) netlists of $(CHECK_SLICE) and $(CHECK_TOP)"
	@rm -f $(XSIM_DIR)/failed
	$(call sim_run,$(XSIM_DIR),rtl_slice,XSIM PASS,$(XSIM_RTL) $(SIM_MACROS) -f $(XSIM_DIR)/cells/models.f \
	    $(XSIM_BENCH)/xsim_slice_tb.sv --top xsim_slice_tb)
	$(call sim_run,$(XSIM_DIR),rtl_top,XSIM PASS,$(addprefix +define+,$(CHECK_DEFINES)) $(XSIM_RTL) $(SIM_MACROS) -f $(XSIM_DIR)/cells/models.f \
	    $(XSIM_BENCH)/xsim_top_tb.sv --top xsim_top_tb)
	$(call sim_run,$(XSIM_DIR),net_slice,XSIM PASS,$(SIM_NETLIST_pagg_slice) $(SIM_MACROS) \
	    -f $(XSIM_DIR)/cells/models.f $(XSIM_BENCH)/xsim_slice_tb.sv --top xsim_slice_tb)
	$(call sim_run,$(XSIM_DIR),net_top,XSIM PASS,$(SIM_NETLIST_pagg_top) $(SIM_NETLIST_pagg_slice) \
	    $(SIM_MACROS) -f $(XSIM_DIR)/cells/models.f $(XSIM_BENCH)/xsim_top_tb.sv --top xsim_top_tb)
	@! test -e $(XSIM_DIR)/failed

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
SCANSIM_BENCH = tests/cases/scansim/scan_tb.sv
CHAIN_REPORT  = $(BUILD)/pnr/$(1)/4_global_place.chains.rpt

scansim: $(SIM_NETLIST_pagg_slice) $(SIM_NETLIST_pagg_top) $(SCANSIM_DIR)/cells/models.f
	@echo "scansim: the $(CHECK_STAGE) netlists of $(CHECK_SLICE) and $(CHECK_TOP)"
	@rm -f $(SCANSIM_DIR)/failed
	@mkdir -p $(SCANSIM_DIR)/pagg_slice $(SCANSIM_DIR)/pagg_top
	@$(PYTHON) scripts/scan_chains.py --netlist $(SIM_NETLIST_pagg_slice) --top pagg_slice \
	    --report $(call CHAIN_REPORT,$(CHECK_SLICE)) --out $(SCANSIM_DIR)/pagg_slice/chains.svh
	@$(PYTHON) scripts/scan_chains.py --netlist $(SIM_NETLIST_pagg_top) --top pagg_top \
	    --report $(call CHAIN_REPORT,$(CHECK_TOP)) --out $(SCANSIM_DIR)/pagg_top/chains.svh \
	    --block pagg_slice=$(SIM_NETLIST_pagg_slice)=$(call CHAIN_REPORT,$(CHECK_SLICE))
	$(call sim_run,$(SCANSIM_DIR),net_slice,SCAN PASS,+incdir+$(SCANSIM_DIR)/pagg_slice \
	    $(SIM_NETLIST_pagg_slice) $(SIM_MACROS) -f $(SCANSIM_DIR)/cells/models.f $(SCANSIM_BENCH) --top scan_tb)
	$(call sim_run,$(SCANSIM_DIR),net_top,SCAN PASS,+define+SCAN_TOP +incdir+$(SCANSIM_DIR)/pagg_top \
	    $(SIM_NETLIST_pagg_top) $(SIM_NETLIST_pagg_slice) $(SIM_MACROS) -f $(SCANSIM_DIR)/cells/models.f \
	    $(SCANSIM_BENCH) --top scan_tb)
	@! test -e $(SCANSIM_DIR)/failed

# -----------------------------------------------------------------------------
# Self-test on spoiled inputs
# -----------------------------------------------------------------------------
# Each check must fail on a slice with one deliberate fault: a gate of
# another function, a control register without its reset, a scan input cut,
# and a clock gate whose test enable is tied low.
SELFTEST_EQUIV   = $(EQUIV_DIR)/selftest
SELFTEST_XSIM    = $(XSIM_DIR)/selftest
SELFTEST_SCANSIM = $(SCANSIM_DIR)/selftest
SPOILED_RTL      = $(SELFTEST_XSIM)/pagg_slice_evq.sv

checks-selftest: $(SIM_NETLIST_pagg_slice) $(XSIM_DIR)/cells/models.f $(SCANSIM_DIR)/cells/models.f
	@rm -rf $(SELFTEST_EQUIV) $(SELFTEST_XSIM) $(SELFTEST_SCANSIM)
	@mkdir -p $(SELFTEST_EQUIV) $(SELFTEST_XSIM) $(SELFTEST_SCANSIM)/cut $(SELFTEST_SCANSIM)/enable

	@echo "selftest: equivalence with one NAND2 made a NOR2"
	$(PYTHON) scripts/spoil_netlist.py $(EQUIV_NETLIST_pagg_slice) $(SELFTEST_EQUIV)/gate.v \
	    --swap NAND2xp33_ASAP7_75t_R=NOR2xp33_ASAP7_75t_R --index 100
	@! $(EQUIV_RUN) --top pagg_slice --work $(SELFTEST_EQUIV)/pagg_slice --netlist $(SELFTEST_EQUIV)/gate.v \
	    --stages $(BUILD)/synth/pagg_slice/stages --clock core_clk $(CHECK_RTL) > $(SELFTEST_EQUIV)/equiv.log
	grep -F 'NOT-EQUIVALENT (exit 1)' $(SELFTEST_EQUIV)/equiv.log

	@echo "selftest: reset check with evict_valid left without reset (a failure is expected)"
	sed '/evict_valid <= 1.b0;/d' rtl/pagg_slice_evq.sv > $(SPOILED_RTL)
	! cmp -s rtl/pagg_slice_evq.sv $(SPOILED_RTL)
	$(call sim_run,$(SELFTEST_XSIM),rtl_slice,XSIM PASS,$(subst rtl/pagg_slice_evq.sv,$(SPOILED_RTL),$(XSIM_RTL)) \
	    $(SIM_MACROS) -f $(XSIM_DIR)/cells/models.f $(XSIM_BENCH)/xsim_slice_tb.sv --top xsim_slice_tb)
	test -e $(SELFTEST_XSIM)/failed
	grep -F 'xsim: evict_valid is x' $(SELFTEST_XSIM)/rtl_slice.log

	@echo "selftest: scan shift with one scan input tied low (failures are expected)"
	$(PYTHON) scripts/scan_chains.py --netlist $(SIM_NETLIST_pagg_slice) --top pagg_slice \
	    --report $(call CHAIN_REPORT,$(CHECK_SLICE)) --out $(SELFTEST_SCANSIM)/chains.svh > /dev/null
	$(PYTHON) scripts/spoil_netlist.py $(SIM_NETLIST_pagg_slice) $(SELFTEST_SCANSIM)/cut.v \
	    --tie SDFHx1_ASAP7_75t_R.SI --index 600
	! $(PYTHON) scripts/scan_chains.py --netlist $(SELFTEST_SCANSIM)/cut.v --top pagg_slice \
	    --report $(call CHAIN_REPORT,$(CHECK_SLICE)) --out $(SELFTEST_SCANSIM)/cut/chains.svh
	$(call sim_run,$(SELFTEST_SCANSIM)/cut,net_slice,SCAN PASS,+incdir+$(SELFTEST_SCANSIM) \
	    $(SELFTEST_SCANSIM)/cut.v $(SIM_MACROS) -f $(SCANSIM_DIR)/cells/models.f $(SCANSIM_BENCH) --top scan_tb)
	test -e $(SELFTEST_SCANSIM)/cut/failed

	@echo "selftest: scan shift with a clock gate's test enable tied low (a failure is expected)"
	$(PYTHON) scripts/spoil_netlist.py $(SIM_NETLIST_pagg_slice) $(SELFTEST_SCANSIM)/enable.v \
	    --tie ICGx1_ASAP7_75t_R.SE --index 0
	$(call sim_run,$(SELFTEST_SCANSIM)/enable,net_slice,SCAN PASS,+incdir+$(SELFTEST_SCANSIM) \
	    $(SELFTEST_SCANSIM)/enable.v $(SIM_MACROS) -f $(SCANSIM_DIR)/cells/models.f $(SCANSIM_BENCH) --top scan_tb)
	test -e $(SELFTEST_SCANSIM)/enable/failed
	@echo "selftest: every check failed on its spoiled input"
