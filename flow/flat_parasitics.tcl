# =============================================================================
# flat_parasitics.tcl    Netlist and parasitics of one level's DEF
# =============================================================================

set level   $::env(LEVEL)
set library $::env(LIBRARY)
source flow/settings/$level.tcl
set_thread_count 2

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
read_lef [glob $library/lef/asap7_tech_*.lef]
foreach lef [concat [lsort [glob $library/lef/asap7sc7p5t_*.lef $library/macros/*.lef]] $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach vt $design(thresholds) {
  foreach lib [lsort [glob $library/lib/*_${vt}_SS_nldm_*.lib]] {
    read_liberty $lib
  }
}
foreach lib [concat [lsort [glob $library/macros/*.lib]] $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
read_def $::env(DEF)

# -----------------------------------------------------------------------------
# Wires
# -----------------------------------------------------------------------------
# A routed level is extracted with the platform's rules. A placed one gets
# the flow's own estimate, clock wires priced on their layer as the tree
# routes them.
if {$::env(PARASITICS) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF)
} elseif {$::env(PARASITICS) eq "estimate"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $design(clock_wire_layer)
  set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
  estimate_parasitics -placement -spef_file $::env(SPEF)
} else {
  error "flat_parasitics: PARASITICS must be extract or estimate, not $::env(PARASITICS)"
}

write_verilog $::env(NETLIST)
