# =============================================================================
# clock.tcl    SRAM clock pins hung on the register tree
# =============================================================================

# The tree builder gives macros a tree of their own, which clocked an SRAM
# over 100 ps away from its registers. Their clock pins are therefore taken
# off the clock before the tree is built and hung on it afterwards.

# -----------------------------------------------------------------------------
# Off the tree
# -----------------------------------------------------------------------------
# {instance {pins}} of each macro of the masters, with the pins taken off
proc detach_macro_clocks {masters} {
  set detached {}
  foreach master $masters {
    foreach inst [instances_of $master] {
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
          lappend pins [[$iterm getMTerm] getName]
          $iterm disconnect
        }
      }
      if {[llength $pins]} {
        dict set detached [$inst getName] $pins
      }
    }
  }
  puts "clock: [dict size $detached] macros taken off the tree"
  return $detached
}

# -----------------------------------------------------------------------------
# Tree levels
# -----------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# {net depth} of each net of the clock that only buffers and inverters
# separate from its port, so no clock gate lies ahead of it
proc ungated_tree_nets {port} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set found [list $root 0]
  set front [list $root]
  set depth 0
  while {[llength $front]} {
    incr depth
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} {
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
            lappend found [$out getNet] $depth
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Pins' centre of a net's instances, in database units
proc pins_centre {inst names} {
  set xs 0
  set ys 0
  foreach name $names {
    lassign [[$inst findITerm $name] getAvgXY] ok x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  list [expr {$xs / [llength $names]}] [expr {$ys / [llength $names]}]
}

# Nearest point of any row to a place
proc nearest_row_point {x y} {
  set best {}
  set best_distance {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - 1)}]
    set py [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

proc net_distance {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok px py
    if {!$ok} {
      continue
    }
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# -----------------------------------------------------------------------------
# On the tree
# -----------------------------------------------------------------------------
# Each macro gets a buffer in the nearest row. Its input goes, of the
# nearest ungated net at each level of the tree, to the one that brings the
# macro's clock closest to the mean register arrival less lead. Each level
# is tried on the estimated wires of the placement.
proc hang_macro_clocks {detached port clock buffer lead report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set levels {}
  foreach {net depth} [ungated_tree_nets $port] {
    dict lappend levels $depth $net
  }
  estimate_parasitics -placement
  set target [expr {[mean_clock_arrival $clock $::design(corner)_[lindex $::design(modes) 0]] - $lead}]

  set out [open $report w]
  puts $out [format "target arrival %.1f ps at %s, %.1f ps ahead of the mean register arrival" \
    $target $::design(corner) $lead]
  puts $out [format "%-44s %5s %-28s %8s %8s" macro level net wire_um arrival]
  set index 0
  dict for {name pins} $detached {
    set inst [$block findInst $name]
    lassign [nearest_row_point {*}[pins_centre $inst $pins]] x y
    set cell [odb::dbInst_create $block $master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    foreach pin $pins {
      [$inst findITerm $pin] connect $net
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set input [$cell findITerm A]
    set probe [get_pins [$inst getName]/[lindex $pins 0]]

    set best {}
    dict for {depth nets} $levels {
      set nearest [lindex [lsort -real -index 1 [lmap candidate $nets {
        list $candidate [net_distance $candidate $x $y]
      }]] 0 0]
      $input connect $nearest
      estimate_parasitics -placement
      set arrival [get_property $probe arrival_max_rise]
      $input disconnect
      set miss [expr {abs($arrival - $target)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $nearest $depth $arrival]
      }
    }
    lassign $best miss nearest depth arrival
    set distance [net_distance $nearest $x $y]
    $input connect $nearest
    puts $out [format "%-44s %5d %-28s %8.1f %8.1f" [$inst getName] $depth [$nearest getName] \
      [microns $distance] $arrival]
    incr index
  }
  close $out
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
# Port buffering leaves out inputs under case analysis in some mode, such as
# the scan enable. Each gets a buffer at its pin, ahead of its own tree.
proc buffer_case_port {port cell} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [$bterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_ports $port]] -location [list $x $y] \
    -buffer_name ${port}_port -net_name ${port}_port
}

# The buffers that drive the output ports stay as they are. Hold repair
# otherwise turned a slice's output buffer into a delay cell, and the top
# then saw 455 ps of slew on that pin.
proc hold_output_drivers {} {
  set count 0
  foreach port [get_ports -filter "direction == output"] {
    foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
      set_dont_touch [get_cells -of_objects $pin]
      incr count
    }
  }
  puts "clock: $count output drivers held"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
proc report_clock_tree {file} {
  global corners design
  set out [open $file w]
  foreach corner $corners {
    set scene ${corner}_[lindex $design(modes) 0]
    foreach clock [all_clocks] {
      set name [get_name $clock]
      puts $out [format "%-10s %-10s mean register arrival %8.1f ps" $scene $name \
        [mean_clock_arrival $name $scene]]
    }
  }
  foreach command {report_clock_skew report_clock_latency} {
    with_output_to_variable text $command
    puts $out $text
  }
  close $out
  report_cts -out_file $file.cts
}
