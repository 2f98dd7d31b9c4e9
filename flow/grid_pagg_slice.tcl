# =============================================================================
# grid_pagg_slice.tcl    Slice grid from M1 rails to M6 supply pins
# =============================================================================

# Core rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $pdn(pin_layer)
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) \
  -pitch $pdn(m5_pitch) -offset $pdn(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $pdn(m6_width) -spacing $pdn(m6_spacing) \
  -pitch $pdn(m6_pitch) -offset $pdn(m6_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Way SRAMs: their M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name rams -macro -cells $floorplan(ram_master) -voltage_domains CORE \
  -halo [lrepeat 4 $floorplan(ram_halo)]
add_pdn_stripe -grid rams -layer M5 -width $pdn(ram_m5_width) -pitch $pdn(ram_m5_pitch) \
  -offset [expr {$pdn(ram_m5_pitch) / 2}]
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
