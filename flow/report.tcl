# =============================================================================
# report.tcl    Timing, area and threshold mix of a placed level
# =============================================================================

proc threshold_mix {} {
  set counts [dict create R 0 L 0 other 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    if {[regexp {_ASAP7_75t_([RL])$} [$master getName] -> vt]} {
      dict incr counts $vt
    } else {
      dict incr counts other
    }
  }
  return $counts
}

# Unit of an instance: its hierarchy less the register's own name
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  set cut [string last . $name]
  if {$cut < 0} {
    return top
  }
  string range $name 0 [expr {$cut - 1}]
}

proc report_worst_paths {out scene count} {
  puts $out [format "%-10s %9s  %-44s %-44s %s" scene slack_ps startpoint endpoint units]
  foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count $count \
                  -endpoint_path_count 1 -sort_by_slack] {
    set units {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        set unit port
      } else {
        set unit [unit_of [get_full_name [get_cells -of_objects $pin]]]
      }
      if {$unit ne "top" && [lindex $units end] ne $unit} {
        lappend units $unit
      }
    }
    puts $out [format "%-10s %9.1f  %-44s %-44s %s" $scene [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [join $units { > }]]
  }
}

proc report_placed {prefix} {
  global design
  set summary [open $prefix.summary w]
  set worst [open $prefix.worst.rpt w]
  set paths [open $prefix.paths.rpt w]
  close $paths

  foreach mode $design(modes) {
    set scene $design(corner)_$mode
    set found [sta::find_scene $scene]
    set wns [sta::worst_slack_scene $found max]
    set tns [sta::total_negative_slack_scene_cmd $found max]
    puts $summary [format "%-22s %10.1f ps" "wns_$mode" [expr {min($wns, 0.0) * 1e12}]]
    puts $summary [format "%-22s %10.1f ps" "tns_$mode" [expr {$tns * 1e12}]]
    puts $summary [format "%-22s %10.1f ps" "worst_slack_$mode" [expr {$wns * 1e12}]]
    report_worst_paths $worst $scene 20
    report_checks -path_delay max -scenes $scene -group_path_count 5 -endpoint_path_count 1 \
      -fields {capacitance slew fanout} -digits 1 -no_line_splits >> $prefix.paths.rpt
  }
  foreach corner $::corners {
    foreach mode $design(modes) {
      set found [sta::find_scene ${corner}_$mode]
      set hold [sta::worst_slack_scene $found min]
      set hold_tns [sta::total_negative_slack_scene_cmd $found min]
      puts $summary [format "%-22s %10.1f ps" "hold_${corner}_$mode" [expr {$hold * 1e12}]]
      puts $summary [format "%-22s %10.1f ps" "hold_tns_${corner}_$mode" [expr {$hold_tns * 1e12}]]
    }
  }
  close $worst

  set mix [threshold_mix]
  set cells [expr {[dict get $mix R] + [dict get $mix L] + [dict get $mix other]}]
  set flops [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }] SDF*]]
  puts $summary [format "%-22s %10d" cells $cells]
  puts $summary [format "%-22s %10.1f %%" rvt_share [expr {100.0 * [dict get $mix R] / max($cells, 1)}]]
  puts $summary [format "%-22s %10d" scan_flops $flops]
  lassign [cell_area] area core
  puts $summary [format "%-22s %10.1f um2" cell_area $area]
  puts $summary [format "%-22s %10.1f %%" utilization [expr {100.0 * $area / $core}]]
  if {[info exists ::floorplan(block_master)]} {
    set blocks 0.0
    foreach inst [instances_of $::floorplan(block_master)] {
      set master [$inst getMaster]
      set blocks [expr {$blocks + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    puts $summary [format "%-22s %10.1f %%" utilization_less_blocks \
      [expr {100.0 * ($area - $blocks) / ($core - $blocks)}]]
  }
  puts $summary [format "%-22s %10d" slew_violations [sta::max_slew_violation_count]]
  puts $summary [format "%-22s %10d" cap_violations [sta::max_capacitance_violation_count]]
  puts $summary [format "%-22s %10d" fanout_violations [sta::max_fanout_violation_count]]
  close $summary

  report_design_area
  puts [read_text $prefix.summary]
  puts [read_text $prefix.worst.rpt]
}

# Standard cells and macros over the core, fill aside
proc cell_area {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  lassign [core_box] llx lly urx ury
  list $area [expr {($urx - $llx) * ($ury - $lly)}]
}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# -----------------------------------------------------------------------------
# Routed levels
# -----------------------------------------------------------------------------
# Router markers left in its report, and nets without a full route
proc check_routed {prefix} {
  set markers 0
  if {[file exists $prefix.drc.rpt]} {
    set markers [llength [regexp -all -inline -line {^\s*violation type:} [read_text $prefix.drc.rpt]]]
  }
  set out [open $prefix.route.rpt w]
  puts $out [format "%-22s %10d" router_markers $markers]
  close $out
  puts [read_text $prefix.route.rpt]
  if {![design_is_routed]} {
    error "route: the design has unrouted nets"
  }
}

# Timing on extracted wires, written as SPEF for the views and the ECO
proc report_extracted {prefix} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $prefix.spef
  read_spef $prefix.spef
  report_placed $prefix
}
