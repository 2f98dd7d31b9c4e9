# =============================================================================
# sim.mk    Testbench runs in the four-state simulator
# =============================================================================

# Each log's verdict is read as in the two-state runs
.PHONY: sim-4state
sim-4state: $(TB_DIR)/files.f
	@mkdir -p $(TB_DIR)/runs-4state
	@failed=0; \
	for run in $(TB_RUNS); do \
	  $(SIM) $(SIM_RUN_FLAGS) -f $(TB_DIR)/files.f $(SIM_TOP_FLAG) $(TB_TOP) $(call TB_ARGS,$$run) \
	    > $(TB_DIR)/runs-4state/$$run.log 2>&1 || failed=1; \
	  verdict=$$(grep -v '^FIGURE ' $(TB_DIR)/runs-4state/$$run.log | grep -v '^$$' | tail -n 1); \
	  printf '%-22s %s\n' "$$run" "$$verdict"; \
	  if ! grep -qx 'BENCH PASS' $(TB_DIR)/runs-4state/$$run.log || grep -q 'BENCH FAIL' $(TB_DIR)/runs-4state/$$run.log; then \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# =============================================================================
# Unit testbenches
# =============================================================================
UNIT_DIR        = $(BUILD)/unit
UNIT_CASES      = tests/cases
UNIT_MODEL      = $(UNIT_DIR)/ingress_model
UNIT_MODEL_ARGS = +beats=$(UNIT_MODEL)/beats.hex +dispatch=$(UNIT_MODEL)/dispatch.txt

# The RTL and some benches set no time unit, so files without one take 1ns
UNIT_SIM = $(SIM) $(SIM_RUN_FLAGS) --timescale 1ns/1ps

# Arguments: run name, folder, bench (file list and top), plusargs
define unit_run
	@$(UNIT_SIM) -f $(UNIT_CASES)/$(2)/$(3).f $(SIM_TOP_FLAG) $(3)_tb $(4) > $(UNIT_DIR)/$(1).log 2>&1; code=$$?; \
	verdict=$$(grep '^BENCH ' $(UNIT_DIR)/$(1).log | tail -n 1); \
	if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(UNIT_DIR)/$(1).log; then \
	    printf '%-26s %s\n' $(1) "$$verdict"; \
	else \
	    printf '%-26s %s, exit %s, see %s\n' $(1) "$${verdict:-no verdict}" $$code $(UNIT_DIR)/$(1).log; \
	    grep -m 5 -E '^(ERROR|Error|error)' $(UNIT_DIR)/$(1).log | sed 's/^/    /'; \
	    touch $(UNIT_DIR)/failed; \
	fi
endef

$(UNIT_MODEL)/dispatch.txt: $(UNIT_CASES)/pagg_ingress/model_dispatch.py model/pagg_model.py
	@mkdir -p $(@D)
	$(PYTHON) $< $(@D) --seed 1 > $(@D)/model_dispatch.log

.PHONY: unit
unit: $(UNIT_MODEL)/dispatch.txt
	@mkdir -p $(UNIT_DIR)
	@rm -f $(UNIT_DIR)/*.log $(UNIT_DIR)/failed
	$(call unit_run,pagg_crc32,pagg_crc32,pagg_crc32,)
	$(call unit_run,pagg_cdc_handshake_mode0,pagg_cdc_handshake,pagg_cdc_handshake,+seed=1 +mode=0)
	$(call unit_run,pagg_cdc_handshake_mode1,pagg_cdc_handshake,pagg_cdc_handshake,+seed=1 +mode=1)
	$(call unit_run,pagg_ingress,pagg_ingress,pagg_ingress,+seed=1)
	$(call unit_run,pagg_ingress_model,pagg_ingress,pagg_ingress_model,$(UNIT_MODEL_ARGS))
	$(call unit_run,pagg_packer,pagg_packer,pagg_packer,+seed=1)
	$(call unit_run,pagg_slice,pagg_slice,pagg_slice,+seed=1)
	$(call unit_run,pagg_top_control,pagg_top_control,pagg_top_control,+seed=1)
	$(call unit_run,pagg_top_eoq,pagg_top_eoq,pagg_top_eoq,)
	@! test -e $(UNIT_DIR)/failed
