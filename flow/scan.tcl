# =============================================================================
# scan.tcl    Scan swap, stitching by place and enable tree
# =============================================================================

# Plain flop masters and their scan twins of the same threshold
proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([RL])$} $master -> edge drive vt]} {
    return SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc excluded_from_scan {name} {
  global scan
  foreach pattern $scan(exclude) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# The masters have different pin sets, so each flop is rebuilt under its
# own name and its nets are carried over.
proc swap_scan_flops {} {
  global scan
  set block [ord::get_db_block]
  set enable [$block findNet $scan(enable)]
  if {$enable eq "NULL"} {
    error "scan: no net $scan(enable)"
  }
  set swapped 0
  set kept {}
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || [string match ICG* $master]} {
      continue
    }
    if {[excluded_from_scan $name]} {
      lappend kept $name
      continue
    }
    set twin [scan_twin $master]
    if {$twin eq ""} {
      lappend plain "$name ($master)"
      continue
    }
    set replacement [odb::dbInst_create $block [[ord::get_db] findMaster $twin] "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        [$replacement findITerm $pin] connect $net
      }
    }
    [$replacement findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $replacement rename $name
    incr swapped
  }
  if {[llength $plain]} {
    error "scan: [llength $plain] flops without a scan twin, first [lindex $plain 0]"
  }

  # Synthesis ties the test enable of the clock gates that it infers low
  set gates 0
  foreach inst [$block getInsts] {
    set pin [$inst findITerm SE]
    if {![string match ICG* [[$inst getMaster] getName]] || [$pin getNet] eq $enable} {
      continue
    }
    set tie [$pin getNet]
    $pin disconnect
    $pin connect $enable
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
      set driver [[lindex [$tie getITerms] 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
      }
    }
    incr gates
  }
  puts "scan: $gates clock gates joined to $scan(enable)"
  puts "scan: $swapped flops swapped, [llength $kept] synchronizer flops kept plain"
  foreach name $kept {
    puts "scan:   kept $name"
  }
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
proc scan_flops_of {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [$inst findITerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Serpentine order over bands of the core, so that each cut of the list
# is a compact patch: falling-edge flops first, since a rising-edge flop
# ahead of one would shift two places in one cycle.
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int([microns $y] / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? 0 : 1}]
    lappend keyed [list $edge $row $along $inst]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  lmap entry $keyed { lindex $entry 3 }
}

# Cut the ordered flops into chains of nearly equal length
proc split_even {items count} {
  set total [llength $items]
  set parts {}
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set end [expr {($index + 1) * $total / $count}]
    lappend parts [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $parts
}

# A port's net, cleared of what the RTL tied to it
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc free_output_port {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$driver getMaster] getName]] && ![driver_in_use $driver]} {
      odb::dbInst_destroy $driver
    }
  }
  return $net
}

proc driver_in_use {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc stitch_scan_chains {report} {
  global scan
  set block [ord::get_db_block]
  set out [open $report w]
  puts $out [format "%-6s %-10s %-14s %-14s %6s %10s" chain clock in out flops length_um]

  set clocks {}
  foreach chain $scan(chains) {
    dict lappend clocks [lindex $chain 0] $chain
  }
  set chain_index 0
  dict for {clock chains} $clocks {
    set flops [serpentine [scan_flops_of $clock] 5.0]
    set parts [split_even $flops [llength $chains]]
    foreach chain $chains part $parts {
      lassign $chain clock scan_in scan_out
      set previous [port_net $scan_in]
      set length 0.0
      set last ""
      foreach inst $part {
        if {[excluded_from_scan [$inst getName]]} {
          error "scan: synchronizer flop [$inst getName] reached a chain"
        }
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]__scan_q"]
          [$inst findITerm QN] connect $previous
        }
        if {$last ne ""} {
          set length [expr {$length + [manhattan $last $inst]}]
        }
        set last $inst
      }
      set net [free_output_port $scan_out]
      set tail [$block findBTerm $scan_out]
      $tail disconnect
      $tail connect $previous
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
      puts $out [format "%-6d %-10s %-14s %-14s %6d %10.1f" $chain_index $clock $scan_in $scan_out [llength $part] $length]
      incr chain_index
    }
  }
  close $out
}

proc manhattan {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  microns [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# -----------------------------------------------------------------------------
# Enable tree
# -----------------------------------------------------------------------------
# Split the loads in halves across the longer side until each group fits
# one buffer, then buffer the buffers the same way up to the port. Repair
# may size the buffers afterwards.
proc group_by_place {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items { lindex [item_location $item] 0 }]
  set ys [lmap item $items { lindex [item_location $item] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap item $items { list [lindex [item_location $item] $axis] $item }]]
  set half [expr {[llength $keyed] / 2}]
  concat [group_by_place [lmap entry [lrange $keyed 0 [expr {$half - 1}]] { lindex $entry 1 }] $fanout] \
    [group_by_place [lmap entry [lrange $keyed $half end] { lindex $entry 1 }] $fanout]
}

proc item_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

proc buffer_scan_enable {} {
  global scan
  set block [ord::get_db_block]
  set root [$block findNet $scan(enable)]
  set master [[ord::get_db] findMaster $scan(enable_buffer)]
  $root setDoNotTouch 0
  set loads [lmap iterm [$root getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
  set level 0
  set count 0
  while {[llength $loads] > $scan(enable_fanout)} {
    set drivers {}
    foreach group [group_by_place $loads $scan(enable_fanout)] {
      set name "scan_enable_buffer_${level}_[llength $drivers]"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      set xs [lmap iterm $group { lindex [item_location $iterm] 0 }]
      set ys [lmap iterm $group { lindex [item_location $iterm] 1 }]
      $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $buffer setPlacementStatus PLACED
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      lappend drivers [$buffer findITerm A]
      incr count
    }
    set loads $drivers
    incr level
  }
  puts "scan: enable tree of $count buffers in $level levels"
}
