# =============================================================================
# pagg_slice.tcl    Layout settings of the slice partition
# =============================================================================

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set design(top)              pagg_slice
set design(modes)            {func shift}
set design(corner)           SS
set design(thresholds)       {RVT LVT}
set design(signal_layers)    M2-M6
set design(clock_layers)     M4-M6
set design(clock_wire_layer) M5

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Release 1.3's outline, kept for both speed grades. flow/geometry.py still
# derives one from the netlists and reports both.
set floorplan(outline)       {120.744 79.110}
set floorplan(utilization)   0.54
set floorplan(core_margin)   0.54

set floorplan(site)          asap7sc7p5t

set floorplan(ram_master)    fakeregfile_128x64
set floorplan(ram_columns)   4
set floorplan(ram_rows)      2
set floorplan(ram_channel)   8.0
set floorplan(ram_gap)       2.16
set floorplan(ram_stack_gap) 1.08
set floorplan(ram_halo)      0.54
set floorplan(pin_via_reach) 0.1

set floorplan(pin_edge)      east
set floorplan(pin_layers)    {M4 M6}
set floorplan(pin_groups)    {lane_ evict_ cfg_ stat_ scan_}
set floorplan(pin_middle)    {core_clk core_rst_n}
set floorplan(pin_margin)    2.0

set floorplan(tap_master)    TAPCELL_ASAP7_75t_R
set floorplan(tap_distance)  25
set floorplan(tap_halo)      {1.0 1.0}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set pdn(rail_width)          0.018
set pdn(m5_width)            0.12
set pdn(m5_spacing)          0.072
set pdn(m5_pitch)            2.16
set pdn(m5_offset)           0.3
# Each rail's M6 pins lie half a pitch from the other rail's, so that the top
# can lay a wide M8 strap over every pin
set pdn(m6_width)            0.288
set pdn(m6_pitch)            5.4
set pdn(m6_spacing)          [expr {$pdn(m6_pitch) / 2.0 - $pdn(m6_width)}]
set pdn(m6_offset)           0.513
set pdn(ram_m5_width)        0.12
set pdn(ram_m5_pitch)        1.08
set pdn(pin_layer)           M6

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# One island's cells (design specification, section 7.6): the mix of ECO 1's
# logic and of the reset fix sketched for review finding 7.3
set spare(prefix)            spare
set spare(masters) {
  SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_R
  OR2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R
  NOR2xp33_ASAP7_75t_R NAND2xp33_ASAP7_75t_R
  INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R
  AO22x1_ASAP7_75t_R AOI21xp33_ASAP7_75t_R XOR2xp5_ASAP7_75t_R FAx1_ASAP7_75t_R
  AND4x1_ASAP7_75t_R BUFx2_ASAP7_75t_R
}
set spare(tie)               TIELOx1_ASAP7_75t_R
set spare(tie_pin)           L
set spare(inputs_per_tie)    16
set spare(island_width)      12.0
set spare(grid)              {3 2}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# One line a chain: clock, scan input, scan output
set scan(chains) {
  {core_clk scan_in[0] scan_out[0]}
  {core_clk scan_in[1] scan_out[1]}
  {core_clk scan_in[2] scan_out[2]}
  {core_clk scan_in[3] scan_out[3]}
}
set scan(enable)             scan_en
set scan(exclude)            {*u_sync_* *u_reset_sync.* spare_*}
set scan(enable_fanout)      24
set scan(enable_buffer)      BUFx4_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place(density)           0.62
set place(setup_margin)      0

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Setup is repaired at SS and hold at FF, in both modes. The hold margin
# covers the 4 to 6 ps by which flat timing read hold inside a block worse
# than the block's own timing.
set cts(corners)             {SS FF}
set cts(port)                core_clk
set cts(clock)               core_clk
set cts(buffers)             {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts(root_buffer)         BUFx12f_ASAP7_75t_R
# Slice outputs drive the top's wires across the spine
set cts(input_buffer)        BUFx2_ASAP7_75t_R
set cts(output_buffer)       BUFx6f_ASAP7_75t_R
set cts(case_ports)          scan_en
set cts(case_port_buffer)    BUFx12f_ASAP7_75t_R
# Hold repair behind the tree may take the RVT delay cells, which the
# placement stages bar with the other small cells
set cts(hold_cells)          HB*xp67_ASAP7_75t_R
set cts(max_skew)            30
set cts(macro_masters)       fakeregfile_128x64
set cts(macro_buffer)        BUFx12f_ASAP7_75t_R
set cts(macro_lead)          0
set cts(setup_margin)        0
set cts(hold_margin)         6
set cts(hold_buffer_percent) 40

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set route(corners)           {SS FF}
set route(layer_adjustments) {M2-M6 0.0}
set route(row_adjustments)   {M2 0.25 M3 0.25 M4 0.25 M5 0.25}
set route(congestion_iterations) 100
set route(max_overflow)      0
set route(repair_design)     1
set route(setup_margin)      0
# Global route mends real hold misses only. With the margin there, the top
# took 2,710 more buffers for ends that its estimate moved by a few ps, and
# at 0 the repair still pads ends that meet hold narrowly, so the margin
# lies just under 0. The ECO holds the margin again on extracted wires.
set route(hold_margin)       -0.1
set route(end_iteration)     64
set route(fill_masters)      {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------
set eco(setup_margin)        0
set eco(repair_setup)        1
set eco(hold_margin)         6
set eco(slew_margin)         15
set eco(case_ports)          {}
set eco(rounds)              2
