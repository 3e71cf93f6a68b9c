# Timing of the routed top in one mode (MODE), from its extracted parasitics
set corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set mode $::env(MODE)

read_db $build_dir/6_final.odb
read_sdc $repo_dir/constraints/ondol_vce.$mode.sdc
source $platform_dir/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}

puts "Mode $mode, clocks propagated, parasitics extracted from the routed top, tiles from their timing views.\n"
foreach clock [all_clocks] {
  report_clock_tree [get_full_name $clock]
}
puts ""
report_slacks

puts "\nWorst setup path at SS"
report_checks -path_delay max -scenes SS -fields {slew cap fanout} -digits 1
puts "\nWorst hold path at FF"
report_checks -path_delay min -scenes FF -fields {slew cap fanout} -digits 1

puts "\nElectrical"
report_check_types -max_slew -max_capacitance -max_fanout -violators

puts "\nConstraints (empty when clean)"
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
