# =============================================================================
# scan_order.tcl    Scan chains ordered along the clock tree
# =============================================================================

# Chains are stitched by place before the tree exists, so neighbours in a
# chain hang on leaves far apart in the tree. Hold at FF then takes the
# derates on every clock cell below the point where the two clock paths
# part, and the hold repair padded most such links. Once the tree stands,
# each clock's chains are stitched again in depth-first order of the tree.

proc signal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc passes_scan {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# -----------------------------------------------------------------------------
# Present chains
# -----------------------------------------------------------------------------
# Scan inputs and scan outputs that a net reaches through buffers and
# inverters alone
proc scan_reach {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [[$inst getMaster] isSequential]} {
      lappend found [list flop $inst]
    } elseif {$pin eq "A" && [passes_scan $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend found {*}[scan_reach $next]
      }
    }
  }
  return $found
}

# {head flops tail}: the net on the first scan input, the flops in order,
# and the input of the port buffer on the scan output (or the port itself)
proc trace_scan_chain {scan_in scan_out} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $scan_in] getNet]
  set flops {}
  set head ""
  while 1 {
    set hops [scan_reach $net]
    if {[llength $hops] != 1} {
      error "scan: chain $scan_in has [llength $hops] scan hops from net [$net getName]"
    }
    lassign [lindex $hops 0] kind target
    if {$kind eq "port"} {
      break
    }
    if {$head eq ""} {
      set head [[$target findITerm SI] getNet]
    }
    lappend flops $target
    if {[llength $flops] > [llength [$block getInsts]]} {
      error "scan: chain $scan_in loops"
    }
    set net [[$target findITerm QN] getNet]
  }
  if {[$target getName] ne $scan_out} {
    error "scan: chain $scan_in ends at [$target getName], not $scan_out"
  }

  set tail $target
  set driver [signal_driver [$target getNet]]
  if {$driver ne "NULL" && [passes_scan [$driver getInst]]} {
    set tail [[$driver getInst] findITerm A]
  }
  list $head $flops $tail
}

# -----------------------------------------------------------------------------
# Tree order
# -----------------------------------------------------------------------------
# Flops of the set on a clock net, and the nets below its buffers,
# inverters and clock gates
proc clock_branches {net} {
  global tree_member
  set flops {}
  set nets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "CLK" && [info exists tree_member([$inst getName])]} {
      lappend flops $inst
    } elseif {($pin eq "A" && [regexp {^(BUF|INV)} $master]) || ($pin eq "CLK" && [string match ICG* $master])} {
      set below [output_net $inst]
      if {$below ne "NULL"} {
        lappend nets $below
      }
    }
  }
  list $flops $nets
}

# Count, summed place and depth of the set's flops under each net. A
# leaf's depth is 0.
proc weigh_tree {net} {
  global tree_weight
  lassign [clock_branches $net] flops nets
  set count [llength $flops]
  set x 0
  set y 0
  set depth 0
  foreach inst $flops {
    lassign [$inst getLocation] fx fy
    incr x $fx
    incr y $fy
  }
  foreach below $nets {
    lassign [weigh_tree $below] below_count below_x below_y below_depth
    if {$below_count} {
      incr count $below_count
      incr x $below_x
      incr y $below_y
      set depth [expr {max($depth, $below_depth + 1)}]
    }
  }
  set tree_weight([$net getName]) [list $count $x $y $depth]
}

proc branches_with_flops {nets} {
  global tree_weight
  lmap net $nets { if {[lindex $tree_weight([$net getName]) 0]} { set net } else { continue } }
}

# Depth first, taking at each net the nearest flop or branch next. Links
# between leaves of one net part only at the leaf buffers and were not
# padded, so such leaves are walked as one group. Returns the flops in order.
proc tour_tree {net position} {
  global tree_weight
  lassign [clock_branches $net] flops nets
  set nets [branches_with_flops $nets]
  if {[lindex $tree_weight([$net getName]) 3] <= 1} {
    foreach below $nets {
      lappend flops {*}[lindex [clock_branches $below] 0]
    }
    set nets {}
  }
  set items [lmap inst $flops { list flop $inst {*}[$inst getLocation] }]
  foreach below $nets {
    lassign $tree_weight([$below getName]) count x y
    lappend items [list tree $below [expr {$x / $count}] [expr {$y / $count}]]
  }

  set order {}
  set run [list [list start "" {*}$position]]
  while {[llength $items]} {
    lassign $position px py
    set nearest 0
    set best ""
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 2] - $px) + abs([lindex $item 3] - $py)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    set item [lindex $items $nearest]
    set items [lreplace $items $nearest $nearest]
    lassign $item kind object x y
    if {$kind eq "flop"} {
      lappend run $item
      set position [list $x $y]
      continue
    }
    lappend order {*}[lmap entry [two_opt $run] { lindex $entry 1 }]
    set below [tour_tree $object $position]
    lappend order {*}$below
    set position [[lindex $below end] getLocation]
    set run [list [list start "" {*}$position]]
  }
  lappend order {*}[lmap entry [two_opt $run] { lindex $entry 1 }]
}

# The nearest-first walk crosses itself. A run of flops is shortened by
# reversing stretches of it (2-opt), its first entry, the place before the
# run, held fixed. Returns the run without that entry.
proc two_opt {run} {
  set last [expr {[llength $run] - 1}]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set before [place_distance [lindex $run $i-1] [lindex $run $i]]
        set after [place_distance [lindex $run $i-1] [lindex $run $j]]
        if {$j < $last} {
          set before [expr {$before + [place_distance [lindex $run $j] [lindex $run $j+1]]}]
          set after [expr {$after + [place_distance [lindex $run $i] [lindex $run $j+1]]}]
        }
        if {$after < $before} {
          set run [lreplace $run $i $j {*}[lreverse [lrange $run $i $j]]]
          set improved 1
        }
      }
    }
  }
  lrange $run 1 end
}

proc place_distance {a b} {
  expr {abs([lindex $a 2] - [lindex $b 2]) + abs([lindex $a 3] - [lindex $b 3])}
}

proc clock_root {clock} {
  set block [ord::get_db_block]
  set source [get_full_name [get_property [get_clocks $clock] sources]]
  set bterm [$block findBTerm $source]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan: clock $clock has no port net"
  }
  $bterm getNet
}

# -----------------------------------------------------------------------------
# Stitch again
# -----------------------------------------------------------------------------
# A port's driver held against repair is freed for the move, then held again
proc move_tail {tail net} {
  set held 0
  if {[string match *dbITerm $tail]} {
    set inst [$tail getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
  }
  $tail disconnect
  $tail connect $net
  if {$held} {
    $inst setDoNotTouch 1
  }
}

proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Buffers and inverters of the old links that now drive nothing
proc remove_idle_buffers {nets} {
  set removed 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set driver [signal_driver $net]
      if {[has_loads $net] || $driver eq "NULL" || ![passes_scan [$driver getInst]] ||
          [[$driver getInst] isDoNotTouch]} {
        continue
      }
      set inst [$driver getInst]
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      if {$input ne "NULL"} {
        lappend next $input
      }
      incr removed
    }
    set nets [lsort -unique $next]
  }
  return $removed
}

proc order_scan_chains {report} {
  global scan tree_member tree_weight
  set began [clock milliseconds]
  set out [open $report w]
  puts $out [format "%-6s %-10s %-14s %-14s %6s %10s" chain clock in out flops length_um]

  set clocks {}
  foreach chain $scan(chains) {
    dict lappend clocks [lindex $chain 0] $chain
  }
  set chain_index 0
  set removed 0
  dict for {clock chains} $clocks {
    set heads {}
    set tails {}
    set lengths {}
    set flops {}
    foreach chain $chains {
      lassign $chain clock scan_in scan_out
      lassign [trace_scan_chain $scan_in $scan_out] head members tail
      lappend heads $head
      lappend tails $tail
      lappend lengths [llength $members]
      lappend flops {*}$members
    }
    set expected [llength [scan_flops_of $clock]]
    if {[llength $flops] != $expected} {
      error "scan: chains of $clock hold [llength $flops] flops, the clock has $expected scan flops"
    }

    # From the first chain's scan input, falling-edge flops first as when
    # stitched by place
    set root [clock_root $clock]
    set head [lindex $heads 0]
    set driver [signal_driver $head]
    if {$driver ne "NULL"} {
      set position [[$driver getInst] getLocation]
    } else {
      set box [[lindex [$head getBTerms] 0] getBBox]
      set position [list [$box xMin] [$box yMin]]
    }
    set order {}
    foreach edge {SDFL* SDFH*} {
      array unset tree_member
      array unset tree_weight
      foreach inst $flops {
        if {[string match $edge [[$inst getMaster] getName]]} {
          set tree_member([$inst getName]) 1
        }
      }
      if {![array size tree_member]} {
        continue
      }
      weigh_tree $root
      set part [tour_tree $root $position]
      if {[llength $part] != [array size tree_member]} {
        error "scan: [expr {[array size tree_member] - [llength $part]}] flops of $clock lie off its tree"
      }
      set position [[lindex $part end] getLocation]
      lappend order {*}$part
    }
    if {[llength $order] != [llength $flops]} {
      error "scan: [expr {[llength $flops] - [llength $order]}] flops of $clock are neither rising nor falling scan flops"
    }
    set parts [split_even $order [llength $chains]]
    foreach part $parts length $lengths chain $chains {
      if {[llength $part] != $length} {
        error "scan: [lindex $chain 1] would take [llength $part] flops instead of $length"
      }
    }

    # Old links off, new ones on
    set old {}
    foreach inst $flops {
      set si [$inst findITerm SI]
      lappend old [$si getNet]
      $si disconnect
    }
    foreach chain $chains part $parts head $heads tail $tails {
      lassign $chain clock scan_in scan_out
      set previous $head
      set length 0.0
      set last ""
      foreach inst $part {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$last ne ""} {
          set length [expr {$length + [manhattan $last $inst]}]
        }
        set last $inst
      }
      lappend old [$tail getNet]
      move_tail $tail $previous
      puts $out [format "%-6d %-10s %-14s %-14s %6d %10.1f" $chain_index $clock $scan_in $scan_out \
        [llength $part] $length]
      incr chain_index
    }
    incr removed [remove_idle_buffers [lsort -unique $old]]
  }
  close $out
  puts "scan: chains stitched again along the clock tree in [expr {([clock milliseconds] - $began) / 1000.0}] s,\
    $removed idle buffers removed"
  puts [read_text $report]
}
