# =============================================================================
# pagg_top.shift.sdc    Top level, scan shift mode
# =============================================================================
# Times in ps, capacitances in fF.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# The functional period: 1250 ps in the 800 MHz grade. A speed grade's own
# mode file sets core_period before it sources this one.
if {![info exists core_period]} {
  set core_period 1250
}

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
# Every port at 40% of the period. scan_en is left free here, so that its
# edges into and out of a shift are timed at the shift clock, and it has
# core_clk as its only clock. Functional mode holds it at 0.
set core [at_mean_arrival core_clk]

set core_inputs  [get_ports {row_valid row_data[*] msg_ready credit_valid credit_count[*] scan_en scan_in[*]}]
set core_outputs [get_ports {row_ready msg_valid msg_data[*] msg_first msg_last scan_out[*]}]
set core_inputs  [delete_from_list $core_inputs  [get_ports {scan_in[20]}]]
set core_outputs [delete_from_list $core_outputs [get_ports {scan_out[20]}]]

set_input_delay  {*}$core -min    0 $core_inputs
set_input_delay  {*}$core -max 4000 $core_inputs
set_output_delay {*}$core -min    0 $core_outputs
set_output_delay {*}$core -max 4000 $core_outputs

# -----------------------------------------------------------------------------
# Ports on ring_clk
# -----------------------------------------------------------------------------
set ring [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_in_* scan_in[20]}]
set ring_outputs [get_ports {ring_out_* scan_out[20]}]

set_input_delay  {*}$ring -min    0 $ring_inputs
set_input_delay  {*}$ring -max 4000 $ring_inputs
set_output_delay {*}$ring -min    0 $ring_outputs
set_output_delay {*}$ring -max 4000 $ring_outputs

# -----------------------------------------------------------------------------
# Resets and crossings
# -----------------------------------------------------------------------------
# In shift the tester drives both clock pins in phase from one source, so
# the paths into the ring_clk snapshot registers keep their hold check here
# (the crossings file cuts it in functional mode only).
set shift_mode 1
source [file join [file dirname [info script]] pagg_top.crossings.sdc]

# scan_en is set up to the tester's shift edge that clocks both domains, so
# its paths to the snapshot registers are held to the shift period and not
# to the crossing bound above.
set_max_delay 10000 -from [get_ports scan_en] -to $ring_snapshot

# STATUS is loaded with the counters' snapshot registers under the same
# handshake, so the crossing from its hold register is bounded as theirs is.
# The core side's hold register held_status_q is taken out by name.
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
set_max_delay 10000 -from [get_ports scan_en] -to $status_snapshot
