# =============================================================================
# scan_swap.tcl    Plain flops to scan flops after the floorplan
# =============================================================================

source flow/stage.tcl
source flow/scan.tcl
load_stage 2_pdn

swap_scan_flops
global_connect

save_stage 3_scan_swap
