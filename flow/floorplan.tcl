# =============================================================================
# floorplan.tcl    Die, macros, keep-outs, pins and taps
# =============================================================================

source flow/stage.tcl
source $::env(GEOMETRY)
source flow/pins.tcl
source flow/scan.tcl
source flow/spares.tcl
source flow/floorplan_$design(top).tcl

proc set_halo {inst halo} {
  set margin [dbu $halo]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

proc keep_out {llx lly urx ury} {
  odb::dbBlockage_create [ord::get_db_block] [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]
}

# Distance up to the next track of a placed macro's first signal pin on
# its horizontal layer, and that layer's track pitch. The router reaches a
# macro pin only on a track.
proc pin_track_shift {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    lassign [$grid getGridPatternY 0] origin count step
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set track [expr {$origin + int(ceil(double($centre - $origin) / $step)) * $step}]
    return [list [microns [expr {$track - $centre}]] [microns $step]]
  }
  error "floorplan: [$inst getName] has no signal pin"
}

# Least move to the east, in microns, after which the tracks of the layers
# next to a macro's pin layer cross its first signal pin only in the half
# at the macro's edge. The router reaches an edge pin at such a track, and
# from the inner half the wire's end comes within spacing of the macro's
# supply bars and obstruction.
proc pin_access_shift {inst x y orient} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      break
    }
  }
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set pin [$iterm getBBox]
  set low [$pin xMin]
  set high [$pin xMax]
  set west [expr {$low - [$box xMin] < [$box xMax] - $high}]

  set grids {}
  foreach number [list [expr {[$layer getRoutingLevel] - 1}] [expr {[$layer getRoutingLevel] + 1}]] {
    set other [$tech findRoutingLayer $number]
    if {$other ne "NULL"} {
      lappend grids [lrange [[$block findTrackGrid $other] getGridPatternX 0] 0 2]
    }
  }
  set grid [$tech getManufacturingGrid]
  set centre [expr {($low + $high) / 2.0}]
  for {set shift 0} {$shift < [dbu 1.0]} {incr shift $grid} {
    set tracks {}
    foreach pattern $grids {
      lassign $pattern origin count step
      set first [expr {int(ceil(double($low + $shift - $origin) / $step))}]
      for {set track [expr {$origin + $first * $step}]} {$track <= $high + $shift} {incr track $step} {
        lappend tracks [expr {$track - $shift}]
      }
    }
    set good [llength $tracks]
    foreach track $tracks {
      if {($west && $track >= $centre - $grid) || (!$west && $track <= $centre + $grid)} {
        set good 0
      }
    }
    if {$good} {
      return [microns $shift]
    }
  }
  error "floorplan: no place for [$inst getName] with its pins on reachable tracks"
}

# No via from above onto a macro's edge pins: the via's metal would reach
# the macro's supply bars and obstruction behind them. The router then
# enters each pin along its own layer from outside the strip.
proc block_pin_vias {inst reach} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      break
    }
  }
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set cut [$layer getUpperLayer]
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
    set low [expr {[$box xMin] - [dbu $reach]}]
    set high [expr {[$box xMin] + [dbu $reach]}]
  } else {
    set low [expr {[$box xMax] - [dbu $reach]}]
    set high [expr {[$box xMax] + [dbu $reach]}]
  }
  odb::dbObstruction_create [ord::get_db_block] $cut $low [$box yMin] $high [$box yMax]
}

# Rows under a keep-out would get end caps inside it: cut them there
proc cut_rows_under_keepouts {} {
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin] ||
          [$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin]} {
        continue
      }
      set site [$row getSite]
      set step [$row getSpacing]
      lassign [$row getOrigin] x y
      set name [$row getName]
      set orient [$row getOrient]
      set sites [$row getSiteCount]
      set left [expr {([$box xMin] - $x) / $step}]
      set right [expr {([$box xMax] - $x + $step - 1) / $step}]
      odb::dbRow_destroy $row
      if {$left > 0} {
        odb::dbRow_create $block ${name}_a $site $x $y $orient HORIZONTAL $left $step
      }
      if {$right < $sites} {
        odb::dbRow_create $block ${name}_b $site [expr {$x + $right * $step}] $y $orient HORIZONTAL \
          [expr {$sites - $right}] $step
      }
    }
  }
}

# Design and constraints
read_views
read_verilog $::env(NETLIST)
link_design $design(top)
restrict_cells
read_constraints
check_constraints $results/1_floorplan.check_setup.rpt
hook setup

# Synthesized area, each flop counted as the scan flop it becomes
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![excluded_from_scan [$inst getName]]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2 with scan flops, macros %.1f um2" $cell_area $macro_area]

# Die, rows and tracks
lassign [plan_die $cell_area $macro_area] die core
initialize_floorplan -die_area $die -core_area $core -site $floorplan(site)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
hook tracks
set_parasitics

# Macros, keep-outs and pins
place_blocks
hook blocks
cut_rows_under_keepouts
check_macros
place_level_pins

# Taps
lassign $floorplan(tap_halo) halo_x halo_y
tapcell -distance $floorplan(tap_distance) \
  -tapcell_master $floorplan(tap_master) \
  -endcap_master $floorplan(tap_master) \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Spare cells
place_spare_islands [spare_region]

lassign $die die_llx die_lly die_urx die_ury
lassign $core core_llx core_lly core_urx core_ury
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {$die_urx - $die_llx}] [expr {$die_ury - $die_lly}] \
  [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}]]
report_level_utilization $cell_area $macro_area $core_area

save_stage 1_floorplan
