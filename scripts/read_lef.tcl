# Read the LEF abstract into a fresh database and hold it to the routed DEF

read_lef $::env(TECH_LEF)
read_lef $::env(LEF)

# die and pin count of the routed layout
set file [open $::env(DEF)]
while {[gets $file line] >= 0} {
  regexp {^DESIGN (\S+)} $line -> design
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2
  if {[regexp {^PINS (\d+)} $line -> def_pins]} break
}
close $file
set def_width [format %.3f [expr {double($x2 - $x1) / $def_units}]]
set def_height [format %.3f [expr {double($y2 - $y1) / $def_units}]]

# the abstract
set db [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  error "no macro $design in $::env(LEF)"
}
set units [[$db getTech] getDbUnitsPerMicron]
set width [format %.3f [expr {double([$master getWidth]) / $units}]]
set height [format %.3f [expr {double([$master getHeight]) / $units}]]
set signals 0
set supplies {}
set pin_layers {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    incr signals
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }
}
set obstruction_layers {}
foreach box [$master getObstructions] {
  lappend obstruction_layers [[$box getTechLayer] getName]
}
set pins [expr {$signals + [llength $supplies]}]
puts "LEF $design [$master getType] $width x $height um, $pins pins ($signals signal, supplies [lsort $supplies])"
puts "LEF pin layers [lsort -unique $pin_layers], obstructions on [lsort -unique $obstruction_layers]"

if {$width != $def_width || $height != $def_height} {
  error "abstract is $width x $height um and the routed die $def_width x $def_height um"
}
if {$pins != $def_pins} {
  error "abstract has $pins pins and the routed layout $def_pins"
}
puts "LEF size and pin count equal those of the routed layout"
