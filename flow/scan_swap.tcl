# Scan flops in place of plain flops

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl

set stage_dir $::env(STAGE_DIR)
read_db $::env(INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

# The kit has no scan flop with Q or with an asynchronous reset. Flops with Q must not come
# out of synthesis, and the reset synchronizers keep their plain flops.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])(QN?)x([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge output drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name] && ![string match $scan_exclude [$inst getName]]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  if {[string match $scan_exclude [$inst getName]]} {
    continue
  }
  if {$output ne "QN"} {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]

  # The scan flop takes the old one's name and nets, and the old one goes.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
if {[llength $kept] > 0} {
  error "flops left without scan: [lrange $kept 0 9]"
}
puts "scan flops: $swapped"

global_connect

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
