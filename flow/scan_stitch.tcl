# Scan chains stitched by location after global placement

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/checks.tcl

set stage_dir $::env(STAGE_DIR)
read_db $::env(INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A flop's clock is the port reached from its clock pin back through buffers, inverters
# and clock gates.
proc clock_port {net} {
  global clock_of_net
  set start $net
  while {![info exists clock_of_net($net)]} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set clock_of_net($net) [[lindex $ports 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($master_name)"
    }
  }
  set clock_of_net($start) $clock_of_net($net)
  return $clock_of_net($net)
}

# Scan flops of each clock
set flops(clk) {}
set flops(cfg_clk) {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} {
    continue
  }
  if {![string match SDFH* $master_name]} {
    error "[$inst getName] takes the falling edge, which these chains do not allow"
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists flops($port)]} {
    error "[$inst getName] is clocked from $port"
  }
  lassign [$inst getLocation] x y
  lappend flops($port) [list $inst $x $y]
}

# Serpentine order: bands across the core, west to east in even bands and back in odd ones.
proc serpentine {entries band} {
  set ordered {}
  set bands {}
  foreach entry $entries {
    lassign $entry inst x y
    lappend members([expr {int($y / $band)}]) $entry
  }
  foreach index [lsort -integer [array names members]] {
    set row [lsort -integer -index 1 $members($index)]
    if {$index % 2 == 1} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend ordered [lindex $entry 0]
    }
  }
  return $ordered
}

proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[$inst getName]"]
    $pin connect $net
  }
  return $net
}

# Removes a net that drives nothing, with the tie cells and buffers that led to it
proc remove_dead_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_dead_net $input
  }
}

# scan_out comes tied low out of synthesis. The tie goes, and a buffer beside the last
# flop drives the port.
proc drive_scan_out {index last} {
  set name "scan_out\[$index\]"
  set port [$::block findBTerm $name]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    remove_dead_net $old
  }
  if {[$::block findNet $name] eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  } else {
    set net [odb::dbNet_create $::block "scan_out_$index"]
  }
  $port connect $net
  set buffer [odb::dbInst_create $::block [$::db findMaster $::scan_out_buffer] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect [output_net $last]
  [$buffer findITerm Y] connect $net
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set chain_file [open $stage_dir/scan_chains.tsv w]
puts $chain_file "chain\tposition\tclock\tinstance"
set chain 0
foreach {clock count} [list clk $clk_chains cfg_clk $cfg_chains] {
  set order [serpentine $flops($clock) [expr {round($scan_bin_height * $dbu)}]]
  set total [llength $order]
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set end [expr {($total * ($i + 1)) / $count}]
    set members [lrange $order $start [expr {$end - 1}]]
    set start $end
    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
      puts $chain_file "$chain\t$position\t$clock\t[string map {\\ {}} [$inst getName]]"
      incr position
    }
    drive_scan_out $chain [lindex $members end]
    puts "chain $chain on $clock: [llength $members] flops"
    incr chain
  }
}
close $chain_file

global_connect
source $platform_dir/setRC.tcl
read_constraints $::env(SDC)
check_endpoints
check_supplies

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
