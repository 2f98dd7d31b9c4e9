# =============================================================================
# pagg_top_1g.tcl    Layout settings of the top level, 1 GHz grade
# =============================================================================

# The 800 MHz grade's settings, with the 1 GHz grade's changes by stage
source flow/settings/pagg_top.tcl

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set design(slice)            pagg_slice_1g
