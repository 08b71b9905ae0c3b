# Clock tree, then setup and hold repair at both corners

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/../scripts/clock_report.tcl

set stage_dir $::env(STAGE_DIR)
read_db $::env(INPUT_DB)
source $platform_dir/setRC.tcl
read_constraints $::env(SDC)
check_endpoints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Macro clock gates
# Each macro port has a clock gate of its own, driving nothing but the macro's 25 fF clock pin.
# The gate is sized up to drive that pin at once, and the tree builder balances it like any
# other gate, which brings the macros to the flops' latency.
set macro_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set gate {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
        set gate [$other getInst]
      }
    }
    if {$gate eq {} || [llength [$net getITerms]] != 2} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate of its own"
    }
    $gate swapMaster [[ord::get_db] findMaster $macro_gate_cell]
    incr macro_gates
  }
}
puts "$macro_gates macro clock gates"

# Large clock gates split by place
# A gate of a wide pipeline register drives over 500 flops across most of the south band, so
# the tree below it is three levels deep and the tree builder balances every other register
# to it. Such a gate is copied once for every group of flops close together, the groups made
# by halving the gate's flops across their longer extent until each is small enough. Every
# copy shares the enable and test enable of the gate and sits in the middle of its group, so it
# stands at the level of a leaf buffer.
proc split_by_place {flops size} {
  if {[llength $flops] <= $size} {
    return [list $flops]
  }
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach flop $flops {
    lappend keyed [list [lindex [$flop getLocation] $axis] $flop]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_place [lrange $sorted $half end] $size]
}

set split_gates 0
set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set flops {}
  foreach iterm [$gated_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend flops [$iterm getInst]
    }
  }
  if {[llength $flops] <= $gate_split_limit || [llength [$gated_net getITerms]] != [llength $flops] + 1} {
    continue
  }
  set copy 0
  foreach group [split_by_place $flops $clock_cluster_size] {
    set name "[$gate getName]_copy_$copy"
    set clone [odb::dbInst_create $block [[ord::get_db] findMaster $gate_copy_cell] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    # The scan enable tree is dont_touch, and is held so again once the copy is on it.
    foreach pin {CLK ENA SE} {
      set input [[$gate findITerm $pin] getNet]
      set held [$input isDoNotTouch]
      $input setDoNotTouch 0
      [$clone findITerm $pin] connect $input
      $input setDoNotTouch $held
    }
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach flop $group {
      set clock_pin [$flop findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $net
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr copy
  }
  foreach iterm [$gate getITerms] {
    set input [$iterm getNet]
    if {[$iterm getSigType] ni {POWER GROUND} && $input ne "NULL"} {
      set held [$input isDoNotTouch]
      $input setDoNotTouch 0
      $iterm disconnect
      $input setDoNotTouch $held
    }
  }
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gated_net
  incr split_gates
  incr gate_copies $copy
}
global_connect
detailed_placement
puts "$split_gates clock gates split into $gate_copies copies"

# Tree
# Clock wires are estimated as M5, where the tree runs, instead of the platform's mean of all
# layers, which is more than twice as resistive.
set_wire_rc -clock -layer M5
build_clock_tree $clock_max_skew $clock_max_slew -root_buf $clock_root_buffer -buf_list $clock_tree_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance

# Clock nets
estimate_parasitics -placement
repair_clock_nets

# cfg_clk level with clk at the transfer registers
# The cfg_clk tree is much smaller than that of clk, so buffers at its root bring its
# transfer registers to the latency of the clk ones.
set offset [transfer_offset ss]
puts [format "cfg_clk less clk at the transfer registers: %.1f ps" $offset]
set root [[$block findBTerm cfg_clk] getNet]
set delay_buffers {}
while {$offset < -15 && [llength $delay_buffers] < 16} {
  set count [expr {[llength $delay_buffers] + 1}]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$root getName]] \
    -buffer_name cfg_clk_delay_$count -net_name cfg_clk_delayed_$count]
  lappend delay_buffers $buffer
  set root [$block findNet [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]]
  estimate_parasitics -placement
  set offset [transfer_offset ss]
  puts [format "after %d root buffers: %.1f ps" $count $offset]
}
if {[llength $delay_buffers] > 0} {
  set_dont_touch $delay_buffers
}

# Scan chains by leaf
# The chains were stitched by location before the tree existed, in narrow columns that cut
# across the leaf clusters, so most links joined flops on different leaf nets, and the capture
# flop's later clock took the hold margin of such a link. The flops of each clock are stitched
# anew here, leaf net by leaf net. The leaf nets follow a serpentine through bands of the core,
# so that neighbouring leaves, which mostly share a branch, follow each other, and the chains
# are cut from that one sequence in equal lengths. Within a leaf the flops go nearest first.
# The routed netlist goes with this stage's chain table.

# The scan input or scan_out buffer at the end of a link, and the buffers on the way. A buffer
# of slew repair may also drive functional loads.
proc scan_link_end {net scan_out_buffer} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ($inst eq $scan_out_buffer && $pin eq "A")} {
      return [list $inst {}]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A" || ![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lassign [scan_link_end $output $scan_out_buffer] end buffers
    if {$end ne {}} {
      return [list $end [linsert $buffers 0 $inst]]
    }
  }
  return [list {} {}]
}

set chain_table [open $stage_dir/scan_chains.tsv w]
puts $chain_table "chain\tposition\tclock\tinstance"
set links_before 0
set links_after 0
set link_buffers {}
set first_chain(clk) 0
set chain_count(clk) $clk_chains
set first_chain(cfg_clk) $clk_chains
set chain_count(cfg_clk) $cfg_chains
foreach clock {clk cfg_clk} {

  # the flops of this clock's chains, as stitched, from each scan_in port
  # Placement repair may already have put a buffer on a link, so a link is followed through
  # buffers to the next scan input. Buffers that serve links alone go once the chains are
  # stitched anew, and hold repair below sees the new links.
  set flops {}
  for {set chain $first_chain($clock)} {$chain < $first_chain($clock) + $chain_count($clock)} {incr chain} {
    set scan_out_buffer [$block findInst scan_out_buffer_$chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous {}
    while {1} {
      lassign [scan_link_end $net $scan_out_buffer] next buffers
      set link_buffers [concat $link_buffers $buffers]
      if {$next eq {} || $next eq $scan_out_buffer} {
        break
      }
      lappend flops $next
      set leaf [[$next findITerm CLK] getNet]
      if {$previous ne {} && $leaf ne $previous} {
        incr links_before
      }
      set previous $leaf
      set net [[$next findITerm QN] getNet]
    }
    if {$next ne $scan_out_buffer} {
      error "chain $chain does not run from QN to SI all the way to its scan_out buffer"
    }
  }

  # leaf nets in serpentine order of their mean position
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set band_height [expr {int($scan_band_height * [$block getDbUnitsPerMicron])}]
  set ranked {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set band [expr {($sum_y / [llength $members]) / $band_height}]
    lappend ranked [list $band [expr {$band % 2 ? -$x : $x}] $leaf]
  }
  set sequence {}
  set last_x 0
  set last_y 0
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $ranked]] {
    set left [dict get $groups [lindex $entry 2]]
    while {[llength $left] > 0} {
      set nearest 0
      set nearest_distance {}
      set index 0
      foreach inst $left {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
        if {$nearest_distance eq {} || $distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      set inst [lindex $left $nearest]
      set left [lreplace $left $nearest $nearest]
      lappend sequence $inst
      lassign [$inst getLocation] last_x last_y
    }
  }

  # chains of equal length, cut from the sequence
  set total [llength $sequence]
  set start 0
  for {set index 0} {$index < $chain_count($clock)} {incr index} {
    set chain [expr {$first_chain($clock) + $index}]
    set end [expr {($total * ($index + 1)) / $chain_count($clock)}]
    set order [lrange $sequence $start [expr {$end - 1}]]
    set start $end
    set scan_out_buffer [$block findInst scan_out_buffer_$chain]
    set scan_out_input [$scan_out_buffer findITerm A]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    set previous {}
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [[$inst findITerm QN] getNet]
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous ne {} && $leaf ne $previous} {
        incr links_after
      }
      set previous $leaf
      puts $chain_table "$chain\t$position\t$clock\t[string map {\\ {}} [$inst getName]]"
      incr position
    }
    $scan_out_input disconnect
    $scan_out_input connect $net
    lassign [[lindex $order end] getLocation] x y
    $scan_out_buffer setLocation $x $y
  }
}
close $chain_table

# Buffers and inverter pairs of the old links that now drive nothing go, from the scan input
# end back.
foreach buffer [lreverse $link_buffers] {
  set output [[$buffer findITerm Y] getNet]
  if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} {
    continue
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
puts "scan links between clock nets: $links_before as stitched, $links_after by leaf"
detailed_placement

# Constraints against the built tree
# Port budgets now count from the mean register latency. Endpoints were checked on the first
# reading, because ports that drive nothing count as unconstrained once delays have a
# reference pin. scan_en is freed, so that the shift paths into the scan inputs get hold
# repair with the functional ones.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Setup at ss, hold at ff and ss
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 20

# The hold delay cells come back for hold repair alone, where one takes the place of two or
# three buffers. The margin is the route stage's 10 ps, because a link left between 5 and 10 ps
# here was padded again there with plain buffers.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10 -max_buffer_percent 60
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Stage hook
if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
  source $::env(STAGE_HOOK)
}

# Reports
estimate_parasitics -placement
set report $stage_dir/timing.rpt
report_checks -path_delay max -scenes ss -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes ff -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1 >> $report
}
report_tns -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
write_clock_report $stage_dir/clocks.rpt
puts [read [set file [open $stage_dir/clocks.rpt]]][close $file]

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
