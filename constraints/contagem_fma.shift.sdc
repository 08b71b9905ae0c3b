# Contagem-FMA, scan shift mode (ps, fF)

# clocks
# Both clocks shift at 100 MHz from the tester.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_* */fakeregfile_*}]

# test controls
# Shift holds the scan enable high and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# ports on clk
set core_inputs [get_ports -filter "direction == input" {host_* req_* rsp_*}]
set core_outputs [get_ports -filter "direction == output" {host_* req_* rsp_*}]
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ports on cfg_clk
set config_inputs [get_ports -filter "direction == input" cfg_axi_*]
set config_outputs [get_ports -filter "direction == output" cfg_axi_*]
set_input_delay {*}$config -max 2500 $config_inputs
set_input_delay {*}$config -min 0 $config_inputs
set_output_delay {*}$config -max 2500 $config_outputs
set_output_delay {*}$config -min 0 $config_outputs

# scan ports, chains 0 to 29 on clk and chains 30 and 31 on cfg_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 30} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 2500 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 2500 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$config -max 2500 [get_ports {scan_in[30] scan_in[31]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[30] scan_in[31]}]
set_output_delay {*}$config -max 2500 [get_ports {scan_out[30] scan_out[31]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[30] scan_out[31]}]

# asynchronous resets
# With test_mode high the raw resets drive the synchronous resets of the logic. They stay still
# while the chains shift, so they are bounded by the port budget instead of a clocked check.
set_max_delay 2500 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# The resets change only between shift bursts, so their hold side is not timed.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
