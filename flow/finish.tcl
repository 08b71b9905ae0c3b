# Fill, final checks and the final views

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/checks.tcl
source $::env(WIRING_COMMANDS)
source [file dirname [info script]]/../scripts/clock_report.tcl

set stage_dir $::env(STAGE_DIR)
read_db $::env(INPUT_DB)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Net names
# A net named like an instance reads as a pin of that instance in SPEF and stops netlist
# readers, so such nets (those of the scan_en tree) take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "$renamed nets renamed apart from their instances"

# Fill
# Plain fillers only, in both threshold flavours, since a gap between SLVT cells takes an SLVT
# filler. Decap cells placed after routing can come too close to the wires.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# Stage hook
if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
  source $::env(STAGE_HOOK)
}

# Final checks
set violations [router_violations $stage_dir/drc.rpt]
puts "router violations after fill: $violations"
set faults [wiring_faults]
puts "wiring faults: $faults"

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $stage_dir/$design.v
if {$faults > 0} {
  error "$faults wiring faults after fill"
}

# Timing on extracted parasitics
# Extraction hands nothing to the timer by itself, so the SPEF is written and read back.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
set report $stage_dir/timing.rpt
report_checks -path_delay max -scenes ss -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes ff -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1 >> $report
}
report_tns -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_clock_report $stage_dir/clocks.rpt
puts [read [set file [open $stage_dir/clocks.rpt]]][close $file]
