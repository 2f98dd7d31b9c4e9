# =============================================================================
# layout_hooks.tcl    laypnr options and hooks of the layout stages
# =============================================================================

# A level whose settings turn crosstalk repair off gets none of the
# router's cures of nets that neighbours may throw, such as nets into or
# over hardened blocks, which no limit of sign-off asks for
proc pnr_hook_setup {} {
  if {[info exists ::design(crosstalk_repair)] && !$::design(crosstalk_repair)} {
    set_signoff_parts -noise_cures 0
  }
}

# The tree builder spends skew on timing unless -max_skew bounds it
proc pnr_options_clock_tree {} {
  return [list -max_skew $::cts(max_skew)]
}

# Opens, dead ends and loops by metal alone, beside the router's own markers
proc pnr_hook_routed {} {
  set faults [check_wiring]
  set out [open $::results/wiring.rpt w]
  puts $out [format "%-22s %10d" wiring_faults $faults]
  close $out
}

# Overflow from what global_route printed. GRT-9010 counts the gcell edges
# over the derated capacity, and an incremental route that leaves none prints
# GRT-1279 instead. Output that gives no figure stops the stage.
proc pnr_route_overflow {text} {
  set counts [regexp -all -inline {GRT-9010\] (\d+) gcell edges exceed} $text]
  if {[llength $counts]} {
    return [lindex $counts end]
  }
  # An incremental route that ends without a GRT-9010 line states its
  # overflow in the congestion warning
  set counts [regexp -all -inline {GRT-9012\].*? (\d+) gcell edges short of free tracks} $text]
  if {[llength $counts]} {
    return [lindex $counts end]
  }
  if {[string match "*GRT-1279*stored no congestion markers*" $text]} {
    return 0
  }
  error "route: no overflow figure in the router's output"
}

# Repair buffers the nets of ports under case analysis too. The scan enable
# is constant in both modes of the top, and its tree kept 28 pins over the
# slew limit without this.
proc pnr_options_repair_design {} {
  return [list -case_ports]
}
