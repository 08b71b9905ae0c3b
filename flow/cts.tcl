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

# Macro clock pins off the tree
# The tree builder would give the fifteen macros a tree of their own, clocked well before the
# flops. Their pins come off the clock now and join a leaf of the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend macro_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "[llength $macro_clock_pins] macro clock pins taken off the tree"

# Tree
# Clock wires are estimated as M5, where the tree runs, instead of the platform's mean of all
# layers, which is more than twice as resistive.
set_wire_rc -clock -layer M5
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $tree_buffers \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 30 -max_slew 50

# Macro clock pins on the register tree
# A macro clock pin takes 25 fF, as much as forty flops, so a macro does not share a leaf
# net. It gets a leaf buffer of its own beside the nearest ungated leaf buffer of its clock,
# fed from the same branch, and so comes at about the latency of that leaf's flops.
proc ungated_leaf {net port} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq $port}]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  set driver NULL
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver eq "NULL" || $registers == 0 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach port {clk cfg_clk} {
    if {[ungated_leaf $net $port]} {
      lassign [[$driver getInst] getLocation] x y
      dict lappend leaves $port [list [$driver getInst] $x $y]
    }
  }
}

set macro_leaves {}
foreach entry $macro_clock_pins {
  lassign $entry iterm port
  set macro [$iterm getInst]
  if {![dict exists $macro_leaves [$macro getName]]} {
    lassign [$iterm getAvgXY] found x y
    set best {}
    foreach leaf [dict get $leaves $port] {
      lassign $leaf buffer leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list $buffer $distance]
      }
    }
    set branch [[[lindex $best 0] findITerm A] getNet]
    # The net is named apart from its buffer, since a SPEF reader takes net:node for inst:pin.
    set index [llength [dict keys $macro_leaves]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] clkbuf_macro_${index}_$port]
    set net [odb::dbNet_create $block clknet_macro_${index}_$port]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    dict set macro_leaves [$macro getName] $net
  }
  $iterm connect [dict get $macro_leaves [$macro getName]]
}
puts "[dict size $macro_leaves] macros on leaf buffers of their own"
global_connect

# Clock nets after the macros joined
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

# Scan chains in leaf order
# The chains were stitched by location before the tree existed, so about 60% of the links
# joined flops on different leaf buffers, and the capture flop's later clock took the hold
# margin of such a link. Each chain keeps its flops and its two halves, but within a half the
# flops of one clock net now follow each other, nearest first, so that hold repair is left
# with the links between clock nets. The routed netlist goes with this stage's chain table.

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
for {set chain 0} {$chain < $clk_chains + $cfg_chains} {incr chain} {
  set clock [expr {$chain < $clk_chains ? "clk" : "cfg_clk"}]

  # the chain as stitched, from its scan_in port
  # Placement repair may already have put a buffer on a link, so a link is followed through
  # buffers to the next scan input. Buffers that serve links alone go once the chain is
  # stitched anew, and hold repair below sees the new links.
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set scan_out_buffer [$block findInst scan_out_buffer_$chain]
  set scan_out_input [$scan_out_buffer findITerm A]
  set flops {}
  set link_buffers {}
  set net $port_net
  while {1} {
    lassign [scan_link_end $net $scan_out_buffer] next buffers
    set link_buffers [concat $link_buffers $buffers]
    if {$next eq {} || $next eq $scan_out_buffer} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  if {$next ne $scan_out_buffer} {
    error "chain $chain does not run from QN to SI all the way to its scan_out buffer"
  }

  # groups of one clock net within a half, in the order of their mean position
  set groups [dict create]
  set half [expr {[llength $flops] / 2}]
  set position 0
  set previous {}
  foreach inst $flops {
    set key [list [[[$inst findITerm CLK] getNet] getName] [expr {$position < $half}]]
    dict lappend groups $key [list $position $inst]
    if {$previous ne {} && $key ne $previous} {
      incr links_before
    }
    set previous $key
    incr position
  }
  set ranked {}
  dict for {key members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend ranked [list [expr {double($sum) / [llength $members]}] $key]
  }
  incr links_after [expr {[llength $ranked] - 1}]

  set order {}
  lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] found last_x last_y
  foreach entry [lsort -real -index 0 $ranked] {
    set left {}
    foreach member [dict get $groups [lindex $entry 1]] {
      lappend left [lindex $member 1]
    }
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
      lappend order $inst
      lassign [$inst getLocation] last_x last_y
    }
  }

  # stitch in the new order
  set net $port_net
  set position 0
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    puts $chain_table "$chain\t$position\t$clock\t[string map {\\ {}} [$inst getName]]"
    incr position
  }
  $scan_out_input disconnect
  $scan_out_input connect $net
  lassign [[lindex $order end] getLocation] x y
  $scan_out_buffer setLocation $x $y

  # Buffers and inverter pairs of the old links that now drive nothing go, from the scan
  # input end back.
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
}
close $chain_table
puts "scan links between clock nets: $links_before as stitched, $links_after in leaf order"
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
