# ondol_vce, scan shift mode (times in ps, loads in fF)

# Scan clock on both clock ports
set clk_period 10000
create_clock -name scan_clk -period $clk_period [get_ports {clk axi_clk}]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test mode is high for the whole test and holds every clock gate open, but
# it gets no case analysis here. With SE of ICGx1 at a constant 1, OpenSTA
# takes the gate's conditional arc, which the kit's Liberty gives only a
# falling edge, so no rising edge reaches the gated flops and their scan
# inputs go untimed. Left free, test_mode is timed as an input (below).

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
set outside [at_mean_arrival scan_clk]
set budget [expr {$clk_period / 2}]

# The tester drives every input, the resets, test_mode and scan_enable
# included, half a period after the scan clock edge, so early and late input
# delays are the same. The resets are ordinary inputs here. scan_enable gets
# no case analysis, so that its rise and fall ahead of the capture edge are
# timed at every scan flop, and both inputs of each flop's mux are timed.
set inputs [get_ports -filter "direction == input" {scan_in[*] factor_in_* error_in_* s_axi_* rst_n axi_rst_n test_mode scan_enable}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min $budget $inputs

# Outputs
set outputs [get_ports -filter "direction == output" {scan_out[*] factor_in_* error_in_* factor_out_* s_axi_*}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# The tester holds axi_rst_n high through a scan test (the scan shift bench
# ties it high), so the AND of the two AXI valids with that pin never switches
# in shift mode. It would otherwise meet both half-period budgets at once.
set_false_path -from [get_ports axi_rst_n] -to [get_ports {s_axi_bvalid s_axi_rvalid}]
