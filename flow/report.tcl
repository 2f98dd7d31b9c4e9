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
  close $worst

  set mix [threshold_mix]
  set cells [expr {[dict get $mix R] + [dict get $mix L] + [dict get $mix other]}]
  set flops [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }] SDF*]]
  puts $summary [format "%-22s %10d" cells $cells]
  puts $summary [format "%-22s %10.1f %%" rvt_share [expr {100.0 * [dict get $mix R] / max($cells, 1)}]]
  puts $summary [format "%-22s %10d" scan_flops $flops]
  close $summary

  report_design_area
  puts [read_text $prefix.summary]
  puts [read_text $prefix.worst.rpt]
}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}
