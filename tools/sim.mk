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
