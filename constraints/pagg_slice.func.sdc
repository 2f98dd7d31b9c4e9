# =============================================================================
# pagg_slice.func.sdc    Slice partition, functional mode
# =============================================================================
# Times in ps, capacitances in fF.

# -----------------------------------------------------------------------------
# core_clk
# -----------------------------------------------------------------------------
# The functional period: 1250 ps in the 800 MHz grade. A speed grade's own
# mode file sets core_period before it sources this one.
if {![info exists core_period]} {
  set core_period 1250
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

source [file join [file dirname [info script]] pagg_common.sdc]

# The register file has a typical view only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# Ports on core_clk
# -----------------------------------------------------------------------------
# Half the period each way, counted from the mean clock arrival. Registers
# of the top launch every input, and their data reaches the pins no earlier
# than 20 ps after this mean, so the inputs get no hold padding below it.
source /opt/signoff/sdc.tcl
set core    [at_mean_arrival core_clk]
set inputs  [delete_from_list [all_inputs] [get_ports {core_clk core_rst_n}]]
set outputs [all_outputs]

set_input_delay  {*}$core -min  20 $inputs
set_input_delay  {*}$core -max [expr {$core_period / 2}] $inputs
set_output_delay {*}$core -min   0 $outputs
set_output_delay {*}$core -max [expr {$core_period / 2}] $outputs

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------
# core_rst_n is asynchronous at the pin and feeds only the first stage of the
# reset synchronizer. It is bounded to one period in place of a port budget.
# Hold is not checked, because the pin has no timing relation to the clock
# and the second stage resolves a metastable first stage.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
