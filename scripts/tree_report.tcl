# Clock trees of clk and cfg_clk on a routed layout, at one corner

foreach name {ODB SDC SPEF CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
# SPEF may be "placement" for a database that is not routed yet.
foreach name {ODB SDC SPEF} {
  if {$name eq "SPEF" && $::env(SPEF) eq "placement"} {
    continue
  }
  if {![file readable $::env($name)]} {
    error "$name: cannot read $::env($name)"
  }
}
set corner [string toupper $::env(CORNER)]
if {$corner ni {SS FF}} {
  error "CORNER must be SS or FF, not $::env(CORNER)"
}

# One corner's libraries only
# With both corners loaded the timer mixes them, so each corner takes a run of its own.
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  file delete $::env(REPORT)
}

source [file dirname [info script]]/../flow/settings.tcl
set lib_corner $corner
source [file dirname [info script]]/../flow/libraries.tcl
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(SPEF) eq "placement"} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(SPEF)
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Tree cells and sinks
# A clock gate counts as a level of the tree, like a buffer. Any other cell that the clock
# reaches is an error, so that a new kind of tree cell is never passed over.
proc is_register {inst} {
  regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]
}

proc is_tree_cell {inst} {
  regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc arrival {pin_name} {
  with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin_name]]
  if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin_name: $text"
  }
  expr {($early + $late) / 2.0}
}

proc layer_lengths {net} {
  set lengths [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set last {}
  set path_starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
  set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in $path_starts} {
      set last {}
    } elseif {$step in $points} {
      lassign [$decoder getPoint] x y
      if {$last ne {}} {
        lassign $last last_x last_y
        dict incr lengths [[$decoder getLayer] getName] [expr {abs($x - $last_x) + abs($y - $last_y)}]
      }
      set last [list $x $y]
    }
  }
  return $lengths
}

proc spread {values} {
  if {[llength $values] == 0} {
    return [format "%8s %8s %8s" - - -]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  format "%8.1f %8.1f %8.1f" [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

set report {}
proc say {line} {
  lappend ::report $line
}

foreach clock {clk cfg_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no net on the clock port $clock"
  }

  # Walk from the port, one level a step
  # Each entry of a level is a tree cell with the clock gate above it, if any.
  set nets [list [list [$port getNet] {}]]
  set level 0
  set tree_nets {}
  array unset cells
  array unset registers
  array unset macros
  set gate_registers [dict create]
  set ungated 0
  while {[llength $nets] > 0} {
    incr level
    set next {}
    foreach entry $nets {
      lassign $entry net gate
      lappend tree_nets $net
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
          lappend macros($level) "[$inst getName]/$pin"
        } elseif {[is_register $inst] && $pin eq "CLK"} {
          lappend registers($level) "[$inst getName]/CLK"
          if {$gate eq {}} {
            incr ungated
          } else {
            dict lappend gate_registers $gate $inst
          }
        } elseif {[is_tree_cell $inst]} {
          set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
          if {$pin ne $input} {
            error "the $clock tree reaches [$inst getName]/$pin, which is not the clock input"
          }
          lappend cells($level) $inst
          set below $gate
          if {[string match ICG* [[$inst getMaster] getName]]} {
            set below $inst
          }
          set out [output_net $inst]
          if {$out ne "NULL"} {
            lappend next [list $out $below]
          }
        } else {
          error "the $clock tree reaches [$inst getName]/$pin ([[$inst getMaster] getName]), which is neither tree cell, register nor macro"
        }
      }
    }
    set nets $next
  }
  set depth $level

  say "== $clock at $corner"
  say ""
  say "Levels. Level n holds the tree cells and the register and macro clock pins that the clock reaches"
  say "through n - 1 tree cells. Arrivals are in ps at the cell inputs and at the register clock pins,"
  say "midway between early and late."
  say [format "%-5s %6s %-46s %8s %8s %8s %9s %8s %8s %8s %7s" level cells sizes min mean max registers min mean max macros]
  for {set level 1} {$level <= $depth} {incr level} {
    set sizes [dict create]
    set cell_arrivals {}
    if {[info exists cells($level)]} {
      foreach inst $cells($level) {
        regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {} size
        dict incr sizes $size
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        lappend cell_arrivals [arrival "[$inst getName]/$input"]
      }
    }
    set register_arrivals {}
    if {[info exists registers($level)]} {
      foreach pin $registers($level) {
        lappend register_arrivals [arrival $pin]
      }
    }
    set size_text {}
    foreach size [lsort [dict keys $sizes]] {
      lappend size_text "[dict get $sizes $size] $size"
    }
    set macro_count [expr {[info exists macros($level)] ? [llength $macros($level)] : 0}]
    say [format "%-5d %6d %-46s %s %9d %s %7d" $level [llength $cell_arrivals] [join $size_text ", "] \
      [spread $cell_arrivals] [llength $register_arrivals] [spread $register_arrivals] $macro_count]
  }

  # Macro clock pins
  set macro_arrivals {}
  foreach level [array names macros] {
    foreach pin $macros($level) {
      lappend macro_arrivals [arrival $pin]
    }
  }
  say ""
  say "Macro clock pins: [llength $macro_arrivals], arrival min, mean, max (ps): [spread $macro_arrivals]"

  # Wire of the tree's nets by layer
  set layers [dict create]
  foreach net $tree_nets {
    if {$::env(SPEF) eq "placement"} {
      break
    }
    if {[$net getWire] eq "NULL"} {
      error "clock net [$net getName] has no routed wire"
    }
    dict for {layer length} [layer_lengths $net] {
      dict incr layers $layer $length
    }
  }
  say ""
  say "Wire of the [llength $tree_nets] clock nets (um, centre lines of the routed segments)"
  set total 0
  foreach layer [lsort -dictionary [dict keys $layers]] {
    set length [expr {[dict get $layers $layer] / double($micron)}]
    say [format "  %-4s %10.1f" $layer $length]
    set total [expr {$total + $length}]
  }
  say [format "  %-4s %10.1f" all $total]

  # Clock gates against the registers they drive
  set distances {}
  set farthest_all {}
  set gate_lines {}
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $gate_registers]] {
    lassign [center $gate] gate_x gate_y
    set xs {}
    set ys {}
    set farthest 0
    foreach inst [dict get $gate_registers $gate] {
      lassign [center $inst] x y
      lappend xs $x
      lappend ys $y
      set farthest [expr {max($farthest, abs($x - $gate_x) + abs($y - $gate_y))}]
    }
    set count [llength $xs]
    set centroid_x [expr {[tcl::mathop::+ {*}$xs] / double($count)}]
    set centroid_y [expr {[tcl::mathop::+ {*}$ys] / double($count)}]
    set distance [expr {(abs($centroid_x - $gate_x) + abs($centroid_y - $gate_y)) / $micron}]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $micron}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron}]
    lappend distances $distance
    lappend farthest_all [expr {$farthest / $micron}]
    lappend gate_lines [format "%-52s %9d %11.1f %5.1fx%-5.1f %9.1f" [string map {\\ {}} [$gate getName]] $count \
      $distance $width $height [expr {$farthest / $micron}]]
  }
  say ""
  say "Clock gates: [dict size $gate_registers], registers under no clock gate: $ungated"
  say "Gate to the centroid of its registers, min, mean, max (um): [spread $distances]"
  say "Gate to its farthest register, min, mean, max (um): [spread $farthest_all]"
  say [format "%-52s %9s %11s %11s %9s" gate registers to_centroid bbox_w_h farthest]
  foreach line $gate_lines {
    say $line
  }
  say ""
}

say "Distances are Manhattan, in um, between cell centres."
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  set file [open $::env(REPORT) w]
  puts $file [join $report \n]
  close $file
}
puts [join $report \n]
