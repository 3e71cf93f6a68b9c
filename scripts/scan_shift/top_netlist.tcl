# Netlist of a top database (SCAN_ODB) for the scan shift simulation, written
# to SCAN_NETLIST without taps and fill
source [file join [file dirname [info script]] ../../flow/vce/setup.tcl]
read_db $::env(SCAN_ODB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST).partial
file rename -force $::env(SCAN_NETLIST).partial $::env(SCAN_NETLIST)
