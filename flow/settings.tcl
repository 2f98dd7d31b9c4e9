# =============================================================================
# settings.tcl    Print a level's settings for the named stages
# =============================================================================

lassign $argv file
source $file
set words {}
foreach name [lrange $argv 1 end] {
  foreach key [lsort [array names $name]] {
    lappend words "${name}($key)=[regsub -all {\s+} [string trim [set ${name}($key)]] { }]"
  }
}
puts [join $words " "]
