# =============================================================================
# image.tcl    Picture of a placed or routed level
# =============================================================================

set library $::env(LIBRARY)
read_lef [glob $library/lef/asap7_tech_*.lef]
foreach lef [concat [lsort [glob $library/lef/asap7sc7p5t_*.lef $library/macros/*.lef]] $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, macros, pins and keep-outs, with the supply grid left out, and
# the layers that HIDE names
set options {}
foreach {control value} {
  Nets/Power       false
  Nets/Ground      false
  Layers/M1        false
  Layers/M2        false
  Layers/M3        false
  "Misc/Scale bar" true
} {
  lappend options -display_option [list $control $value]
}
if {[info exists ::env(HIDE)]} {
  foreach layer $::env(HIDE) {
    lappend options -display_option [list Layers/$layer false]
  }
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(IMAGE)
