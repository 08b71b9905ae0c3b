# Floorplan of a later revision, copied from the base revision's floorplan database

source [file dirname [info script]]/settings.tcl

# Base floorplan
# The objects are read by query and kept in lists, because one database holds one design.
read_db $::env(BASE_FLOORPLAN_DB)
set block [ord::get_db_block]

set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  lappend rows [list [$row getName] [[$row getSite] getName] $x $y [$row getOrient] [$row getDirection] \
    [$row getSiteCount] [$row getSpacing]]
}

set track_grids {}
foreach grid [$block getTrackGrids] {
  set x_patterns {}
  for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
    lappend x_patterns [$grid getGridPatternX $i]
  }
  set y_patterns {}
  for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
    lappend y_patterns [$grid getGridPatternY $i]
  }
  lappend track_grids [list [[$grid getTechLayer] getName] $x_patterns $y_patterns]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    lappend macros [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] $x $y \
      [$inst getPlacementStatus]]
  }
}

set pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend shapes [list [$bpin getPlacementStatus] $boxes]
  }
  lappend pins [list [$bterm getName] $shapes]
}

set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] \
    [$blockage getMaxDensity]]
}
puts "base floorplan: [llength $rows] rows, [llength $track_grids] track grids, [llength $macros] macros,\
  [llength $pins] pins, [llength $blockages] blockages"

ord::clear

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

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Die, core and rows
$block setDieArea [odb::Rect {*}$die_box]
$block setCoreArea [odb::Rect {*}$core_box]
foreach row $rows {
  lassign $row name site_name x y orientation direction sites spacing
  set site {}
  foreach library [$db getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} {
      break
    }
  }
  if {$site eq {} || $site eq "NULL"} {
    error "no site $site_name for row $name"
  }
  odb::dbRow_create $block $name $site $x $y $orientation $direction $sites $spacing
}

# Tracks
foreach track_grid $track_grids {
  lassign $track_grid layer_name x_patterns y_patterns
  set grid [odb::dbTrackGrid_create $block [$tech findLayer $layer_name]]
  foreach pattern $x_patterns {
    $grid addGridPatternX {*}$pattern
  }
  foreach pattern $y_patterns {
    $grid addGridPatternY {*}$pattern
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macros
# Every macro of the base must be there under its name and master, and there must be no other.
set placed_macros 0
foreach macro $macros {
  lassign $macro name master_name orientation x y status
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "macro $name of the base floorplan is not in the netlist"
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    error "$name is a [[$inst getMaster] getName], and a $master_name in the base floorplan"
  }
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr placed_macros
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "NONE"} {
    error "macro [$inst getName] is not in the base floorplan"
  }
}

# Pins
set placed_pins 0
foreach pin $pins {
  lassign $pin name shapes
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name of the base floorplan is not in the netlist"
  }
  foreach shape $shapes {
    lassign $shape status boxes
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer_name x1 y1 x2 y2
      odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
    }
    $bpin setPlacementStatus $status
  }
  incr placed_pins
}
set ports [llength [$block getBTerms]]
if {$placed_pins != $ports} {
  error "$placed_pins pins of the base floorplan for $ports ports"
}

# Soft blockages of the pin channels
foreach blockage $blockages {
  lassign $blockage x1 y1 x2 y2 soft density
  set copy [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  if {$soft} {
    $copy setSoft
  }
  $copy setMaxDensity $density
}
puts "floorplan from the base: $placed_macros macros, $placed_pins pins"

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
