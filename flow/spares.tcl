# =============================================================================
# spares.tcl    Spare cell islands for metal-only changes
# =============================================================================

# Every input of an island is tied low through the island's own tie cells,
# and every output is left open. The cells are fixed and marked don't-touch,
# so that no later stage moves, resizes, buffers or fills over them.
proc spare_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Boxes, in database units, that a spare cell may not overlap near a point
proc spare_obstacles {x y reach} {
  set block [ord::get_db_block]
  set low_x [expr {$x - $reach}]
  set low_y [expr {$y - $reach}]
  set high_x [expr {$x + $reach}]
  set high_y [expr {$y + $reach}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set box_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$halo ne "NULL"} {
      set box_list [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    lassign $box_list llx lly urx ury
    if {$urx > $low_x && $llx < $high_x && $ury > $low_y && $lly < $high_y} {
      lappend boxes $box_list
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc spare_overlaps {box boxes} {
  lassign $box llx lly urx ury
  foreach other $boxes {
    lassign $other other_llx other_lly other_urx other_ury
    if {$urx > $other_llx && $llx < $other_urx && $ury > $other_lly && $lly < $other_ury} {
      return 1
    }
  }
  return 0
}

# First free site of a row at or after x for a cell of the given width,
# within the reach of the island's point; -1 if there is none
proc spare_site {row x width boxes limit} {
  set box [$row getBBox]
  set step [$row getSpacing]
  lassign [$row getOrigin] origin_x origin_y
  set site [expr {max(0, int(ceil(double($x - $origin_x) / $step)))}]
  set x [expr {$origin_x + $site * $step}]
  while {$x + $width <= [$box xMax] && $x + $width <= $limit} {
    if {![spare_overlaps [list $x [$box yMin] [expr {$x + $width}] [$box yMax]] $boxes]} {
      return $x
    }
    incr x $step
  }
  return -1
}

# One island: its cells side by side from the point eastwards, in the row
# nearest the point and then the next nearest, each row taking what fits
# within the island's width
proc place_spare_island {index x y masters tie_master inputs_per_tie} {
  global spare
  set block [ord::get_db_block]
  set db [ord::get_db]
  set x [dbu $x]
  set y [dbu $y]
  set reach [dbu $spare(island_width)]
  set boxes [spare_obstacles $x $y [expr {2 * $reach}]]

  # The island's cells, then as many tie cells as its inputs need
  set cells {}
  set count 0
  foreach name $masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    set inst [odb::dbInst_create $block $master [format "%s_%02d_%02d" $spare(prefix) $index $count]]
    lappend cells $inst
    incr count
  }
  set inputs {}
  foreach inst $cells {
    lappend inputs {*}[spare_inputs $inst]
  }
  set ties {}
  set tie [$db findMaster $tie_master]
  for {set number 0} {$number * $inputs_per_tie < [llength $inputs]} {incr number} {
    set inst [odb::dbInst_create $block $tie [format "%s_%02d_tie%d" $spare(prefix) $index $number]]
    lappend ties $inst
  }

  # Rows by distance from the point
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x || [$box xMin] >= $x + $reach} {
      continue
    }
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend rows [list [expr {abs($centre - $y)}] $row]
  }
  set rows [lmap pair [lsort -integer -index 0 $rows] { lindex $pair 1 }]

  set pending [concat $cells $ties]
  foreach row $rows {
    set start $x
    set remaining {}
    foreach inst $pending {
      set width [[$inst getMaster] getWidth]
      set place [spare_site $row $start $width $boxes [expr {$x + $reach}]]
      if {$place < 0} {
        lappend remaining $inst
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $place [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set start [expr {$place + $width}]
    }
    set pending $remaining
    if {![llength $pending]} {
      break
    }
  }
  if {[llength $pending]} {
    error "spares: island $index at ([microns $x], [microns $y]) has no room for [llength $pending] cells"
  }

  # Ties: each drives the next inputs_per_tie inputs
  set number 0
  foreach inst $ties {
    set net [odb::dbNet_create $block [format "%s_%02d_low%d" $spare(prefix) $index $number]]
    [$inst findITerm $spare(tie_pin)] connect $net
    foreach iterm [lrange $inputs [expr {$number * $inputs_per_tie}] \
                     [expr {($number + 1) * $inputs_per_tie - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    incr number
  }
  foreach inst [concat $cells $ties] {
    $inst setDoNotTouch 1
  }
  return [llength [concat $cells $ties]]
}

# Islands at the centres of a grid over the level's region of standard
# cells. A centre that falls on a macro, its halo or a keep-out is left out.
proc place_spare_islands {region} {
  global spare
  lassign $region llx lly urx ury
  lassign $spare(grid) columns rows
  set index 0
  set cells 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$llx + ($column + 0.5) * ($urx - $llx) / $columns - $spare(island_width) / 2}]
      set y [expr {$lly + ($row + 0.5) * ($ury - $lly) / $rows}]
      set point [list [dbu $x] [dbu $y] [dbu [expr {$x + $spare(island_width)}]] [expr {[dbu $y] + 1}]]
      if {[spare_hard_overlap $point]} {
        puts [format "spares: grid point (%.1f, %.1f) lies in a keep-out, no island" $x $y]
        continue
      }
      incr cells [place_spare_island $index $x $y $spare(masters) $spare(tie) $spare(inputs_per_tie)]
      incr index
    }
  }
  if {!$index} {
    error "spares: no island placed"
  }
  puts [format "spares: %d islands, %d cells" $index $cells]
}

# A point on a macro, its halo or a hard keep-out
proc spare_hard_overlap {box} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set bbox [$inst getBBox]
    set halo [$inst getHalo]
    set grow [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    lappend boxes [list [expr {[$bbox xMin] - $grow}] [expr {[$bbox yMin] - $grow}] \
      [expr {[$bbox xMax] + $grow}] [expr {[$bbox yMax] + $grow}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set bbox [$blockage getBBox]
    lappend boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
  spare_overlaps $box $boxes
}
