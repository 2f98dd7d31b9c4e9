# =============================================================================
# ir.tcl    Static drop estimate of a placed level
# =============================================================================

source flow/stage.tcl
load_stage 5_place
estimate_parasitics -placement

# M8 and M9 carry no resistance in the platform's values
set_layer_rc -layer M8 -resistance $ir(m8_resistance)
set_layer_rc -layer M9 -resistance $ir(m9_resistance)

set scene $design(corner)_func
set_power_activity -global -activity $ir(activity)
foreach {master power} $ir(macro_power) {
  foreach inst [instances_of $master] {
    set_pdnsim_inst_power -inst [$inst getName] -corner $scene -power $power
  }
}
if {$ir(source_type) eq "BUMPS"} {
  set_pdnsim_source_settings -bump_dx $ir(bump_pitch) -bump_dy $ir(bump_pitch) \
    -bump_size $ir(bump_size) -bump_interval 1
}

set out [open $results/6_ir.rpt w]
report_power -scene $scene > $results/6_ir.power.rpt
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $ir(supply) : 0.0}]
  set_pdnsim_net_voltage -net $net -corner $scene -voltage $volts
  utl::teeStringBegin
  analyze_power_grid -net $net -corner $scene -source_type $ir(source_type) \
    -voltage_file $results/6_ir.$net.csv
  set text [utl::teeStringEnd]
  regexp {Worstcase IR drop: (\S+)} $text -> drop
  regexp {Total power\s*: (\S+)} $text -> power
  set share [expr {100.0 * $drop / $ir(supply)}]
  puts $out [format "%-4s %8.2f mW %8.2f mV %6.2f %% of %.2f V, limit %.1f %%" \
    $net [expr {$power * 1e3}] [expr {$drop * 1e3}] $share $ir(supply) $ir(limit_pct)]
  if {$share > $ir(limit_pct)} {
    close $out
    error "ir: $net drops $share % against $ir(limit_pct) %"
  }
}
close $out
puts [read_text_file $results/6_ir.rpt]
