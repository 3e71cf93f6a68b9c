# Electrical repair and setup repair on the global placement
source [file join [file dirname [info script]] setup.tcl]
open_stage gpl

estimate_parasitics -placement
repair_electrical -verbose
report_wns
report_tns

repair_timing -setup -verbose
report_wns
report_tns

# Setup repair can leave slew and load misses behind
repair_electrical

save_stage resize
