# ECO on the routed database: hold at FF, then setup at SS, on extracted parasitics

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/checks.tcl

set stage_dir $::env(STAGE_DIR)
read_db $::env(INPUT_DB)
source $platform_dir/setRC.tcl

# Constraints against the built tree, with scan_en free for the hold of the shift paths
set ::clock_tree_built 1
proc read_stage_constraints {} {
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
}
read_stage_constraints
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $eco_hold_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# Fill
# The finishing stage places the fill after this one, so a routed database has none. If the
# stage runs on a filled database, the fill goes for the repair and comes back after it.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set filled 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fillers} {
    incr filled
  }
}
if {$filled > 0} {
  remove_fillers
  puts "$filled fillers removed"
}

# Timing on extracted parasitics
# Extraction hands nothing to the timer by itself, so the SPEF is written and read back.
# The constraints are read again on the extracted wires, since the port budgets take their
# reference register from the clock arrivals when they are read, and sign-off takes it on its
# extracted layout. Read before the extraction, the reference came from wire estimates, and
# in run r5 the host write data registers met hold at FF by 16.4 ps here and by 9.7 ps in
# sign-off, whose reference register is clocked 4.4 ps earlier.
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::stage_dir/$name.spef
  read_spef $::stage_dir/$name.spef
  read_stage_constraints
}

proc report_eco_timing {title} {
  set report $::stage_dir/eco.rpt
  set file [open $report a]
  puts $file "$title"
  close $file
  foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1 >> $report
  }
  report_tns -digits 1 >> $report
  report_tns -min -digits 1 >> $report
  report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  report_checks -path_delay max -scenes ss -group_path_count 1 -digits 1 >> $report
}

file delete $stage_dir/eco.rpt
read_extracted before
report_eco_timing "before the ECO"

# Cells, places and connections before the repair
proc connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach port [$net getBTerms] {
    lappend pins [$port getName]
  }
  return [lsort $pins]
}
array set old_master {}
array set old_place {}
array set old_status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set old_master($name) [[$inst getMaster] getName]
  set old_place($name) [$inst getLocation]
  set old_status($name) [$inst getPlacementStatus]
}
array set old_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set old_pins([$net getName]) [connections $net]
  }
}

# Repair
# The port buffers stay as they are, so that every buffered input still drives one known
# load through a plain buffer.
set port_buffers {}
foreach inst [$block getInsts] {
  if {[string match port_buffer* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend port_buffers $inst
  }
}
# Only ends that miss the margin are repaired. By default the repair also pads ends that meet
# it narrowly, so each run on its own result would add more cells.
global_route -start_incremental
repair_hold_missed $eco_hold_margin $eco_setup_keep
repair_setup_in_place $eco_setup_margin
foreach inst $port_buffers {
  $inst setDoNotTouch 0
}

# Changes
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists old_master($name)]} {
    lappend added $inst
  } elseif {[[$inst getMaster] getName] ne $old_master($name)} {
    lappend resized $inst
  }
}
set removed 0
foreach name [array names old_master] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

set moved {}
set rerouted {}
if {[llength $added] == 0 && [llength $resized] == 0 && $removed == 0} {
  global_route -end_incremental
  puts "nothing to repair: no cell added, resized or removed, and no wire changed"
} else {
  # Legalization with every older cell locked in place, so that only new and resized cells move
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists old_master($name)] && [[$inst getMaster] getName] eq $old_master($name) \
        && $old_status($name) ni {LOCKED FIRM COVER}} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists old_status($name)] && [$inst getPlacementStatus] ne $old_status($name)} {
      $inst setPlacementStatus $old_status($name)
    }
  }
  check_placement -verbose

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists old_place($name)] && [$inst getLocation] ne $old_place($name)} {
      lappend moved $inst
    }
  }
  set moved_old 0
  foreach inst $moved {
    if {$inst ni $resized} {
      incr moved_old
    }
  }
  if {$moved_old > 0} {
    error "$moved_old cells that the repair did not change have moved"
  }

  # Wires of every net whose pins changed or moved go, and only those nets are routed again.
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![info exists old_pins($name)] || [connections $net] ne $old_pins($name)} {
      lappend rerouted $net
    }
  }
  foreach inst [concat $resized $moved] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $rerouted} {
        lappend rerouted $net
      }
    }
  }
  foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

set counts [open $stage_dir/changes.txt w]
puts $counts "cells added: [llength $added]"
puts $counts "cells resized: [llength $resized]"
puts $counts "cells removed: $removed"
puts $counts "older cells moved: [llength $moved] (resized ones only; any other stops the stage)"
puts $counts "nets rerouted: [llength $rerouted]"
set kinds {}
foreach inst $added {
  dict incr kinds [[$inst getMaster] getName]
}
foreach inst $resized {
  dict incr kinds "$old_master([$inst getName]) to [[$inst getMaster] getName]"
}
dict for {kind count} $kinds {
  puts $counts "  $count $kind"
}
close $counts
set counts [open $stage_dir/changes.txt]
puts [read $counts]
close $counts

# Router check, after routing and after fill
set violations [router_violations $stage_dir/drc_check.rpt]
puts "router violations: $violations"
if {$filled > 0} {
  filler_placement $fillers
  global_connect
  set violations [router_violations $stage_dir/drc_fill.rpt]
  puts "router violations after fill: $violations"
}
if {$violations > 0} {
  error "$violations router violations after the ECO, see drc_check.rpt"
}

# Timing after the repair
read_extracted after
report_eco_timing "after the ECO"

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
