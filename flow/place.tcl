# =============================================================================
# place.tcl    Detailed placement and timing repair on the placement
# =============================================================================

source flow/stage.tcl
source flow/report.tcl
load_stage 4_global_place
hook setup

detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin)
detailed_placement
hook repaired

check_placement -verbose
check_macros
global_connect
check_supplies $results/5_place.grid.rpt

estimate_parasitics -placement
report_placed $results/5_place

save_stage 5_place
