# Leakage ECO of the routed top by flavour swaps in place. The top's own cells
# come in RVT and LVT only, so its one step is LVT to RVT.
set repo_dir [file normalize [file join [file dirname [info script]] ../..]]
set eco_dir $repo_dir/build/vce-vt
if {[info exists ::env(VT_ECO_DIR)]} {
  set eco_dir [file normalize $::env(VT_ECO_DIR)]
}
set start_dir $repo_dir/build/vce
if {[info exists ::env(VT_START_DIR)]} {
  set start_dir [file normalize $::env(VT_START_DIR)]
}

# setup.tcl writes renamed copies of the SRAM Liberty into its build folder,
# so the session's build folder is the ECO's own. The tiles are read from the
# ECO'd tile's views unless VCE_VIEWS names others.
set ::env(VCE_BUILD) $eco_dir
if {![info exists ::env(VCE_VIEWS)]} {
  set ::env(VCE_VIEWS) $repo_dir/build/tile-vt/views
}

set corners {SS FF}
set clock_tree_built 1
source $repo_dir/flow/vce/setup.tcl
source $repo_dir/scripts/vt_eco_procs.tcl

# With VT_REPORT_MODE (func or shift), the session only times the ECO'd top
# from its own database and parasitics in that mode. The functional mode is
# held to the limits that the ECO kept, shift mode to no violation.
if {[info exists ::env(VT_REPORT_MODE)]} {
  set mode $::env(VT_REPORT_MODE)
  read_design $eco_dir/6_final.odb $eco_dir/6_final.spef $repo_dir/constraints/ondol_vce.$mode.sdc
  if {$mode eq "func"} {
    set channel [open $eco_dir/vt_limits.txt]
    lassign [read $channel] setup_limit hold_limit
    close $channel
    report_eco $mode $setup_limit $hold_limit
  }
  report_eco $mode 0.0 0.0
}

read_leakage

# Start database, functional mode
# A swap only slows a data cell, and cells on the clock tree never swap, so
# hold in shift mode can only grow, while shift setup has the scan clock's
# 10 ns. The ECO therefore times the functional mode, and the shift report
# afterwards confirms the other.
read_design $start_dir/6_final.odb $start_dir/6_final.spef $repo_dir/constraints/ondol_vce.func.sdc

# The tile's view gives its clock-to-output arcs at an ideal transition on
# its clock pin, where the top's tree brings 86 to 120 ps at SS. On the worst
# tile-launched path flat timing read the arc 26.7 ps longer than the view
# (tile 15, 119.7 ps at its clock pin, 514.0 ps in the view with the SDC's
# late derate of 1.05), and the first leakage ECO, held to +10 ps here, left
# that path at -12.8 ps flat. So the ECO derates the tiles' arcs late by
# 1.11 in place of 1.05, which adds 29 ps to that arc. Only this session
# carries the derate; the reports below and the sign-off read the SDC alone.
set_timing_derate -late -cell_delay 1.11 [get_lib_cells */ondol_tile]

# Output ports. Their budgets count from a reference register near the
# registers' mean clock arrival. Flat timing, whose registers include the
# tiles', took a tile register 33.1 ps earlier at SS than this session's on
# the top of vce-ties-01, and after an ECO without this rule scan_out[2] read
# -3.4 ps flat at SS (vce-vt-04), +50.5 ps in the sign-off's view. So the
# top's cells on the worst setup path to each output port with less than
# port_room ps at SS in this session, derate included, keep their flavour.
set port_room 40.0
set kept {}
foreach port [get_ports -filter "direction == output" *] {
  set path [lindex [find_timing_paths -path_delay max -scenes SS -to $port] 0]
  if {$path eq "" || [get_property $path slack] >= $port_room} continue
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend kept [$inst getName]
  }
}
puts "vt_eco: [llength $kept] cells on output ports' paths under +$port_room ps at SS keep their flavour"

# Limits
# No new violation: setup at SS keeps its start slack up to 10 ps, hold at FF
# up to 6 ps. A negative start would leave no batch that could pass.
set setup_start [worst_slack SS max]
set hold_start [worst_slack FF min]
if {$setup_start < 0 || $hold_start < 0} {
  error "vt_eco: the start misses timing (setup [format %.1f $setup_start] ps, hold [format %.1f $hold_start] ps)"
}
set setup_limit [expr {min($setup_start, 10.0)}]
set hold_limit [expr {min($hold_start, 6.0)}]
puts [format "Limits: setup %.1f ps at SS (start %.1f), hold %.1f ps at FF (start %.1f)" \
  $setup_limit $setup_start $hold_limit $hold_start]

# LVT to RVT
run_eco {L R} [list [list SS max $setup_limit] [list FF min $hold_limit]] $eco_dir \
  [dict create vt_limits.txt "$setup_limit $hold_limit\n"]
