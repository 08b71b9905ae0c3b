# Taps and power grid

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl

set stage_dir $::env(STAGE_DIR)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Taps and end caps, rows cut around the macros by their halo
set tap_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Short row pieces beside macros can be left without a tap, so each gets one at its west end.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    lappend tap_x([$box yMin]) [$box xMin]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {![info exists tap_x([$box yMin])]} {
    set tap_x([$box yMin]) {}
  }
  foreach x $tap_x([$box yMin]) {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    set name "TAP_ROW_[incr added]"
    place_inst -name $name -cell $tap_master -origin [list [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}]] -orientation [$row getOrient] -status FIXED
  }
}
puts "taps added to rows without one: $added"

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, straps and mesh, with the block's pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch \
  -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch \
  -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4.0}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4.0}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 runs parallel to M8, so the mesh joins the straps by stacks from M6 to M9. These and
# the M8 to M9 vias need wider cut pitches than the defaults, which break the V6 and V8
# spacing rules. The M7 pads of the stacks take the width of the M9 stripes, and M7 may be
# at most 0.64 um wide, which bounds the mesh width.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $m6_m9_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Macro supply pins are M4 stripes. The macros draw 3 to 6 mW each through the M5 straps over
# them, so these are denser than over the cells. The core straps stop half a micron from a
# macro rather than at its placement halo, because the rows next to the halo lose too much
# supply otherwise.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
add_pdn_stripe -grid macros -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
