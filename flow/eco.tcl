# =============================================================================
# eco.tcl    Last repairs on the routed, filled level
# =============================================================================

source flow/stage.tcl
source flow/report.tcl
set_corners $route(corners)
set clock_tree_built 1
load_stage 9_fill
read_spef $results/9_fill.spef
unset_dont_use [get_lib_cells $cts(hold_cells)]
hook setup

# -----------------------------------------------------------------------------
# What is left
# -----------------------------------------------------------------------------
proc worst_slack {side} {
  set worst {}
  foreach scene [sta::scenes] {
    set slack [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc router_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  llength [regexp -all -inline -line {^\s*violation type:} [read_text $file]]
}

# A port held by case analysis leaves its tree without slews in the timer,
# while sign-off checks that tree's limits. The ECO counts and mends limits
# with those cases lifted in the first mode.
proc lift_cases {} {
  foreach {port value} $::eco(case_ports) {
    unset_case_analysis [get_ports $port]
  }
}

proc hold_cases {} {
  foreach {port value} $::eco(case_ports) {
    set_case_analysis $value [get_ports $port]
  }
}

proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}
}

set setup [worst_slack max]
set hold [worst_slack min]
lift_cases
set limits [limit_violations]
hold_cases
set markers [router_markers $results/8_route.drc.rpt]
set out [open $results/10_eco.todo.rpt w]
puts $out [format "%-22s %10.1f ps" setup_slack $setup]
puts $out [format "%-22s %10.1f ps" hold_slack $hold]
puts $out [format "%-22s %10d" limit_violations $limits]
puts $out [format "%-22s %10d" router_markers $markers]
close $out
puts [read_text $results/10_eco.todo.rpt]

set repair [expr {($eco(repair_setup) && $setup < $eco(setup_margin)) || $hold < $eco(hold_margin) || $limits > 0}]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Cells that keep their master are locked while the legalizer runs, so
# that only new and resized cells move and the rest of the wiring stands.
proc place_repairs {script} {
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental
  uplevel 1 $script

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -congestion_report_file $::results/10_eco.congestion.rpt
}

# A route after an edit can stop on a pin without an access point (DRT-1231)
# on nets that the edit never touched. Their wires are taken out and the
# route is run again.
proc eco_route {report} {
  global route
  for {set attempt 1} {$attempt <= 2} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -droute_end_iter $route(end_iteration) -verbose 1} message]} {
      break
    }
    if {$attempt == 2 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set block [ord::get_db_block]
    foreach {match name} [regexp -all -inline {net (\S+)} $message] {
      set net [$block findNet [string trim $name ".,;'\""]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: route stopped on a pin without access, wires taken out, route again"
  }
  filler_placement $route(fill_masters)
  global_connect
}

proc finish_round {} {
  global results
  hook routed
  check_routed $results/10_eco
  check_placement -verbose
  check_supplies $results/10_eco.grid.rpt
  save_stage 10_eco
  write_db $results/final.odb
  write_def $results/final.def
  report_extracted $results/10_eco
}

if {$repair} {
  place_repairs {
    if {$limits > 0} {
      lift_cases
      repair_design {*}[tool_options repair_design]
      hold_cases
    }
    if {$eco(repair_setup) && $setup < $eco(setup_margin)} {
      repair_timing -setup -setup_margin $eco(setup_margin)
    }
    if {[worst_slack min] < $eco(hold_margin)} {
      repair_timing -hold -hold_margin $eco(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
    }

    # Delay cells of the hold repair can break slew limits on long nets. The
    # margin covers the routes still to come: without it a delay cell that
    # drives four registers read 352 ps against 320 once routed. The repair
    # runs even where no limit is broken yet, since the margin is its point.
    lift_cases
    repair_design -slew_margin $eco(slew_margin) {*}[tool_options repair_design]
    hold_cases
  }
}

if {$repair || $markers > 0} {
  eco_route $results/10_eco.drc.rpt
} else {
  file copy -force $results/8_route.drc.rpt $results/10_eco.drc.rpt
}
finish_round

# -----------------------------------------------------------------------------
# Second round on extracted wires
# -----------------------------------------------------------------------------
# A net that the first round made is repaired on its estimated wires, which
# can miss a detour: a hold buffer's net in the top's spine read 321 ps once
# routed against 224 allowed by the margin. Limits still broken on the
# extracted wires get one more round of design repair alone.
lift_cases
set left [limit_violations]
hold_cases
if {$left > 0 && $eco(rounds) > 1} {
  puts "eco: $left limit violations on extracted wires, second round"
  place_repairs {
    lift_cases
    repair_design {*}[tool_options repair_design]
    hold_cases
  }
  eco_route $results/10_eco.drc.rpt
  finish_round
}

lift_cases
set out [open $results/10_eco.todo.rpt a]
puts $out [format "%-22s %10d" limits_after_round_1 $left]
puts $out [format "%-22s %10d" limit_violations_left [limit_violations]]
close $out
