# Detailed placement
source [file join [file dirname [info script]] setup.tcl]
open_stage resize

detailed_placement
optimize_mirroring

# Legalization lengthens a few wires past the slew limit; mend them in place
estimate_parasitics -placement
repair_electrical
detailed_placement
# check_placement stops the stage on an illegal placement
check_placement -verbose

# Every placed cell and macro must reach the grid
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_wns
report_tns

save_stage dpl
