# =============================================================================
# spoil.tcl    Copy of the ECO's start with spares in use
# =============================================================================

set library $::env(LIBRARY)
read_lef [glob $library/lef/asap7_tech_*.lef]
foreach lef [lsort [glob $library/lef/asap7sc7p5t_*.lef $library/macros/*.lef]] {
  read_lef $lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_db $::env(START_ODB)

# Each spare of the master drives a net of its own
set block [ord::get_db_block]
set spoiled 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $::env(MASTER)} {
    continue
  }
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $block spoiled_$spoiled]
  [$inst findITerm Y] connect $net
  $inst setDoNotTouch 1
  incr spoiled
}
if {!$spoiled} {
  error "spoil: no spare cell of $::env(MASTER)"
}
puts "spoil: $spoiled spares of $::env(MASTER) in use"
write_db $::env(SPOILED_ODB)
