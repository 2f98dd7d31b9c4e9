# =============================================================================
# pagg_top.tcl    Layout settings of the top level
# =============================================================================

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set design(top)              pagg_top
set design(slice)            pagg_slice
set design(modes)            {func shift}
set design(corner)           SS
set design(thresholds)       {RVT LVT}
set design(signal_layers)    M2-M7
set design(clock_layers)     M4-M7
set design(clock_wire_layer) M5

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Utilization is a ceiling here: the slices set the die's height and the
# staging SRAMs the least width of the spine.
set floorplan(utilization)   0.54
set floorplan(core_margin)   2.16
# Release 1.3's outline, kept for both speed grades
set floorplan(outline)       {348.840 174.420}

set floorplan(site)          asap7sc7p5t
set floorplan(channel)       12.0
set floorplan(pin_strip)     4.0
set floorplan(min_row_width) 14.0

set floorplan(block_master)  pagg_slice
set floorplan(block_halo)    0.54

set floorplan(ram_master)    fakeram_256x128
set floorplan(ram_rows)      1
set floorplan(ram_row_gap)   0
set floorplan(ram_channel)   10.0
set floorplan(ram_mouth)     30.0
set floorplan(ram_halo)      0.54
set floorplan(pin_via_reach) 0.1

set floorplan(pin_file)      flow/pagg_top.pins
set floorplan(pin_margin)    0.5

set floorplan(tap_master)    TAPCELL_ASAP7_75t_R
set floorplan(tap_distance)  25
set floorplan(tap_halo)      {0.54 0.54}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set pdn(rail_width)          0.018
set pdn(m5_width)            0.12
set pdn(m5_spacing)          0.072
set pdn(m5_pitch)            2.16
set pdn(m5_offset)           0.3
# Straps of 1 um and wider need 1 um between them where they run side by
# side for 1.8 um or more. The router marked the 0.4 um gaps of the first
# M8 and M9 straps.
set pdn(m8_width)            1.6
set pdn(m8_spacing)          1.0
set pdn(m8_pitch)            10.8
# M9 at 2.0 um every 3.125 um, the rails alternating, so that each 16 um
# bump covers two or three straps of its own rail
set pdn(m9_width)            2.0
set pdn(m9_spacing)          1.125
set pdn(m9_pitch)            6.25
# The slices' pin centres, where sign-off takes their current, lie 0.61 um
# from a VDD strap and 2.5 um from a VSS strap. The VDD straps then run
# under the centre of each bump column, of either rail.
set pdn(m9_offset)           6.635
set pdn(ram_m5_width)        0.12
set pdn(ram_m5_pitch)        2.16
set pdn(cut_pitch_m6_m7)     {0.34 0.08}
set pdn(cut_pitch_m8_m9)     0.114
# Stacks from M5 to M8 keep their M6 and M7 pads under the 640 nm most width
# across those layers. A full stack under a 1.6 um strap made pads of
# 1.574 um.
set pdn(stack_max_rows)      6
# A slice's M6 pin and the M8 strap over it run in parallel, so their stack
# is split into single vias, each with a small M7 pad, where one stack made a
# 120 um M7 pad across that vertical layer. The sign-off solver takes a
# slice's current at its pin centres, and with one cut every 1 um the current
# stayed in the narrow pin (specification, section 9.1). A cut every two M7
# tracks keeps the pads on the M7 grid and leaves every second track free
# across the pins.
set pdn(slice_m7_split)      0.128
set pdn(slice_m8_width)      1.6
# The wide-cut rule from M6 to M7 gives each split via an M7 pad of
# 288 x 32 nm, under the 44 nm least width of M7
set pdn(slice_dont_use_vias) {M7_M6widePWR*}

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
set spare(grid)              {3 4}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# One line a chain: clock, scan input, scan output. Chains 0 to 15 run
# through the slices and are wired in the RTL.
set scan(chains) {
  {core_clk scan_in[16] scan_out[16]}
  {core_clk scan_in[17] scan_out[17]}
  {core_clk scan_in[18] scan_out[18]}
  {core_clk scan_in[19] scan_out[19]}
  {ring_clk scan_in[20] scan_out[20]}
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
set cts(input_buffer)        BUFx2_ASAP7_75t_R
set cts(output_buffer)       BUFx2_ASAP7_75t_R
set cts(case_ports)          scan_en
set cts(case_port_buffer)    BUFx12f_ASAP7_75t_R
# Hold repair behind the tree may take the RVT delay cells, which the
# placement stages bar with the other small cells
set cts(hold_cells)          HB*xp67_ASAP7_75t_R
# The tree builder spends the skew limit on setup. At 30 ps the top's tree
# of release 1.1 took 25.6 ps of it and the hold repair 2,281 buffers; at
# 15 ps it kept 16.5 ps and took 1,607, for 312 more tree buffers.
set cts(max_skew)            15
set cts(macro_masters)       fakeram_256x128
set cts(macro_buffer)        BUFx12f_ASAP7_75t_R
set cts(macro_lead)          0
set cts(setup_margin)        0
# Flat timing counts the port budgets from the mean arrival of every
# register, the slices' among them, which lies 6 ps earlier than the top's
# own mean. With a margin of 6 ps here it read a port register's hold at
# -1.8 ps.
set cts(hold_margin)         12
set cts(hold_buffer_percent) 40

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set route(corners)           {SS FF}
set route(layer_adjustments) {M2-M7 0.0}
set route(row_adjustments)   {M2 0.2 M3 0.2 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set route(congestion_iterations) 100
# The spine's rows are about 80% full behind the tree. Its routes left 89 to
# 525 gcell edges over the derated capacity, nearly all with free tracks,
# and the detailed routes of the 89, 366 and 525-edge cases ended with no
# marker. Below this count the stage goes on and detailed routing judges.
set route(max_overflow)      1000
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
# No setup repair on the routed top: the misses left there are port and
# slice paths whose budgets the constraints fix, and one such round took the
# worst slack from -32 to -265 ps by its own estimate and did not route
# clean in 13 minutes
set eco(setup_margin)        0
set eco(repair_setup)        0
set eco(hold_margin)         12
set eco(slew_margin)         30
set eco(case_ports)          {scan_en 0}
set eco(rounds)              2
