# =============================================================================
# fill.tcl    Fill, supplies and the extracted wires
# =============================================================================

source flow/stage.tcl
source flow/report.tcl
set_corners $route(corners)
set clock_tree_built 1
load_stage 8_route
hook setup

# Every row is filled, with fill cells alone: decap cells placed after
# routing can break spacing to the wires
filler_placement $route(fill_masters)
global_connect
check_placement -verbose
check_supplies $results/9_fill.grid.rpt

save_stage 9_fill
report_extracted $results/9_fill
