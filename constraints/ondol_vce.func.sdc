# ondol_vce, functional mode (times in ps, loads in fF)

# Core clock
set clk_period 943.54
create_clock -name core_clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# AXI clock
# The chip divides the core clock by two ahead of the macro, so axi_clk is a
# clock of its own on its port, in phase with core_clk. Both are timed
# together, and every path between them keeps its setup and hold checks.
set axi_period [expr {2 * $clk_period}]
create_clock -name axi_clk -period $axi_period -waveform [list 0 $clk_period] [get_ports axi_clk]
set_clock_uncertainty -setup 28 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

proc port_budget {outside direction delay patterns} {
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    if {![llength $ports]} {
        error "port_budget: no $direction port matches $patterns"
    }
    if {$direction eq "input"} {
        set_input_delay {*}$outside -max $delay $ports
        set_input_delay {*}$outside -min 0 $ports
    } else {
        set_output_delay {*}$outside -max $delay $ports
        set_output_delay {*}$outside -min 0 $ports
    }
}

# Factor input, west edge
port_budget $core_outside input 425 factor_in_*
port_budget $core_outside output 380 factor_in_*

# Error reports, west edge
port_budget $core_outside input 470 error_in_*
port_budget $core_outside output 380 error_in_*

# Refreshed factors, east edge
port_budget $core_outside output 380 factor_out_*

# AXI4-Lite, south edge
port_budget $axi_outside input 1040 s_axi_*
port_budget $axi_outside output 1040 s_axi_*

# Resets
# rst_n and axi_rst_n are asynchronous and enter two-flop synchronisers. Each
# is referred to its own clock only so that no input is left unconstrained.
# A bound of one period of its domain replaces the setup check and keeps the
# reset's arrival within one edge of the synchroniser. The hold checks are cut
# because a synchroniser samples its input at any time.
set_input_delay 0 -clock core_clk [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
set_max_delay $axi_period -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# s_axi_bvalid and s_axi_rvalid are their flops ANDed with the axi_rst_n pin,
# so they fall as the pin falls. The bound above also covers that path: with
# the AXI output budget it leaves about 850 ps from pin to pin, so the valids
# are low at the first axi_clk edge after a reset that arrives with the
# margin of the reset's own input delay. Their rise on release comes only
# from the flops, which the synchronised reset still holds clear.

# Test ports
# Scan ports have no functional budget. They get half of their clock's period
# outside, so that the flow, which reads only this file, also buffers and
# hold-repairs the scan enable tree and the chain hops. Chain 6 runs through
# the AXI domain.
set half_core [expr {$clk_period / 2}]
port_budget $core_outside input $half_core {test_mode scan_enable scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}
port_budget $core_outside output $half_core {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
port_budget $axi_outside input $clk_period {scan_in[6]}
port_budget $axi_outside output $clk_period {scan_out[6]}

# The scan inputs carry no function. With scan_enable low every scan flop
# takes D, and each scan_in port reaches only scan inputs of flops and tiles
# through buffers (flow/vce/scan_check.tcl fails otherwise), so no
# functional path starts there. They are timed in shift mode only.
set_false_path -from [get_ports {scan_in[*]}]

# Test mode is low in functional operation, so the clock gates follow their
# enables.
set_case_analysis 0 [get_ports test_mode]

# Scan enable is low in functional operation, so every scan flop takes D. Its
# tree is timed in shift mode, where it changes at the scan clock.
set_case_analysis 0 [get_ports scan_enable]
