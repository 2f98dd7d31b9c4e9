# =============================================================================
# grid_pagg_top.tcl    Top M8 and M9 grid, stacked down to the slices
# =============================================================================

# Core rails, M5 straps and the M8 and M9 mesh, pins on M9 for the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) \
  -pitch $pdn(m5_pitch) -offset $pdn(m5_offset)
add_pdn_stripe -grid core -layer M8 -width $pdn(m8_width) -spacing $pdn(m8_spacing) \
  -pitch $pdn(m8_pitch) -offset [expr {$pdn(m8_pitch) / 2}]
add_pdn_stripe -grid core -layer M9 -width $pdn(m9_width) -spacing $pdn(m9_spacing) \
  -pitch $pdn(m9_pitch) -offset $pdn(m9_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $pdn(cut_pitch_m6_m7) \
  -max_rows $pdn(stack_max_rows)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(cut_pitch_m8_m9)

# Slices: a wide M8 strap over each M6 supply pin, joined by dense stacks.
# The rails' pins lie half a pitch apart, so each strap covers its own pin.
array set slice_pdn [level_settings $design(slice) pdn]
array set slice_floorplan [level_settings $design(slice) floorplan]
set first_pin [expr {$slice_floorplan(core_margin) + $slice_pdn(m6_offset)}]
define_pdn_grid -name slices -macro -cells $floorplan(block_master) -voltage_domains CORE
add_pdn_stripe -grid slices -layer M8 -width $pdn(slice_m8_width) \
  -spacing [expr {$slice_pdn(m6_pitch) / 2.0 - $pdn(slice_m8_width)}] \
  -pitch $slice_pdn(m6_pitch) -offset $first_pin
add_pdn_connect -grid slices -layers {M6 M8} -cut_pitch $pdn(cut_pitch_m6_m7) \
  -split_cuts [list M7 $pdn(slice_m7_split)] -dont_use_vias $pdn(slice_dont_use_vias)
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch $pdn(cut_pitch_m8_m9)

# Staging SRAMs: their M4 supply bars meet M5 straps that stack up to M8
define_pdn_grid -name rams -macro -cells $floorplan(ram_master) -voltage_domains CORE \
  -halo [lrepeat 4 $floorplan(ram_halo)]
add_pdn_stripe -grid rams -layer M5 -width $pdn(ram_m5_width) -pitch $pdn(ram_m5_pitch) \
  -offset [expr {$pdn(ram_m5_pitch) / 2}]
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M8} -cut_pitch $pdn(cut_pitch_m6_m7) \
  -max_rows $pdn(stack_max_rows)
