# =============================================================================
# pagg_slice_1g.func.sdc    Slice partition, 1 GHz grade, functional mode
# =============================================================================
# The 800 MHz grade's constraints at a core_clk period of 1000 ps. The port
# budgets are shares of the period and follow it.

set core_period 1000
source [file join [file dirname [info script]] pagg_slice.func.sdc]
