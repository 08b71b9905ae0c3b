# Metal-only change on a routed database: spare cells take the new logic, and only the nets
# whose pins change are routed again.

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/checks.tcl
source $::env(WIRING_COMMANDS)

set stage_dir $::env(STAGE_DIR)
read_db $::env(INPUT_DB)
source $platform_dir/setRC.tcl

set ::clock_tree_built 1
proc read_stage_constraints {} {
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]
}
read_stage_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Timing on extracted parasitics
# Extraction hands nothing to the timer by itself, so the SPEF is written and read back, and the
# constraints are read again on the extracted wires.
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::stage_dir/$name.spef
  read_spef $::stage_dir/$name.spef
  read_stage_constraints
}

proc report_stage_timing {title} {
  set report $::stage_dir/metal.rpt
  set file [open $report a]
  puts $file "\n$title"
  close $file
  foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1 >> $report
  }
  report_tns -digits 1 >> $report
  report_tns -min -digits 1 >> $report
}

# Cells, places and connections of the start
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
foreach inst [$block getInsts] {
  set old_master([$inst getName]) [[$inst getMaster] getName]
  set old_place([$inst getName]) [$inst getLocation]
}
array set old_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set old_pins([$net getName]) [connections $net]
  }
}

file delete $stage_dir/metal.rpt
read_extracted before
report_stage_timing "before the change"

# Queries for the change table
# A register goes by its name in the RTL, which is its instance name up to the cell type that
# synthesis appends. The database escapes the brackets of such names.
proc register_inst {register} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {$name eq $register || [string first "$register\$" $name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $register matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc release_net {key name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "net $name ($key) is not in the start layout"
  }
  set ::nets($key) $net
}

proc register_net {key register pin} {
  set iterm [[register_inst $register] findITerm $pin]
  set ::nets($key) [$iterm getNet]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc driver_input_net {key register pin input} {
  set load [driver_inst [[[register_inst $register] findITerm $pin] getNet]]
  set ::nets($key) [[$load findITerm $input] getNet]
}

# gate NAME KIND {PIN KEY ...} ?NEAR?: the last pin is the output, whose net is new unless the
# kind is a flop, whose QN keeps its scan net. NEAR lists the nets whose drivers the spare should
# sit by, where the pins it joins would pull it away from a late signal.
set gates {}
proc gate {name kind pins {near {}}} {
  lappend ::gates [list $name $kind $pins $near]
}

# register_name GATE REGISTER: a spare flop that becomes a register of the RTL takes its name,
# so that equivalence pairs the two by name.
set register_names {}
proc register_name {gate register} {
  lappend ::register_names $gate $register
}

# rewire REGISTER PIN {INPUTS} KEY: inputs of the gate that drives the register's pin move to
# the net KEY.
set rewires {}
proc rewire {register pin inputs key} {
  lappend ::rewires [list $register $pin $inputs $key]
}

source $::env(CHANGE)

# New nets
foreach entry $gates {
  lassign $entry name kind pins
  set output_key [lindex $pins end]
  if {$kind ne "flop"} {
    set net [odb::dbNet_create $block "metal_$output_key"]
    $net setSigType SIGNAL
    set nets($output_key) $net
  }
}

# Spares
set spare_masters {
  NAND2 NAND2x1_ASAP7_75t_L NOR2 NOR2x1_ASAP7_75t_L INV INVx1_ASAP7_75t_L BUF BUFx2_ASAP7_75t_L
  AOI21 AOI21x1_ASAP7_75t_L OAI21 OAI21x1_ASAP7_75t_L AOI22 AOI22x1_ASAP7_75t_L
  OAI22 OAI22x1_ASAP7_75t_L AO22 AO22x1_ASAP7_75t_L flop SDFHx*_ASAP7_75t_L
}
# A spare is free while every input but a flop's clock and scan pins is on its group's tie net.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND} || $pin in {CLK SI SE QN}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
      return 0
    }
  }
  return 1
}

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]]} {
    lappend spares $inst
  }
}
puts "[llength $spares] spare cells in the start layout"
proc spare_kind {inst} {
  dict for {kind master} $::spare_masters {
    if {[string match $master [[$inst getMaster] getName]]} {
      return $kind
    }
  }
  return other
}
set free_before {}
foreach inst $spares {
  if {[spare_free $inst]} {
    dict incr free_before [spare_kind $inst]
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The pins a gate joins: the drivers of its input nets, the loads it takes over, and gates of
# the change that are already placed.
array set chosen {}
proc anchor_points {name pins near} {
  set points {}
  if {[llength $near] > 0} {
    set pins {}
    foreach key $near {
      lappend pins - $key
    }
    lappend pins -
  }
  foreach {pin key} [lrange $pins 0 end-1] {
    if {[info exists ::nets($key)]} {
      set net $::nets($key)
      if {[string match metal_* [$net getName]]} {
        if {[info exists ::chosen_for_net([$net getName])]} {
          lappend points [center $::chosen_for_net([$net getName])]
        }
      } else {
        set driver [driver_inst $net]
        if {$driver ne "NULL"} {
          lappend points [center $driver]
        }
      }
    }
  }
  if {[llength $near] > 0} {
    return $points
  }
  set output_key [lindex $pins end]
  foreach entry $::rewires {
    lassign $entry register register_pin inputs key
    if {$key eq $output_key} {
      set load [driver_inst [[[register_inst $register] findITerm $register_pin] getNet]]
      lappend points [center $load]
    }
  }
  foreach entry $::gates {
    lassign $entry other kind other_pins other_near
    foreach {pin key} [lrange $other_pins 0 end-1] {
      if {$key eq $output_key && [info exists ::chosen($other)]} {
        lappend points [center $::chosen($other)]
      }
    }
  }
  return $points
}

set used [open $stage_dir/spares_used.txt w]
puts $used "gate kind spare x_um y_um distance_um"
set total_distance 0
foreach entry $gates {
  lassign $entry name kind pins near
  set points [anchor_points $name $pins $near]
  if {[llength $points] == 0} {
    error "gate $name joins nothing placed yet; order the change table"
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  set best NULL
  set best_distance 0
  foreach inst $spares {
    if {![string match [dict get $spare_masters $kind] [[$inst getMaster] getName]] || ![spare_free $inst]} {
      continue
    }
    set point [center $inst]
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no free spare of kind $kind for $name"
  }
  set chosen($name) $best
  set spares [lsearch -all -inline -not -exact $spares $best]
  if {$kind eq "flop"} {
    set nets([lindex $pins end]) [[$best findITerm QN] getNet]
  } else {
    set chosen_for_net([$nets([lindex $pins end]) getName]) $best
  }
  set point [center $best]
  set dbu [$block getDbUnitsPerMicron]
  puts $used [format "%s %s %s %.2f %.2f %.2f" $name $kind [$best getName] \
    [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}] \
    [expr {double($best_distance) / $dbu}]]
  set total_distance [expr {$total_distance + $best_distance}]
}
puts $used "\nkind free_before used left"
set used_kinds {}
foreach entry $gates {
  dict incr used_kinds [lindex $entry 1]
}
dict for {kind count} $free_before {
  set taken [expr {[dict exists $used_kinds $kind] ? [dict get $used_kinds $kind] : 0}]
  puts $used "$kind $count $taken [expr {$count - $taken}]"
}
close $used

# Connections
# Spare cells and tie nets are dont_touch, which the database also holds against edits, so the
# flag is lifted for the edit and set again after it.
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_touch
  }
  set touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $touch
}

foreach entry $gates {
  lassign $entry name kind pins
  set inst $chosen($name)
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set output_pin [lindex $pins end-1]
  foreach {pin key} $pins {
    if {$kind eq "flop" && $pin eq $output_pin} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] has no pin $pin"
    }
    reconnect $iterm $nets($key)
  }
  $inst setDoNotTouch $touch
}

foreach entry $rewires {
  lassign $entry register register_pin inputs key
  set load [driver_inst [[[register_inst $register] findITerm $register_pin] getNet]]
  foreach pin $inputs {
    reconnect [$load findITerm $pin] $nets($key)
  }
}

# Names of the spare flops that became registers, in the database and in the chain table
# Each takes the name that synthesis gives the RTL's register, cell type included, so that
# equivalence pairs it with the synthesized netlist as well as with the RTL.
set synthesized [open $::env(SYNTH_NETLIST)]
set synthesized_text [read $synthesized]
close $synthesized
set chain_names {}
array set chosen_name {}
foreach {gate register} $register_names {
  set start [string first "\\$register" $synthesized_text]
  if {$start < 0 || ![regexp -start $start {\S+} $synthesized_text token]} {
    error "synthesis has no register $register"
  }
  set name [string range $token 1 end]
  if {$name ne $register && [string range $name 0 [string length $register]] ne "$register\$"} {
    error "synthesis names $register as $name"
  }
  set inst $chosen($gate)
  set chosen_name($gate) [$inst getName]
  dict set chain_names [$inst getName] $name
  if {![$inst rename [string map {[ \\[ ] \\]} $name]]} {
    error "[$inst getName] cannot take the name $name"
  }
}
set chains_in [open $::env(CHAINS)]
set chains_out [open $stage_dir/scan_chains.tsv w]
while {[gets $chains_in line] >= 0} {
  set fields [split $line "\t"]
  set name [lindex $fields 3]
  if {[dict exists $chain_names $name]} {
    set line [join [lreplace $fields 3 3 [dict get $chain_names $name]] "\t"]
  }
  puts $chains_out $line
}
close $chains_in
close $chains_out

# Nothing but connections and the names of those flops may have changed.
set moved 0
set start_name {}
foreach {gate register} $register_names {
  dict set start_name [$chosen($gate) getName] $chosen_name($gate)
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_name $name]} {
    set name [dict get $start_name $name]
  }
  if {![info exists old_master($name)] || [[$inst getMaster] getName] ne $old_master($name) \
      || [$inst getLocation] ne $old_place($name)} {
    incr moved
  }
}
if {$moved > 0 || [llength [$block getInsts]] != [array size old_master]} {
  error "$moved cells added, resized or moved by the change"
}

# Wires of every net whose pins changed go, and only those nets are routed again.
global_route -start_incremental
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists old_pins($name)] || [connections $net] ne $old_pins($name)} {
    lappend rerouted $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set counts [open $stage_dir/changes.txt w]
puts $counts "spare cells used: [llength $gates]"
puts $counts "connections moved for the read values: [llength $rewires] gates"
puts $counts "nets rerouted: [llength $rerouted]"
foreach net $rerouted {
  puts $counts "  [$net getName]"
}
puts $counts "cells added, removed, resized or moved: 0"
close $counts

set violations [router_violations $stage_dir/drc_check.rpt]
puts "router violations: $violations"
set faults [wiring_faults]
puts "wiring faults: $faults"
if {$violations > 0 || $faults > 0} {
  error "$violations router violations and $faults wiring faults after the change"
}

# Timing after the change, and the paths through the new logic
read_extracted after
report_stage_timing "after the change"
set report $stage_dir/metal.rpt
foreach entry $gates {
  lassign $entry name kind pins
  set pin [[$chosen($name) findITerm [lindex $pins end-1]] getNet]
  foreach {corner delay} {ss max ff min} {
    report_checks -path_delay $delay -scenes $corner -through [get_nets [$pin getName]] -digits 1 \
      -format end >> $report
  }
}

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $stage_dir/$design.v
file copy -force $stage_dir/after.spef $stage_dir/$design.spef
