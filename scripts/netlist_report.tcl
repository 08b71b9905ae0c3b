# Cell counts and worst paths of a gate netlist, by top-level instance
# usage: sta -exit scripts/netlist_report.tcl, with NETLIST, SDC, LIBS and REPORT in the environment

foreach lib $env(LIBS) { read_liberty $lib }
read_verilog $env(NETLIST)
link_design contagem_fma
read_sdc $env(SDC)

set report [open $env(REPORT) w]

# The unit of an instance is its name up to the first dot, or "top" for cells of the top itself.
proc unit_of {name} {
    set dot [string first . $name]
    if {$dot < 0} { return top }
    return [string range $name 0 [expr {$dot - 1}]]
}

# cell counts
set totals {cells 0 area 0.0 flops 0 buffers 0 inverters 0 clock_gates 0 macros 0 macro_area 0.0}
set units {}
set unit_area {}
set unit_flops {}
foreach cell [get_cells *] {
    set master [get_property $cell liberty_cell]
    set master_name [get_name $master]
    set area [get_property $master area]
    set unit [unit_of [get_full_name $cell]]
    if {[string match fake* $master_name]} {
        dict incr totals macros
        dict set totals macro_area [expr {[dict get $totals macro_area] + $area}]
        continue
    }
    dict incr totals cells
    dict set totals area [expr {[dict get $totals area] + $area}]
    dict incr units $unit
    dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) + $area}]
    if {[string match DFF* $master_name] || [string match SDF* $master_name]} { dict incr totals flops; dict incr unit_flops $unit }
    if {[string match BUF* $master_name] || [string match HB* $master_name]} { dict incr totals buffers }
    if {[string match INV* $master_name]} { dict incr totals inverters }
    if {[string match ICG* $master_name]} { dict incr totals clock_gates }
}
set logic_area [dict get $totals area]
puts $report "cells [dict get $totals cells] (macros [dict get $totals macros] apart)"
puts $report "flops [dict get $totals flops]"
puts $report "buffers [dict get $totals buffers]"
puts $report "inverters [dict get $totals inverters]"
puts $report "clock_gates [dict get $totals clock_gates]"
puts $report [format "logic_area_um2 %.1f" $logic_area]
puts $report [format "macro_area_um2 %.1f" [dict get $totals macro_area]]
puts $report ""
puts $report [format "%-20s %8s %8s %10s" unit cells flops area_um2]
foreach unit [lsort [dict keys $units]] {
    set flops [expr {[dict exists $unit_flops $unit] ? [dict get $unit_flops $unit] : 0}]
    puts $report [format "%-20s %8d %8d %10.1f" $unit [dict get $units $unit] $flops [dict get $unit_area $unit]]
}

# worst setup slack by unit of the endpoint
puts $report ""
puts $report [format "%-20s %10s %8s  %s" unit slack_ps failing worst_endpoint]
set worst {}
set failing {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 100] {
    set pin [get_property $path_end endpoint]
    set unit [unit_of [get_full_name $pin]]
    set slack [get_property $path_end slack]
    if {$slack < 0} { dict incr failing $unit }
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack [get_full_name $pin] [get_full_name [get_property $path_end startpoint]]]
    }
}
foreach unit [lsort [dict keys $worst]] {
    lassign [dict get $worst $unit] slack endpoint startpoint
    set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
    puts $report [format "%-20s %10.1f %8d  %s from %s" $unit $slack $count $endpoint $startpoint]
}
close $report

# worst paths in full
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_tns -digits 1
report_wns -digits 1
