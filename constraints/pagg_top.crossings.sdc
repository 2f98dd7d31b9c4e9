# =============================================================================
# pagg_top.crossings.sdc    Asynchronous resets and clock crossings of the top
# =============================================================================
# Sourced by both mode files of the top. Times in ps.

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# Both reset pins are asynchronous and feed only the first stages of the
# two-stage synchronizers, here and inside each slice. Each is bounded to one
# functional core_clk period (core_period) in both modes, in place of a port
# budget. Hold is not checked, because the pins have no timing relation to
# the clocks and each second stage resolves a metastable first stage.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $core_period
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# -----------------------------------------------------------------------------
# Crossings between core_clk and ring_clk
# -----------------------------------------------------------------------------
# Crossing ends, by the names of the synchronizer and crossing registers.
# Each pattern names registers within their own unit, because synthesis
# builds the units apart and only the written netlist is flat.
set first_stages  [get_cells -hierarchical {*u_sync_*.stage1_q*}]
set core_copies   [get_cells -hierarchical {*core_sum_threshold* *core_count_threshold* *core_credit_limit*}]
set ring_snapshot [get_cells -hierarchical {*snapshot_q[*}]

# Every crossing is a four-phase handshake through a pagg_sync first stage.
# Its data is held on the sending side and taken under the synchronized
# request (configuration) or acknowledge (counter snapshot). The two clocks
# are asynchronous, so each crossing is bounded to one functional core_clk
# period (core_period), the shorter of the two, in shift as well. The bound
# holds every bit of a held word ahead of the handshake edge that takes it.
# Hold does not apply across the two clocks, except into the snapshot
# registers in shift, where one source drives both.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [concat $first_stages $core_copies] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [concat $first_stages $ring_snapshot] $core_period
set_false_path -hold -from [get_clocks ring_clk] -to [concat $first_stages $core_copies]
if {[info exists shift_mode] && $shift_mode} {
  set_false_path -hold -from [get_clocks core_clk] -to $first_stages
} else {
  set_false_path -hold -from [get_clocks core_clk] -to [concat $first_stages $ring_snapshot]
}
