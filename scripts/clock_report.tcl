# Clock insertion delay and skew, per clock and corner

# Latency of each register clock pin of a clock at a corner, midway between early and late.
# Clock gates and macros are left out, as sign-off leaves them out of the mean.
proc register_latencies {clock corner {pins {}}} {
  if {$pins eq {}} {
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  }
  set head "($clock ^) r "
  set latencies {}
  foreach pin $pins {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
      continue
    }
    if {[string match ICG* [get_property [get_property $inst liberty_cell] name]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set latencies [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $latencies
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc register_clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return [list $pin]
    }
  }
  return {}
}

# Clock pins of the registers at both ends of the paths between clk and cfg_clk, by clock
proc transfer_registers {} {
  set found [dict create clk {} cfg_clk {}]
  foreach {from to} {cfg_clk clk clk cfg_clk} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 100000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[get_property $start is_port] || [get_property $end is_port]} {
        continue
      }
      dict lappend found $from {*}[register_clock_pin [$start instance]]
      dict lappend found $to {*}[register_clock_pin [$end instance]]
    }
  }
  dict for {clock pins} $found {
    dict set found $clock [lsort -unique $pins]
  }
  return $found
}

# Mean latency of cfg_clk less that of clk at the transfer registers
proc transfer_offset {corner} {
  set pins [transfer_registers]
  set core [mean_of [dict values [register_latencies clk $corner [dict get $pins clk]]]]
  set config [mean_of [dict values [register_latencies cfg_clk $corner [dict get $pins cfg_clk]]]]
  expr {$config - $core}
}

proc clock_skew {clock corner} {
  with_output_to_variable text [list report_clock_skew -setup -clocks $clock -scenes $corner -digits 1]
  if {[regexp {(-?[0-9.]+)\s+setup skew} $text -> skew]} {
    return $skew
  }
  return nan
}

proc write_clock_report {file} {
  set report [open $file w]
  puts $report [format "%-8s %-6s %7s %9s %9s %9s %9s %9s %10s" \
    clock corner sinks min_ps mean_ps max_ps spread_ps skew_ps transfer_ps]
  set transfer [transfer_registers]
  foreach clock {clk cfg_clk} {
    foreach corner {ss ff} {
      set values [dict values [register_latencies $clock $corner]]
      set ends [mean_of [dict values [register_latencies $clock $corner [dict get $transfer $clock]]]]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $report [format "%-8s %-6s %7d %9.1f %9.1f %9.1f %9.1f %9s %10.1f" $clock $corner \
        [llength $values] $low [mean_of $values] $high [expr {$high - $low}] [clock_skew $clock $corner] $ends]
    }
  }
  foreach corner {ss ff} {
    puts $report [format "cfg_clk less clk at the transfer registers, %s: %.1f ps" $corner [transfer_offset $corner]]
  }
  close $report
}
