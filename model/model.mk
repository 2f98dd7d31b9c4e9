# =============================================================================
# model.mk : model checks of the message protocol and pipeline
# =============================================================================

model_default_goal := $(.DEFAULT_GOAL)

MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -O2 -mcx16

# -----------------------------------------------------------------------------
# Configurations
# -----------------------------------------------------------------------------

# Every configuration must pass.
MODEL_PASS := messages messages_rows3 messages_flush_pause messages_pause pipeline

# Every switch here must make its model fail on an assertion or a deadlock.
MODEL_FAIL := messages_no_stop pipeline_history1 pipeline_no_repair

model_source_messages             := pagg_messages
model_edit_messages               := -e ''
model_source_messages_rows3       := pagg_messages
model_edit_messages_rows3         := -e 's/^\(  ROWS *: \)2;/\13;/' -e 's/^\(  FLUSHES *: \)1;/\10;/'
model_source_messages_flush_pause := pagg_messages
model_edit_messages_flush_pause   := -e 's/^\(  ROWS *: \)2;/\11;/' -e 's/^\(  PAUSES *: \)0;/\11;/'
model_source_messages_pause       := pagg_messages
model_edit_messages_pause         := -e 's/^\(  FLUSHES *: \)1;/\10;/' -e 's/^\(  PAUSES *: \)0;/\11;/'
model_source_messages_no_stop     := pagg_messages
model_edit_messages_no_stop       := -e 's/^\(  STOP_AFTER_DONE *: \)true;/\1false;/'
model_source_pipeline             := pagg_pipeline
model_edit_pipeline               := -e ''
model_source_pipeline_history1    := pagg_pipeline
model_edit_pipeline_history1      := -e 's/^\(  HISTORY_DEPTH *: \)2;/\11;/'
model_source_pipeline_no_repair   := pagg_pipeline
model_edit_pipeline_no_repair     := -e 's/^\(  SEAL_REPAIR *: \)true;/\1false;/'

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

define model_configuration
$(MODEL_BUILD)/$(1).m: model/$(model_source_$(1)).m | $(MODEL_BUILD)
	sed $(model_edit_$(1)) $$< > $$@
	@if [ "$(model_edit_$(1))" != "-e ''" ] && cmp -s $$< $$@; then \
	  echo "model: the switch of $(1) matched nothing in $$<"; rm -f $$@; exit 1; fi
endef

$(foreach run,$(MODEL_PASS) $(MODEL_FAIL),$(eval $(call model_configuration,$(run))))

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tool
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

.PHONY: model model-tool model-test

model-tool:
	@command -v rumur > /dev/null || { \
	  echo "model: rumur is not installed (Debian package rumur: apt-get install -y rumur)"; \
	  exit 1; }

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# A time-out is a failure for every run, also for the switches that must fail.
model: model-tool $(foreach run,$(MODEL_PASS) $(MODEL_FAIL),$(MODEL_BUILD)/$(run).verifier)
	@status=0; \
	for run in $(MODEL_PASS); do \
	  log=$(MODEL_BUILD)/$$run.log; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$run.verifier > $$log 2>&1; rc=$$?; \
	  summary=$$(grep -h "states, .* rules fired" $$log | tr -s ' \t' ' '); \
	  if [ $$rc -eq 0 ] && grep -q "No error found" $$log; then \
	    echo "PASS  $$run:$$summary"; \
	  else \
	    echo "FAIL  $$run (exit $$rc):$$summary, see $$log"; status=1; \
	  fi; \
	done; \
	for run in $(MODEL_FAIL); do \
	  log=$(MODEL_BUILD)/$$run.log; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$run.verifier > $$log 2>&1; rc=$$?; \
	  reason=$$(grep -h -m1 "Assertion failed\|Invariant .* failed\|deadlock" $$log | sed 's/^[ \t]*//'); \
	  if [ $$rc -eq 1 ] && [ -n "$$reason" ]; then \
	    echo "PASS  $$run fails as it must: $$reason"; \
	  else \
	    echo "FAIL  $$run must fail on a property (exit $$rc), see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

model-test:
	python3 model/test_model.py

.DEFAULT_GOAL := $(model_default_goal)
