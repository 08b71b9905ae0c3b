# Placement with repair, timed at the slow corner

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/checks.tcl

set stage_dir $::env(STAGE_DIR)
read_db $::env(INPUT_DB)
source $platform_dir/setRC.tcl
read_constraints $::env(SDC)
check_endpoints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Slew, load and long wires
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

# Setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Reports
estimate_parasitics -placement
set report $stage_dir/timing.rpt
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_tns -digits 1
report_wns -digits 1
report_design_area

# Worst path into each unit, at its flops and macro inputs
set units {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit] && $unit ni $units} {
    lappend units $unit
  }
}
set unit_report [open $stage_dir/units.rpt w]
puts $unit_report [format "%-20s %9s  %s" unit slack_ps "endpoint <- startpoint"]
foreach unit [lsort $units] {
  set ends [concat [get_pins -quiet "$unit.*/D"] [get_pins -quiet -filter "direction == input" "$unit.*.u_macro/*"]]
  if {[llength $ends] == 0} {
    continue
  }
  set path [lindex [find_timing_paths -path_delay max -to $ends -group_path_count 1 -sort_by_slack] 0]
  puts $unit_report [format "%-20s %9.1f  %s <- %s" $unit [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
close $unit_report

# Static drop estimate at the slow corner, with the default activity and the macro powers of
# the specification. The platform gives M8 and M9 no resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $macro_power $master_name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master_name]
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
utl::teeFileBegin $stage_dir/drop.rpt
report_power
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS
}
utl::teeFileEnd

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v

# Congestion estimate, after the database is written so that routing starts afresh
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt
