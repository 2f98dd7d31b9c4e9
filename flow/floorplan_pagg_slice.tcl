# =============================================================================
# floorplan_pagg_slice.tcl    Slice outline, way SRAMs and pin edge
# =============================================================================

# Outline from the geometry of both levels
proc plan_die {cell_area macro_area} {
  global geometry
  list $geometry(slice_die) $geometry(slice_core)
}

# -----------------------------------------------------------------------------
# Way SRAMs
# -----------------------------------------------------------------------------
# Four columns of two at the west end, in two pairs whose pin edges face
# each other across a channel: MY on the left, R0 on the right.
proc place_blocks {} {
  global floorplan
  set rams [instances_of $floorplan(ram_master)]
  set expected [expr {$floorplan(ram_columns) * $floorplan(ram_rows)}]
  if {[llength $rams] != $expected} {
    error "floorplan: [llength $rams] $floorplan(ram_master) found, $expected expected"
  }

  lassign [core_box] core_llx core_lly core_urx core_ury
  set master [[lindex $rams 0] getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set row_height [microns [[find_site $floorplan(site)] getHeight]]
  set row_pitch [expr {$height + $floorplan(ram_stack_gap)}]
  set stack [expr {($floorplan(ram_rows) - 1) * $row_pitch + $height}]
  set bottom [expr {$core_lly + floor(($core_ury - $core_lly - $stack) / 2 / $row_height) * $row_height}]

  # The stack starts with its pins on tracks and steps by whole pitches
  set first [lindex $rams 0]
  $first setOrient R0
  $first setLocation [dbu $core_llx] [dbu $bottom]
  lassign [pin_track_shift $first] shift pitch
  set bottom [expr {$bottom + $shift}]
  set row_pitch [expr {ceil($row_pitch / $pitch - 1e-6) * $pitch}]

  set x $core_llx
  set index 0
  for {set column 0} {$column < $floorplan(ram_columns)} {incr column} {
    set orient [expr {$column % 2 ? "R0" : "MY"}]
    set x [expr {$x + [pin_access_shift [lindex $rams $index] $x $bottom $orient]}]
    for {set row 0} {$row < $floorplan(ram_rows)} {incr row} {
      set inst [lindex $rams $index]
      set y [expr {$bottom + $row * $row_pitch}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
      set_halo $inst $floorplan(ram_halo)
      block_pin_vias $inst $floorplan(pin_via_reach)
      incr index
    }
    set x [expr {$x + $width + ($column % 2 ? $floorplan(ram_gap) : $floorplan(ram_channel))}]
  }

  # No rows in the field: the channels and the strips above and below the
  # columns are too short for taps.
  set field [expr {$x - $floorplan(ram_gap) + $floorplan(ram_halo)}]
  keep_out $core_llx $core_lly $field $core_ury
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Every signal pin on the east edge, by group and bit, with the clock and
# reset in the middle of the edge.
proc place_level_pins {} {
  global floorplan
  set ordered {}
  foreach prefix $floorplan(pin_groups) {
    lappend ordered {*}[ports_by_prefix $prefix]
  }
  set middle [expr {[llength $ordered] / 2}]
  set ordered [linsert $ordered $middle {*}$floorplan(pin_middle)]

  set missing [unplaced_ports $ordered]
  if {[llength $missing]} {
    error "floorplan: ports outside every pin group: $missing"
  }
  lassign [die_box] llx lly urx ury
  place_edge_pins $floorplan(pin_edge) \
    [expr {$lly + $floorplan(pin_margin)}] [expr {$ury - $floorplan(pin_margin)}] \
    $floorplan(pin_layers) $ordered [strap_keepouts]
}

# Places on the pin layer that the supply straps will take, from the
# grid's settings (pdngen centres the first strap on the offset), with a
# track of clearance
proc strap_keepouts {} {
  global pdn
  lassign [core_box] core_llx core_lly core_urx core_ury
  set clearance 0.064
  set pair [expr {2 * $pdn(m6_width) + $pdn(m6_spacing)}]
  set keepouts {}
  set first [expr {$core_lly + $pdn(m6_offset) - $pdn(m6_width) / 2}]
  for {set y $first} {$y < $core_ury} {set y [expr {$y + $pdn(m6_pitch)}]} {
    lappend keepouts [list [expr {$y - $clearance}] [expr {$y + $pair + $clearance}]]
  }
  dict create $pdn(pin_layer) $keepouts
}

# The logic east of the SRAM field's keep-out
proc spare_region {} {
  lassign [core_box] core_llx core_lly core_urx core_ury
  set west $core_llx
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [microns [$box xMin]] <= $core_llx + 1e-3} {
      set west [expr {max($west, [microns [$box xMax]])}]
    }
  }
  list $west $core_lly $core_urx $core_ury
}

proc report_level_utilization {cell_area macro_area core_area} {
  puts [format "floorplan: utilization %.1f %% (cells and SRAMs over the core)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}
