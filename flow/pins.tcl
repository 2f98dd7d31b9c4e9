# =============================================================================
# pins.tcl    Ordered pins along one die edge
# =============================================================================

# Signal ports as {bus bit name}, in netlist order
proc signal_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set bus $name
    set bit -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit
    lappend found [list $bus $bit $name]
  }
  return $found
}

# Port names in the order of the netlist's module header
proc netlist_port_order {} {
  global design
  set handle [open $::env(NETLIST)]
  set text [read $handle]
  close $handle
  if {![regexp "module\\s+$design(top)\\s*\\((\[^)\]*)\\)" $text -> header]} {
    error "pins: no module $design(top) in $::env(NETLIST)"
  }
  regexp -all -inline {[A-Za-z_][A-Za-z0-9_$]*} $header
}

# Buses in netlist order, each in ascending bit order
proc order_ports {entries} {
  set rank {}
  foreach bus [netlist_port_order] {
    dict set rank $bus [dict size $rank]
  }
  foreach entry $entries {
    set bus [lindex $entry 0]
    if {![dict exists $rank $bus]} {
      error "pins: port $bus is not in the netlist's header"
    }
  }
  set keyed [lmap entry $entries { list [dict get $rank [lindex $entry 0]] [lindex $entry 1] [lindex $entry 2] }]
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc ports_by_prefix {prefix} {
  order_ports [lsearch -all -inline -glob -index 0 [signal_ports] "$prefix*"]
}

proc ports_of_bus {bus} {
  order_ports [lsearch -all -inline -exact -index 0 [signal_ports] $bus]
}

proc unplaced_ports {ordered} {
  set missing {}
  foreach entry [signal_ports] {
    if {[lindex $entry 2] ni $ordered} {
      lappend missing [lindex $entry 2]
    }
  }
  return $missing
}

# Free pin places on one layer of an edge: every other track, clear of
# the given keep-outs {low high}
proc pin_slots {edge low high layer keepouts} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {$edge in {east west}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set slots {}
  set skip 0
  foreach track $tracks {
    set at [microns $track]
    if {$at < $low || $at > $high} {
      continue
    }
    set blocked 0
    foreach keepout $keepouts {
      lassign $keepout from to
      if {$at >= $from && $at <= $to} {
        set blocked 1
      }
    }
    if {$blocked} {
      set skip 0
      continue
    }
    if {$skip == 0} {
      lappend slots [list $at $layer]
    }
    set skip [expr {1 - $skip}]
  }
  return $slots
}

# Spread the ports evenly over the free places of all layers, west to
# east or south to north
proc place_edge_pins {edge low high layers ports {keepouts {}}} {
  set slots {}
  foreach layer $layers {
    set layer_keepouts {}
    if {[dict exists $keepouts $layer]} {
      set layer_keepouts [dict get $keepouts $layer]
    }
    lappend slots {*}[pin_slots $edge $low $high $layer $layer_keepouts]
  }
  set slots [lsort -real -index 0 $slots]
  set count [llength $ports]
  if {$count > [llength $slots]} {
    error "pins: $count ports for [llength $slots] places on the $edge edge"
  }

  lassign [die_box] llx lly urx ury
  set step [expr {double([llength $slots]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $slots [expr {int($index * $step)}]] at layer
    set depth [pin_depth $layer]
    switch $edge {
      east  { set location [list [expr {$urx - $depth / 2}] $at] }
      west  { set location [list [expr {$llx + $depth / 2}] $at] }
      north { set location [list $at [expr {$ury - $depth / 2}]] }
      south { set location [list $at [expr {$lly + $depth / 2}]] }
    }
    set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    if {$edge in {east west}} {
      set size [list $depth $width]
    } else {
      set size [list $width $depth]
    }
    place_pin -pin_name [lindex $ports $index] -layer $layer -location $location -pin_size $size
  }
  puts [format "pins: %d on the %s edge, %.1f to %.1f um, %d places" $count $edge $low $high [llength $slots]]
}

# Pin length into the die, long enough for the layer's least area
proc pin_depth {layer} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [microns [$tech_layer getWidth]]
  set depth [expr {4 * $width}]
  if {[$tech_layer hasArea]} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set depth [expr {max($depth, [$tech_layer getArea] / double($unit * $unit) / $width)}]
  }
  expr {ceil($depth / 0.004) * 0.004}
}
