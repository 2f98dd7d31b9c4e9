# =============================================================================
# pagg_slice_1g.shift.sdc    Slice partition, 1 GHz grade, scan shift mode
# =============================================================================
# The 800 MHz grade's shift constraints. The clocks stay at 10 ns, and the
# bounds that follow the functional period take 1000 ps.

set core_period 1000
source [file join [file dirname [info script]] pagg_slice.shift.sdc]
