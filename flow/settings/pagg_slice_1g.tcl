# =============================================================================
# pagg_slice_1g.tcl    Layout settings of the slice, 1 GHz grade
# =============================================================================

# The 800 MHz grade's settings, with the 1 GHz grade's changes by stage
source flow/settings/pagg_slice.tcl
