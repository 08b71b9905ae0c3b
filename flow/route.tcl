# Global route, repair on its parasitics, detailed route

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/../scripts/clock_report.tcl

set stage_dir $::env(STAGE_DIR)
read_db $::env(INPUT_DB)
source $platform_dir/setRC.tcl
read_constraints $::env(SDC)
check_endpoints

# Constraints against the built tree, with scan_en free for the hold of the shift paths
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells

# Global route
# Signals stay on M2 to M7, so that M8 and M9 are left to the supply mesh.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

# Repair on global-route parasitics
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
check_placement -verbose

# Antennas
# The ASAP7 technology LEF has no antenna rules, so this check finds nothing by construction.
check_antennas -report_file $stage_dir/antenna.rpt

# Timing before detailed routing
estimate_parasitics -global_routing
set report $stage_dir/timing_global.rpt
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1 >> $report
}
report_tns -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $stage_dir/global_route.odb

# Detailed route
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations [detailed_route -check_only -output_drc $stage_dir/drc_check.rpt]
puts "router violations: $violations"

# Stage hook
if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
  source $::env(STAGE_HOOK)
}

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
if {$violations > 0} {
  error "$violations router violations remain"
}
