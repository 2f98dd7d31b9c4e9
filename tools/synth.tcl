# =============================================================================
# synth.tcl    gatesyn script for one level of rukwa-pagg
# =============================================================================

foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> key value]} { error "synth.tcl: '$word' is not KEY=VALUE" }
    set option($key) $value
}
foreach key {top out lib sdc rtl macros} {
    if {![info exists option($key)]} { error "synth.tcl: $key= is missing" }
}
if {![info exists option(blackbox)]} { set option(blackbox) {} }
if {![info exists option(keep)]} { set option(keep) {} }
if {![info exists option(threads)]} { set option(threads) 8 }
if {![info exists option(goal)] || $option(goal) eq ""} { set option(goal) balanced }
file mkdir $option(out)

set_thread_count $option(threads)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# RVT comes first, so it sets the units and wins ties. Macros' views come last
# because they are in ns and pF.
foreach vt {RVT LVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $option(lib)/lib/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib] 0]
    }
}
foreach macro $option(macros) {
    read_liberty $option(lib)/macros/$macro.lib
}

read_lef -tech $option(lib)/lef/asap7_tech_1x_201209.lef
read_lef $option(lib)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $option(lib)/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $option(macros) {
    read_lef $option(lib)/macros/$macro.lef
}

# -----------------------------------------------------------------------------
# Cell choice
# -----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, so scan replacement could not swap it. Scan flops
# are left to scan insertion, and every sequential cell stays RVT so that
# flops and clock gates keep the slower, lower-leakage threshold.
set_dont_use -quiet {
    *_ASAP7_75t_SL
    DFFHQx4_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    DFF*_ASAP7_75t_L
    DHL*_ASAP7_75t_L
    DLL*_ASAP7_75t_L
    ICG*_ASAP7_75t_L
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# -----------------------------------------------------------------------------
# Registers and clock gates
# -----------------------------------------------------------------------------
# Registers keep their names and are never merged or dropped as constant, so
# the sign-off RTL comparison can pair them. Both settings must precede the
# link.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Inferred gates get SE tied low. Scan insertion must join them to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------
set sources [list -top $option(top)]
if {[info exists option(defines)]} {
    foreach name $option(defines) { lappend sources -define $name }
}
foreach box $option(blackbox) { lappend sources -blackbox $box }
read_rtl {*}$sources {*}$option(rtl)

# Modules built apart. Their names stay in the flat netlist as prefixes.
if {[llength $option(keep)]} {
    set_keep_hierarchy {*}$option(keep)
}

# The SDC sources the sign-off command's sdc.tcl for its port budgets
read_sdc -read_dir /opt/signoff $option(sdc)

# Port budgets count from the registers' mean clock arrival. gatesyn counts
# them from the clock source and takes the estimated tree depth off every
# output budget unless the clocks arrive as given.
set_clock_latency 0 [all_clocks]

# -----------------------------------------------------------------------------
# Synthesis and results
# -----------------------------------------------------------------------------
synthesize -stages $option(out)/stages -goal $option(goal)

report_results                 > $option(out)/results.txt
report_cell_usage              > $option(out)/cells.txt
report_estimate -path_count 4  > $option(out)/estimate.txt
report_checks -path_count 10   > $option(out)/paths.txt
write_register_record            $option(out)/registers.tsv
write_netlist -flat -paths       $option(out)/synth.v
