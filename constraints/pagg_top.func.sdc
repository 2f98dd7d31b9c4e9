# =============================================================================
# pagg_top.func.sdc    Top level, functional mode
# =============================================================================
# Times in ps, capacitances in fF.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# The functional period: 1250 ps in the 800 MHz grade. A speed grade's own
# mode file sets core_period before it sources this one.
if {![info exists core_period]} {
  set core_period 1250
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

source [file join [file dirname [info script]] pagg_common.sdc]

# The staging SRAMs have a typical view only, so they take twice the
# derate. The derivative's mode file names its own SRAM first.
if {![info exists staging_ram]} {
  set staging_ram fakeram_256x128
}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$staging_ram]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$staging_ram]

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Ports on core_clk
# -----------------------------------------------------------------------------
set core [at_mean_arrival core_clk]

# Row ingress
set_input_delay  {*}$core -min   0 [get_ports {row_valid row_data[*]}]
set_input_delay  {*}$core -max 550 [get_ports {row_valid row_data[*]}]
set_output_delay {*}$core -min   0 [get_ports row_ready]
set_output_delay {*}$core -max 550 [get_ports row_ready]

# Message egress
set_input_delay  {*}$core -min   0 [get_ports msg_ready]
set_input_delay  {*}$core -max 500 [get_ports msg_ready]
set_output_delay {*}$core -min   0 [get_ports {msg_valid msg_data[*] msg_first msg_last}]
set_output_delay {*}$core -max 500 [get_ports {msg_valid msg_data[*] msg_first msg_last}]

# Message credits
set_input_delay  {*}$core -min   0 [get_ports {credit_valid credit_count[*]}]
set_input_delay  {*}$core -max 625 [get_ports {credit_valid credit_count[*]}]

# Scan chains 0 to 19 and the enable, at 40% of the period
set core_scan_in  [get_ports {scan_en scan_in[*]}]
set core_scan_out [get_ports {scan_out[*]}]
set core_scan_in  [delete_from_list $core_scan_in  [get_ports {scan_in[20]}]]
set core_scan_out [delete_from_list $core_scan_out [get_ports {scan_out[20]}]]
set_input_delay  {*}$core -min   0 $core_scan_in
set_input_delay  {*}$core -max [expr {0.4 * $core_period}] $core_scan_in
set_output_delay {*}$core -min   0 $core_scan_out
set_output_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_out

# scan_en is 0 for the whole of functional operation. It is held there so
# that its paths, which reach ring_clk registers as well, are timed only in
# shift mode, where it is free and both clocks run at 10 ns.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Ports on ring_clk
# -----------------------------------------------------------------------------
set ring [at_mean_arrival ring_clk]

# Control ring
set_input_delay  {*}$ring -min    0 [get_ports {ring_in_*}]
set_input_delay  {*}$ring -max 4500 [get_ports {ring_in_*}]
set_output_delay {*}$ring -min    0 [get_ports {ring_out_*}]
set_output_delay {*}$ring -max 4500 [get_ports {ring_out_*}]

# Scan chain 20, at 40% of the period
set_input_delay  {*}$ring -min    0 [get_ports {scan_in[20]}]
set_input_delay  {*}$ring -max 4000 [get_ports {scan_in[20]}]
set_output_delay {*}$ring -min    0 [get_ports {scan_out[20]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[20]}]

# -----------------------------------------------------------------------------
# Resets and crossings
# -----------------------------------------------------------------------------
set shift_mode 0
source [file join [file dirname [info script]] pagg_top.crossings.sdc]

# STATUS is loaded with the counters' snapshot registers under the same
# handshake, so the crossing from its hold register is bounded as theirs is.
# The pattern also fits the core side's hold register held_status_q, a
# core_clk register timed as any other, so that one is taken out by name.
set status_snapshot {}
foreach cell [get_cells -hierarchical {*status_q*}] {
  if {![string match {*held_status_q*} [get_full_name $cell]]} {
    lappend status_snapshot $cell
  }
}
if {[llength $status_snapshot] != 1} {
  error "pagg_top: [llength $status_snapshot] STATUS registers found, 1 expected"
}
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $status_snapshot $core_period
set_false_path -hold -from [get_clocks core_clk] -to $status_snapshot
