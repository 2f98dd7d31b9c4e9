# =============================================================================
# flat_timing.tcl    Timing of the whole design across the slices
# =============================================================================

set corner  $::env(CORNER)
set mode    $::env(MODE)
set library $::env(LIBRARY)
set prefix  $::env(REPORT)

foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC} {
  if {![file readable $::env($name)]} {
    error "flat: $name $::env($name) is missing"
  }
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
foreach vt {RVT LVT} {
  foreach lib [lsort [glob $library/lib/*_${vt}_${corner}_nldm_*.lib]] {
    read_liberty $lib
  }
}
foreach lib [lsort [glob $library/macros/*.lib]] {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pagg_top

# Taps and fill have no Liberty view. Any other cell without one would
# leave its paths out.
set unbound {}
foreach cell [get_cells -hierarchical *] {
  if {[$cell is_leaf] && [$cell liberty_cell] eq "NULL"} {
    set master [get_property $cell ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      lappend unbound "[get_full_name $cell] ($master)"
    }
  }
}
if {[llength $unbound]} {
  error "flat: [llength $unbound] cells without Liberty, first [lindex $unbound 0]"
}
set slices {}
foreach cell [get_cells -filter "ref_name == pagg_slice" *] {
  lappend slices [get_full_name $cell]
}
if {[llength $slices] != 4} {
  error "flat: [llength $slices] slices found, 4 expected"
}

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------
proc read_parasitics {} {
  global slices
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
}

# With a clock tree the port budgets count from the mean register arrival,
# which needs the wires before the constraints. Loads set by the
# constraints count only once the wires are read again.
set ::clock_tree_built $::env(PROPAGATED)
if {$::clock_tree_built} {
  read_parasitics
}
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_parasitics

# The top's constraints derate only its own SRAMs. The slices' register
# files have a typical view alone too, so they take the same 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# Completeness
# -----------------------------------------------------------------------------
set faults {}

# Drivers without wires. Unused inputs and open outputs have no load, and
# so no wire to annotate.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  set ends [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
  set loads [lsearch -all -inline -not -exact [lmap end $ends { get_full_name $end }] $name]
  expr {[llength $loads] > 0}
}

with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $text \n] {
  if {[regexp {^\s+(\S+)$} $line -> name] && [loaded $name]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  lappend faults "[llength $bare] drivers without parasitics, first [lindex $bare 0]"
}

# check_setup lists the resets, which only set_max_delay bounds: an item
# passes where a timed path starts or ends at it. Behind a clock tree it
# also lists the input bits that drive nothing.
proc timed {direction name} {
  if {$direction eq "from"} {
    set object [get_ports -quiet $name]
  } else {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
  }
  if {$object eq ""} {
    return 0
  }
  set paths [find_timing_paths -$direction $object -path_delay max -group_path_count 1]
  expr {[llength $paths] > 0}
}

# A spare flop's clock pin counts as unclocked by design while a tie cell
# drives it (design specification, section 7.6)
proc tied_spare_clock {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || ![string match {*spare_*/CLK} $name]} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[string match TIELO* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

with_output_to_variable text { check_setup -verbose }
set warning ""
set bounded 0
set unused 0
set spare_clocks 0
set open {}
foreach line [split $text \n] {
  if {[regexp {^Warning: (.*)$} $line -> warning]} {
    continue
  }
  if {$warning ne "" && [regexp {^\s+(\S+)} $line -> item]} {
    if {[string match "*missing set_input_delay*" $warning] && [timed from $item]} {
      incr bounded
    } elseif {[string match "*unconstrained endpoint*" $warning] && [timed to $item]} {
      incr bounded
    } elseif {[string match "*unclocked register*" $warning] && [tied_spare_clock $item]} {
      incr spare_clocks
    } elseif {[string match "*unconstrained endpoint*" $warning] && [llength [get_ports -quiet $item]]
              && [get_property [get_ports $item] direction] eq "input" && ![loaded $item]} {
      incr unused
    } else {
      dict lappend open $warning $item
    }
  } elseif {[string trim $line] ne ""} {
    dict lappend open [string trim $line] {}
  }
}
dict for {warning items} $open {
  lappend faults "check_setup: $warning ([llength $items] left, first [lindex $items 0])"
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  -fields {slew capacitance fanout} -no_line_splits > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  -fields {slew capacitance fanout} -no_line_splits > $prefix.hold.rpt

set setup [worst_slack -max]
set hold  [worst_slack -min]
set endpoints [sta::endpoint_count]
if {$setup > 1e6 || $hold > 1e6} {
  lappend faults "no timed path"
}
if {$setup < 0} {
  lappend faults [format "setup slack %.1f ps" $setup]
}
if {$hold < 0} {
  lappend faults [format "hold slack %.1f ps" $hold]
}

# -----------------------------------------------------------------------------
# Slice boundary
# -----------------------------------------------------------------------------
# For each slice port, counted from the mean clock arrival at that slice's
# registers: the earliest data at an input, and the earliest time at which
# the top's capturing registers allow an output to change. These bound the
# slice's own minimum budgets.
proc arrival_pair {text edge} {
  if {[regexp "\\(core_clk \\^\\) $edge (\\S+):(\\S+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

proc earliest_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set times {}
  foreach edge {r f} {
    set pair [arrival_pair $text $edge]
    if {[llength $pair]} {
      lappend times [lindex $pair 0]
    }
  }
  if {![llength $times]} {
    return ""
  }
  tcl::mathfunc::min {*}$times
}

set boundary [open $prefix.boundary.rpt w]
puts $boundary "Slice ports against the mean clock arrival at the slice's registers, $mode $corner"
puts $boundary [format "%-10s %-4s %-22s %6s %10s" slice side group pins ps]
foreach slice $slices {
  set clock_times {}
  foreach pin [all_registers -clock_pins] {
    if {![string match $slice/* [get_full_name $pin]]} {
      continue
    }
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set pair [arrival_pair $text r]
    if {[llength $pair]} {
      lappend clock_times [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
    }
  }
  if {![llength $clock_times]} {
    lappend faults "boundary: no register clock arrival in $slice"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$clock_times] / [llength $clock_times]}]
  puts $boundary [format "%-10s %-4s %-22s %6d %10.1f" $slice clk "register mean" [llength $clock_times] $mean]

  # Inputs: earliest arrival. Outputs: earliest allowed change, the pin's
  # arrival less the hold slack of its worst path.
  set groups {}
  foreach pin [get_pins $slice/*] {
    regsub {\[\d+\]$} [lindex [split [get_full_name $pin] /] end] {} group
    if {$group in {core_clk core_rst_n}} {
      continue
    }
    set time [earliest_arrival $pin]
    if {$time eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      dict lappend groups [list in $group] [expr {$time - $mean}]
    } else {
      set paths [find_timing_paths -through $pin -path_delay min -group_path_count 1]
      if {[llength $paths]} {
        set slack [get_property [lindex $paths 0] slack]
        dict lappend groups [list out $group] [expr {$time - $slack - $mean}]
      }
    }
  }
  dict for {key values} $groups {
    lassign $key side group
    set worst [expr {$side eq "in" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
    puts $boundary [format "%-10s %-4s %-22s %6d %10.1f" $slice $side $group [llength $values] $worst]
  }
}
close $boundary

set out [open $prefix.summary w]
puts $out [format "%-22s %10s" mode $mode]
puts $out [format "%-22s %10s" corner $corner]
puts $out [format "%-22s %10.1f ps" setup_slack $setup]
puts $out [format "%-22s %10.1f ps" setup_tns [total_negative_slack -max]]
puts $out [format "%-22s %10.1f ps" hold_slack $hold]
puts $out [format "%-22s %10.1f ps" hold_tns [total_negative_slack -min]]
puts $out [format "%-22s %10d" endpoints $endpoints]
puts $out [format "%-22s %10d" bounded_by_max_delay $bounded]
puts $out [format "%-22s %10d" unused_inputs $unused]
puts $out [format "%-22s %10d" spare_clock_pins $spare_clocks]
foreach fault $faults {
  puts $out "fault: $fault"
}
close $out

puts [format "flat %-5s %-2s  setup %8.1f ps  hold %8.1f ps  %s" $mode $corner $setup $hold \
  [expr {[llength $faults] ? "FAIL: [lindex $faults 0]" : "pass"}]]
if {[llength $faults]} {
  exit 1
}
