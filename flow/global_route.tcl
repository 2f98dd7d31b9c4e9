# =============================================================================
# global_route.tcl    Global route and repair on its wires
# =============================================================================

source flow/stage.tcl
source flow/report.tcl
set_corners $route(corners)
set clock_tree_built 1
load_stage 6_cts
unset_dont_use [get_lib_cells $cts(hold_cells)]
hook setup

foreach {layers adjustment} $route(layer_adjustments) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Only the rows keep tracks in hand for pin access: over the SRAM field and
# its strips no cell needs any, and every SRAM wire has to cross there
set rows [rows_box]
foreach {layer adjustment} $route(row_adjustments) {
  set_global_routing_region_adjustment $rows -layer $layer -adjustment $adjustment
}
global_route -congestion_report_file $results/7_global_route.congestion.rpt \
  -congestion_iterations $route(congestion_iterations) -verbose
estimate_parasitics -global_routing
report_placed $results/7_global_route.before

# Repair on the routes, then route what it touched
global_route -start_incremental
if {$route(repair_design)} {
  repair_design {*}[tool_options repair_design]
}
repair_timing -setup -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $route(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
detailed_placement
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $results/7_global_route.repaired.congestion.rpt
set overflow [route_overflow [utl::teeStringEnd]]
hook repaired

# Overflow beyond the level's allowance stops the stage
set out [open $results/7_global_route.overflow.rpt w]
puts $out [format "%-22s %10d" overflow_edges $overflow]
puts $out [format "%-22s %10d" allowed_edges $route(max_overflow)]
close $out
if {$overflow > $route(max_overflow)} {
  error "route: $overflow gcell edges over capacity after repair, $route(max_overflow) allowed"
}

check_placement -verbose
global_connect
check_supplies $results/7_global_route.grid.rpt

estimate_parasitics -global_routing
report_placed $results/7_global_route

save_stage 7_global_route
