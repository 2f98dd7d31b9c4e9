# =============================================================================
# global_place.tcl    Global placement, then scan chains by place
# =============================================================================

source flow/stage.tcl
source flow/scan.tcl
load_stage 3_scan_swap
hook setup

# The enable gets its own tree after stitching, not the placer's buffers
set_dont_touch [get_nets $scan(enable)]
global_placement -timing_driven -routability_driven -density $place(density)
check_macros

stitch_scan_chains $results/4_global_place.chains.rpt
buffer_scan_enable
global_connect
check_supplies $results/4_global_place.grid.rpt 1
check_constraints $results/4_global_place.check_setup.rpt

save_stage 4_global_place
