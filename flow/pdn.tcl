# =============================================================================
# pdn.tcl    Power grid and its checks
# =============================================================================

source flow/stage.tcl
load_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/grid_$design(top).tcl
pdngen -failed_via_report $results/2_pdn.failed_vias.rpt
hook grid

check_supplies $results/2_pdn.grid.rpt 1

save_stage 2_pdn
