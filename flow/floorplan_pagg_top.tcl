# =============================================================================
# floorplan_pagg_top.tcl    Slices, spine, staging SRAMs and pin edges
# =============================================================================

proc plan_die {cell_area macro_area} {
  global geometry
  list $geometry(top_die) $geometry(top_core)
}

proc slice_size {} {
  global floorplan
  set master [[ord::get_db] findMaster $floorplan(block_master)]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Lowest and highest origin of the slice rows on the common pitch of the
# slice's pin layers
proc slice_rows {} {
  global floorplan design
  lassign [core_box] core_llx core_lly core_urx core_ury
  lassign [slice_size] width height
  array set slice_floorplan [level_settings $design(slice) floorplan]
  set step 1
  foreach layer $slice_floorplan(pin_layers) {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set pitch [lindex [$grid getGridPatternY 0] 2]
    set step [expr {$step * $pitch / [greatest_divisor $step $pitch]}]
  }
  set step [microns $step]
  list [expr {ceil($core_lly / $step - 1e-6) * $step}] [expr {floor(($core_ury - $height) / $step + 1e-6) * $step}]
}

proc greatest_divisor {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# The staging SRAMs as four columns, one a bank. With one SRAM a bank the
# columns follow the database's order. With several, each bank's SRAMs
# share the parent instance and stand from north to south by name.
proc staging_columns {} {
  global floorplan
  set rams [instances_of $floorplan(ram_master)]
  set rows $floorplan(ram_rows)
  if {[llength $rams] != 4 * $rows} {
    error "floorplan: [llength $rams] $floorplan(ram_master) found, [expr {4 * $rows}] expected"
  }
  if {$rows == 1} {
    return [lmap inst $rams { list $inst }]
  }
  set banks [dict create]
  foreach inst $rams {
    regexp {^(.*)[./][^./]+$} [$inst getName] -> bank
    dict lappend banks $bank $inst
  }
  set columns {}
  foreach bank [lsort -dictionary [dict keys $banks]] {
    set members [lsort -command compare_names [dict get $banks $bank]]
    if {[llength $members] != $rows} {
      error "floorplan: bank $bank holds [llength $members] SRAMs, $rows expected"
    }
    lappend columns $members
  }
  return $columns
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

# Origins of the SRAM rows from north to south. The north row's pins meet
# the tracks of their layer, and each row below keeps at least the row gap
# and moves down to the next track.
proc row_origins {inst core_llx core_ury ram_height} {
  global floorplan
  set y [expr {$core_ury - $ram_height}]
  set origins {}
  for {set row 0} {$row < $floorplan(ram_rows)} {incr row} {
    $inst setOrient R0
    $inst setLocation [dbu $core_llx] [dbu $y]
    lassign [pin_track_shift $inst] shift pitch
    if {$shift > 0} {
      set y [expr {$y + $shift - $pitch}]
    }
    lappend origins $y
    set y [expr {$y - $ram_height - $floorplan(ram_row_gap)}]
  }
  return $origins
}

# -----------------------------------------------------------------------------
# Slices and staging SRAMs
# -----------------------------------------------------------------------------
# Two columns of two slices, the east column mirrored so that every pin
# edge faces the spine. A plain channel runs between the slices of each
# column, and a free strip beside each pin edge.
proc place_blocks {} {
  global floorplan
  lassign [core_box] core_llx core_lly core_urx core_ury
  lassign [slice_size] width height
  set slices [instances_of $floorplan(block_master)]
  if {[llength $slices] != 4} {
    error "floorplan: [llength $slices] $floorplan(block_master) found, 4 expected"
  }
  # A slice's pins lie on the top's tracks when its origin is a multiple
  # of the common pitch of its pin layers, so the channel gives way
  lassign [slice_rows] lower upper
  set east [expr {$core_urx - $width}]
  foreach inst $slices place [list [list $core_llx $upper R0] [list $core_llx $lower R0] \
                                   [list $east $upper MY] [list $east $lower MY]] {
    lassign $place x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    set_halo $inst $floorplan(block_halo)
  }
  foreach x [list $core_llx $east] {
    keep_out $x [expr {$lower + $height}] [expr {$x + $width}] $upper
  }

  set spine_llx [expr {$core_llx + $width}]
  set spine_urx [expr {$east}]
  keep_out $spine_llx $core_lly [expr {$spine_llx + $floorplan(pin_strip)}] $core_ury
  keep_out [expr {$spine_urx - $floorplan(pin_strip)}] $core_lly $spine_urx $core_ury

  # Staging SRAMs at the north end, the two pairs back to back in the
  # middle of the spine, each facing across its own channel. A bank built
  # from several SRAMs stands as one column, so that all its pins face the
  # same channel.
  set columns [staging_columns]
  set first [lindex $columns 0 0]
  set master [$first getMaster]
  set ram_width [microns [$master getWidth]]
  set ram_height [microns [$master getHeight]]
  set pair [expr {2 * $ram_width + $floorplan(ram_channel)}]
  set back [expr {2 * $floorplan(ram_halo)}]
  set rows [row_origins $first $core_llx $core_ury $ram_height]
  set middle [expr {($spine_llx + $spine_urx) / 2}]
  set west [expr {$middle - $back / 2 - $pair}]
  set east [expr {$middle + $back / 2}]
  # From west to east, each column moved on until its pins meet reachable
  # tracks, and the next one kept its distance
  set x [expr {round($west / 0.004) * 0.004}]
  set gaps [list $floorplan(ram_channel) $back $floorplan(ram_channel) 0]
  foreach column $columns orient {MY R0 MY R0} gap $gaps {
    set x [expr {$x + [pin_access_shift [lindex $column 0] $x [lindex $rows 0] $orient]}]
    foreach inst $column y $rows {
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
      set_halo $inst $floorplan(ram_halo)
      block_pin_vias $inst $floorplan(pin_via_reach)
    }
    set x [expr {$x + $ram_width + $gap}]
  }
  set y [lindex $rows end]
  set east [expr {$x - $pair}]
  set bottom [expr {$y - $floorplan(ram_halo)}]
  keep_out $west $bottom [expr {$east + $pair}] $core_ury

  # Every wire to a pair's pins enters its channel from below, and global
  # routing overflowed under the channels' mouths with cells packed there.
  # Soft keep-outs thin out the placer's cells there, and repair buffers
  # may still use them.
  foreach left [list $west $east] {
    set mouth_llx [expr {$left + $ram_width - $floorplan(ram_halo)}]
    set mouth_urx [expr {$left + $ram_width + $floorplan(ram_channel) + $floorplan(ram_halo)}]
    set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $mouth_llx] \
      [dbu [expr {$bottom - $floorplan(ram_mouth)}]] [dbu $mouth_urx] [dbu $bottom]]
    $blockage setSoft
  }

  # Rows between the SRAMs and a pin strip narrower than the least row
  # would hold cells far from the others: keep them free too
  set strip_west [expr {$spine_llx + $floorplan(pin_strip)}]
  set strip_east [expr {$spine_urx - $floorplan(pin_strip)}]
  if {$west - $strip_west < $floorplan(min_row_width)} {
    keep_out $strip_west $bottom $west $core_ury
    keep_out [expr {$east + $pair}] $bottom $strip_east $core_ury
  }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# The south pins lie under the spine and the west pins in the west channel,
# since a top wire can cross a slice only on M7 and cannot turn over it.
proc place_level_pins {} {
  global floorplan
  lassign [core_box] core_llx core_lly core_urx core_ury
  lassign [slice_size] width height
  set spans [dict create \
    south [list [expr {$core_llx + $width}] [expr {$core_urx - $width}]] \
    west  [list [expr {[lindex [slice_rows] 0] + $height}] [lindex [slice_rows] 1]]]

  set layers {}
  set ports {}
  set handle [open $floorplan(pin_file)]
  foreach line [split [read $handle] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set edge [lindex $words 0]
    dict set layers $edge [split [lindex $words 1] ,]
    foreach bus [lrange $words 2 end] {
      set bits [ports_of_bus $bus]
      if {![llength $bits]} {
        error "floorplan: $floorplan(pin_file) names $bus, which is no port"
      }
      dict lappend ports $edge {*}$bits
    }
  }
  close $handle

  set missing [unplaced_ports [concat {*}[dict values $ports]]]
  if {[llength $missing]} {
    error "floorplan: ports missing from $floorplan(pin_file): $missing"
  }
  dict for {edge ordered} $ports {
    lassign [dict get $spans $edge] low high
    place_edge_pins $edge [expr {$low + $floorplan(pin_margin)}] [expr {$high - $floorplan(pin_margin)}] \
      [dict get $layers $edge] $ordered
  }
}

# The spine between its pin strips, from the south edge to the staging
# SRAMs' keep-out
proc spare_region {} {
  global floorplan
  lassign [core_box] core_llx core_lly core_urx core_ury
  lassign [slice_size] width height
  set north $core_ury
  foreach inst [instances_of $floorplan(ram_master)] {
    set north [expr {min($north, [microns [[$inst getBBox] yMin]] - $floorplan(ram_halo))}]
  }
  list [expr {$core_llx + $width + $floorplan(pin_strip)}] $core_lly \
    [expr {$core_urx - $width - $floorplan(pin_strip)}] $north
}

# Cells and SRAMs over the core less the slices
proc report_level_utilization {cell_area macro_area core_area} {
  global floorplan
  lassign [slice_size] width height
  set block_area [expr {4 * $width * $height}]
  set ram_area 0.0
  foreach inst [instances_of $floorplan(ram_master)] {
    set master [$inst getMaster]
    set ram_area [expr {$ram_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  puts [format "floorplan: utilization %.1f %% (cells and SRAMs over the core less the slices)" \
    [expr {100.0 * ($cell_area + $ram_area) / ($core_area - $block_area)}]]
}
