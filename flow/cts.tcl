# =============================================================================
# cts.tcl    Clock tree, SRAM clocks and repair behind the tree
# =============================================================================

source flow/stage.tcl
source flow/clock.tcl
source flow/report.tcl
source flow/scan.tcl
source flow/scan_order.tcl
set_corners $cts(corners)
load_stage 5_place
unset_dont_use [get_lib_cells $cts(hold_cells)]
hook setup

# A buffer on every port, as sign-off asks, except the clock port, which
# gets the root of its tree. The scan enable was held from the placer's buffers
# until its own tree stood, and is free for repair from here on.
unset_dont_touch [get_nets $scan(enable)]
buffer_ports -inputs -buffer_cell $cts(input_buffer)
buffer_ports -outputs -buffer_cell $cts(output_buffer)
hold_output_drivers
foreach port $cts(case_ports) {
  buffer_case_port $port $cts(case_port_buffer)
}
detailed_placement

# Tree on the registers alone
set detached [detach_macro_clocks $cts(macro_masters)]
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
  {*}[tool_options clock_tree]
hook clock_tree
reread_constraints

hang_macro_clocks $detached $cts(port) $cts(clock) $cts(macro_buffer) $cts(macro_lead) \
  $results/6_cts.macros.rpt
detailed_placement

# Chains along the tree, ahead of the first hold repair
order_scan_chains $results/6_cts.chains.rpt

estimate_parasitics -placement
report_clock_tree $results/6_cts.clock.rpt

# Repair: setup at the slow corner, hold at the fast one
repair_design {*}[tool_options repair_design]
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
detailed_placement
hook repaired

check_placement -verbose
global_connect
check_supplies $results/6_cts.grid.rpt

estimate_parasitics -placement
report_placed $results/6_cts

save_stage 6_cts
