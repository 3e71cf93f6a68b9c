# Final database, DEF, netlist and parasitics of the routed top, after its ECO,
# the flavour swaps, the output ports' hold swaps and the supply ties
source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/ties.odb

# A Verilog netlist can't hold a cell and a net of one name. The ECO stage
# renamed the clock tree stage's buffers that were named after their nets.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    error "final: cell [$inst getName] has the name of a net"
  }
}

save_stage 6_final
write_def $build_dir/6_final.def.partial
file rename -force $build_dir/6_final.def.partial $build_dir/6_final.def

# Netlist without taps and fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v.partial
file rename -force $build_dir/6_final.v.partial $build_dir/6_final.v

# One set of extraction rules serves every corner. M8 and M9 carry only
# supply straps, which extraction leaves out.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef.partial
file rename -force $build_dir/6_final.spef.partial $build_dir/6_final.spef
