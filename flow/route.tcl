# =============================================================================
# route.tcl    Detailed route
# =============================================================================

source flow/stage.tcl
source flow/report.tcl
set_corners $route(corners)
set clock_tree_built 1
load_stage 7_global_route
hook setup

detailed_route -output_drc $results/8_route.drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
hook routed
check_routed $results/8_route

# Extraction drops the router's patches, so the database goes first
save_stage 8_route
report_extracted $results/8_route
