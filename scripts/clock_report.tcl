# Clock trees of a level's final database, one mode and corner a session

set repo_dir [file normalize [file dirname [info script]]/..]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set level [setting CLOCK_LEVEL tile]
set mode [setting CLOCK_MODE func]
set corner [setting CLOCK_CORNER TT]
if {$level ni {tile vce} || $mode ni {func shift} || $corner ni {SS TT FF}} {
  error "clock_report: CLOCK_LEVEL, CLOCK_MODE and CLOCK_CORNER are $level, $mode and $corner"
}
set report_dir [file normalize [setting CLOCK_REPORT_DIR $repo_dir/build/clock-report/$level]]
set session ${mode}_$corner

# Limits in ps, all optional
set limits [dict create]
foreach {key name} {
  spread CLOCK_SKEW_PS insertion CLOCK_INSERTION_PS port_offset CLOCK_PORT_OFFSET_PS register_slew CLOCK_SLEW_PS
} {
  set value [setting $name]
  if {$value eq ""} continue
  if {![string is double -strict $value] || $value <= 0} {
    error "clock_report: $name is '$value', not a positive number of ps"
  }
  dict set limits $key $value
}

# Cells and views at this corner only, through the level's own setup
set corners [list $corner]
set clock_tree_built 1
if {$level eq "tile"} {
  source $repo_dir/flow/tile/setup.tcl
} else {
  if {[setting VCE_VIEWS] eq ""} { set ::env(VCE_VIEWS) $repo_dir/build/tile/views }
  source $repo_dir/flow/vce/setup.tcl
}
set design [expr {$level eq "tile" ? "ondol_tile" : "ondol_vce"}]
set odb_file [file normalize [setting CLOCK_ODB $build_dir/6_final.odb]]
set spef_file [file normalize [setting CLOCK_SPEF $build_dir/6_final.spef]]
set sdc_file [file normalize [setting CLOCK_SDC $repo_dir/constraints/$design.$mode.sdc]]
foreach file [list $odb_file $spef_file $sdc_file] {
  if {![file readable $file]} { error "clock_report: can't read $file" }
}

# OpenSTA holds the pins of a propagated clock to its data-path limit only, so
# the SDC's clock-path limits are noted while it is read and applied below.
set clock_path_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  sdc_set_max_transition {*}$args
  set flags [lsearch -all -inline -glob $args -*]
  if {"-data_path" in $flags && "-clock_path" ni $flags} return
  lassign [lsearch -all -inline -not -glob $args -*] value objects
  sta::parse_clk_cell_port_args $objects clocks cells ports
  set limit [expr {1e12 * [sta::time_ui_sta $value]}]
  foreach clock $clocks {
    set name [get_name $clock]
    if {![dict exists $::clock_path_limits $name] || $limit < [dict get $::clock_path_limits $name]} {
      dict set ::clock_path_limits $name $limit
    }
  }
}

# The SDC goes in ahead of the parasitics, because a load set after read_spef
# is timed wrongly until the SPEF is read again.
read_db $odb_file
read_sdc $sdc_file
rename set_max_transition ""
rename sdc_set_max_transition set_max_transition
read_spef $spef_file
set clocks {}
foreach clock [sta::all_clocks] {
  if {[$clock is_virtual]} continue
  sta::set_propagated_clock $clock
  lappend clocks $clock
}
file mkdir $report_dir

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL  $text"
}

proc ps {seconds} { return [expr {1e12 * $seconds}] }

# Count, mean, lowest and highest of a list of times
proc statistics {values} {
  if {![llength $values]} { return {0 0 0 0} }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc slew_of {pin} {
  set vertex [lindex [$pin vertices] end]
  return [ps [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
}

# Midway between early and late, as the sign-off's helper counts it, or empty
# where the clock does not reach the pin
proc arrival_of {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] end] rise]
  if {![dict exists $times $clock]} { return "" }
  return [ps [lindex [dict get $times $clock] 1]]
}

set figures [open $report_dir/$session.figures.partial w]
puts $figures "# written by scripts/clock_report.tcl: clock, figure, value in ps or a count"
proc figure {clock key value} {
  puts $::figures "$clock $key [expr {[string is integer -strict $value] ? $value : [format %.1f $value]}]"
}

puts "$design, mode $mode, corner $corner, clocks propagated"
puts "database $odb_file"
puts "parasitics $spef_file"
puts "constraints $sdc_file"
puts "limits [expr {[dict size $limits] ? $limits : {none given}}]\n"

# Registers next to ports, as the sign-off finds them: captured from an input
# other than a clock, or launching toward an output with a delay
proc port_registers {} {
  set found [dict create]
  set inputs [all_inputs -no_clocks]
  if {[llength $inputs]} {
    foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 -from $inputs] {
      if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
        dict set found [get_full_name [[$end target_clk_path] pin]] 1
      }
    }
  }
  set outputs {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 -to [all_outputs]] {
    if {[$end is_output_delay] && ![sta::is_clock [$end pin]]} { lappend outputs [$end pin] }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] { dict set found [get_full_name $pin] 1 }
  }
  return $found
}

# Every pin of a clock's tree, from its source ports through buffers,
# inverters and clock gates to the clock pins of registers and macros
proc tree_pins {clock} {
  set found [dict create]
  set waiting {}
  foreach pin [$clock sources] {
    dict set found [get_full_name $pin] [list $pin port]
    lappend waiting [lindex [$pin vertices] end]
  }
  while {[llength $waiting]} {
    set waiting [lassign $waiting vertex]
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      set pin [$edge to_pin]
      set name [get_full_name $pin]
      if {[dict exists $found $name] || $role ni {wire combinational}} continue
      if {$role eq "combinational"} {
        dict set found $name [list $pin output]
        lappend waiting [$edge to]
        continue
      }
      set cell [[$pin instance] liberty_cell]
      if {$cell eq "NULL" || [$pin is_top_level_port]} {
        set kind other
      } elseif {[$cell is_buffer] || [$cell is_inverter]} {
        set kind input
      } elseif {[string match ICG* [$cell name]]} {
        set kind gate
      } elseif {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        set kind macro
      } elseif {[dict exists $::register_clock_pins $name]} {
        set kind sink
      } else {
        set kind other
      }
      dict set found $name [list $pin $kind]
      if {$kind in {input gate}} { lappend waiting [$edge to] }
    }
    $edges finish
  }
  return $found
}

set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] { dict set register_clock_pins [get_full_name $pin] 1 }

# Pins over the limits that the timer applies: Liberty, design and data path
sta::redirect_string_begin
report_check_types -max_slew -violators -max_count 100000000 -no_line_splits -digits 1
set slew_text [sta::redirect_string_end]
set slew_violators [dict create]
foreach {line pin limit slew slack} [regexp -all -inline -line \
    {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)} $slew_text] {
  dict set slew_violators $pin [list $limit $slew]
}

sta::redirect_string_begin
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
set skew_text [sta::redirect_string_end]

set ports [port_registers]

set pin_file [open $report_dir/$session.pins.partial w]
puts $pin_file "# written by scripts/clock_report.tcl: every clock tree pin of $design, mode $mode, corner $corner"
puts $pin_file [format "%-10s %-7s %10s %10s %4s  %s" clock kind "slew ps" "arrival ps" port pin]

set register_pins [dict create]
foreach clock $clocks {
  lassign [::clock_arrival::measure $clock] name pins means
  puts "Clock $name, period [format %.2f [ps [$clock period]]] ps"
  if {![dict size $means]} {
    fail "$name reaches no register through a propagated tree"
    continue
  }
  set arrivals [dict create]
  dict for {pin times} $pins {
    dict set arrivals [get_full_name $pin] [ps [lindex $times 1]]
    dict set register_pins $name [get_full_name [$pin instance]] $pin
  }

  # Registers
  lassign [statistics [dict values $arrivals]] count mean low high
  set spread [expr {$high - $low}]
  puts [format "  %-26s %8s %8s %8s %8s %8s" "" count mean min max spread]
  puts [format "  %-26s %8d %8.1f %8.1f %8.1f %8.1f" "registers" $count $mean $low $high $spread]
  figure $name registers $count
  figure $name insertion_mean_ps $mean
  figure $name insertion_min_ps $low
  figure $name insertion_max_ps $high
  figure $name spread_ps $spread

  set at_ports {}
  set offset 0.0
  set farthest ""
  dict for {pin time} $arrivals {
    if {![dict exists $ports $pin]} continue
    lappend at_ports $time
    if {abs($time - $mean) >= $offset} {
      set offset [expr {abs($time - $mean)}]
      set farthest $pin
    }
  }
  lassign [statistics $at_ports] port_count port_mean port_low port_high
  if {$port_count} {
    puts [format "  %-26s %8d %8.1f %8.1f %8.1f %8.1f" "registers at ports" \
      $port_count $port_mean $port_low $port_high [expr {$port_high - $port_low}]]
    puts [format "  farthest port register from the mean: %s, %.1f ps" $farthest $offset]
  } else {
    puts "  no register at a port"
  }
  figure $name port_registers $port_count
  figure $name port_offset_ps $offset

  # Tree pins and their slews
  set tree [tree_pins $clock]
  set slews [dict create]
  set over {}
  set worst_register 0.0
  set clock_limit ""
  if {[dict exists $clock_path_limits $name]} {
    set clock_limit [dict get $clock_path_limits $name]
    puts [format "  clock-path slew limit %.1f ps from the SDC" $clock_limit]
  }
  dict for {pin entry} $tree {
    lassign $entry object kind
    set slew [slew_of $object]
    set limit ""
    if {[dict exists $slew_violators $pin]} {
      set limit "[lindex [dict get $slew_violators $pin] 0] ps (timer)"
    }
    if {$clock_limit ne "" && $slew > $clock_limit
        && ($limit eq "" || $clock_limit < [lindex [dict get $slew_violators $pin] 0])} {
      set limit [format "%.1f ps (SDC clock path)" $clock_limit]
    }
    if {$limit ne ""} { lappend over [list $pin $limit [format %.1f $slew]] }
    dict lappend slews $kind $slew
    set time [expr {$kind in {sink macro} ? [arrival_of $object $name] : ""}]
    set at_port [expr {[dict exists $ports $pin] ? "yes" : ""}]
    puts $pin_file [format "%-10s %-7s %10.1f %10s %4s  %s" $name $kind $slew \
      [expr {$time eq "" ? "-" : [format %.1f $time]}] $at_port $pin]
    if {$kind eq "sink"} { set worst_register [expr {max($worst_register, $slew)}] }
  }
  puts [format "  %-26s %8s %8s %8s" "slew at tree pins" pins mean max]
  foreach {kind label} {port "source port" input "buffer inputs" output "cell outputs" gate "clock gate inputs"
                        sink "register clock pins" macro "macro clock pins" other "other loads"} {
    if {![dict exists $slews $kind]} continue
    lassign [statistics [dict get $slews $kind]] slew_count slew_mean slew_low slew_high
    puts [format "  %-26s %8d %8.1f %8.1f" $label $slew_count $slew_mean $slew_high]
  }
  figure $name register_slew_ps $worst_register
  figure $name slew_violations [llength $over]
  foreach entry $over {
    lassign $entry pin limit slew
    fail "$name: slew $slew ps at $pin, limit $limit"
  }

  # Limits from the environment
  foreach {key value text} [list \
      spread $spread "spread at the registers" \
      insertion $high "insertion delay at the latest register" \
      port_offset $offset "port register offset from the mean" \
      register_slew $worst_register "slew at register clock pins"] {
    if {![dict exists $limits $key]} continue
    set bound [dict get $limits $key]
    if {$value > $bound} {
      fail [format "%s: %s %.1f ps, limit %.1f ps" $name $text $value $bound]
    } else {
      puts [format "  %s %.1f ps, within %.1f ps" $text $value $bound]
    }
  }
  puts ""
}
close $pin_file

puts "report_clock_skew (it also counts the clock gates, which sit near the root)"
puts [string trimright $skew_text]
foreach line [split $skew_text \n] {
  if {[regexp {^Clock (\S+)} $line -> skew_clock]} continue
  if {[regexp {^\s*(-?[\d.]+) (setup|hold) skew} $line -> value side]} {
    figure $skew_clock report_clock_skew_${side}_ps $value
  }
}
puts "\n[dict size $slew_violators] pins over their slew limit in all, clock trees included"

# The tile's insertion from an ideal clock pin, as its views hold it. OpenSTA
# has no command that removes a driving cell, and a null cell clears it.
if {$level eq "tile"} {
  set clock [lindex $clocks 0]
  sta::set_drive_cell_cmd NULL NULL [lindex [get_ports clk] 0] NULL 0 0 NULL rise_fall all
  lassign [::clock_arrival::measure $clock] name pins means
  set from_pin [ps [lindex $means 1]]
  puts [format "\nInsertion delay from an ideal clk pin (no driving cell), as in the views: %.1f ps mean" $from_pin]
  figure $name insertion_from_pin_ps $from_pin
}

# Tiles at the top, by their views: each clock pin against the top's own
# registers that feed tile 0 or take tile 15's outputs
if {$level eq "vce"} {
  set tiles [dict create]
  foreach cell [get_cells -filter "ref_name == ondol_tile" *] {
    if {[regexp {\[(\d+)\\?\]} [get_full_name $cell] -> index]} { dict set tiles $index $cell }
  }
  if {[dict size $tiles] != 16} { error "clock_report: [dict size $tiles] tiles with a chain index, not 16" }

  set tile_insertion [setting TILE_INSERTION_PS]
  set source "TILE_INSERTION_PS"
  if {$tile_insertion eq ""} {
    set source [file normalize $repo_dir/build/clock-report/tile/$session.figures]
    if {![file readable $source]} { error "clock_report: no TILE_INSERTION_PS and no tile report $source" }
    set stream [open $source]
    foreach {clock key value} [regexp -all -inline -line {^(\S+) (\S+) (\S+)$} [read $stream]] {
      if {$key eq "insertion_from_pin_ps"} { set tile_insertion $value }
    }
    close $stream
    if {$tile_insertion eq ""} { error "clock_report: $source holds no insertion_from_pin_ps" }
  }

  set tile_clock ""
  puts "\nTile clock pins"
  puts [format "  %-5s %-28s %-10s %10s %8s" tile instance clock "arrival ps" "slew ps"]
  set tile_arrivals {}
  foreach index [lsort -integer [dict keys $tiles]] {
    set pin [sta::Instance_find_pin [dict get $tiles $index] clk]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] end] rise]
    if {[dict size $times] != 1} {
      fail "tile $index: [dict size $times] clocks at its clk pin"
      continue
    }
    lassign $times tile_clock corner_times
    set time [ps [lindex $corner_times 1]]
    lappend tile_arrivals $time
    puts [format "  %-5d %-28s %-10s %10.1f %8.1f" $index [get_full_name [dict get $tiles $index]] $tile_clock $time [slew_of $pin]]
  }
  lassign [statistics $tile_arrivals] tile_count tile_mean tile_low tile_high
  puts [format "  mean %.1f ps, %.1f to %.1f ps, spread %.1f ps" $tile_mean $tile_low $tile_high [expr {$tile_high - $tile_low}]]
  figure $tile_clock tile_pin_mean_ps $tile_mean
  figure $tile_clock tile_pin_spread_ps [expr {$tile_high - $tile_low}]

  # Top registers at the chain's two ends
  set own [expr {[dict exists $register_pins $tile_clock] ? [dict get $register_pins $tile_clock] : {}}]
  set first [dict get $tiles 0]
  set last [dict get $tiles 15]
  set feeding [dict create]
  set inputs [get_pins -of_objects $first -filter "direction == input"]
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    set instance [get_full_name [$pin instance]]
    if {[dict exists $own $instance]} { dict set feeding [dict get $own $instance] $instance }
  }
  set fed [dict create]
  set outputs [get_pins -of_objects $last -filter "direction == output"]
  foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
    if {[$pin is_top_level_port]} continue
    set instance [get_full_name [$pin instance]]
    if {[dict exists $own $instance]} { dict set fed [dict get $own $instance] $instance }
  }

  set inside [expr {$tile_mean + $tile_insertion}]
  puts [format "\nTile registers: clk pins %.1f ps + insertion %.1f ps (%s) = %.1f ps" \
    $tile_mean $tile_insertion $source $inside]
  puts [format "  %-34s %8s %8s %8s %8s %12s" "" count mean min max "tiles - top"]
  foreach {label group} [list "top registers feeding tile 0" $feeding "top registers fed by tile 15" $fed \
                              "both" [dict merge $feeding $fed]] {
    set times {}
    dict for {pin _} $group {
      set time [arrival_of $pin $tile_clock]
      if {$time ne ""} { lappend times $time }
    }
    lassign [statistics $times] group_count group_mean group_low group_high
    if {!$group_count} {
      fail "$label: none found"
      continue
    }
    set difference [expr {$inside - $group_mean}]
    puts [format "  %-34s %8d %8.1f %8.1f %8.1f %12.1f" $label $group_count $group_mean $group_low $group_high $difference]
  }
  figure $tile_clock tile_insertion_ps $tile_insertion
  if {$group_count} { figure $tile_clock tile_minus_interface_ps $difference }
}

close $figures
file rename -force $report_dir/$session.figures.partial $report_dir/$session.figures
file rename -force $report_dir/$session.pins.partial $report_dir/$session.pins

if {[llength $failures]} {
  puts "\nFAIL clock_report: [llength $failures] findings on $design, $mode at $corner"
  exit 1
}
puts "\nPASS clock_report: $design, $mode at $corner"
