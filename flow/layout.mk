# =============================================================================
# layout.mk    Layout of both levels, from netlist to hand-off
# =============================================================================

LAYOUT         = $(BUILD)/pnr
LIBRARY       ?= $(BUILD)/lib
LAYOUT_THREADS = 8
PLATFORM_DIR   = $(FLOW_HOME)/platforms/asap7
IMAGE_TOOL     = openroad -no_init -no_splash -exit
IMAGES         = doc/images
RESOLUTION_pagg_slice = 0.2
RESOLUTION_pagg_top   = 0.22

.PHONY: layout layout-slice layout-top layout-slice-1g layout-top-1g layout-top-ram64 ci-place layout-images \
        check-floorplan

layout: layout-slice layout-top layout-slice-1g layout-top-1g layout-top-ram64
layout-slice: $(LAYOUT)/pagg_slice/final.gds $(LAYOUT)/pagg_slice/pagg_slice.lef
layout-top: $(LAYOUT)/pagg_top/final.gds
layout-slice-1g: $(LAYOUT)/pagg_slice_1g/final.gds $(LAYOUT)/pagg_slice_1g/pagg_slice.lef
layout-top-1g: $(LAYOUT)/pagg_top_1g/final.gds
layout-top-ram64: $(LAYOUT)/pagg_top_ram64/final.gds

# -----------------------------------------------------------------------------
# Configurations
# -----------------------------------------------------------------------------
# Each level is built in two speed grades, 800 MHz and 1 GHz, each in a
# folder of its own. A configuration names its module, constraints and
# settings. Both grades start from the same netlists, so the 1 GHz grade
# has the 800 MHz grade's cell area and outline (design specification,
# section 14). The derivative on 64-bit staging SRAMs is a third top at
# 800 MHz, with a netlist of its own and the 800 MHz slices (section 15).
CONFIGS                 = pagg_slice pagg_top pagg_slice_1g pagg_top_1g pagg_top_ram64
MODULE_pagg_slice       = pagg_slice
MODULE_pagg_top         = pagg_top
MODULE_pagg_slice_1g    = pagg_slice
MODULE_pagg_top_1g      = pagg_top
MODULE_pagg_top_ram64   = pagg_top

# The slice configuration whose views each top reads
SLICE_pagg_top          = pagg_slice
SLICE_pagg_top_1g       = pagg_slice_1g
SLICE_pagg_top_ram64    = pagg_slice

NETLIST_pagg_slice      = $(BUILD)/synth/pagg_slice/synth.v
NETLIST_pagg_top        = $(BUILD)/synth/pagg_top/synth.v
NETLIST_pagg_slice_1g   = $(NETLIST_pagg_slice)
NETLIST_pagg_top_1g     = $(NETLIST_pagg_top)
NETLIST_pagg_top_ram64  = $(BUILD)/synth/pagg_top_ram64/synth.v

SDC_FUNC_pagg_slice     = constraints/pagg_slice.func.sdc
SDC_SHIFT_pagg_slice    = constraints/pagg_slice.shift.sdc
SDC_FUNC_pagg_top       = constraints/pagg_top.func.sdc
SDC_SHIFT_pagg_top      = constraints/pagg_top.shift.sdc
SDC_FUNC_pagg_slice_1g  = constraints/pagg_slice_1g.func.sdc
SDC_SHIFT_pagg_slice_1g = constraints/pagg_slice_1g.shift.sdc
SDC_FUNC_pagg_top_1g    = constraints/pagg_top_1g.func.sdc
SDC_SHIFT_pagg_top_1g   = constraints/pagg_top_1g.shift.sdc
SDC_FUNC_pagg_top_ram64  = constraints/pagg_top_ram64.func.sdc
SDC_SHIFT_pagg_top_ram64 = constraints/pagg_top_ram64.shift.sdc
SDC_FILES               = $(sort $(SDC_FUNC_$(1)) $(SDC_SHIFT_$(1)) \
                          $(wildcard constraints/pagg_common.sdc constraints/$(MODULE_$(1)).*.sdc))

# A grade's settings file reads the 800 MHz grade's first
SETTINGS_FILES = $(sort flow/settings/$(1).tcl flow/settings/$(MODULE_$(1)).tcl)

# The top sees each slice through the views of its placed block
BLOCK_LEFS_pagg_slice    =
BLOCK_LIBS_pagg_slice    =
BLOCK_LEFS_pagg_slice_1g =
BLOCK_LIBS_pagg_slice_1g =
BLOCK_LEFS_pagg_top      = $(LAYOUT)/pagg_slice/pagg_slice.lef
BLOCK_LIBS_pagg_top      = $(addprefix $(LAYOUT)/pagg_slice/pagg_slice_,SS.lib TT.lib FF.lib)
BLOCK_LEFS_pagg_top_1g   = $(LAYOUT)/pagg_slice_1g/pagg_slice.lef
BLOCK_LIBS_pagg_top_1g   = $(addprefix $(LAYOUT)/pagg_slice_1g/pagg_slice_,SS.lib TT.lib FF.lib)
BLOCK_LEFS_pagg_top_ram64 = $(BLOCK_LEFS_pagg_top)
BLOCK_LIBS_pagg_top_ram64 = $(BLOCK_LIBS_pagg_top)
EXTRA_INPUTS_pagg_top    = flow/pagg_top.pins $(call SETTINGS_FILES,pagg_slice)
EXTRA_INPUTS_pagg_top_1g = flow/pagg_top.pins $(call SETTINGS_FILES,pagg_slice_1g)
EXTRA_INPUTS_pagg_top_ram64 = $(EXTRA_INPUTS_pagg_top)
EXTRA_GRID_INPUTS_pagg_top    = $(call SETTINGS_FILES,pagg_slice)
EXTRA_GRID_INPUTS_pagg_top_1g = $(call SETTINGS_FILES,pagg_slice_1g)
EXTRA_GRID_INPUTS_pagg_top_ram64 = $(EXTRA_GRID_INPUTS_pagg_top)

PNR_HOOKS ?=

# Both outlines follow from both netlists: two slices and the channel set the
# top's height, two slices and the spine its width, and the top is 2:1
GEOMETRY = $(LAYOUT)/geometry.tcl

$(LAYOUT)/geometry.inputs: $(NETLIST_pagg_slice) $(NETLIST_pagg_top) $(LIBRARY)/manifest.txt FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(NETLIST_pagg_slice) $(NETLIST_pagg_top) flow/geometry.py \
	    flow/settings/pagg_slice.tcl flow/settings/pagg_top.tcl $(LIBRARY)/manifest.txt

$(GEOMETRY): $(LAYOUT)/geometry.inputs
	$(PYTHON) flow/geometry.py $@ --slice-netlist $(NETLIST_pagg_slice) --top-netlist $(NETLIST_pagg_top) \
	    --library $(LIBRARY) | tee $(LAYOUT)/geometry.txt

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
# Each stage reads the database of the one before. Its stamp holds the sums
# of its scripts, inputs and settings, so a stage reruns on new content only.
STAGE_SCRIPT_1_floorplan    = flow/floorplan.tcl flow/floorplan_$(MODULE_$(1)).tcl flow/pins.tcl flow/scan.tcl flow/spares.tcl
STAGE_SCRIPT_2_pdn          = flow/pdn.tcl flow/grid_$(MODULE_$(1)).tcl $(EXTRA_GRID_INPUTS_$(1))
STAGE_SCRIPT_3_scan_swap    = flow/scan_swap.tcl flow/scan.tcl
STAGE_SCRIPT_4_global_place = flow/global_place.tcl flow/scan.tcl
STAGE_SCRIPT_5_place        = flow/place.tcl flow/report.tcl
STAGE_SCRIPT_6_cts          = flow/cts.tcl flow/clock.tcl flow/report.tcl flow/scan.tcl flow/scan_order.tcl
STAGE_SCRIPT_7_global_route = flow/global_route.tcl flow/report.tcl
STAGE_SCRIPT_8_route        = flow/route.tcl flow/report.tcl
STAGE_SCRIPT_9_fill         = flow/fill.tcl flow/report.tcl
STAGE_SCRIPT_10_eco         = flow/eco.tcl flow/report.tcl

STAGE_SETTINGS_1_floorplan    = design floorplan pdn scan spare
STAGE_SETTINGS_2_pdn          = design floorplan pdn
STAGE_SETTINGS_3_scan_swap    = design scan
STAGE_SETTINGS_4_global_place = design scan place
STAGE_SETTINGS_5_place        = design place
STAGE_SETTINGS_6_cts          = design scan cts
STAGE_SETTINGS_7_global_route = design cts route
STAGE_SETTINGS_8_route        = design route
STAGE_SETTINGS_9_fill         = design route
STAGE_SETTINGS_10_eco         = design cts route eco

STAGE_INPUT_1_floorplan    = $(NETLIST_$(1)) $(GEOMETRY) $(EXTRA_INPUTS_$(1))
STAGE_INPUT_2_pdn          = $(LAYOUT)/$(1)/1_floorplan.odb
STAGE_INPUT_3_scan_swap    = $(LAYOUT)/$(1)/2_pdn.odb
STAGE_INPUT_4_global_place = $(LAYOUT)/$(1)/3_scan_swap.odb
STAGE_INPUT_5_place        = $(LAYOUT)/$(1)/4_global_place.odb
STAGE_INPUT_6_cts          = $(LAYOUT)/$(1)/5_place.odb
STAGE_INPUT_7_global_route = $(LAYOUT)/$(1)/6_cts.odb
STAGE_INPUT_8_route        = $(LAYOUT)/$(1)/7_global_route.odb
STAGE_INPUT_9_fill         = $(LAYOUT)/$(1)/8_route.odb
STAGE_INPUT_10_eco         = $(LAYOUT)/$(1)/9_fill.odb

LAYOUT_STAGES = 1_floorplan 2_pdn 3_scan_swap 4_global_place 5_place 6_cts 7_global_route \
                8_route 9_fill 10_eco
space        := $(subst ,, )

layout_env = LEVEL=$(1) RESULTS=$(LAYOUT)/$(1) THREADS=$(LAYOUT_THREADS) GEOMETRY=$(GEOMETRY) \
    LIBRARY=$(LIBRARY) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(NETLIST_$(1)) \
    SDC_FUNC=$(SDC_FUNC_$(1)) SDC_SHIFT=$(SDC_SHIFT_$(1)) \
    BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$(BLOCK_LIBS_$(1))" PNR_HOOKS="$(PNR_HOOKS)"

define layout_stage
$(LAYOUT)/$(1)/$(2).inputs: $(STAGE_INPUT_$(2)) $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_$(1)) $(LIBRARY)/manifest.txt FORCE
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $(STAGE_INPUT_$(2)) $(call STAGE_SCRIPT_$(2),$(1)) flow/stage.tcl flow/settings.tcl \
	    $(call SDC_FILES,$(1)) $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_$(1)) $(LIBRARY)/manifest.txt $(PNR_HOOKS) \
	    --text "$$$$(tclsh flow/settings.tcl flow/settings/$(1).tcl $(STAGE_SETTINGS_$(2)))" \
	    --text "$$(PNR)" --text "threads $(LAYOUT_THREADS)"

$(LAYOUT)/$(1)/$(2).odb: $(LAYOUT)/$(1)/$(2).inputs
	@echo "layout: $(1) $(2)"
	@rm -f $$@ $(LAYOUT)/$(1)/$(2).def
	@/usr/bin/time -f "$(2): %e s, %M kB" -o $(LAYOUT)/$(1)/$(2).time \
	    env $(call layout_env,$(1)) $$(PNR) $(firstword $(call STAGE_SCRIPT_$(2),$(1))) \
	    > $(LAYOUT)/$(1)/$(2).log 2>&1 || { grep -E "^(Error|\[ERROR)" $(LAYOUT)/$(1)/$(2).log | tail -n 5; exit 1; }
	@cat $(LAYOUT)/$(1)/$(2).time
endef

$(foreach level,$(CONFIGS),$(foreach stage,$(LAYOUT_STAGES),\
    $(eval $(call layout_stage,$(level),$(stage)))))

# Short names: layout-slice-floorplan, layout-top-place and so on
LAYOUT_SHORT_pagg_slice    = slice
LAYOUT_SHORT_pagg_top      = top
LAYOUT_SHORT_pagg_slice_1g = slice-1g
LAYOUT_SHORT_pagg_top_1g   = top-1g
LAYOUT_SHORT_pagg_top_ram64 = top-ram64
stage_name = layout-$(LAYOUT_SHORT_$(1))-$(subst $(space),-,$(wordlist 2,9,$(subst _, ,$(2))))
$(foreach level,$(CONFIGS),$(foreach stage,$(LAYOUT_STAGES),\
    $(eval .PHONY: $(call stage_name,$(level),$(stage)))\
    $(eval $(call stage_name,$(level),$(stage)): $(LAYOUT)/$(level)/$(stage).odb)))

# -----------------------------------------------------------------------------
# Slice views for the top
# -----------------------------------------------------------------------------
# From the routed slice with its extracted wires, one corner a session
VIEW_CORNERS = SS TT FF

# view_sessions LEVEL FOLDER [SETTINGS] [LAYOUT FOLDER], later settings
# winning; the logs go to the layout folder, by default the level's own
define view_sessions
	@mkdir -p $(2)
	@rm -f $(or $(4),$(LAYOUT)/$(1))/11_abstract.time
	@for corner in $(VIEW_CORNERS); do \
	    /usr/bin/time -a -f "11_abstract $$$$corner: %e s, %M kB" -o $(or $(4),$(LAYOUT)/$(1))/11_abstract.time \
	        env $(call layout_env,$(1)) $(3) CORNER=$$$$corner VIEWS=$(2) $(PNR) flow/abstract.tcl \
	        > $(or $(4),$(LAYOUT)/$(1))/11_abstract.$$$$corner.log 2>&1 \
	        || { grep -E "^(Error|\[ERROR)" $(or $(4),$(LAYOUT)/$(1))/11_abstract.$$$$corner.log | tail -n 5; exit 1; }; \
	done
	@cat $(or $(4),$(LAYOUT)/$(1))/11_abstract.time
endef

define slice_views
$(LAYOUT)/$(1)/pagg_slice.lef: $(LAYOUT)/$(1)/11_abstract.inputs
	@echo "layout: $(1) views"
	$(call view_sessions,$(1),$(LAYOUT)/$(1))

$(addprefix $(LAYOUT)/$(1)/pagg_slice_,$(addsuffix .lib,$(VIEW_CORNERS))): $(LAYOUT)/$(1)/pagg_slice.lef
endef
$(foreach config,pagg_slice pagg_slice_1g,$(eval $(call slice_views,$(config))))

$(LAYOUT)/%/11_abstract.inputs: $(LAYOUT)/%/10_eco.odb FORCE
	@$(STAMP) $@ $< $(LAYOUT)/$*/10_eco.spef flow/abstract.tcl flow/stage.tcl $(call SDC_FILES,$*) \
	    $(BLOCK_LEFS_$*) $(BLOCK_LIBS_$*) \
	    --text "$$(tclsh flow/settings.tcl flow/settings/$*.tcl design)" --text "$(PNR)" \
	    --text "corners $(VIEW_CORNERS)"

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# The platform's layer map and technology, every LEF by its full path, and
# the cells' own layouts in place of their abstracts. The SRAMs have none.
GDS_TOOL   = klayout -zz
GDS_TECH   = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_EMPTY  = fake.*
CELL_GDS   = $(sort $(wildcard $(LIBRARY)/gds/*.gds))
GDS_CELLS_pagg_slice    = $(CELL_GDS)
GDS_CELLS_pagg_top      = $(CELL_GDS) $(LAYOUT)/pagg_slice/final.gds
GDS_CELLS_pagg_slice_1g = $(CELL_GDS)
GDS_CELLS_pagg_top_1g   = $(CELL_GDS) $(LAYOUT)/pagg_slice_1g/final.gds
GDS_CELLS_pagg_top_ram64 = $(GDS_CELLS_pagg_top)
level_lefs = $(abspath $(wildcard $(LIBRARY)/lef/asap7_tech_*.lef) \
    $(sort $(wildcard $(LIBRARY)/lef/asap7sc7p5t_*.lef $(LIBRARY)/macros/*.lef)) $(BLOCK_LEFS_$(1)))

define level_gds
$(LAYOUT)/$(1)/final.gds: $(LAYOUT)/$(1)/10_eco.odb flow/gds.py $(GDS_CELLS_$(1)) $(BLOCK_LEFS_$(1))
	@echo "layout: $(1) GDS"
	@/usr/bin/time -f "12_gds: %e s, %M kB" -o $(LAYOUT)/$(1)/12_gds.time \
	    $(GDS_TOOL) -rd def=$(LAYOUT)/$(1)/final.def -rd out=$$@ -rd top=$(MODULE_$(1)) -rd lyt=$(GDS_TECH) \
	    -rd lefs="$(call level_lefs,$(1))" -rd cells="$(GDS_CELLS_$(1))" -rd empty="$(GDS_EMPTY)" \
	    -r flow/gds.py > $(LAYOUT)/$(1)/12_gds.log 2>&1 || { tail -n 5 $(LAYOUT)/$(1)/12_gds.log; exit 1; }
	@tail -n 1 $(LAYOUT)/$(1)/12_gds.log
	@cat $(LAYOUT)/$(1)/12_gds.time
endef
$(foreach level,$(CONFIGS),$(eval $(call level_gds,$(level))))

.PHONY: layout-gds handoff
layout-gds: $(foreach config,$(CONFIGS),$(LAYOUT)/$(config)/final.gds)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# What chip integration receives, from the routed database of each
# configuration, in a folder of the configuration's own. The views keep the
# module's name. ASAP7 has one set of extraction rules, so each corner's SPEF
# is the one extraction that the timing views were written from. The check
# compares every view with the layout and stamps that made it, and the
# slice's views with those that the top's stages read.
HANDOFF         = $(BUILD)/handoff
HANDOFF_THREADS = 2
HANDOFF_CHECK   = $(PYTHON) scripts/check_handoff.py

# Speed grade or derivative of the checks: empty for 800 MHz, 1g for 1 GHz,
# ram64 for the derivative on 64-bit staging SRAMs. The slice of a grade is
# the one whose views its top reads, so the derivative's is the 800 MHz
# slice.
GRADE ?=
ifneq ($(filter-out 1g ram64,$(GRADE)),)
$(error GRADE '$(GRADE)' names no build: leave it empty for 800 MHz, or give 1g or ram64)
endif
CHECK_TOP_CONFIG   = pagg_top$(if $(GRADE),_$(GRADE))
CHECK_SLICE_CONFIG = $(SLICE_$(CHECK_TOP_CONFIG))

HANDOFF_FROM_pagg_slice    = $(LAYOUT)/pagg_slice
HANDOFF_FROM_pagg_top      = $(LAYOUT)/pagg_top
HANDOFF_FROM_pagg_slice_1g = $(LAYOUT)/pagg_slice_1g
HANDOFF_FROM_pagg_top_1g   = $(LAYOUT)/pagg_top_1g
HANDOFF_FROM_pagg_top_ram64 = $(LAYOUT)/pagg_top_ram64
HANDOFF_ENV_pagg_slice     =
HANDOFF_ENV_pagg_top       =
HANDOFF_ENV_pagg_slice_1g  =
HANDOFF_ENV_pagg_top_1g    =
HANDOFF_ENV_pagg_top_ram64 =

# Both grades, or the one that GRADE names; each top after its slice
HANDOFF_CONFIGS = $(if $(GRADE),$(CHECK_SLICE_CONFIG) $(CHECK_TOP_CONFIG),$(CONFIGS))

handoff: $(foreach config,$(HANDOFF_CONFIGS),handoff-$(LAYOUT_SHORT_$(config)))

# handoff_check CONFIG FOLDER [OPTIONS]
handoff_check = $(HANDOFF_CHECK) $(1) --views $(2) --layout $(HANDOFF_FROM_$(1)) --settings flow/settings/$(1).tcl \
    --empty '$(GDS_EMPTY)' $(3)
handoff_block = $(if $(SLICE_$(1)),--block $(MODULE_$(SLICE_$(1)))=$(HANDOFF)/$(SLICE_$(1)))

define level_handoff
$(HANDOFF)/$(1)/manifest.txt: $(HANDOFF_FROM_$(1))/final.gds $(HANDOFF_FROM_$(1))/11_abstract.inputs flow/handoff.tcl \
    scripts/handoff_manifest.py scripts/make_library.py
	@echo "handoff: $(1) from $(HANDOFF_FROM_$(1))"
	@rm -rf $(HANDOFF)/$(1)
	@mkdir -p $(HANDOFF)/$(1)
	$(call view_sessions,$(1),$(HANDOFF)/$(1),THREADS=$(HANDOFF_THREADS) $(HANDOFF_ENV_$(1)),$(HANDOFF_FROM_$(1)))
	@env $(call layout_env,$(1)) THREADS=$(HANDOFF_THREADS) $(HANDOFF_ENV_$(1)) HANDOFF=$(HANDOFF)/$(1) \
	    $(PNR) flow/handoff.tcl > $(HANDOFF_FROM_$(1))/13_handoff.log 2>&1 \
	    || { grep -E "^(Error|\[ERROR)" $(HANDOFF_FROM_$(1))/13_handoff.log | tail -n 5; exit 1; }
	@cp $(HANDOFF_FROM_$(1))/final.gds $(HANDOFF)/$(1)/$(MODULE_$(1)).gds
	@for corner in $(VIEW_CORNERS); do \
	    cp $(HANDOFF_FROM_$(1))/10_eco.spef $(HANDOFF)/$(1)/$(MODULE_$(1))_$$$$corner.spef; \
	done
	@cp scripts/make_library.py $(HANDOFF)/$(1)/
	$(PYTHON) scripts/handoff_manifest.py $(1) --module $(MODULE_$(1)) --views $(HANDOFF)/$(1) \
	    --database $(HANDOFF_FROM_$(1))/10_eco.odb --library-script scripts/make_library.py
	@ls $(HANDOFF)/$(1)

.PHONY: handoff-$(LAYOUT_SHORT_$(1))
handoff-$(LAYOUT_SHORT_$(1)): $(HANDOFF)/$(1)/manifest.txt $(if $(SLICE_$(1)),handoff-$(LAYOUT_SHORT_$(SLICE_$(1))))
	@$(call handoff_check,$(1),$(HANDOFF)/$(1),$(call handoff_block,$(1))) > $(HANDOFF)/$(1)/check.txt; \
	status=$$$$?; cat $(HANDOFF)/$(1)/check.txt; exit $$$$status
endef
$(foreach config,$(CONFIGS),$(eval $(call level_handoff,$(config))))

# The check must fail on spoiled copies of the grade's slice views: a LEF
# without one pin, a Liberty with one direction turned, a fast view that
# took the slow corner's clock to output, a top that read another slice LEF,
# and slice views whose manifest names the other grade's layout
HANDOFF_SPOILED = $(BUILD)/checks$(if $(GRADE),/$(GRADE))/handoff
HANDOFF_SLICE   = $(HANDOFF)/$(CHECK_SLICE_CONFIG)
HANDOFF_TOP     = $(HANDOFF)/$(CHECK_TOP_CONFIG)
OTHER_SLICE     = $(if $(filter 1g,$(GRADE)),pagg_slice,pagg_slice_1g)

.PHONY: handoff-selftest
handoff-selftest:
	@rm -rf $(HANDOFF_SPOILED)
	@for case in pin direction corner block grade; do \
	    mkdir -p $(HANDOFF_SPOILED)/$$case; \
	    for file in $(abspath $(HANDOFF_SLICE))/*; do ln -s $$file $(HANDOFF_SPOILED)/$$case/; done; \
	done
	@cd $(HANDOFF_SPOILED) && rm pin/pagg_slice.lef direction/pagg_slice_SS.lib corner/pagg_slice_FF.lib \
	    block/pagg_slice.lef grade/manifest.txt
	sed '/^  PIN evict_done$$/,/^  END evict_done$$/d' $(HANDOFF_SLICE)/pagg_slice.lef \
	    > $(HANDOFF_SPOILED)/pin/pagg_slice.lef
	sed '/pin("evict_done")/,/direction/s/direction : output;/direction : input;/' \
	    $(HANDOFF_SLICE)/pagg_slice_SS.lib > $(HANDOFF_SPOILED)/direction/pagg_slice_SS.lib
	cp $(HANDOFF_SLICE)/pagg_slice_SS.lib $(HANDOFF_SPOILED)/corner/pagg_slice_FF.lib
	sed '1a # another abstract' $(HANDOFF_SLICE)/pagg_slice.lef > $(HANDOFF_SPOILED)/block/pagg_slice.lef
	sed 's|^# Database $(HANDOFF_FROM_$(CHECK_SLICE_CONFIG))/|# Database $(HANDOFF_FROM_$(OTHER_SLICE))/|' \
	    $(HANDOFF_SLICE)/manifest.txt > $(HANDOFF_SPOILED)/grade/manifest.txt
	! cmp -s $(HANDOFF_SLICE)/pagg_slice.lef $(HANDOFF_SPOILED)/pin/pagg_slice.lef
	! cmp -s $(HANDOFF_SLICE)/pagg_slice_SS.lib $(HANDOFF_SPOILED)/direction/pagg_slice_SS.lib
	! cmp -s $(HANDOFF_SLICE)/pagg_slice.lef $(HANDOFF_SPOILED)/block/pagg_slice.lef
	! cmp -s $(HANDOFF_SLICE)/manifest.txt $(HANDOFF_SPOILED)/grade/manifest.txt

	@echo "selftest: hand-off check with evict_done left out of the LEF (a failure is expected)"
	! $(call handoff_check,$(CHECK_SLICE_CONFIG),$(HANDOFF_SPOILED)/pin) > $(HANDOFF_SPOILED)/pin.log
	grep -F 'evict_done only in the DEF' $(HANDOFF_SPOILED)/pin.log

	@echo "selftest: hand-off check with evict_done an input at SS (a failure is expected)"
	! $(call handoff_check,$(CHECK_SLICE_CONFIG),$(HANDOFF_SPOILED)/direction) > $(HANDOFF_SPOILED)/direction.log
	grep -F 'evict_done: direction INPUT in the Liberty, OUTPUT in the LEF' $(HANDOFF_SPOILED)/direction.log

	@echo "selftest: hand-off check with the SS view as the FF view (a failure is expected)"
	! $(call handoff_check,$(CHECK_SLICE_CONFIG),$(HANDOFF_SPOILED)/corner) > $(HANDOFF_SPOILED)/corner.log
	grep -E '^FAIL .* corner order' $(HANDOFF_SPOILED)/corner.log

	@echo "selftest: hand-off check of the top against another slice LEF (a failure is expected)"
	! $(call handoff_check,$(CHECK_TOP_CONFIG),$(HANDOFF_TOP),--block pagg_slice=$(HANDOFF_SPOILED)/block) \
	    > $(HANDOFF_SPOILED)/block.log
	grep -F 'read another pagg_slice.lef' $(HANDOFF_SPOILED)/block.log

	@echo "selftest: hand-off check of the top against slice views from $(OTHER_SLICE) (a failure is expected)"
	! $(call handoff_check,$(CHECK_TOP_CONFIG),$(HANDOFF_TOP),--block pagg_slice=$(HANDOFF_SPOILED)/grade) \
	    > $(HANDOFF_SPOILED)/grade.log
	grep -F 'holds views of $(HANDOFF_FROM_$(OTHER_SLICE)), the stages read views of $(HANDOFF_FROM_$(CHECK_SLICE_CONFIG))' \
	    $(HANDOFF_SPOILED)/grade.log
	@echo "selftest: the hand-off check failed on every spoiled view"

# -----------------------------------------------------------------------------
# Checks and pictures
# -----------------------------------------------------------------------------
# The slice through global placement, with every check that stops a stage:
# unmatched constraint names, check_setup, macro legality and the supplies
ci-place: $(LAYOUT)/$(CHECK_SLICE_CONFIG)/4_global_place.odb
	$(PYTHON) scripts/check_floorplan.py $(CHECK_SLICE_CONFIG) --results $(LAYOUT)/$(CHECK_SLICE_CONFIG) \
	    --stage 4_global_place --library $(LIBRARY)
	$(PYTHON) scripts/check_floorplan_selftest.py --level $(CHECK_SLICE_CONFIG) \
	    --results $(LAYOUT)/$(CHECK_SLICE_CONFIG) --stage 4_global_place --library $(LIBRARY)

check-floorplan: layout-$(LAYOUT_SHORT_$(CHECK_SLICE_CONFIG)) layout-$(LAYOUT_SHORT_$(CHECK_TOP_CONFIG))
	$(PYTHON) scripts/check_floorplan.py $(CHECK_SLICE_CONFIG) --results $(LAYOUT)/$(CHECK_SLICE_CONFIG) \
	    --library $(LIBRARY)
	$(PYTHON) scripts/check_floorplan.py $(CHECK_TOP_CONFIG) --results $(LAYOUT)/$(CHECK_TOP_CONFIG) \
	    --library $(LIBRARY) $(addprefix --lef ,$(BLOCK_LEFS_$(CHECK_TOP_CONFIG)))
ifeq ($(GRADE),ram64)
	$(PYTHON) scripts/check_floorplan_selftest.py --level $(CHECK_TOP_CONFIG) --results $(LAYOUT)/$(CHECK_TOP_CONFIG) \
	    --stage 5_place --library $(LIBRARY) $(addprefix --lef ,$(BLOCK_LEFS_$(CHECK_TOP_CONFIG))) \
	    --only 'staging SRAM rows abutted'
endif

# Hold cells of the routed levels by the class of endpoint that they pad,
# each configuration's in its layout folder. The databases are read as they
# stand and never rebuilt from here.
.PHONY: hold-report
hold-report: hold-report-$(LAYOUT_SHORT_$(CHECK_SLICE_CONFIG)) hold-report-$(LAYOUT_SHORT_$(CHECK_TOP_CONFIG))
ifeq ($(GRADE),ram64)
	@$(call hold_grades,pagg_top,pagg_top_ram64,derivative)
else
	@$(call hold_grades,pagg_slice,pagg_slice_1g,1GHz)
	@$(call hold_grades,pagg_top,pagg_top_1g,1GHz)
endif

define level_hold_report
.PHONY: hold-report-$(LAYOUT_SHORT_$(1))
hold-report-$(LAYOUT_SHORT_$(1)):
	@echo "hold: $(1)"
	@rm -f $(LAYOUT)/$(1)/hold_buffers.rpt
	@env $(call layout_env,$(1)) $(PNR) flow/hold_report.tcl > $(LAYOUT)/$(1)/hold_report.log 2>&1 \
	    || { grep -E "^(Error|\[ERROR)" $(LAYOUT)/$(1)/hold_report.log | tail -n 5; exit 1; }
	@sed -n '/^class/,/^total/p' $(LAYOUT)/$(1)/hold_buffers.rpt
endef
$(foreach level,$(CONFIGS),$(eval $(call level_hold_report,$(level))))

# Hold buffers by class in the 800 MHz configuration of a module and in
# another build of it, where both reports stand and are newer than their
# databases. hold_grades CONFIG OTHER TITLE
hold_grades = \
    slow=$(LAYOUT)/$(1)/hold_buffers.rpt; fast=$(LAYOUT)/$(2)/hold_buffers.rpt; \
    if [ -e $$slow ] && [ -e $$fast ]; then \
        for report in $$slow $$fast; do \
            if [ $$report -ot $$(dirname $$report)/10_eco.odb ]; then \
                echo "hold: $$report is older than its database, so the builds are not compared"; exit 0; \
            fi; \
        done; \
        echo "hold: $(1) against $(2)"; \
        awk 'FNR == 1 { grade++ } /^class/ { inside = 1; next } \
             inside { buffers[grade, $$1] = $$2; if (grade == 1) order[++rows] = $$1 } /^total/ { inside = 0 } \
             END { printf "%-14s %8s %8s\n", "class", "800MHz", "$(3)"; \
                   for (row = 1; row <= rows; row++) \
                       printf "%-14s %8s %8s\n", order[row], buffers[1, order[row]], buffers[2, order[row]] }' \
            $$slow $$fast; \
    else \
        echo "hold: $(1) is compared with $(2) once both reports stand"; \
    fi

# Hold ends of a routed slice by the repair that padded them, with their
# clock latencies, thresholds and slack without the padding, at 10_eco and
# at 9_fill, and the ECO's hold repair replayed on 9_fill. Nothing is
# written into the databases. hold-cause-slice and hold-cause-slice-1g,
# then scripts/hold_compare.py sets both grades side by side. HOLD_ENDPOINTS
# names a table of the other grade, whose ends are then timed as well.
define level_hold_cause
.PHONY: hold-cause-$(LAYOUT_SHORT_$(1))
hold-cause-$(LAYOUT_SHORT_$(1)):
	@for stage in 10_eco 9_fill; do \
	    env $(call layout_env,$(1)) STAGE=$$$$stage ENDPOINTS=$(HOLD_ENDPOINTS) $(PNR) flow/hold_cause.tcl \
	        > $(LAYOUT)/$(1)/hold_cause.$$$$stage.log 2>&1 \
	        || { grep -E "^(Error|\[ERROR)" $(LAYOUT)/$(1)/hold_cause.$$$$stage.log | tail -n 5; exit 1; }; \
	done
	@env $(call layout_env,$(1)) $(PNR) flow/hold_eco_replay.tcl > $(LAYOUT)/$(1)/hold_eco_replay.log 2>&1 \
	    || { grep -E "^(Error|\[ERROR)" $(LAYOUT)/$(1)/hold_eco_replay.log | tail -n 5; exit 1; }
	@grep '^eco replay' $(LAYOUT)/$(1)/hold_eco_replay.log
endef
$(foreach level,pagg_slice pagg_slice_1g,$(eval $(call level_hold_cause,$(level))))

# Cells, area and power of the routed levels by class and unit, with totals
# that must match sign-off. The top counts each slice with its own run.
BREAKDOWN_SIGNOFF = $(BUILD)/signoff

.PHONY: breakdown
breakdown: breakdown-$(LAYOUT_SHORT_$(CHECK_SLICE_CONFIG)) breakdown-$(LAYOUT_SHORT_$(CHECK_TOP_CONFIG))

define level_breakdown
.PHONY: breakdown-$(LAYOUT_SHORT_$(1))
breakdown-$(LAYOUT_SHORT_$(1)):
	@echo "breakdown: $(1)"
	@$(PYTHON) scripts/breakdown.py --level $(1) --def $(LAYOUT)/$(1)/final.def --lef $$(call level_lefs,$(1)) \
	    --power $(BREAKDOWN_SIGNOFF)/$(1)/power/instances.tsv --report $(BREAKDOWN_SIGNOFF)/$(1)/report.json \
	    --settings signoff/$(1).toml \
	    $(if $(SLICE_$(1)),--block $(MODULE_$(SLICE_$(1)))=$(BREAKDOWN_SIGNOFF)/$(SLICE_$(1))/report.json) \
	    > $(LAYOUT)/$(1)/breakdown.txt || { rm -f $(LAYOUT)/$(1)/breakdown.txt; exit 1; }
	@sed -n '/^By class/,/^level/p' $(LAYOUT)/$(1)/breakdown.txt
endef
$(foreach level,$(CONFIGS),$(eval $(call level_breakdown,$(level))))

# Pictures of the grade's levels. The 1 GHz grade's carry the configuration
# in their names, such as pagg_slice_1g_routed.png.
layout-images: $(foreach stage,placed routed,\
    $(foreach config,$(CHECK_SLICE_CONFIG) $(CHECK_TOP_CONFIG),$(IMAGES)/$(config)_$(stage).png))

$(IMAGES)/%_placed.png: $(LAYOUT)/%/5_place.odb flow/image.tcl
	env LEVEL=$* LIBRARY=$(LIBRARY) DEF=$(LAYOUT)/$*/5_place.def IMAGE=$@ RESOLUTION=$(RESOLUTION_$(MODULE_$*)) \
	    BLOCK_LEFS="$(BLOCK_LEFS_$*)" QT_QPA_PLATFORM=offscreen \
	    $(IMAGE_TOOL) flow/image.tcl > $(LAYOUT)/$*/image.log 2>&1 || { tail -n 5 $(LAYOUT)/$*/image.log; exit 1; }

# Routed levels, coarser to stay small
ROUTED_RESOLUTION_pagg_slice = 0.3
ROUTED_RESOLUTION_pagg_top   = 0.7
ROUTED_HIDE                  = M6 M7 V5 V6

$(IMAGES)/%_routed.png: $(LAYOUT)/%/10_eco.odb flow/image.tcl
	env LEVEL=$* LIBRARY=$(LIBRARY) DEF=$(LAYOUT)/$*/final.def IMAGE=$@ RESOLUTION=$(ROUTED_RESOLUTION_$(MODULE_$*)) \
	    BLOCK_LEFS="$(BLOCK_LEFS_$*)" HIDE="$(ROUTED_HIDE)" QT_QPA_PLATFORM=offscreen \
	    $(IMAGE_TOOL) flow/image.tcl > $(LAYOUT)/$*/image.log 2>&1 || { tail -n 5 $(LAYOUT)/$*/image.log; exit 1; }
