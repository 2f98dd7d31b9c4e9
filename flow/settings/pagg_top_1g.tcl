# =============================================================================
# pagg_top_1g.tcl    Layout settings of the top level, 1 GHz grade
# =============================================================================

# The 800 MHz grade's settings, with the 1 GHz grade's changes by stage
source flow/settings/pagg_top.tcl

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set design(slice)            pagg_slice_1g

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
# M9 pairs at 50/7 um, so that the bump lattice of 25 um (seven half pitches)
# puts every bump column over a strap of its own rail: each VSS bump covers
# three VSS straps, as each VDD bump covers three VDD straps, where the
# 800 MHz grade's pitch of 6.25 um gives a VSS bump two. The straps are
# 1.99 um wide, because the grid generator needs the pitch to exceed twice
# the width and spacing.
set pdn(m9_width)            1.99
set pdn(m9_spacing)          1.58
set pdn(m9_pitch)            7.143
set pdn(m9_offset)           4.403
