# Hand-off views of the routed block: its LEF abstract, or the parasitics and timing model of one corner

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl

set_thread_count $::env(VIEW_THREADS)
set views_dir $::env(VIEWS_DIR)
read_db $::env(INPUT_DB)

# Abstract
# Every layer that the block uses is blocked over the whole die, with the pins cut out, since
# the chip routes nothing across the block.
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  exit
}

# One corner's libraries
# A session holds one corner alone. With several corners loaded, the fast model can get the
# slow corner's clock-to-output delays, which would hide hold misses in the chip.
set corner $::env(CORNER)
set mode $::env(MODE)
define_corners $corner
set lib_dir $platform_dir/lib/NLDM
set tag [string toupper $corner]
foreach vt $vt_tags {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*] {
      read_liberty -corner $corner $lib
    }
  }
}
# The macros have a typical view only, which serves every corner under the derate of the constraints.
foreach master $macro_masters {
  read_liberty -corner $corner $lib_dir/$master.lib
}

# Constraints and parasitics
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
# The kit has one set of extraction rules, so every corner's file holds the same parasitics.
set spef $views_dir/$design.$corner.spef
if {$::env(EXTRACT)} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef -corner $corner $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Timing model
write_corner_model $corner ${design}_${mode}_$corner $views_dir/$design.$mode.$corner.lib
