# =============================================================================
# pagg_top_1g.func.sdc    Top level, 1 GHz grade, functional mode
# =============================================================================
# The 800 MHz grade's constraints at a core_clk period of 1000 ps. The port
# budgets of the query and transport engines stay as they are in ps.

set core_period 1000
source [file join [file dirname [info script]] pagg_top.func.sdc]
