# =============================================================================
# hold_report.tcl    Hold buffers of a routed level by endpoint class
# =============================================================================

source flow/stage.tcl
source flow/report.tcl
source flow/scan_order.tcl
set_corners $route(corners)
set clock_tree_built 1
foreach file [list $results/10_eco.odb $results/10_eco.spef] {
  if {![file exists $file]} {
    error "hold: no $file"
  }
}
load_stage 10_eco
read_spef $results/10_eco.spef
set block [ord::get_db_block]

# The hold repair names its buffers hold<N>. Delay cells (HB) also come
# from other repairs, which size buffers down to them, and from synthesis.
proc hold_buffer {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc delay_cell {inst} {
  regexp {^HB[0-9]} [[$inst getMaster] getName]
}

proc padding_cell {inst} {
  expr {[hold_buffer $inst] || [delay_cell $inst]}
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------
# Flops whose D cone starts at an input port, and flops that reach an
# output port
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

# -----------------------------------------------------------------------------
# Endpoint classes
# -----------------------------------------------------------------------------
set sram_masters $cts(macro_masters)
set block_master [expr {[info exists floorplan(block_master)] ? $floorplan(block_master) : ""}]

proc endpoint_class {pin} {
  global port_registers sram_masters block_master
  if {[get_property $pin is_port]} {
    return output_port
  }
  set name [get_full_name $pin]
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set master [[$inst getMaster] getName]
  set pin_name [lindex [split $name /] end]
  if {$master in $sram_masters} {
    return sram
  }
  if {$master eq $block_master} {
    return slice_pin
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

# -----------------------------------------------------------------------------
# Each hold buffer by the endpoint of its worst hold path
# -----------------------------------------------------------------------------
set scenes [lmap scene [sta::scenes] { $scene name }]
set classes {scan_in port_register sram slice_pin clock_gate scan_enable output_port functional other untimed}
foreach class $classes {
  dict set buffers $class 0
  dict set delay_buffers $class 0
}
set endpoints {}
set others {}
set loose {}
set total 0
set delay_total 0
foreach inst [$block getInsts] {
  set delay [delay_cell $inst]
  incr delay_total $delay
  if {$delay && [output_net $inst] eq "NULL"} {
    lappend loose "unloaded [$inst getName] ([[$inst getMaster] getName])"
  }
  if {![hold_buffer $inst]} {
    if {$delay} {
      regexp {^([A-Za-z_]*[A-Za-z])?} [$inst getName] -> prefix
      dict incr others [expr {$prefix eq "" ? "(synthesis)" : $prefix}]
    }
    continue
  }
  incr total
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set worst {}
  foreach path [find_timing_paths -path_delay min -through $pin -scenes $scenes \
                  -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    dict incr buffers untimed
    dict incr delay_buffers untimed $delay
    lappend loose "untimed [$inst getName] ([[$inst getMaster] getName])"
    continue
  }
  set endpoint [get_property $worst endpoint]
  set name [get_full_name $endpoint]
  if {![dict exists $endpoints $name]} {
    dict set endpoints $name [dict create class [endpoint_class $endpoint] on_path 0 from_port 0]
  }
  set on_path 0
  foreach point [get_property $worst points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output"} {
      continue
    }
    set point_inst [$block findInst [get_full_name [get_cells -of_objects $point_pin]]]
    if {$point_inst ne "NULL" && [padding_cell $point_inst]} {
      incr on_path
    }
  }
  dict set endpoints $name on_path [expr {max($on_path, [dict get $endpoints $name on_path])}]
  if {[get_property [get_property $worst startpoint] is_port]} {
    dict set endpoints $name from_port 1
  }
  set class [dict get $endpoints $name class]
  dict incr buffers $class
  dict incr delay_buffers $class $delay
}

# -----------------------------------------------------------------------------
# Scan links: clock leaf and clock arrival on each side
# -----------------------------------------------------------------------------
# Hold buffers and delay cells between a scan input and the flop output
# that drives it
proc link_padding {si} {
  set count 0
  set driver [signal_driver [$si getNet]]
  while {$driver ne "NULL" && [passes_scan [$driver getInst]]} {
    set inst [$driver getInst]
    incr count [padding_cell $inst]
    set driver [signal_driver [[$inst findITerm A] getNet]]
  }
  return $count
}

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

# Cells of the clock path from the port down to a flop, root first
proc clock_path {inst} {
  global clock_paths
  set net [[$inst findITerm CLK] getNet]
  set leaf [$net getName]
  if {[info exists clock_paths($leaf)]} {
    return $clock_paths($leaf)
  }
  set path {}
  while {$net ne "NULL"} {
    set output [signal_driver $net]
    if {$output eq "NULL"} {
      break
    }
    set driver [$output getInst]
    set path [linsert $path 0 [$driver getName]]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  set clock_paths($leaf) $path
}

# Clock cells on either side below the point where the two paths part
proc unshared_clock_cells {launch capture} {
  set first [clock_path $launch]
  set second [clock_path $capture]
  set common 0
  foreach a $first b $second {
    if {$a ne $b} {
      break
    }
    incr common
  }
  expr {[llength $first] + [llength $second] - 2 * $common}
}

proc clock_arrival {inst} {
  get_property [get_pins [$inst getName]/CLK] arrival_min_rise
}

# A chain that cannot be traced from its input to its output stops the
# report
set links {}
foreach chain $scan(chains) {
  lassign $chain clock scan_in scan_out
  set flops [lindex [trace_scan_chain $scan_in $scan_out] 1]
  foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
    set padding [link_padding [$capture findITerm SI]]
    set same [expr {[clock_leaf $launch] eq [clock_leaf $capture]}]
    set skew [expr {[clock_arrival $capture] - [clock_arrival $launch]}]
    lappend links [list $clock $same $skew $padding [unshared_clock_cells $launch $capture]]
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set out [open $results/hold_buffers.rpt w]
puts $out "Hold buffers of $design(top), [file tail $results]/10_eco.odb with its extracted wires"
set periods [lmap clock [all_clocks] { format "%s %g ps" [get_full_name $clock] [get_property $clock period] }]
puts $out "Clocks of [lindex $design(modes) 0] mode: [join [lsort $periods] {, }]"
puts $out ""
set mix [threshold_mix]
puts $out [format "%-22s %8d" cells [expr {[dict get $mix R] + [dict get $mix L] + [dict get $mix other]}]]
puts $out [format "%-22s %8d" hold_buffers $total]
puts $out [format "%-22s %8d" delay_cells $delay_total]
puts $out ""
puts $out "Hold buffers by the endpoint of the worst hold path through each, over the scenes"
puts $out "[join $scenes {, }]. Delay counts the buffers that are delay cells, on_path the hold"
puts $out "buffers and delay cells on an endpoint's worst hold path (mean and most), from_port the"
puts $out "endpoints whose path starts at a port."
puts $out ""
puts $out [format "%-14s %8s %8s %10s %10s %8s %8s" class buffers delay endpoints from_port on_path most]
set sum 0
foreach class $classes {
  set count 0
  set ports 0
  set path_total 0
  set path_most 0
  dict for {name entry} $endpoints {
    if {[dict get $entry class] ne $class} {
      continue
    }
    incr count
    incr ports [dict get $entry from_port]
    incr path_total [dict get $entry on_path]
    set path_most [expr {max($path_most, [dict get $entry on_path])}]
  }
  set mean [expr {$count ? double($path_total) / $count : 0.0}]
  puts $out [format "%-14s %8d %8d %10d %10d %8.2f %8d" $class [dict get $buffers $class] \
    [dict get $delay_buffers $class] $count $ports $mean $path_most]
  incr sum [dict get $buffers $class]
}
puts $out [format "%-14s %8d" total $sum]
if {$sum != $total} {
  close $out
  error "hold: $sum buffers in classes, $total found"
}

# Endpoints of each class by the unit that holds them
puts $out ""
puts $out "Padded endpoints by class and unit"
puts $out ""
set units {}
dict for {name endpoint} $endpoints {
  set unit [lindex [split $name ./] 0]
  if {![string match u_* $unit]} {
    set unit (top)
  }
  dict incr units "[dict get $endpoint class] $unit"
}
foreach key [lsort [dict keys $units]] {
  puts $out [format "%-14s %-22s %8d" {*}$key [dict get $units $key]]
}

puts $out ""
puts $out "Delay cells outside the hold repair, by name"
puts $out ""
dict for {prefix count} $others {
  puts $out [format "%-22s %8d" $prefix $count]
}
foreach line $loose {
  puts $out $line
}

# Links under each label, with the padded ones and their cells
proc link_rows {out links labels label_of} {
  foreach label $labels {
    set rows($label) {0 0 0}
  }
  foreach link $links {
    set label [apply $label_of $link]
    lassign $rows($label) count padded padding
    set rows($label) [list [incr count] [expr {$padded + ([lindex $link 3] > 0)}] \
      [expr {$padding + [lindex $link 3]}]]
  }
  foreach label $labels {
    puts $out [format "%-22s %8d %8d %8d" $label {*}$rows($label)]
  }
}

set clocks [lsort -unique [lmap link $links { lindex $link 0 }]]
puts $out ""
puts $out "Scan links, each from one flop's output to the next flop's scan input"
puts $out ""
puts $out [format "%-22s %8s %8s %8s" "clock, leaf" links padded cells]
link_rows $out $links [concat {*}[lmap clock $clocks { list "$clock, same" "$clock, different" }]] {{link} {
  format "%s, %s" [lindex $link 0] [expr {[lindex $link 1] ? "same" : "different"}]
}}

puts $out ""
puts $out "By clock cells below the point where launch and capture clock paths part"
puts $out ""
puts $out [format "%-22s %8s %8s %8s" unshared_cells links padded cells]
link_rows $out $links {0 1-2 3-4 5-6 7-8 "9 or more"} {{link} {
  set cells [lindex $link 4]
  if {$cells == 0} {
    return 0
  }
  if {$cells >= 9} {
    return "9 or more"
  }
  set low [expr {$cells % 2 ? $cells : $cells - 1}]
  return "$low-[expr {$low + 1}]"
}}

puts $out ""
puts $out "By clock skew, the capture flop's arrival less the launch flop's, early at FF"
puts $out ""
puts $out [format "%-22s %8s %8s %8s" skew_ps links padded cells]
link_rows $out $links {"below 0" "0 to 5" "5 to 10" "10 to 20" "20 or more"} {{link} {
  set skew [lindex $link 2]
  foreach {high label} {0 "below 0" 5 "0 to 5" 10 "5 to 10" 20 "10 to 20"} {
    if {$skew < $high} {
      return $label
    }
  }
  return "20 or more"
}}
close $out
puts [read_text $results/hold_buffers.rpt]
