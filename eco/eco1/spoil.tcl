# =============================================================================
# spoil.tcl    Copy of the ECO's start with one register taken out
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

set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(REMOVE) [string map {\\ {}} [$inst getName]]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed != 1} {
  error "spoil: $removed instances match $::env(REMOVE)"
}
write_db $::env(SPOILED_ODB)
