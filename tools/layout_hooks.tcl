# =============================================================================
# layout_hooks.tcl    laypnr options and hooks of the layout stages
# =============================================================================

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
