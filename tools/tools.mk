# =============================================================================
# tools.mk    Tool commands and their fixed options
# =============================================================================

# Synthesis
SYNTH         = gatesyn
SYNTH_THREADS = 8
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_FLAGS   = --run-record $(@D)/run.json
SYNTH_VERSION = $(shell $(SYNTH) --version 2>/dev/null | head -n 1)

# Log lines of a constraint that synthesis could not apply, which the run
# record alone lets pass (a pattern that names nothing, say)
SYNTH_LOG_FAULTS = \[SDC-[0-9]+\]

# Place and route
PNR = laypnr -no_init -no_splash -exit
PNR_HOOKS = tools/layout_hooks.tcl

# Simulation
SIM           = poppy
SIM_RUN_FLAGS = sim --threads 4
SIM_TOP_FLAG  = --top

# Equivalence
EQUIV = eqcheck

# Checks of the placed netlists
-include tools/checks.mk
