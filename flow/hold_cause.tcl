# =============================================================================
# hold_cause.tcl    Clock skew, thresholds and unpadded slack of hold ends
# =============================================================================

source flow/stage.tcl
source flow/report.tcl
source flow/scan_order.tcl

# The router's Tcl starts with an empty auto_path, so tcllib is looked up
# where the system's tclsh finds it
if {[catch {package require json}]} {
  lappend auto_path /usr/share/tcltk
  package require json
}
set_corners $route(corners)
set clock_tree_built 1

# A stage other than the routed one can be read, such as 9_fill, which is
# what the ECO's hold repair started from
set stage 10_eco
if {[info exists ::env(STAGE)] && $::env(STAGE) ne ""} {
  set stage $::env(STAGE)
}
foreach file [list $results/$stage.odb $results/$stage.spef $results/6_cts.def $results/7_global_route.def] {
  if {![file exists $file]} {
    error "hold cause: no $file"
  }
}
load_stage $stage
read_spef $results/$stage.spef
set block [ord::get_db_block]
set hold_scenes [lmap scene [sta::scenes] {
  if {[string match FF_* [$scene name]]} { $scene name } else { continue }
}]
set margin $eco(hold_margin)

# -----------------------------------------------------------------------------
# Hold buffers and the repair that made each
# -----------------------------------------------------------------------------
proc hold_buffer {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc padding_cell {name master} {
  expr {[regexp {^hold[0-9]+$} $name] || [regexp {^HB[0-9]} $master]}
}

proc def_hold_buffers {def} {
  set names {}
  set handle [open $def]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*- (hold[0-9]+) } $line -> name]} {
      dict set names $name 1
    }
  }
  close $handle
  return $names
}

# The stages' own DEFs tell the clock tree's repair from global route's;
# the rest came from the ECO
set cts_buffers [def_hold_buffers $results/6_cts.def]
set route_buffers [def_hold_buffers $results/7_global_route.def]
proc repair_stage {name} {
  global cts_buffers route_buffers
  if {[dict exists $cts_buffers $name]} {
    return cts
  }
  if {[dict exists $route_buffers $name]} {
    return global_route
  }
  return eco
}

# -----------------------------------------------------------------------------
# Endpoint classes, as the hold report draws them
# -----------------------------------------------------------------------------
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} { continue } else { set port }
}]
set port_registers {}
foreach pin [get_fanout -from $data_inputs -flat] {
  set name [get_full_name $pin]
  if {[get_property $pin is_port] || ![string match */D $name]} {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
    dict set port_registers [$inst getName] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

proc endpoint_class {pin} {
  global port_registers cts
  if {[get_property $pin is_port]} {
    return output_port
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set master [[$inst getMaster] getName]
  set pin_name [lindex [split [get_full_name $pin] /] end]
  if {$master in $cts(macro_masters)} {
    return sram
  }
  if {[string match ICG* $master]} {
    return clock_gate
  }
  if {[[$inst getMaster] isSequential]} {
    switch -- $pin_name {
      SI { return scan_in }
      SE { return scan_enable }
      D {
        if {[dict exists $port_registers [$inst getName]]} {
          return port_register
        }
        return functional
      }
    }
  }
  return other
}

# Register of an endpoint without its bit index and cell suffix
proc register_group {name} {
  regsub {/[^/]*$} $name {} name
  regsub {\$_.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  string map {\\ {}} $name
}

# -----------------------------------------------------------------------------
# Worst hold check of an endpoint at FF
# -----------------------------------------------------------------------------
# The check is read from the timer's JSON report, which carries both clock
# paths, the reconvergence credit and the hold time. Times are in ps.
proc vt_of {master} {
  if {[regexp {_ASAP7_75t_([RL])$} $master -> vt]} {
    return $vt
  }
  return other
}

proc hold_check {pin} {
  global hold_scenes
  set worst {}
  foreach scene $hold_scenes {
    with_output_to_variable text {
      report_checks -path_delay min -to $pin -scenes $scene -format json -digits 4
    }
    set checks [dict get [json::json2dict $text] checks]
    if {![llength $checks]} {
      continue
    }
    set check [lindex $checks 0]
    if {$worst eq "" || [dict get $check slack] < [dict get [lindex $worst 1] slack]} {
      set worst [list $scene $check]
    }
  }
  if {$worst eq ""} {
    return {}
  }
  lassign $worst scene check
  set ps 1e12
  set launch [expr {[dict get [lindex [dict get $check source_clock_path] end] arrival] * $ps}]
  set capture [expr {[dict get [lindex [dict get $check target_clock_path] end] arrival] * $ps}]
  set crpr [expr {[dict get $check crpr] * $ps}]
  set hold_time [expr {-[dict get $check margin] * $ps}]
  set required [expr {[dict get $check required_time] * $ps}]

  # Cells of the data path: the launching register first
  set cells {}
  set padding 0
  set data 0
  set data_lvt 0
  set launch_master ""
  foreach point [dict get $check source_path] {
    set inst [dict get $point instance]
    if {$inst eq "" || [dict exists $cells $inst]} {
      continue
    }
    set master [dict get $point cell]
    dict set cells $inst $master
    if {$launch_master eq ""} {
      set launch_master $master
    } elseif {[padding_cell $inst $master]} {
      incr padding
    } else {
      incr data
      incr data_lvt [expr {[vt_of $master] eq "L"}]
    }
  }
  set end_point [lindex [dict get $check source_path] end]
  set start_point [lindex [dict get $check source_path] 0]
  dict create scene $scene slack [expr {[dict get $check slack] * $ps}] \
    startpoint [dict get $check startpoint] launch $launch capture $capture crpr $crpr \
    skew [expr {$capture + $crpr - $launch}] hold_time $hold_time \
    uncertainty [expr {$required - $capture - $crpr - $hold_time}] \
    clock_to_q [expr {[dict get $start_point arrival] * $ps - $launch}] \
    data_delay [expr {([dict get $end_point arrival] - [dict get $start_point arrival]) * $ps}] \
    launch_master $launch_master launch_vt [vt_of $launch_master] \
    data_cells $data data_lvt $data_lvt padding $padding
}

# -----------------------------------------------------------------------------
# Padded endpoints
# -----------------------------------------------------------------------------
# Each hold buffer goes to the endpoint of the worst hold path through it,
# over every scene, as in the hold report
set scenes [lmap scene [sta::scenes] { $scene name }]
set endpoints {}
set buffers {}
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} {
    continue
  }
  set name [$inst getName]
  set pin [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set worst {}
  foreach path [find_timing_paths -path_delay min -through $pin -scenes $scenes \
                  -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  set repair [repair_stage $name]
  if {$worst eq ""} {
    lappend buffers [list $name untimed $repair ""]
    continue
  }
  set endpoint [get_property $worst endpoint]
  set end_name [get_full_name $endpoint]
  set class [endpoint_class $endpoint]
  lappend buffers [list $name $class $repair $end_name]
  set repairs {}
  if {[dict exists $endpoints $end_name repairs]} {
    set repairs [dict get $endpoints $end_name repairs]
  }
  dict set endpoints $end_name class $class
  dict set endpoints $end_name repairs [linsert $repairs end $repair]
}

# Endpoints that another run names, such as the other grade's padded ones
set listed 0
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
  set handle [open $::env(ENDPOINTS)]
  gets $handle
  while {[gets $handle line] >= 0} {
    set end_name [lindex [split $line \t] 0]
    if {[dict exists $endpoints $end_name]} {
      continue
    }
    if {![llength [get_pins -quiet $end_name]] && ![llength [get_ports -quiet $end_name]]} {
      error "hold cause: $end_name of $::env(ENDPOINTS) is not in this level"
    }
    dict set endpoints $end_name class ""
    dict set endpoints $end_name repairs {}
    incr listed
  }
  close $handle
}

proc end_object {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    return $pins
  }
  get_ports $name
}

# Endpoints under the ECO's hold margin at FF
proc under_margin {} {
  global hold_scenes margin
  set found {}
  foreach path [find_timing_paths -path_delay min -scenes $hold_scenes -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $found $name] || $slack < [dict get $found $name]} {
      dict set found $name $slack
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Timing with the extracted wires, then estimated with and without padding
# -----------------------------------------------------------------------------
set under [under_margin]
dict for {name entry} $endpoints {
  set check [hold_check [end_object $name]]
  if {$check eq ""} {
    error "hold cause: no hold check at $name"
  }
  dict set endpoints $name extracted $check
  if {[dict get $endpoints $name class] eq ""} {
    dict set endpoints $name class [endpoint_class [end_object $name]]
  }
}

# The buffers are taken out of an in-memory copy. Their nets have no
# extracted wires once joined, so both sides are timed on placement
# estimates, and only their difference is read as the padding's share.
estimate_parasitics -placement
dict for {name entry} $endpoints {
  dict set endpoints $name estimated [dict get [hold_check [end_object $name]] slack]
}
set removed [lmap inst [$block getInsts] { if {[hold_buffer $inst]} { $inst getName } else { continue } }]
set count_before [llength $removed]
remove_buffers [get_cells $removed]
set left [llength [lmap inst [$block getInsts] { if {[hold_buffer $inst]} { set inst } else { continue } }]]
if {$left} {
  error "hold cause: $left of $count_before hold buffers stayed after remove_buffers"
}
estimate_parasitics -placement
dict for {name entry} $endpoints {
  set check [hold_check [end_object $name]]
  dict set endpoints $name unpadded $check
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set prefix $results/hold_cause.$stage
set out [open $prefix.tsv w]
set fields {scene slack skew launch capture crpr hold_time uncertainty clock_to_q data_delay launch_vt data_cells data_lvt padding}
puts $out [join [concat endpoint class group repairs buffers \
  [lmap field $fields { set field }] estimated \
  [lmap field {slack skew clock_to_q data_delay data_cells data_lvt padding} { string cat unpadded_ $field }] startpoint] \t]
dict for {name entry} $endpoints {
  set check [dict get $entry extracted]
  set bare [dict get $entry unpadded]
  set row [list $name [dict get $entry class] [register_group $name] \
    [join [lsort -unique [dict get $entry repairs]] ,] [llength [dict get $entry repairs]]]
  foreach field $fields {
    set value [dict get $check $field]
    lappend row [expr {[string is double -strict $value] && ![string is integer -strict $value] \
      ? [format %.2f $value] : $value}]
  }
  lappend row [format %.2f [dict get $entry estimated]]
  foreach field {slack skew clock_to_q data_delay} {
    lappend row [format %.2f [dict get $bare $field]]
  }
  foreach field {data_cells data_lvt padding} {
    lappend row [dict get $bare $field]
  }
  lappend row [dict get $check startpoint]
  puts $out [join $row \t]
}
close $out

set out [open $prefix.rpt w]
puts $out "Hold ends of $design(top), [file tail $results]/$stage.odb with its extracted wires"
set periods [lmap clock [all_clocks] { format "%s %g ps" [get_full_name $clock] [get_property $clock period] }]
puts $out "Clocks: [join $periods {, }]. Hold scenes: [join $hold_scenes {, }]."
puts $out "Endpoints timed: [dict size $endpoints], of which $listed named by another run."
puts $out ""
puts $out "Hold buffers by endpoint class and the repair that inserted them"
puts $out ""
set classes {scan_in port_register sram clock_gate scan_enable output_port functional other untimed}
set repairs {cts global_route eco}
puts $out [format "%-14s %8s %12s %8s %8s" class cts global_route eco total]
set totals {0 0 0 0}
foreach class $classes {
  set counts {}
  foreach repair $repairs {
    lappend counts [llength [lsearch -all -inline -exact -index 2 \
      [lsearch -all -inline -exact -index 1 $buffers $class] $repair]]
  }
  set sum [tcl::mathop::+ {*}$counts]
  puts $out [format "%-14s %8d %12d %8d %8d" $class {*}$counts $sum]
  set totals [lmap total $totals value [concat $counts $sum] { expr {$total + $value} }]
}
puts $out [format "%-14s %8d %12d %8d %8d" total {*}$totals]
if {[lindex $totals 3] != [llength $buffers]} {
  close $out
  error "hold cause: [lindex $totals 3] buffers in classes, [llength $buffers] found"
}

puts $out ""
puts $out "Endpoints under the ECO's hold margin of $margin ps at FF, by class"
puts $out ""
puts $out [format "%-14s %8s %10s" class endpoints worst_ps]
set by_class {}
set worst_class {}
dict for {name slack} $under {
  set class [endpoint_class [end_object $name]]
  dict incr by_class $class
  if {![dict exists $worst_class $class] || $slack < [dict get $worst_class $class]} {
    dict set worst_class $class $slack
  }
}
foreach class $classes {
  if {[dict exists $by_class $class]} {
    puts $out [format "%-14s %8d %10.2f" $class [dict get $by_class $class] [dict get $worst_class $class]]
  } else {
    puts $out [format "%-14s %8d %10s" $class 0 -]
  }
}
puts $out [format "%-14s %8d" total [dict size $under]]
puts $out ""
puts $out "$count_before hold buffers taken out of the in-memory copy for the unpadded timing."
close $out
puts [read_text $prefix.rpt]
