# =============================================================================
# netlist.tcl    laypnr: Verilog netlists of a placed database
# =============================================================================

# Environment: ODB (input), NETLIST (full netlist), EQUIV_NETLIST (copy for
# eqcheck without the ports listed in REMOVE_PORTS)
read_db $::env(ODB)
puts "netlist: [[ord::get_db_block] getName] from $::env(ODB)"

# Fill cells carry no function and have no simulation model
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $::env(NETLIST)

# The stitched chains drive ports that the RTL ties to 0. Their nets stay
# as internal wires once the ports are gone.
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach port $::env(REMOVE_PORTS) {
    if {[$bterm getName] eq $port || [string match "$port\\\[*\\\]" [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      incr removed
      break
    }
  }
}
if {$removed == 0} {
  error "netlist: no port of '$::env(REMOVE_PORTS)' in $::env(ODB)"
}
puts "netlist: $removed port bits removed from the equivalence copy"
write_verilog -remove_cells $fillers $::env(EQUIV_NETLIST)
