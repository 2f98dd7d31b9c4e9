# =============================================================================
# handoff.tcl    Netlist, constraints and pin order of a routed level
# =============================================================================

source flow/stage.tcl
set clock_tree_built 1
load_stage 10_eco
read_spef $results/10_eco.spef

set out $::env(HANDOFF)
write_verilog -remove_cells $route(fill_masters) $out/$design(top).v
foreach mode $design(modes) {
  write_sdc -mode $mode $out/$design(top).$mode.sdc
}

# Pin order: each signal port with its layer, edge and centre, along each
# edge. The supply pins are straps across the block and stand in the LEF.
set block [ord::get_db_block]
lassign [die_box] llx lly urx ury
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set distances [list [expr {$x - $llx}] west [expr {$urx - $x}] east [expr {$y - $lly}] south [expr {$ury - $y}] north]
      set edge [lindex [lsort -real -stride 2 -index 0 $distances] 1]
      set along [expr {$edge in {east west} ? $y : $x}]
      lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] $x $y]
    }
  }
}
set handle [open $out/$design(top).pins w]
puts $handle [format "%-6s %-28s %-7s %-5s %10s %10s" edge port dir layer x_um y_um]
foreach row [lsort -index 0 [lsort -real -index 1 $rows]] {
  lassign $row edge along name direction layer x y
  puts $handle [format "%-6s %-28s %-7s %-5s %10.3f %10.3f" $edge $name $direction $layer $x $y]
}
close $handle
