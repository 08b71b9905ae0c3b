# Global placement, timed at the slow corner

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/checks.tcl

set stage_dir $::env(STAGE_DIR)
read_db $::env(INPUT_DB)
source $platform_dir/setRC.tcl
read_constraints $::env(SDC)

# Scan inputs are stitched after this stage.
check_endpoints */SI
check_supplies

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
