# Supply ties along the west strip's row ends, and the output ports' last
# hold swaps that need new wires, on the routed top.
#
# Ties. The west strip's rows end a halo short of the tile column, and the M7
# VDD strap nearest that end stands over the halo, where the grid drops no
# via stacks. So each VDD rail of the strip runs about 10 um east of its last
# stack to a dead end. Two clock buffers at such an end drew VDD 1.51% in the
# sign-off's drop analysis, against its 1.5% (vce-signoff-08). An M3 VDD
# strap along the row ends, over the tap cells, with a V2 via onto every VDD
# rail that it crosses, joins the ends of all the strip's rails, so a hot
# rail's end is fed through its neighbours. The same analysis of that
# database with the strap added read 0.99% (vce-ties-01).
#
# Port hold. The port-hold stage swaps in place only. A weaker twin whose
# first metal does not meet the routed vias as the old cell's did is refused
# there, and some AXI outputs stayed between zero and its margin. Here the
# driver of each such port takes its first weaker twin, and the nets of the
# swapped cells are routed again with the nets that the ties displace.
set corners {FF}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set port_margin 5.0

# The parasitics come first, so that the SDC picks its reference register
# from extracted clock arrivals, as the sign-off does (see port_hold.tcl).
# The port-hold stage changed no wire, so the fix stage's parasitics hold.
read_db $build_dir/port_hold.odb
source $platform_dir/setRC.tcl
read_spef $build_dir/fix2_after.spef
read_sdc $repo_dir/constraints/ondol_vce.shift.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
remove_fillers

# ---------------------------------------------------------------- port hold

set weaker_twins {
  INVx1 {INVxp67 INVxp33}
  BUFx2 {HB2xp67}
}

proc output_ports_below {margin} {
  set rows {}
  foreach port [get_ports -filter "direction == output" *] {
    set slack [get_property $port slack_min]
    if {![string is double -strict $slack]} continue
    if {$slack < $margin} { lappend rows [list $port $slack] }
  }
  lsort -real -index 1 $rows
}

proc port_hold_ps {port} {
  set slack [get_property $port slack_min]
  if {![string is double -strict $slack]} {
    error "ties: no hold slack at [get_full_name $port]"
  }
  return $slack
}

# The port's driver, where it drives the port alone
proc port_driver {port} {
  set path [lindex [find_timing_paths -path_delay min -to $port] 0]
  set points [get_property $path points]
  set pin [get_property [lindex $points end-1] pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} { return "" }
  set net [$iterm getNet]
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} { return "" }
  return [$iterm getInst]
}

puts "Output ports below +$port_margin ps of hold at FF in shift mode, before:"
set before [output_ports_below $port_margin]
foreach row $before {
  puts [format "  %-24s %7.2f ps" [get_full_name [lindex $row 0]] [lindex $row 1]]
}
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]

set swapped {}
foreach row $before {
  set port [lindex $row 0]
  set name [get_full_name $port]
  set inst [port_driver $port]
  if {$inst eq ""} {
    puts "ties: $name: its driver drives other pins too, left alone"
    continue
  }
  set current [$inst getMaster]
  if {![regexp {^(\w+?)_ASAP7_75t_(R|L)$} [$current getName] -> base flavour]
      || ![dict exists $weaker_twins $base]} {
    puts "ties: $name: [$inst getName] [$current getName] has no weaker twin"
    continue
  }
  set twin [lindex [dict get $weaker_twins $base] 0]_ASAP7_75t_R
  set master [$db findMaster $twin]
  if {$master eq "NULL"} { error "ties: no cell $twin" }
  if {[$master getWidth] != [$current getWidth] || [$master getHeight] != [$current getHeight]} {
    puts "ties: $name: [$inst getName] [$current getName] to $twin refused: other outline"
    continue
  }
  set slack [port_hold_ps $port]
  $inst swapMaster $master
  set gained [expr {[port_hold_ps $port] - $slack}]
  if {$gained <= 0} {
    $inst swapMaster $current
    puts [format "ties: %s: %s %s to %s refused: gains %.2f ps" $name [$inst getName] [$current getName] $twin $gained]
    continue
  }
  puts [format "ties: %s: %s %s to %s, hold %.2f to %.2f ps before routing" $name [$inst getName] \
    [$current getName] $twin $slack [port_hold_ps $port]]
  lappend swapped $inst
}
if {[sta::max_slew_violation_count] > $slew_before || [sta::max_capacitance_violation_count] > $cap_before} {
  error "ties: the swaps add slew or capacitance violations"
}

# --------------------------------------------------------------------- ties

set m3 [$tech findLayer M3]
set v23 [$tech findVia VIA23]
if {$v23 eq "NULL"} { error "ties: no via VIA23" }
set m3_width [$m3 getWidth]
set m3_spacing [$m3 getSpacing]

# The strip's rows end east of the core's west edge and short of its east
# edge; their common end is where the ties go.
set core [$block getCoreArea]
set ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] != [$core xMin] || [$box xMax] >= [$core xMax]} continue
  dict incr ends [$box xMax]
}
if {[dict size $ends] != 1} { error "ties: the west strip's rows end at [dict keys $ends], not at one x" }
set row_end [lindex [dict keys $ends] 0]

# Stretches of rows, beside the SRAM column too, that end there
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] == $row_end} { lappend spans [list [$box yMin] [$box yMax]] }
}
set spans [lsort -integer -index 0 $spans]
set segments {}
set current {}
foreach span $spans {
  if {$current eq ""} {
    set current $span
  } elseif {[lindex $span 0] <= [lindex $current 1]} {
    lset current 1 [expr {max([lindex $current 1], [lindex $span 1])}]
  } else {
    lappend segments $current
    set current $span
  }
}
if {$current ne ""} { lappend segments $current }

# The last M3 track whose wire lies inside the rows
set grid [$block findTrackGrid $m3]
set track ""
foreach x [$grid getGridX] {
  if {$x + $m3_width / 2 <= $row_end} { set track $x }
}
if {$track eq ""} { error "ties: no M3 track inside the rows" }
set x0 [expr {$track - $m3_width / 2}]
set x1 [expr {$x0 + $m3_width}]

# The supplies' own M3 shapes near the strap: the VSS stacks' landing pads
# beside it must stand at least the M3 spacing away
proc m3_boxes_of {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set shapes [expr {$via ne "NULL" ? [$via getBoxes] : [[$box getTechVia] getBoxes]}]
        lassign [$box getViaXY] vx vy
        foreach shape $shapes {
          if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "M3"} continue
          lappend boxes [list [expr {$vx + [$shape xMin]}] [expr {$vy + [$shape yMin]}] \
            [expr {$vx + [$shape xMax]}] [expr {$vy + [$shape yMax]}]]
        }
      } elseif {[[$box getTechLayer] getName] eq "M3"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}
foreach name {VSS VDD} {
  foreach box [m3_boxes_of [$block findNet $name]] {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 + $m3_spacing <= $x0 || $bx0 - $m3_spacing >= $x1} continue
    foreach segment $segments {
      lassign $segment y0 y1
      if {$by1 > $y0 && $by0 < $y1} {
        error "ties: $name M3 at {$box} within the spacing of the strap at x [microns $x0] to [microns $x1] um"
      }
    }
  }
}

# VDD rails that end at the strip's end
set vdd [$block findNet VDD]
set rails {}
foreach swire [$vdd getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M2" || [$box xMax] != $row_end} continue
    lappend rails [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

set swire [odb::dbSWire_create $vdd ROUTED]
set vias 0
foreach segment $segments {
  lassign $segment y0 y1
  odb::dbSBox_create $swire $m3 $x0 $y0 $x1 $y1 STRIPE
  foreach y $rails {
    if {$y > $y0 && $y < $y1} {
      odb::dbSBox_create $swire $v23 $track $y STRIPE
      incr vias
    }
  }
  puts "ties: VDD M3 strap at x [microns $x0] to [microns $x1] um, y [microns $y0] to [microns $y1] um"
}
puts "ties: [llength $segments] straps, $vias V2 vias onto VDD rails"

# Signal nets with M3 or a via to M3 within the spacing of a strap lose
# their wires, as do the nets of the swapped cells
proc via_touches_m3 {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getVia] }
  expr {[[$via getTopLayer] getName] eq "M3" || [[$via getBottomLayer] getName] eq "M3"}
}
set reach_x0 [expr {$x0 - $m3_spacing}]
set reach_x1 [expr {$x1 + $m3_spacing}]
set displaced {}
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set hit 0
  $paths begin $wire
  while {!$hit && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape xMax] <= $reach_x0 || [$shape xMin] >= $reach_x1} continue
      if {[$shape isVia]} {
        if {![via_touches_m3 $shape]} continue
      } elseif {[[$shape getTechLayer] getName] ne "M3"} {
        continue
      }
      foreach segment $segments {
        lassign $segment y0 y1
        if {[$shape yMax] > $y0 && [$shape yMin] < $y1} { set hit 1; break }
      }
      if {$hit} break
    }
  }
  if {$hit} { lappend displaced $net }
}
foreach inst $swapped {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {$net ni $displaced} { lappend displaced $net }
  }
}
foreach net $displaced {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ties: [llength $displaced] nets to route: [lmap net $displaced {$net getName}]"

eco_route ties
report_design_area
save_stage ties

# Parasitics of the routed wires, one set of extraction rules for the corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/ties_after.spef.partial
file rename -force $build_dir/ties_after.spef.partial $build_dir/ties_after.spef
read_spef $build_dir/ties_after.spef
puts "\nOutput ports below +$port_margin ps of hold at FF in shift mode, after routing:"
set after [output_ports_below $port_margin]
foreach row $after {
  puts [format "  %-24s %7.2f ps" [get_full_name [lindex $row 0]] [lindex $row 1]]
}
report_checks -path_delay min -to [get_ports -filter "direction == output" *] -fields {slew cap fanout} -digits 1
set missing [output_ports_below 0.0]
if {[llength $missing]} {
  error "ties: [llength $missing] output ports below zero hold at FF in shift mode"
}
puts "ties: [llength $swapped] drivers swapped, [llength $before] ports below the margin before, [llength $after] after"
