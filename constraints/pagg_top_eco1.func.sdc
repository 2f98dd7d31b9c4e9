# =============================================================================
# pagg_top_eco1.func.sdc    Top level after ECO 1, functional mode
# =============================================================================
# Times in ps, capacitances in fF.

source [file join [file dirname [info script]] pagg_top.func.sdc]

# -----------------------------------------------------------------------------
# STATUS snapshot register
# -----------------------------------------------------------------------------
# It is loaded with the counters' snapshot registers under the same
# handshake, so the crossing from its hold register is bounded as theirs is.
set status_snapshot [get_cells -hierarchical {*status_q*}]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $status_snapshot 1250
set_false_path -hold -from [get_clocks core_clk] -to $status_snapshot
