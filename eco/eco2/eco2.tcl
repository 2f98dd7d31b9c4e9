# =============================================================================
# eco2.tcl    ECO 2: held acknowledge built from spare cells
# =============================================================================

source flow/stage.tcl
source flow/report.tcl
set_corners $route(corners)
set clock_tree_built 1

read_views
read_db $::env(START_ODB)
restrict_cells
read_constraints
reread_constraints
set_parasitics
read_spef $::env(START_SPEF)

set block [ord::get_db_block]
set prefix eco2
set touched {}

proc report_line {out args} {
  puts $out [format {*}$args]
  puts [format {*}$args]
}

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

set out [open $results/eco2.rpt w]
report_line $out "%-30s %10.1f ps" start_setup_slack [worst_slack max]
report_line $out "%-30s %10.1f ps" start_hold_slack [worst_slack min]

# -----------------------------------------------------------------------------
# Start database: cells, places and wires
# -----------------------------------------------------------------------------
# Every cell, fill and taps included, with its master and place, and every
# net's wiring, so that the end can show what the ECO changed
array set start_cell {}
foreach inst [$block getInsts] {
  set start_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
      lappend shapes [list via $name [$shape getViaXY]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  lsort $shapes
}

array set start_wire {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set start_wire([$net getName]) [wire_shapes $net]
  }
}

# -----------------------------------------------------------------------------
# Registers and spare cells
# -----------------------------------------------------------------------------
# Registers keep the RTL's names with the synthesis suffix after '$'. The
# database escapes the brackets of bus bits.
array set register {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cut [string first {$} $name]
  if {$cut > 0} {
    lappend register([string range $name 0 [expr {$cut - 1}]]) $inst
  }
}

proc find_register {name} {
  global register
  if {![info exists register($name)]} {
    error "eco: no register $name in the start database"
  }
  if {[llength $register($name)] != 1} {
    error "eco: [llength $register($name)] registers named $name"
  }
  return $register($name)
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is on no net"
  }
  return $net
}

proc touch {net} {
  global touched
  if {$net ni $touched} {
    lappend touched $net
  }
}

# A spare cell is free while each of its inputs is on a tie net of its own
# island and its output is on no net
proc spare_state {inst} {
  set island [lindex [split [$inst getName] _] 1]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        return "input [$mterm getName] on no net"
      }
      if {![string match spare_${island}_low* [$net getName]]} {
        return "input [$mterm getName] on [$net getName]"
      }
    } elseif {$net ne "NULL"} {
      return "output [$mterm getName] on [$net getName]"
    }
  }
  return free
}

# Islands by number: their cells and the mean place of their cells
array set island_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\d+)$} [$inst getName] -> island number]} {
    lappend island_cells($island) $inst
  }
}
if {![array size island_cells]} {
  error "eco: the start database holds no spare cell"
}

proc island_centre {island} {
  global island_cells
  set xs {}
  set ys {}
  foreach inst $island_cells($island) {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
}

# Islands within reach of a cell, nearest first, with their distances along
# x and y. Beyond the reach a new wire would need repeaters.
set island_reach 50.0

proc islands_by_distance {inst} {
  global island_cells island_reach
  lassign [$inst getLocation] x y
  set ranked {}
  foreach island [array names island_cells] {
    lassign [island_centre $island] island_x island_y
    set distance [expr {abs($island_x - $x) + abs($island_y - $y)}]
    if {[microns $distance] <= $island_reach} {
      lappend ranked [list $distance $island]
    }
  }
  lsort -integer -index 0 $ranked
}

# A free spare of the island for one of the candidates, each a master with
# its pins; pins named twice are joined
proc take_spare {island candidates} {
  global island_cells used_spares
  foreach candidate $candidates {
    lassign $candidate master pins
    foreach inst $island_cells($island) {
      if {[[$inst getMaster] getName] ne $master || $inst in $used_spares} {
        continue
      }
      set state [spare_state $inst]
      if {$state ne "free"} {
        puts "eco: [$inst getName] is in use ($state)"
        continue
      }
      return [list $inst $pins]
    }
  }
  return {}
}

# The spare's inputs leave their tie net for the nets given, and its output
# drives a new net
# The spare and its tie net are don't-touch, so that no stage of the flow
# changes them; they are released for the edit and marked again after it.
proc connect_spare {inst pins output_pin output_name} {
  global block used_spares
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      set tie [$iterm getNet]
      touch $tie
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch 1
    }
  }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect $net
    touch $net
  }
  set net [odb::dbNet_create $block $output_name]
  if {$net eq "NULL"} {
    error "eco: net $output_name exists already"
  }
  [$inst findITerm $output_pin] connect $net
  touch $net
  $inst setDoNotTouch 1
  lappend used_spares $inst
  return $net
}

# -----------------------------------------------------------------------------
# Netlist change
# -----------------------------------------------------------------------------
# The ECO's wires take the lowest layers that reach from the registers to
# the islands. The global router follows the netlist from here on.
set eco_layers $::env(ECO_LAYERS)
set_routing_layers -signal $eco_layers -clock $design(clock_layers)
global_route -start_incremental

# In each handshake the acknowledge's next state becomes
#   next | (acknowledge_q & request_seen)
# The flops give QN alone, so the new term is NOR(acknowledge QN, request
# synchronizer QN), and an OR2 joins it to the old next state ahead of the D
# pin. The NOR is an AOI21 with its AND inputs joined, else a NOR2: the
# NOR2xp33's inputs lie so close that their M2 access left end-of-line
# markers at two islands, where the AOI21 routed clean.
set handshakes {
  u_cdc_snapshot.u_snapshot snapshot
  u_cdc_flush               flush
  u_cdc_config.u_transfer   transfer
  u_cdc_config.u_reload     reload
}
set used_spares {}
set planned_nets {}

foreach {handshake short} $handshakes {
  set acknowledge [find_register $handshake.acknowledge_q]
  set seen [find_register $handshake.u_sync_request.stage2_q]
  set acknowledge_n [pin_net $acknowledge QN]
  set seen_n [pin_net $seen QN]
  set next_old [pin_net $acknowledge D]

  set chosen {}
  foreach pair [islands_by_distance $acknowledge] {
    lassign $pair distance island
    set hold [take_spare $island [list \
      [list AOI21xp33_ASAP7_75t_R [list A1 $acknowledge_n A2 $acknowledge_n B $seen_n]] \
      [list NOR2xp33_ASAP7_75t_R [list A $acknowledge_n B $seen_n]]]]
    set join [take_spare $island [list [list OR2x2_ASAP7_75t_R {}]]]
    if {[llength $hold] && [llength $join]} {
      set chosen [list $island $hold $join $distance]
      break
    }
  }
  if {![llength $chosen]} {
    error "eco: no island within $island_reach um has a free NOR2 or AOI21 and a free OR2 for $handshake"
  }
  lassign $chosen island hold join distance
  lassign $hold hold_cell hold_pins
  set join_cell [lindex $join 0]

  set hold_net [connect_spare $hold_cell $hold_pins Y ${prefix}_${short}_hold]
  set next_net [connect_spare $join_cell [list A $next_old B $hold_net] Y ${prefix}_${short}_next]
  set data [$acknowledge findITerm D]
  $data disconnect
  $data connect $next_net

  foreach net [list $acknowledge_n $seen_n $next_old $hold_net $next_net] {
    if {$net ni $planned_nets} {
      lappend planned_nets $net
    }
  }
  report_line $out "handshake %-28s island %s at %5.1f um: %s (%s) and %s (%s)" $handshake $island \
    [microns $distance] [$hold_cell getName] [[$hold_cell getMaster] getName] [$join_cell getName] \
    [[$join_cell getMaster] getName]
}
report_line $out "%-30s %10d" spares_used [llength $used_spares]
report_line $out "%-30s %10d" nets_planned [llength $planned_nets]
report_line $out "%-30s %10d" nets_touched [llength $touched]
foreach net $touched {
  report_line $out "touched %s" [$net getName]
}

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------
# The router rips up and reroutes any wire near a violation, on every layer.
# To keep every other net's wires exactly, each is held for the route as a
# special net with its shapes as special wires, and its own wire is detached;
# afterwards the special shapes go and the wire is attached again.
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

proc hold_net {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  return $wire
}

proc release_net {net wire} {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
}

set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $touched || [$net getWire] eq "NULL"} {
    continue
  }
  lappend held $net [hold_net $net]
}
report_line $out "%-30s %10d" nets_held [expr {[llength $held] / 2}]

global_route -end_incremental -congestion_report_file $results/eco2.congestion.rpt
lassign [split $eco_layers -] bottom_layer top_layer
detailed_route -output_drc $results/eco2.drc.rpt -droute_end_iter $route(end_iteration) -verbose 1 \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

foreach {net wire} $held {
  release_net $net $wire
}
global_connect
check_routed $results/eco2
set markers [lindex [read_text $results/eco2.route.rpt] 1]
report_line $out "%-30s %10d" router_markers $markers

# -----------------------------------------------------------------------------
# What changed against the start
# -----------------------------------------------------------------------------
set rerouted {}
set layers {}
set added_layers {}
set removed_layers {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set now [wire_shapes $net]
  set before [expr {[info exists start_wire($name)] ? $start_wire($name) : {}}]
  if {$now eq $before} {
    continue
  }
  lappend rerouted $net
  foreach shape [concat $now $before] {
    if {($shape in $now) == ($shape in $before)} {
      continue
    }
    set layer [expr {[lindex $shape 0] eq "via" ? [lindex $shape 1] : [lindex $shape 0]}]
    if {$layer ni $layers} {
      lappend layers $layer
    }
    if {$shape in $now} {
      if {$layer ni $added_layers} {
        lappend added_layers $layer
      }
    } elseif {$layer ni $removed_layers} {
      lappend removed_layers $layer
    }
  }
  if {$net ni $touched} {
    report_line $out "rerouted, not touched: %s" $name
  }
}
report_line $out "%-30s %10d" nets_rerouted [llength $rerouted]
report_line $out "layers changed: %s" [lsort $layers]
report_line $out "layers with new wires: %s" [lsort $added_layers]
report_line $out "layers with wires taken out: %s" [lsort $removed_layers]

set counts {added 0 removed 0 resized 0 moved 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_cell($name)]} {
    dict incr counts added
    report_line $out "added %s" $name
    continue
  }
  lassign $start_cell($name) master location orient
  if {[[$inst getMaster] getName] ne $master} {
    dict incr counts resized
    report_line $out "resized %s" $name
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    dict incr counts moved
    report_line $out "moved %s" $name
  }
}
foreach name [array names start_cell] {
  if {[$block findInst $name] eq "NULL"} {
    dict incr counts removed
    report_line $out "removed %s" $name
  }
}
dict for {what count} $counts {
  report_line $out "%-30s %10d" cells_$what $count
}

write_db $results/eco2.odb
write_db $results/final.odb
write_def $results/final.def
report_extracted $results/eco2
report_line $out "%-30s %10.1f ps" final_setup_slack [worst_slack max]
report_line $out "%-30s %10.1f ps" final_hold_slack [worst_slack min]
close $out
if {$markers > 0} {
  error "eco: the router left $markers markers, see $results/eco2.drc.rpt"
}
