# Time a small parent of the block from one timing model, as the chip will

read_liberty $::env(LIBERTY)
read_verilog $::env(WRAPPER)
link_design view_wrapper
set library [get_name [lindex [get_libs *] 0]]

# Both clocks reach the block with aligned rising edges and propagate through its model.
create_clock -name clk -period 952 [get_ports clk]
create_clock -name cfg_clk -period 1904 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports {host_wvalid req_credit scan_in*}]
set_input_delay 0 -clock cfg_clk [get_ports cfg_axi_rready]
set_output_delay 0 -clock clk [get_ports {host_wready req_valid scan_out*}]
set_output_delay 0 -clock cfg_clk [get_ports cfg_axi_rvalid]

# arcs of the model
foreach {from to} {clk req_valid clk host_wready clk host_wvalid cfg_clk cfg_axi_rvalid clk {scan_in[0]}} {
  report_edges -from u_block/$from -to u_block/$to
}

# paths through it
report_checks -to req_valid -format full_clock_expanded -digits 1
report_checks -from host_wvalid -format full_clock_expanded -digits 1
report_checks -from host_wvalid -path_delay min -format full_clock_expanded -digits 1
report_checks -to cfg_axi_rvalid -format full_clock_expanded -digits 1

# late clock-to-output of req_valid at the smallest slew and load of its tables
with_output_to_variable edges { report_edges -from u_block/clk -to u_block/req_valid }
set delays [regexp -all -inline {[0-9]+\.[0-9]+} $edges]
regexp {_([a-z]+)_([a-z]+)$} $library -> mode corner
puts "MODEL $mode $corner clock-to-output of req_valid [tcl::mathfunc::max {*}$delays] ps ($library)"
