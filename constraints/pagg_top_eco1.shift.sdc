# =============================================================================
# pagg_top_eco1.shift.sdc    Top level after ECO 1, scan shift mode
# =============================================================================
# Times in ps, capacitances in fF.

source [file join [file dirname [info script]] pagg_top.shift.sdc]

# -----------------------------------------------------------------------------
# STATUS snapshot register
# -----------------------------------------------------------------------------
# It is loaded with the counters' snapshot registers under the same
# handshake, so the crossing from its hold register is bounded as theirs is.
# The STATUS register alone. The pattern also fits the core side's hold
# register held_status_q, a core_clk register whose paths are timed as any
# other, so that one is taken out by its full name.
set status_snapshot {}
foreach cell [get_cells -hierarchical {*status_q*}] {
  if {![string match {*held_status_q*} [get_full_name $cell]]} {
    lappend status_snapshot $cell
  }
}
if {[llength $status_snapshot] != 1} {
  error "pagg_top_eco1: [llength $status_snapshot] STATUS registers found, 1 expected"
}
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $status_snapshot 1250

# scan_en is set up to the tester's shift edge, as for the other snapshot
# registers
set_max_delay 10000 -from [get_ports scan_en] -to $status_snapshot
