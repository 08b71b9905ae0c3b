# Spare cells for metal-only changes, placed among the logic after global placement

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/checks.tcl

set stage_dir $::env(STAGE_DIR)
read_db $::env(INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Logic cells in serpentine order
# Bands of the core are walked west to east and back, and a group goes at every Nth cell of
# the walk. Groups then follow the density of the logic, and no part of the core that holds
# logic is left without one.
set core [$block getCoreArea]
set band_height [expr {round($spare_band_height * $dbu)}]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {($y - [$core yMin]) / $band_height}]
  set key [expr {$band % 2 == 0 ? $x : -$x}]
  lappend cells [list $band $key $x $y]
}
set cells [lsort -integer -index 1 $cells]
set cells [lsort -integer -index 0 $cells]

set group_size 1
foreach {master count} $spare_group {
  incr group_size $count
}
set groups [expr {max(1, round($spare_share * [llength $cells] / $group_size))}]
puts "[llength $cells] logic cells, $groups spare groups of $group_size cells"

# Groups
# Every input of a group is tied low by the group's own tie cell. The flop also shifts in a
# chain, so it takes the scan enable and the core clock, and stitching gives it a place.
set scan_enable [[$block findBTerm scan_en] getNet]
set clock [[$block findBTerm clk] getNet]
set tie_master [$db findMaster $spare_tie]
set spares 0
for {set group 0} {$group < $groups} {incr group} {
  lassign [lindex $cells [expr {(2 * $group + 1) * [llength $cells] / (2 * $groups)}]] band key x y

  set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie"]
  set tie_net [odb::dbNet_create $block "spare_${group}_low"]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]

  foreach {master_name count} $spare_group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no cell $master_name"
    }
    regsub {_ASAP7.*} $master_name {} short_name
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master "spare_${group}_[string tolower $short_name]_$copy"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }
  }

  set flop [odb::dbInst_create $block [$db findMaster $spare_flop] "spare_${group}_flop"]
  [$flop findITerm D] connect $tie_net
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm CLK] connect $clock

  # The tree builder stops on a dont_touch flop, so the flop stays free.
  foreach inst $members {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  lappend members $flop

  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr spares
  }
}
puts "spare cells: $spares, of which $groups tie cells"

global_connect
check_supplies

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
