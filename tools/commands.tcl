# Procedures for the layout stages that wrap options only laypnr has

# Clock tree with a bound on skew and slew
# laypnr's builder spends skew on timing unless it is bounded.
proc build_clock_tree {max_skew max_slew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew -max_slew $max_slew
}

# Hold repair of the ends below the margin only, with older cells left in place
proc repair_hold_missed {hold_margin setup_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -skip_cell_moves -skip_placing_again -hold_missed_only -verbose
}

# Setup repair with older cells left in place
proc repair_setup_in_place {setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
}

# Router markers of the routed database, counted in the report, which the check writes
# only when it finds any
proc router_violations {report} {
  file delete $report
  detailed_route -check_only -output_drc $report
  set violations 0
  if {[file exists $report]} {
    set file [open $report]
    set violations [regexp -all {violation type} [read $file]]
    close $file
  }
  return $violations
}

# Timing model of one corner
proc write_corner_model {corner library_name file} {
  write_timing_model -corner $corner -library_name $library_name $file
}
