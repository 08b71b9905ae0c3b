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

# Chains run in columns of equal counts, west to east: down the west half of a column and back
# up its east half, so that both ends lie under the north edge with the scan pins.
proc column_chains {entries count} {
  set entries [lsort -integer -index 1 $entries]
  set total [llength $entries]
  set chains {}
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set end [expr {($total * ($i + 1)) / $count}]
    set column [lrange $entries $start [expr {$end - 1}]]
    set half [expr {[llength $column] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $column $half end]]
    set chain {}
    foreach entry [concat $down $up] {
      lappend chain [lindex $entry 0]
    }
    lappend chains $chain
    set start $end
  }
  return $chains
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
  if {![regexp {^(TIE|BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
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
  foreach members [column_chains $flops($clock) $count] {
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

# scan_en tree
# Global placement buffers scan_en as one long net, many levels deep. Its buffers go, and a
# tree of clusters by location takes their place, with at most scan_enable_fanout loads a buffer.
# The tree is marked dont_touch, or timing repair takes it apart for area.
set scan_enable [[$block findBTerm scan_en] getNet]
set sinks {}
set old_buffers {}
set pending [list [list $scan_enable 0]]
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net inversions
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      lappend old_buffers $inst
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + [regexp {^(INV|CKINV)} $master_name]}]]
    } elseif {$inversions % 2 == 0} {
      lappend sinks $iterm
    } else {
      error "[$inst getName] takes scan_en inverted"
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && $net ne $scan_enable} {
    odb::dbNet_destroy $net
  }
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $scan_enable
}
puts "scan_en: [llength $old_buffers] buffers removed, [llength $sinks] loads"

# Splits the loads into columns by x and each column into clusters by y, and gives each
# cluster a buffer at its centre. The buffers' inputs are the loads of the next level up.
# Buffers and nets take different names, because netlist and parasitics readers confuse
# an instance with a net of the same name.
proc buffer_level {loads level fanout master} {
  set count [llength $loads]
  set clusters [expr {($count + $fanout - 1) / $fanout}]
  set columns [expr {max(1, round(sqrt($clusters)))}]
  set per_column [expr {($count + $columns - 1) / $columns}]
  set entries {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend entries [list $iterm $x $y]
  }
  set entries [lsort -integer -index 1 $entries]
  set inputs {}
  set index 0
  for {set start 0} {$start < $count} {incr start $per_column} {
    set column [lsort -integer -index 2 [lrange $entries $start [expr {$start + $per_column - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first $fanout} {
      set cluster [lrange $column $first [expr {$first + $fanout - 1}]]
      incr index
      set buffer [odb::dbInst_create $::block [$::db findMaster $master] "scan_enable_l${level}_$index"]
      set net [odb::dbNet_create $::block "scan_enable_net_l${level}_$index"]
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach entry $cluster {
        lassign $entry iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
      $buffer setPlacementStatus PLACED
      set input [$buffer findITerm A]
      $input connect $::scan_enable
      lappend inputs $input
    }
  }
  return $inputs
}

# The leaves drive the flops of a cluster. Above them the buffers are stronger and drive
# fewer loads, since those lie far apart, up to a single root buffer.
set loads $sinks
set level 0
set fanout $scan_enable_fanout
set master $scan_enable_buffer
while {[llength $loads] > 1} {
  set loads [buffer_level $loads [incr level] $fanout $master]
  puts "scan_en level $level: [llength $loads] buffers"
  set fanout $scan_enable_upper_fanout
  set master $scan_enable_upper_buffer
}

# One more buffer under the scan_en pin drives the long wire to the root, so that neither the
# port nor the root drives a long wire into several loads.
set root_input [lindex $loads 0]
incr level
set buffer [odb::dbInst_create $block [$db findMaster $scan_enable_upper_buffer] "scan_enable_l${level}_1"]
set net [odb::dbNet_create $block "scan_enable_net_l${level}_1"]
[$buffer findITerm Y] connect $net
$root_input disconnect
$root_input connect $net
[$buffer findITerm A] connect $scan_enable
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set die_top [[$block getDieArea] yMax]
$buffer setLocation [$pin_box xMin] [expr {$die_top - round(($core_margin + 2 * $row_height) * $dbu)}]
$buffer setPlacementStatus PLACED

global_connect
foreach inst [$block getInsts] {
  if {[string match scan_enable_l* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
$scan_enable setDoNotTouch 1
source $platform_dir/setRC.tcl
read_constraints $::env(SDC)
check_endpoints
check_supplies

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
