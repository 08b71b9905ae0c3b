# Hold cells by the pin they delay, with the clock of the functional ones at FF

foreach name {ODB SDC SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  if {![file readable $::env($name)]} {
    error "$name: cannot read $::env($name)"
  }
}

if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  file delete $::env(REPORT)
}

source [file dirname [info script]]/../flow/settings.tcl
set lib_corner FF
source [file dirname [info script]]/../flow/libraries.tcl
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc is_hold_cell {inst} {
  expr {[string match HB* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]}
}

proc is_buffer {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Pins that a net reaches through buffers and inverters. A scan_out buffer ends the search,
# since it belongs to the scan link that it closes.
proc end_pins {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set out [output_net $inst]
    if {[is_buffer $inst] && ![string match scan_out_buffer* [$inst getName]] && $out ne "NULL"} {
      lappend ends {*}[end_pins $out]
    } else {
      lappend ends $iterm
    }
  }
  foreach port [$net getBTerms] {
    lappend ends $port
  }
  return $ends
}

proc end_kind {end} {
  if {[string match *dbBTerm* $end]} {
    return port
  }
  set inst [$end getInst]
  set pin [[$end getMTerm] getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return macro
  } elseif {$pin eq "SI" || [string match scan_out_buffer* [$inst getName]]} {
    return scan
  } elseif {$pin eq "D" && [regexp {^(SDF|DFF)} $master]} {
    return data
  }
  return logic
}

proc clock_net {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName] has no clock net"
  }
  [$iterm getNet] getName
}

proc sta_name {inst} {
  string map {\\ {}} [$inst getName]
}

# Worst hold path through a pin, as {endpoint pin, startpoint pin, path end}
proc worst_hold_through {pin_name} {
  set path [lindex [find_timing_paths -path_delay min -through [get_pins $pin_name]] 0]
  if {$path eq ""} {
    error "no hold path through $pin_name"
  }
  list [get_property $path endpoint] [get_property $path startpoint] $path
}

# Each hold cell
# A cell whose buffered fanout ends at several kinds of pin, or at logic, takes the kind of
# the endpoint of the worst hold path through its output.
set classes {scan_same_leaf scan_other_leaf scan_from_port scan_to_port data_from_register data_from_port macro other}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
set data_ends [dict create]
set others {}
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  set out [output_net $inst]
  if {$out eq "NULL"} {
    error "hold cell [$inst getName] drives nothing"
  }
  set ends [end_pins $out]
  set kinds [lsort -unique [lmap end $ends { end_kind $end }]]
  set output [get_full_name [get_pins -of_objects [get_cells [sta_name $inst]] -filter "direction == output"]]
  if {[llength $kinds] != 1 || $kinds eq "logic"} {
    lassign [worst_hold_through $output] end_pin start_pin
    set end_inst [$end_pin instance]
    if {[get_property $end_pin is_port]} {
      set kinds port
    } elseif {[get_property $end_inst is_macro] || [get_property $end_inst is_memory]} {
      set kinds macro
    } elseif {[get_property $end_pin lib_pin_name] eq "SI"} {
      set kinds scan
    } elseif {[get_property $end_pin lib_pin_name] eq "D"} {
      set kinds data
    } else {
      set kinds other
    }
  }

  switch -- $kinds {
    scan {
      lassign [worst_hold_through $output] end_pin start_pin
      if {[get_property $start_pin is_port]} {
        set class scan_from_port
      } elseif {[get_property $end_pin is_port]} {
        set class scan_to_port
      } else {
        set launch [sta::sta_to_db_inst [$start_pin instance]]
        set capture [sta::sta_to_db_inst [$end_pin instance]]
        if {[string match scan_out_buffer* [$capture getName]]} {
          set class scan_to_port
        } elseif {[clock_net $launch] eq [clock_net $capture]} {
          set class scan_same_leaf
        } else {
          set class scan_other_leaf
        }
      }
    }
    data {
      lassign [worst_hold_through $output] end_pin start_pin
      if {[get_property $start_pin is_port]} {
        set class data_from_port
      } else {
        set class data_from_register
        dict lappend data_ends $end_pin $inst
      }
    }
    macro {
      set class macro
    }
    default {
      set class other
      lappend others "[$inst getName] ([[$inst getMaster] getName]) ends at $kinds"
    }
  }
  incr count($class)
  set master [$inst getMaster]
  set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# Clock of the functional ends launched by a register
# The clock term of a hold check is the late arrival at the capture pin less the early one at
# the launch pin, less the pessimism given back on the common part of the two paths. It is
# read with the derates and again without them, and the difference is the OCV share.
proc clock_term {launch_pin end_pin} {
  set path [lindex [find_timing_paths -path_delay min -from $launch_pin -to $end_pin] 0]
  if {$path eq ""} {
    error "no hold path from [get_full_name $launch_pin] to [get_full_name $end_pin]"
  }
  with_output_to_variable text [list report_arrival -digits 3 $launch_pin]
  if {![regexp {\^\) r (-?[0-9.]+):} $text -> launch]} {
    error "no rising clock arrival at [get_full_name $launch_pin]: $text"
  }
  expr {[$path target_clk_delay] * 1e12 - $launch - abs([$path check_crpr]) * 1e12}
}

set checks {}
set slacks {}
dict for {end_pin cells} $data_ends {
  set path [lindex [find_timing_paths -path_delay min -to $end_pin] 0]
  set launch_pin {}
  foreach pin [get_pins -of_objects [[get_property $path startpoint] instance]] {
    if {[get_property $pin is_register_clock]} {
      set launch_pin $pin
    }
  }
  if {$launch_pin eq {}} {
    error "no clock pin on the launch register of [get_full_name $end_pin]"
  }
  lappend checks [list $launch_pin $end_pin [clock_term $launch_pin $end_pin]]
  lappend slacks [get_property $path slack]
}

unset_timing_derate
set skews {}
set shares {}
foreach check $checks {
  lassign $check launch_pin end_pin derated
  set plain [clock_term $launch_pin $end_pin]
  lappend skews $plain
  lappend shares [expr {$derated - $plain}]
}

proc spread {values} {
  if {[llength $values] == 0} {
    return [format "%8s %8s %8s %8s" - - - -]
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  format "%8.1f %8.1f %8.1f %8.1f" [lindex $sorted 0] $mean [lindex $sorted [expr {[llength $sorted] / 2}]] \
    [lindex $sorted end]
}

set report {}
lappend report [format "%-22s %7s %10s" class cells area_um2]
set total_count 0
set total_area 0.0
foreach class $classes {
  lappend report [format "%-22s %7d %10.1f" $class $count($class) $area($class)]
  incr total_count $count($class)
  set total_area [expr {$total_area + $area($class)}]
}
lappend report [format "%-22s %7d %10.1f" all $total_count $total_area]
lappend report ""
lappend report "Functional ends launched by a register: [dict size $data_ends] ends, worst hold path at FF (ps)"
lappend report [format "%-38s %8s %8s %8s %8s" "" min mean median max]
lappend report [format "%-38s %s" "clock difference without derate" [spread $skews]]
lappend report [format "%-38s %s" "OCV share of the hold requirement" [spread $shares]]
lappend report [format "%-38s %s" "hold slack" [spread $slacks]]
if {[llength $skews] > 0} {
  set sum_skew [tcl::mathop::+ {*}$skews]
  set sum_share [tcl::mathop::+ {*}$shares]
  lappend report [format "OCV share of the clock term, summed over the ends: %.1f%%" \
    [expr {100.0 * $sum_share / ($sum_skew + $sum_share)}]]
}
if {[llength $others] > 0} {
  lappend report ""
  lappend report "Hold cells of class other:"
  foreach line $others {
    lappend report "  $line"
  }
}
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  set file [open $::env(REPORT) w]
  puts $file [join $report \n]
  close $file
}
puts [join $report \n]
