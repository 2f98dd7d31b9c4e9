# =============================================================================
# stage.tcl    Views, constraints and databases shared by the stages
# =============================================================================

set level   $::env(LEVEL)
set results $::env(RESULTS)
source flow/settings/$level.tcl

# One corner a session: the block's views need each corner apart
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set design(corner) $::env(CORNER)
}

set_thread_count $::env(THREADS)

# A stage calls hook NAME at fixed points, where a file named by PNR_HOOKS
# may define pnr_hook_NAME to act.
proc hook {name} {
  if {[info commands pnr_hook_$name] ne ""} {
    pnr_hook_$name
  }
}

# Options of the router's own for a command, from pnr_options_NAME
proc tool_options {name} {
  if {[info commands pnr_options_$name] ne ""} {
    return [pnr_options_$name]
  }
  return {}
}

# Gcell edges over capacity after a global route, read by the router's own
# hook from what the route printed
proc route_overflow {text} {
  if {[info commands pnr_route_overflow] eq ""} {
    error "route: no hook reads the overflow"
  }
  pnr_route_overflow $text
}

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# One array of another level's settings
proc level_settings {other name} {
  set child [interp create]
  $child eval [list source flow/settings/$other.tcl]
  set values [$child eval [list array get $name]]
  interp delete $child
  return $values
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# The corners that a session times, its main corner first. The stages
# behind the clock tree repair setup at SS and hold at FF in one session.
set corners [list $design(corner)]

proc set_corners {names} {
  global corners design
  if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
    return
  }
  set corners [list $design(corner) {*}[lsearch -all -inline -not -exact $names $design(corner)]]
}

# A block's Liberty files end in its corner's name
proc liberty_files {{corner ""}} {
  global design
  if {$corner eq ""} {
    set corner $design(corner)
  }
  set library $::env(LIBRARY)
  set files {}
  foreach vt $design(thresholds) {
    lappend files {*}[lsort [glob $library/lib/*_${vt}_${corner}_nldm_*.lib]]
  }
  lappend files {*}[lsort [glob $library/macros/*.lib]]
  foreach file $::env(BLOCK_LIBS) {
    if {[string match *_$corner.lib $file]} {
      lappend files $file
    }
  }
  return $files
}

proc read_views {} {
  global corners
  set library $::env(LIBRARY)
  read_lef [glob $library/lef/asap7_tech_*.lef]
  foreach lef [lsort [glob $library/lef/asap7sc7p5t_*.lef]] {
    read_lef $lef
  }
  foreach lef [concat [lsort [glob $library/macros/*.lef]] $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
  set read {}
  foreach corner $corners {
    foreach lib [liberty_files $corner] {
      if {$lib ni $read} {
        read_liberty $lib
        lappend read $lib
      }
    }
  }
}

# Cells that repair must not pick. DFFHQx4 has no scan twin, and clock
# gates and scan flops come only from synthesis and the scan swap.
proc restrict_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}
}

# A name in the constraints that matches nothing stops the stage, since
# the timer only warns and leaves the constraint out.
proc read_constraints {} {
  global design corners
  foreach mode $design(modes) {
    set file $::env(SDC_[string toupper $mode])
    utl::teeStringBegin
    read_sdc -mode $mode $file
    set text [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $text]
    if {[llength $unmatched]} {
      error "constraints: $file names what is not in the design: [join $unmatched {; }]"
    }
    foreach corner $corners {
      define_scene ${corner}_$mode -mode $mode -liberty [liberty_files $corner]
    }
  }
  set_mode [lindex $design(modes) 0]
}

# Behind the tree the constraints are read again with clock_tree_built
# set, so that port budgets count from the mean register arrival. Each
# mode is timed with its own scenes in place.
proc reread_constraints {} {
  global design
  set ::clock_tree_built 1
  foreach mode $design(modes) {
    set_mode $mode
    set_propagated_clock [all_clocks]
    read_sdc -mode $mode $::env(SDC_[string toupper $mode])
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $design(modes) 0]
}

# Every endpoint constrained and every input and output given a delay,
# in every mode. An asynchronous input may go without a delay where a
# set_max_delay from it bounds every path to the endpoints that it alone
# reaches, as sign-off allows.
proc check_constraints {report} {
  global design
  set out [open $report w]
  set faults 0
  foreach mode $design(modes) {
    set_mode $mode
    set bounded [max_delay_inputs $::results/check_setup.$mode.sdc]
    utl::teeStringBegin
    check_setup -verbose
    set text [utl::teeStringEnd]
    puts $out "mode $mode\n$text"
    foreach {warning items} [setup_warnings $text] {
      foreach item $items {
        if {[bounded_item $warning $item $bounded]} {
          puts $out "note: $item is bounded by set_max_delay alone"
        } elseif {[spare_clock_pin $warning $item]} {
          puts $out "note: $item is a spare flop's clock pin, tied low"
        } else {
          puts $out "fault: $warning: $item"
          incr faults
        }
      }
    }
  }
  close $out
  set_mode [lindex $design(modes) 0]
  if {$faults} {
    error "constraints: $faults items of check_setup, see $report"
  }
}

# A spare flop is on no clock while its clock pin stays on its island's
# tie cell. Once a metal change connects the pin, it is checked as any other.
proc spare_clock_pin {warning item} {
  global spare
  if {![string match {*unclocked register*} $warning] || ![info exists spare(prefix)]} {
    return 0
  }
  lassign [split $item /] name pin
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![string match "$spare(prefix)_*" $name]} {
    return 0
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $spare(tie)} {
      return 1
    }
  }
  return 0
}

# {warning {items}} from check_setup -verbose
proc setup_warnings {text} {
  set found {}
  set warning ""
  foreach line [split $text \n] {
    if {[regexp {^Warning: (.*)$} $line -> warning]} {
      dict set found $warning {}
    } elseif {$warning ne "" && [regexp {^\s+(\S+)} $line -> item]} {
      dict lappend found $warning $item
    } else {
      set warning ""
    }
  }
  return $found
}

# Inputs that some set_max_delay starts from, as the timer holds them
proc max_delay_inputs {file} {
  write_sdc $file
  set handle [open $file]
  set text [regsub -all {\\\n\s*} [read $handle] " "]
  close $handle
  set ports {}
  foreach line [regexp -all -inline -line {^set_max_delay.*$} $text] {
    if {[regexp {\-from (.*?)(?: -to | -through |\s+[0-9.]+$)} $line -> from]} {
      foreach {match names} [regexp -all -inline {get_ports \{([^\}]*)\}} $from] {
        lappend ports {*}$names
      }
    }
  }
  lsort -unique $ports
}

proc bounded_item {warning item bounded} {
  if {[string match "*missing set_input_delay*" $warning]} {
    return [expr {$item in $bounded}]
  }
  if {[string match "*unconstrained endpoint*" $warning]} {
    set starts [get_fanin -to [get_pins $item] -startpoints_only -flat]
    if {![llength $starts]} {
      return 0
    }
    foreach start $starts {
      if {[get_full_name $start] ni $bounded} {
        return 0
      }
    }
    return 1
  }
  return 0
}

# Macros inside the core, on the manufacturing grid, and clear of each
# other's outline and halo
proc check_macros {} {
  set block [ord::get_db_block]
  lassign [lmap value [core_box] { dbu $value }] core_llx core_lly core_urx core_ury
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set llx [$box xMin]
    set lly [$box yMin]
    set urx [$box xMax]
    set ury [$box yMax]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {$llx < $core_llx || $lly < $core_lly || $urx > $core_urx || $ury > $core_ury} {
      lappend faults "$name lies outside the core"
    }
    if {$llx % $grid || $lly % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    lassign {0 0 0 0} halo_left halo_bottom halo_right halo_top
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] halo_left halo_bottom halo_right halo_top
    }
    foreach other $boxes {
      lassign $other other_name x1 y1 x2 y2 h1 h2 h3 h4
      if {$llx - $halo_left < $x2 && $x1 < $urx + $halo_right && $lly - $halo_bottom < $y2 && $y1 < $ury + $halo_top} {
        lappend faults "$name or its halo overlaps $other_name"
      } elseif {$x1 - $h1 < $urx && $llx < $x2 + $h3 && $y1 - $h2 < $ury && $lly < $y2 + $h4} {
        lappend faults "$name overlaps the halo of $other_name"
      }
    }
    lappend boxes [list $name $llx $lly $urx $ury $halo_left $halo_bottom $halo_right $halo_top]
  }
  if {[llength $faults]} {
    error "macros: [join $faults {; }]"
  }
  puts "macros: [llength $boxes] placed legally"
}

# Every supply pin on its net, and each net one connected grid
proc check_supplies {report {floorplanning 0}} {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $floating]} {
    error "supplies: [llength $floating] supply pins on no net, first [lindex $floating 0]"
  }
  foreach net {VDD VSS} {
    if {$floorplanning} {
      check_power_grid -net $net -floorplanning -error_file $report.$net
    } else {
      check_power_grid -net $net -error_file $report.$net
    }
  }
}

# The platform prices clock wires at 51 ohm/um, while the tree is routed
# on M5 at 19
proc set_parasitics {} {
  global design
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $design(clock_wire_layer)
  set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
}

# -----------------------------------------------------------------------------
# Databases
# -----------------------------------------------------------------------------
proc load_stage {name} {
  read_views
  read_db $::results/$name.odb
  restrict_cells
  read_constraints
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    reread_constraints
  }
  set_parasitics
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

proc die_box {} {
  set block [ord::get_db_block]
  set box [$block getDieArea]
  set unit [$block getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $unit} }
}

proc core_box {} {
  set block [ord::get_db_block]
  set box [$block getCoreArea]
  set unit [$block getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $unit} }
}

# Extent of the rows, in microns
proc rows_box {} {
  set box {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    set corners [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]
    if {$box eq ""} {
      set box $corners
    } else {
      lassign $box llx lly urx ury
      set box [list [expr {min($llx, [lindex $corners 0])}] [expr {min($lly, [lindex $corners 1])}] \
        [expr {max($urx, [lindex $corners 2])}] [expr {max($ury, [lindex $corners 3])}]]
    }
  }
  lmap value $box { microns $value }
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}
