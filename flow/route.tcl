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

# Macro pins on the M5 tracks
# The macro pins are 24 nm squares on the macro edge. Unless an M5 track runs along the outer
# edge of the pin column, the router's vias into the pins crowd the macro's own M4 supply
# shapes and leave hundreds of M4 violations there. The floorplan places every macro so, and
# a macro must not move once the clock tree is built, so one that is off the tracks stops the
# flow here.
set block [ord::get_db_block]
set m5_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set track_origin [lindex [$m5_tracks getGridX] 0]
set track_pitch [expr {[lindex [$m5_tracks getGridX] 1] - $track_origin}]
set off_track {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set left {}
  set right {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      if {$left eq {} || [$box xMin] < $left} {
        set left [$box xMin]
      }
      if {$right eq {} || [$box xMax] > $right} {
        set right [$box xMax]
      }
    }
  }
  set outer_edge [expr {[$inst getOrient] eq "MY" ? $right : $left}]
  set offset [expr {($outer_edge - $track_origin) % $track_pitch}]
  if {$offset != 0} {
    lappend off_track "[$inst getName] ($offset database units)"
  }
  incr macros
}
if {[llength $off_track] > 0} {
  error "macros off the M5 tracks: [join $off_track {, }]"
}
puts "all $macros macros have their pin columns on the M5 tracks"

# Port buffers
# An input that reaches a logic gate gets a buffer at its pin, so that the port drives one
# known load. Inputs into registers and buffers, clocks and the dont_touch scan_en stay as
# they are.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net isDoNotTouch] || [$port getName] in {clk cfg_clk}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  lassign [$port getFirstPinLocation] found x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name port_buffer -net_name port_net
  incr port_buffers
}
puts "$port_buffers input ports buffered"
detailed_placement

# Global route
# Signals stay on M2 to M7, so that M8 and M9 are left to the supply mesh.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
# By default the rounds against congestion stop early. A given number of rounds makes them
# run on, which clears all but a gcell edge or so on this die.
utl::teeStringBegin
global_route -congestion_iterations 100 -congestion_report_file $stage_dir/congestion.rpt -verbose
set route_messages [utl::teeStringEnd]

# Repair on global-route parasitics
# The scan_en tree is dont_touch, so that timing repair keeps it, but its upper nets reach
# across the die and their slew is over the limit. It is free for the slew repair alone.
set scan_enable_tree {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_l* [$inst getName]]} {
    lappend scan_enable_tree $inst [[$inst findITerm Y] getNet]
  }
}
lappend scan_enable_tree [[$block findBTerm scan_en] getNet]
foreach object $scan_enable_tree {
  $object setDoNotTouch 0
}
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
foreach object $scan_enable_tree {
  $object setDoNotTouch 1
}
repair_timing -setup -setup_margin 10
# Hold waits for extracted parasitics. On global routes the clock nets reach the host write
# data registers 10 to 23 ps later at FF than once they are extracted, so a hold repair here
# buffered each register of an input whose delay later proved ample (run h5).
detailed_placement
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
append route_messages [utl::teeStringEnd]
check_placement -verbose

# Overflow
# Capacity here is what is left after the layer adjustment, which keeps a quarter of the
# tracks for detailed routing. An edge may take a track of that reserve, and the reports
# list it, but no edge may be short of real tracks.
set short 0
foreach {line edges} [regexp -all -inline {(\d+) edges short of tracks} $route_messages] {
  set short $edges
}
if {$short > 0} {
  error "global route leaves $short gcell edges short of tracks, see congestion.rpt"
}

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

# Stage hook
if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
  source $::env(STAGE_HOOK)
}

set violations [router_violations $stage_dir/drc_check.rpt]
puts "router violations: $violations"

# Markers left here stay in the database for the sign-off routing check to judge, and the
# count goes into the stage's result.
set result [open $stage_dir/violations.txt w]
puts $result $violations
close $result

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
