# =============================================================================
# eco1.tcl    ECO 1: credit overflow flag and STATUS register
# =============================================================================

source flow/stage.tcl
source flow/report.tcl
source flow/scan.tcl
source flow/scan_order.tcl
set_corners $route(corners)
set clock_tree_built 1

read_views
read_db $::env(START_ODB)
restrict_cells
read_constraints
reread_constraints
set_parasitics
read_spef $::env(START_SPEF)
unset_dont_use [get_lib_cells $cts(hold_cells)]

set block [ord::get_db_block]
set prefix eco1
set added {}
set touched {}

# -----------------------------------------------------------------------------
# Objects of the start database
# -----------------------------------------------------------------------------
# Registers keep the RTL's names with the synthesis suffix after '$'. The
# database escapes the brackets of bus bits.
array set register {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cut [string first {$} $name]
  if {$cut > 0} {
    lappend register([string range $name 0 [expr {$cut - 1}]]) $inst
  }
}

proc find_register {name} {
  global register
  if {![info exists register($name)]} {
    error "eco: no register $name in the start database"
  }
  if {[llength $register($name)] != 1} {
    error "eco: [llength $register($name)] registers named $name"
  }
  return $register($name)
}

proc registers_like {pattern} {
  global register
  set found {}
  foreach name [lsort -dictionary [array names register $pattern]] {
    lappend found {*}$register($name)
  }
  if {![llength $found]} {
    error "eco: no register matches $pattern"
  }
  return $found
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is on no net"
  }
  return $net
}

# Inverted output of a register: every flop of the level has QN alone
proc register_qn {name} {
  pin_net [find_register $name] QN
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

proc new_net {name} {
  global block prefix
  set net [odb::dbNet_create $block ${prefix}_net_$name]
  if {$net eq "NULL"} {
    error "eco: net ${prefix}_net_$name exists already"
  }
  return $net
}

# A new cell with its pins on the nets given; an output pin named with a
# plain word gets a new net of that name
proc add_cell {name master pins} {
  global block prefix added
  set inst [odb::dbInst_create $block [find_master $master] $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists already"
  }
  set outputs {}
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    if {![string match *_p_odb__dbNet $net]} {
      set net [new_net $net]
    }
    $iterm connect $net
    touch $net
    lappend outputs $net
  }
  lappend added $inst
  return $inst
}

proc gate {name master pins} {
  global prefix
  add_cell ${prefix}_$name $master $pins
}

proc output {inst pin} {
  pin_net $inst $pin
}

proc touch {net} {
  global touched
  if {[$net getName] ni [lmap item $touched { $item getName }]} {
    lappend touched $net
  }
}

# The register's function input moved behind a new gate: returns the old
# net and leaves the pin free for the gate's output
proc free_data_pin {name} {
  set inst [find_register $name]
  set iterm [$inst findITerm D]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: $name/D is on no net"
  }
  $iterm disconnect
  touch $net
  return [list $inst $net]
}

proc nearest {insts point} {
  lassign $point x y
  set best ""
  set best_distance 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc centre {insts} {
  set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
  list [expr {round([tcl::mathfunc::avg {*}$xs])}] [expr {round([tcl::mathfunc::avg {*}$ys])}]
}

proc tcl::mathfunc::avg {args} {
  expr {[tcl::mathop::+ {*}$args] / double([llength $args])}
}

# A new flop takes its neighbour's clock net and scan enable, and enters
# the neighbour's chain just ahead of it
proc add_flop {name master data output neighbour} {
  set clock [pin_net $neighbour CLK]
  set enable [pin_net $neighbour SE]
  set scan_in [pin_net $neighbour SI]
  set inst [add_cell $name $master [list D $data CLK $clock SE $enable SI $scan_in QN $output]]
  [$neighbour findITerm SI] disconnect
  [$neighbour findITerm SI] connect [output $inst QN]
  touch [output $inst QN]
  return $inst
}

proc place_near {inst point} {
  lassign $point x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc report_line {out args} {
  puts $out [format {*}$args]
  puts [format {*}$args]
}

# -----------------------------------------------------------------------------
# Start figures
# -----------------------------------------------------------------------------
proc worst_slack {side} {
  set worst {}
  foreach scene [sta::scenes] {
    set slack [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set out [open $results/eco1.rpt w]
report_line $out "%-30s %10.1f ps" start_setup_slack [worst_slack max]
report_line $out "%-30s %10.1f ps" start_hold_slack [worst_slack min]
# Start cells, fill aside, for the changes counted at the end
array set start_cell {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    set start_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Core: credit overflow flag
# -----------------------------------------------------------------------------
# lost = held_sum > 255 + spend. With held[7:4] all ones and the carry of
# held[3:0] + returned, held_sum is 256 or more; it is exactly 256 when the
# low sum is zero, and only then does a start keep the credit. The adder
# alternates polarity from stage to stage, since the flops give QN alone.
set held_n     [lmap bit {0 1 2 3 4 5 6 7} { register_qn u_packer.u_egress.held_q\[$bit\] }]
set count_n    [lmap bit {0 1 2 3} { register_qn u_packer.u_egress.credit_count_q\[$bit\] }]
set valid_n    [register_qn u_packer.u_egress.credit_valid_q]
set state_n    [lmap bit {0 1} { register_qn u_packer.drain_state_q\[$bit\] }]
set reserved_n [lmap bit {0 1} { register_qn u_packer.u_egress.reserved_q\[$bit\] }]
set limit_n    [lmap bit {0 1 2 3 4 5 6 7} { register_qn u_cdc_config.core_credit_limit\[$bit\] }]
set core_reset [register_qn u_sync_core_reset.stage2_q]

# Returned credits, gated by their valid
set c0 [gate credit_return0_n OR2x2_ASAP7_75t_R [list A $valid_n B [lindex $count_n 0] Y credit_return0_n]]
set c1 [gate credit_return1_n OR2x2_ASAP7_75t_R [list A $valid_n B [lindex $count_n 1] Y credit_return1_n]]
set c2 [gate credit_return2 NOR2xp33_ASAP7_75t_R [list A $valid_n B [lindex $count_n 2] Y credit_return2]]
set c3 [gate credit_return3_n OR2x2_ASAP7_75t_R [list A $valid_n B [lindex $count_n 3] Y credit_return3_n]]

# held[3:0] + returned
set carry0 [gate credit_carry0_n OR2x2_ASAP7_75t_R \
  [list A [lindex $held_n 0] B [output $c0 Y] Y credit_carry0_n]]
set sum0 [gate credit_sum0 XOR2xp5_ASAP7_75t_R \
  [list A [lindex $held_n 0] B [output $c0 Y] Y credit_sum0]]
set add1 [gate credit_add1 FAx1_ASAP7_75t_R \
  [list A [lindex $held_n 1] B [output $c1 Y] CI [output $carry0 Y] CON credit_carry1 SN credit_sum1]]
set held2 [gate credit_held2 INVx1_ASAP7_75t_R [list A [lindex $held_n 2] Y credit_held2]]
set add2 [gate credit_add2 FAx1_ASAP7_75t_R \
  [list A [output $held2 Y] B [output $c2 Y] CI [output $add1 CON] CON credit_carry2_n SN credit_sum2_n]]
set add3 [gate credit_add3 FAx1_ASAP7_75t_R \
  [list A [lindex $held_n 3] B [output $c3 Y] CI [output $add2 CON] CON credit_carry3 SN credit_sum3]]
set sum2 [gate credit_sum2 INVx1_ASAP7_75t_R [list A [output $add2 SN] Y credit_sum2]]
set low_zero [gate credit_low_zero NOR4xp25_ASAP7_75t_R \
  [list A [output $sum0 Y] B [output $add1 SN] C [output $sum2 Y] D [output $add3 SN] Y credit_low_zero]]
set high_full [gate credit_high_full NOR4xp25_ASAP7_75t_R \
  [list A [lindex $held_n 4] B [lindex $held_n 5] C [lindex $held_n 6] D [lindex $held_n 7] Y credit_high_full]]

# A message start: header state, room in the output buffer and a limit
# above 0 (held above 0 follows from held[7:4] all ones)
set state1 [gate credit_state1 INVx1_ASAP7_75t_R [list A [lindex $state_n 1] Y credit_state1]]
set header [gate credit_header NOR2xp33_ASAP7_75t_R [list A [lindex $state_n 0] B [output $state1 Y] Y credit_header]]
set room [gate credit_room OR2x2_ASAP7_75t_R [list A [lindex $reserved_n 0] B [lindex $reserved_n 1] Y credit_room]]
set limit_low [gate credit_limit_low_zero AND4x1_ASAP7_75t_R \
  [list A [lindex $limit_n 0] B [lindex $limit_n 1] C [lindex $limit_n 2] D [lindex $limit_n 3] Y credit_limit_low_zero]]
set limit_high [gate credit_limit_high_zero AND4x1_ASAP7_75t_R \
  [list A [lindex $limit_n 4] B [lindex $limit_n 5] C [lindex $limit_n 6] D [lindex $limit_n 7] Y credit_limit_high_zero]]
set limit [gate credit_limit_open NAND2xp33_ASAP7_75t_R \
  [list A [output $limit_low Y] B [output $limit_high Y] Y credit_limit_open]]
set start [gate credit_start AND3x1_ASAP7_75t_R \
  [list A [output $header Y] B [output $room Y] C [output $limit Y] Y credit_start]]

set kept [gate credit_kept_n NAND2xp33_ASAP7_75t_R \
  [list A [output $start Y] B [output $low_zero Y] Y credit_kept_n]]
set lost [gate credit_lost_n NAND3xp33_ASAP7_75t_R \
  [list A [output $high_full Y] B [output $add3 CON] C [output $kept Y] Y credit_lost_n]]

# Set on a loss, cleared by the core reset: the flop's own QN closes the loop
set overflow_neighbour [nearest [registers_like {u_packer.u_egress.held_q\[*\]}] \
  [centre [registers_like {u_packer.u_egress.held_q\[*\]}]]]
set overflow_next [new_net overflow_next]
set overflow [add_flop {u_packer.u_egress.overflow_q$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_R $overflow_next \
  overflow_n $overflow_neighbour]
set flag_set [gate overflow_set AOI21xp33_ASAP7_75t_R \
  [list A1 [output $overflow QN] A2 [output $lost Y] B $core_reset Y $overflow_next]]

set core_cells [list $c0 $c1 $c2 $c3 $carry0 $sum0 $add1 $held2 $add2 $add3 $sum2 $low_zero $high_full \
  $state1 $header $room $limit_low $limit_high $limit $start $kept $lost $flag_set]
set core_place [centre [registers_like {u_packer.u_egress.held_q\[*\]}]]
foreach inst [concat $core_cells [list $overflow]] {
  place_near $inst $core_place
}

# -----------------------------------------------------------------------------
# Snapshot hold register: the flag beside the counters
# -----------------------------------------------------------------------------
# The counters' hold flops sit behind the snapshot's clock gate, which
# loads them in the cycle that the handshake takes
set hold_registers [registers_like {u_cdc_snapshot.held_q\[*\]}]
set status_neighbour [nearest $hold_registers [$overflow getLocation]]
set flag [gate status_flag INVx1_ASAP7_75t_R [list A [output $overflow QN] Y status_flag]]
set held_status [add_flop {u_cdc_snapshot.held_status_q$_DFFE_PP_} SDFHx1_ASAP7_75t_R \
  [output $flag Y] held_status_n $status_neighbour]
foreach inst [list $flag $held_status] {
  place_near $inst [$status_neighbour getLocation]
}

# -----------------------------------------------------------------------------
# Ring: STATUS snapshot register
# -----------------------------------------------------------------------------
# Loaded with the counters' snapshot registers when the ring sees the
# acknowledge, cleared by the ring reset
set request_n  [register_qn u_cdc_snapshot.u_snapshot.request_q]
set seen_n     [register_qn u_cdc_snapshot.u_snapshot.u_sync_acknowledge.stage2_q]
set ring_reset [register_qn u_sync_ring_reset.stage2_q]
set snapshot_registers [registers_like {u_ring_stats.snapshot_q\[*\]}]
set data_registers [registers_like {u_ring_stats.out_data\[*\]}]
set ring_place [centre $data_registers]

set load [gate status_load NOR2xp33_ASAP7_75t_R [list A $request_n B $seen_n Y status_load]]
set hold [gate status_hold OR2x2_ASAP7_75t_R [list A $request_n B $seen_n Y status_hold]]
set status_next [new_net status_next]
set status_neighbour [nearest $snapshot_registers $ring_place]
set status_mux_n [new_net status_mux_n]
set status [add_flop {u_ring_stats.status_q$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_R $status_next \
  status_n $status_neighbour]
set mux [gate status_mux AO22x1_ASAP7_75t_R \
  [list A1 [output $load Y] A2 [output $held_status QN] B1 [output $hold Y] B2 [output $status QN] Y $status_mux_n]]
set status_reset [gate status_reset NOR2xp33_ASAP7_75t_R [list A $ring_reset B $status_mux_n Y $status_next]]
foreach inst [list $load $hold $status $mux $status_reset] {
  place_near $inst [$status_neighbour getLocation]
}

# -----------------------------------------------------------------------------
# Ring: read of index 0x0E
# -----------------------------------------------------------------------------
# A read frame with hop count 0 at index 0x0E, out of the ring reset. The
# old logic does not serve 0x0E, so its next frame there is the frame as it
# came in: the read sets done, clears data[31:1] and puts STATUS on data[0].
set valid_n [register_qn u_ring_config.out_valid]
set write_n [register_qn u_ring_config.out_write]
set done_n  [register_qn u_ring_config.out_done]
set addr_n  [lmap bit {0 1 2 3 4 5 6 7} { register_qn u_ring_config.out_addr\[$bit\] }]

set match_a [gate status_read_a AND4x1_ASAP7_75t_R \
  [list A $write_n B $done_n C [lindex $addr_n 7] D [lindex $addr_n 6] Y status_read_a]]
set match_b [gate status_read_b AND3x1_ASAP7_75t_R \
  [list A [lindex $addr_n 5] B [lindex $addr_n 4] C [lindex $addr_n 0] Y status_read_b]]
set match_c [gate status_read_c NOR5xp2_ASAP7_75t_R \
  [list A $valid_n B [lindex $addr_n 3] C [lindex $addr_n 2] D [lindex $addr_n 1] E $ring_reset Y status_read_c]]
set read [gate status_read AND3x1_ASAP7_75t_R \
  [list A [output $match_a Y] B [output $match_b Y] C [output $match_c Y] Y status_read]]
set read_n [gate status_read_n INVx4_ASAP7_75t_R [list A [output $read Y] Y status_read_n]]
set ring_cells [list $match_a $match_b $match_c $read $read_n]

lassign [free_data_pin u_ring_stats.out_done] done_register done_old
set done_gate [gate status_done OR2x2_ASAP7_75t_R [list A $done_old B [output $read Y] Y status_done]]
[$done_register findITerm D] connect [output $done_gate Y]
place_near $done_gate [$done_register getLocation]

lassign [free_data_pin {u_ring_stats.out_data[0]}] bit_register bit_old
set value [gate status_value NOR2xp33_ASAP7_75t_R [list A [output $status QN] B [output $read_n Y] Y status_value]]
set bit_gate [gate status_data0 AO21x1_ASAP7_75t_R \
  [list A1 $bit_old A2 [output $read_n Y] B [output $value Y] Y status_data0]]
[$bit_register findITerm D] connect [output $bit_gate Y]
place_near $value [$bit_register getLocation]
place_near $bit_gate [$bit_register getLocation]

for {set bit 1} {$bit < 32} {incr bit} {
  lassign [free_data_pin u_ring_stats.out_data\[$bit\]] bit_register bit_old
  set bit_gate [gate status_data$bit AND2x2_ASAP7_75t_R [list A $bit_old B [output $read_n Y] Y status_data$bit]]
  [$bit_register findITerm D] connect [output $bit_gate Y]
  place_near $bit_gate [$bit_register getLocation]
}
foreach inst $ring_cells {
  place_near $inst $ring_place
}

# The ECO's constraints name the new registers, so they are read once the
# registers exist
set ::env(SDC_FUNC) $::env(ECO_SDC_FUNC)
set ::env(SDC_SHIFT) $::env(ECO_SDC_SHIFT)
reread_constraints

# -----------------------------------------------------------------------------
# Placement: only the new cells move
# -----------------------------------------------------------------------------
# Each new gate starts at the mean place of the cells on its nets, in the
# order made, so that it sits between the registers that it joins
proc place_between {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] in {PLACED LOCKED FIXED}} {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs]} {
    place_near $inst [list [expr {round([tcl::mathfunc::avg {*}$xs])}] [expr {round([tcl::mathfunc::avg {*}$ys])}]]
  }
}

foreach inst $added {
  if {![[$inst getMaster] isSequential]} {
    place_between $inst
  }
}

global_connect
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed are taken out and routed again
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $results/eco1.congestion.rpt

report_line $out "%-30s %10d" cells_added [llength $added]
report_line $out "%-30s %10d" nets_touched [llength $touched]
foreach inst $added {
  lassign [$inst getLocation] x y
  report_line $out "added %-52s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [microns $x] [microns $y]
}

# -----------------------------------------------------------------------------
# Scan chains with the new flops
# -----------------------------------------------------------------------------
set chains [open $results/eco1.chains.rpt w]
puts $chains [format "%-6s %-10s %-14s %-14s %6s %10s" chain clock in out flops length_um]
set chain_index 0
set new_flops [list $overflow $held_status $status]
set stitched {}
foreach chain $scan(chains) {
  lassign $chain clock scan_in scan_out
  lassign [trace_scan_chain $scan_in $scan_out] head members tail
  set length 0.0
  set last ""
  foreach inst $members {
    if {$inst in $new_flops} {
      lappend stitched [list [$inst getName] $scan_in]
    }
    if {$last ne ""} {
      set length [expr {$length + [manhattan $last $inst]}]
    }
    set last $inst
  }
  puts $chains [format "%-6d %-10s %-14s %-14s %6d %10.1f" $chain_index $clock $scan_in $scan_out \
    [llength $members] $length]
  incr chain_index
}
close $chains
if {[llength $stitched] != [llength $new_flops]} {
  error "eco: [llength $stitched] of [llength $new_flops] new flops found in the chains"
}
foreach item $stitched {
  report_line $out "scan %-52s %s" {*}$item
}

# -----------------------------------------------------------------------------
# Route, then repair on extracted wires
# -----------------------------------------------------------------------------
proc eco_route {report} {
  global route
  for {set attempt 1} {$attempt <= 2} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -droute_end_iter $route(end_iteration) -verbose 1} message]} {
      return
    }
    if {$attempt == 2 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set block [ord::get_db_block]
    foreach {match name} [regexp -all -inline {net (\S+)} $message] {
      set net [$block findNet [string trim $name ".,;'\""]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: route stopped on a pin without access, wires taken out, route again"
  }
}

proc limit_violations {} {
  global eco
  foreach {port value} $eco(case_ports) {
    unset_case_analysis [get_ports $port]
  }
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  foreach {port value} $eco(case_ports) {
    set_case_analysis $value [get_ports $port]
  }
  return $count
}

eco_route $results/eco1.drc.rpt
report_extracted $results/eco1_routed
set setup [worst_slack max]
set hold [worst_slack min]
set limits [limit_violations]
report_line $out "%-30s %10.1f ps" routed_setup_slack $setup
report_line $out "%-30s %10.1f ps" routed_hold_slack $hold
report_line $out "%-30s %10d" routed_limit_violations $limits

# Repairs as in the level's own ECO stage, with only new and resized
# cells free to move
if {$setup < $eco(setup_margin) || $hold < $eco(hold_margin) || $limits > 0} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  if {$limits > 0} {
    foreach {port value} $eco(case_ports) { unset_case_analysis [get_ports $port] }
    repair_design -slew_margin $eco(slew_margin) {*}[tool_options repair_design]
    foreach {port value} $eco(case_ports) { set_case_analysis $value [get_ports $port] }
  }
  if {$setup < $eco(setup_margin)} {
    repair_timing -setup -setup_margin $eco(setup_margin)
  }
  if {[worst_slack min] < $eco(hold_margin)} {
    repair_timing -hold -hold_margin $eco(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -congestion_report_file $results/eco1.repair.congestion.rpt
  eco_route $results/eco1.drc.rpt
}

# -----------------------------------------------------------------------------
# Fill and hand-off
# -----------------------------------------------------------------------------
filler_placement $route(fill_masters)
global_connect
check_routed $results/eco1
check_placement -verbose
check_supplies $results/eco1.grid.rpt
write_db $results/eco1.odb
write_db $results/final.odb
write_def $results/final.def
report_extracted $results/eco1
set setup [worst_slack max]
set hold [worst_slack min]
report_line $out "%-30s %10.1f ps" final_setup_slack $setup
report_line $out "%-30s %10.1f ps" final_hold_slack $hold
report_line $out "%-30s %10d" final_limit_violations [limit_violations]

set counts {added 0 resized 0 moved 0 removed 0}
array set final_cell {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  }
  set name [$inst getName]
  set final_cell($name) 1
  if {![info exists start_cell($name)]} {
    dict incr counts added
    continue
  }
  lassign $start_cell($name) start_master start_place
  if {$master ne $start_master} {
    dict incr counts resized
    report_line $out "resized %-50s %s to %s" $name $start_master $master
  }
  if {[$inst getLocation] ne $start_place} {
    dict incr counts moved
    report_line $out "moved %s" $name
  }
}
foreach name [array names start_cell] {
  if {![info exists final_cell($name)]} {
    dict incr counts removed
    report_line $out "removed %s" $name
  }
}
dict for {what count} $counts {
  report_line $out "%-30s %10d" cells_$what $count
}
close $out
if {[dict get $counts moved] || [dict get $counts removed]} {
  error "eco: start cells were moved or removed, see $results/eco1.rpt"
}
