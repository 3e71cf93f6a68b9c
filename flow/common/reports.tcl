# Timing summaries shared by the flow stages

# Setup and hold at each loaded corner, in ps
proc report_slacks {} {
  puts [format "%-8s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set values {}
    foreach side {max min} {
      lappend values [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      lappend values [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    puts [format "%-8s %10.1f %12.1f %10.1f %12.1f" $name {*}$values]
  }
}

# Insertion delay of a clock at the registers, midway between early and late
# as the port budgets count it, and its spread, at each loaded corner.
# report_clock_skew would also count the clock gates, which sit near the root.
proc report_clock_tree {{clock core_clk}} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    puts "$clock is ideal"
    return
  }
  dict for {corner mean} $means {
    set latencies [lmap {pin corners} $pins {expr {1e12 * [dict get $corners $corner]}}]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    puts [format "%-8s %s insertion delay %.1f ps mean, %.1f to %.1f ps, spread %.1f ps over %d registers" \
      $corner $clock [expr {1e12 * $mean}] $low $high [expr {$high - $low}] [llength $latencies]]
  }
}
