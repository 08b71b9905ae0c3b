# Contagem-FMA, functional mode (ps, fF)

# core clock
create_clock -name clk -period 952 [get_ports clk]

# configuration clock
# cfg_clk is clk divided by two outside the block with rising edges aligned, so both clocks are
# created at their ports and timed together. There are no clock groups.
create_clock -name cfg_clk -period 1904 [get_ports cfg_clk]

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
# Scan is off in functional mode. The scan enable and the reset synchronizer bypass are held low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# host AXI4 slave
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$core -max 380 $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max 380 $host_outputs
set_output_delay {*}$core -min 0 $host_outputs

# request channel and its credit
set_input_delay {*}$core -max 430 [get_ports req_credit]
set_input_delay {*}$core -min 0 [get_ports req_credit]
set_output_delay {*}$core -max 430 [get_ports {req_valid req_flit*}]
set_output_delay {*}$core -min 0 [get_ports {req_valid req_flit*}]

# response channel and its credit
set_input_delay {*}$core -max 380 [get_ports {rsp_valid rsp_flit*}]
set_input_delay {*}$core -min 0 [get_ports {rsp_valid rsp_flit*}]
set_output_delay {*}$core -max 380 [get_ports rsp_credit]
set_output_delay {*}$core -min 0 [get_ports rsp_credit]

# AXI4-Lite configuration port
set config_inputs [get_ports -filter "direction == input" cfg_axi_*]
set config_outputs [get_ports -filter "direction == output" cfg_axi_*]
set_input_delay {*}$config -max 950 $config_inputs
set_input_delay {*}$config -min 0 $config_inputs
set_output_delay {*}$config -max 950 $config_outputs
set_output_delay {*}$config -min 0 $config_outputs

# scan ports, chains 0 to 29 on clk and chains 30 and 31 on cfg_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 30} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 380 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 380 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$config -max 380 [get_ports {scan_in[30] scan_in[31]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[30] scan_in[31]}]
set_output_delay {*}$config -max 380 [get_ports {scan_out[30] scan_out[31]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[30] scan_out[31]}]

# asynchronous resets
# rst_n and cfg_rst_n only reach the asynchronous clears of their own two-flop synchronizers,
# which release in their own domain. Their assertion is bounded to one core period instead of
# a clocked budget, and the hold side is not timed.
set_max_delay 952 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# Removal at the synchronizer is covered by its second stage, so no hold check is made.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
