# Floorplan: outline, rows, tracks, macros and pins

source [file dirname [info script]]/settings.tcl

# Technology, cells and macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
source [file dirname [info script]]/libraries.tcl

set stage_dir $::env(STAGE_DIR)
read_verilog $::env(NETLIST)
link_design $design

# Outline
set sites [expr {round($core_width / $site_width)}]
set rows [expr {round($core_height / $row_height)}]
set core_ux [expr {$core_margin + $sites * $site_width}]
set core_uy [expr {$core_margin + $rows * $row_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_margin $core_margin $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Macros are found by master and by the names of their wrappers
proc find_macros {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_macro {pattern} {
  set found [find_macros $pattern]
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# The lane is the last number in the name up to the wrapper, so that u_wcb_data_3 and
# g_lane[3].u_wcb_data both give 3.
proc lane_of {inst} {
  set name [$inst getName]
  regexp {^(.*u_wcb_data(_|\\?\[)?[0-9]*)} $name -> head
  set lane [lindex [regexp -all -inline {[0-9]+} $head] end]
  if {$lane eq ""} {
    error "no lane number in $name"
  }
  return $lane
}

proc macro_width {inst} {
  return [um [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [um [[$inst getMaster] getHeight]]
}

# Macro pins sit on M4 tracks when the origin lies on this grid in y
set macro_y_step 2.16

# Outer edge of the macro's pins, which lie on one edge, relative to its placed west edge
proc pin_edge {inst orientation} {
  set low {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend low [$box xMin]
      }
    }
  }
  if {$orientation eq "MY"} {
    return [um [expr {[[$inst getMaster] getWidth] - [tcl::mathfunc::min {*}$low]}]]
  }
  return [um [tcl::mathfunc::min {*}$low]]
}

# The router reaches a column of macro pins cleanly only where an M5 track runs along the
# pins' outer edge, so each macro takes the site within a few of its place that brings that
# edge closest to macro_pin_track_offset from a track. The sites may be searched to one side only.
# The mirrored pin edge lies 2 nm off the site grid, so the macro then moves by the few nm
# left, on the manufacturing grid, and no later stage has to move it.
set macro_site_tolerance 0.003
proc put_macro {inst x y orientation {first -4} {last 3}} {
  lassign [[$::block findTrackGrid [$::tech findLayer M5]] getGridPatternX 0] origin lines pitch
  set origin [um $origin]
  set pitch [um $pitch]
  set edge [pin_edge $inst $orientation]
  set base [expr {$::core_margin + [snap_down [expr {$x - $::core_margin}] $::site_width]}]
  set best {}
  for {set step $first} {$step <= $last} {incr step} {
    set candidate [expr {$base + $step * $::site_width}]
    set offset [expr {fmod($candidate + $edge - $origin + 100 * $pitch, $pitch)}]
    set miss [expr {min(abs($offset - $::macro_pin_track_offset), $pitch - abs($offset - $::macro_pin_track_offset))}]
    if {$best eq {} || $miss < [lindex $best 1] - 1e-6} {
      set best [list $candidate $miss]
    }
  }
  set x [lindex $best 0]
  set offset [expr {fmod($x + $edge - $origin + 100 * $pitch, $pitch) - $::macro_pin_track_offset}]
  if {$offset > $pitch / 2} {
    set offset [expr {$offset - $pitch}]
  }
  set x [expr {round(($x - $offset) * 1000) / 1000.0}]
  set y [snap_down $y $::macro_y_step]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return [expr {$x + [macro_width $inst]}]
}

# Write-combining buffer row, north of the south band
set lanes {}
foreach inst [find_macros *u_wcb_data*] {
  lappend lanes [list [lane_of $inst] $inst]
}
set lanes [lsort -integer -index 0 $lanes]
if {[llength $lanes] != 8} {
  error "expected eight buffer lanes, found [llength $lanes]"
}
set row_macros {}
foreach lane $lanes {
  lappend row_macros [lindex $lane 1]
}
lappend row_macros [find_macro *u_wcb_valid*]

# Even lanes are mirrored and odd lanes are not, so each pair faces one pin channel.
set buffer_y [snap_up [expr {$core_margin + $south_band}] $macro_y_step]
set x [expr {$core_margin + $buffer_row_x}]
set pin_channels {}
set index 0
foreach inst $row_macros {
  if {$index % 2 == 0} {
    set x [put_macro $inst $x $buffer_y MY]
    lappend pin_channels [list $x $buffer_y [expr {$x + $pin_channel}] [expr {$buffer_y + [macro_height $inst]}]]
    set x [expr {$x + $pin_channel}]
  } else {
    set x [put_macro $inst $x $buffer_y R0]
    set x [expr {$x + $macro_halo}]
  }
  incr index
}
set buffer_row_end $x

# Descriptor control word on the west edge, pins east toward the line tracker
set desc_ctrl [find_macro *u_window_lookup*u_desc_ctrl*]
set x [put_macro $desc_ctrl $core_margin $buffer_y MY 0 7]
lappend pin_channels [list $x $buffer_y [expr {$x + $pin_channel}] [expr {$buffer_y + [macro_height $desc_ctrl]}]]

# Descriptor address word against the east edge under the north edge, pins west
set desc_addr [find_macro *u_packet_builder*u_desc_addr*]
set x [expr {$core_ux - [macro_width $desc_addr]}]
set y [expr {$core_uy - [macro_height $desc_addr]}]
put_macro $desc_addr $x $y R0 -7 0
set desc_addr_x [um [lindex [$desc_addr getLocation] 0]]
set desc_addr_y [um [lindex [$desc_addr getLocation] 1]]
if {$buffer_row_end > $desc_addr_x - $pin_channel && $buffer_y + [macro_height [lindex $row_macros 0]] > $desc_addr_y} {
  error "the buffer row reaches the channel of u_desc_addr"
}
lappend pin_channels [list [expr {$desc_addr_x - $pin_channel}] $desc_addr_y $desc_addr_x $core_uy]

# Tag tables and counters along the north edge, in facing pairs
set north_macros [list \
  [find_macro *u_response*u_tag_table_0*] \
  [find_macro *u_response*u_tag_table_1*] \
  [find_macro *u_counters*u_issue_count*] \
  [find_macro *u_counters*u_complete_count*]]
set x [expr {$core_margin + $north_row_x}]
set index 0
foreach inst $north_macros {
  set y [expr {$core_uy - [macro_height $inst]}]
  if {$index % 2 == 0} {
    set x [put_macro $inst $x $y MY]
    lappend pin_channels [list $x [snap_down $y $macro_y_step] [expr {$x + $pin_channel}] $core_uy]
    set x [expr {$x + $pin_channel}]
  } else {
    set x [put_macro $inst $x $y R0]
    set x [expr {$x + $macro_halo}]
  }
  incr index
}
if {$x - $macro_halo > $desc_addr_x - $pin_channel} {
  error "the north row reaches the channel of u_desc_addr"
}

# Global placement leaves the pin channels to the escapes. Repair and hold buffers may
# still go there, because the blockages are soft.
foreach channel $pin_channels {
  lassign $channel x1 y1 x2 y2
  create_blockage -region [list [expr {$x1 + $macro_halo}] $y1 [expr {$x2 - $macro_halo}] $y2] -soft
}

# Pin order of the neighbours. A bus name stands for its bits, LSB first, and a scan
# range for its scan_in and scan_out pairs.
proc ordered_ports {order} {
  set ports {}
  foreach item $order {
    if {[regexp {^scan_pairs:([0-9]+)-([0-9]+)$} $item -> first last]} {
      for {set i $first} {$i <= $last} {incr i} {
        lappend ports [get_ports "scan_in\[$i\]"] [get_ports "scan_out\[$i\]"]
      }
      continue
    }
    set single [get_ports -quiet $item]
    if {[llength $single] == 1} {
      lappend ports $single
      continue
    }
    set bits {}
    foreach port [get_ports -quiet "$item\[*\]"] {
      regexp {\[([0-9]+)\]$} [get_full_name $port] -> bit
      lappend bits [list $bit $port]
    }
    if {[llength $bits] == 0} {
      error "no port for $item"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

proc track_of {layer_name x} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] origin lines pitch
  set origin [um $origin]
  set pitch [um $pitch]
  return [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
}

proc place_edge {ports edge} {
  set count [llength $ports]
  set first $::corner_keepout
  set last [expr {$::die_ux - $::corner_keepout}]
  set step [expr {($last - $first) / ($count - 1)}]
  if {$edge eq "south"} {
    set y [expr {$::pin_length / 2.0}]
  } else {
    set y [expr {$::die_uy - $::pin_length / 2.0}]
  }
  set index 0
  foreach port $ports {
    set layer_name [lindex $::pin_layers [expr {$index % [llength $::pin_layers]}]]
    set width [um [[$::tech findLayer $layer_name] getWidth]]
    set x [track_of $layer_name [expr {$first + $index * $step}]]
    place_pin -pin_name [get_full_name $port] -layer $layer_name -location [list $x $y] \
      -pin_size [list $width $::pin_length]
    incr index
  }
  return $count
}

set south_ports [ordered_ports $south_pin_order]
set north_ports [ordered_ports $north_pin_order]
set placed [expr {[place_edge $south_ports south] + [place_edge $north_ports north]}]
set all_ports [llength [get_ports *]]
puts "pins: [llength $south_ports] south, [llength $north_ports] north, $all_ports ports"
if {$placed != $all_ports} {
  error "$placed pins placed for $all_ports ports"
}

# Legality of the macros
foreach inst [find_macros *] {
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    error "[$inst getName] is $orientation"
  }
  lassign [$inst getLocation] x y
  set site [expr {round($site_width * $dbu)}]
  set off_site [expr {($x - round($core_margin * $dbu)) % $site}]
  if {min($off_site, $site - $off_site) > $macro_site_tolerance * $dbu
      || ($y - round($core_margin * $dbu)) % round($row_height * $dbu) != 0} {
    error "[$inst getName] is off the placement grid"
  }
  set box [$inst getBBox]
  if {[$box xMin] < round($core_margin * $dbu) || [$box xMax] > round($core_ux * $dbu)
      || [$box yMin] < round(($core_margin + $south_band) * $dbu) || [$box yMax] > round($core_uy * $dbu)} {
    error "[$inst getName] lies outside the core north of the south band"
  }
  foreach other [find_macros *] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  puts [format "macro %-48s %-22s %s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $orientation \
    [um $x] [um $y]]
}

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
