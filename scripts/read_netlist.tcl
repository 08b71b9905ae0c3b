# Time the routed netlist with its SPEF and constraints, as the chip will when it times flat

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design contagem_fma
set instances [llength [get_cells *]]
set ports [llength [get_ports *]]

# The port budgets follow the clock tree, which the routed netlist holds.
set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc $::env(SDC) }
puts $sdc_messages
set_propagated_clock [all_clocks]
with_output_to_variable spef_messages { read_spef $::env(SPEF) }
puts $spef_messages
set unmatched [regexp -all -line {^Warning.*not found} "$sdc_messages\n$spef_messages"]

report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
set setup [format %.1f [worst_slack -max]]
set hold [format %.1f [worst_slack -min]]
puts "NETLIST $instances instances and $ports ports linked, $unmatched constraints or parasitics unmatched"
puts "NETLIST worst setup slack $setup ps and hold slack $hold ps at corner $::env(CORNER)"
if {$unmatched > 0} {
  error "$unmatched constraints or parasitic nets match nothing in the netlist"
}
