# =============================================================================
# pagg_common.sdc    Margins, drivers and loads of both levels
# =============================================================================
# Sourced by every mode file once its clocks are created. Times in ps,
# capacitances in fF.

# -----------------------------------------------------------------------------
# Margins
# -----------------------------------------------------------------------------
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# On-chip variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
# A partition's timing views are written with ::timing_views set to 1, which
# leaves the drivers out. The view would otherwise count the clock port's
# driver into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
