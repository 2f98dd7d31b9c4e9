# =============================================================================
# hold_eco_replay.tcl    The ECO's hold repair replayed in memory
# =============================================================================

source flow/stage.tcl
source flow/report.tcl
set_corners $route(corners)
set clock_tree_built 1
load_stage 9_fill
read_spef $results/9_fill.spef
unset_dont_use [get_lib_cells $cts(hold_cells)]
hook setup

proc hold_buffers {} {
  llength [lmap inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { set inst } else { continue }
  }]
}

# Nothing is written: the repair runs as the ECO runs it, even where the
# ECO itself would have skipped it
set before [hold_buffers]
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $eco(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
set after [hold_buffers]
set worst [expr {[sta::worst_slack_scene [sta::find_scene FF_func] min] * 1e12}]
puts [format "eco replay: %d hold buffers before, %d after (%d added), FF hold %.2f ps" \
  $before $after [expr {$after - $before}] $worst]

# -----------------------------------------------------------------------------
# Added buffers by endpoint class
# -----------------------------------------------------------------------------
# The classes of the hold report, on the extracted wires with estimates for
# the nets that the repair made
set block [ord::get_db_block]
set data_inputs [lmap port [all_inputs] {
  if {[get_full_name $port] eq $cts(port)} { continue } else { set port }
}]
set port_registers {}
foreach pin [get_fanout -from $data_inputs -flat] {
  if {![get_property $pin is_port] && [string match */D [get_full_name $pin]]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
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
  set cell [get_full_name [get_cells -of_objects $pin]]
  set inst [[ord::get_db_block] findInst $cell]
  set master [$inst getMaster]
  set pin_name [lindex [split [get_full_name $pin] /] end]
  if {[$master getName] in $cts(macro_masters)} {
    return sram
  }
  if {[string match ICG* [$master getName]]} {
    return clock_gate
  }
  if {[$master isSequential] && $pin_name eq "SI"} {
    return scan_in
  }
  if {[$master isSequential] && $pin_name eq "D"} {
    expr {[dict exists $port_registers $cell] ? "port_register" : "functional"}
  } else {
    return other
  }
}

set scenes [lmap scene [sta::scenes] { $scene name }]
set classes {}
foreach inst [$block getInsts] {
  if {![regexp {^hold([0-9]+)$} [$inst getName]]} {
    continue
  }
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set worst {}
  foreach path [find_timing_paths -path_delay min -through $pin -scenes $scenes \
                  -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  set class [expr {$worst eq "" ? "untimed" : [endpoint_class [get_property $worst endpoint]]}]
  dict incr classes $class
}
foreach class {scan_in port_register sram functional other untimed} {
  puts [format "eco replay: %-14s %6d" $class [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]]
}
