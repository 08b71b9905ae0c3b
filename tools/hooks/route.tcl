# Route stage: setup and hold repair on extracted parasitics with laypnr's repair_routed_timing,
# which repairs, routes the changes and extracts again until the margins hold.
# Hold repair may use the HB delay cells here too, as in the clock tree stage. This is the route
# stage's only hold repair, to the 10 ps of the clock tree stage.

unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set_extraction_rules_file $platform_dir/rcx_patterns.rules
repair_routed_timing -setup_margin 5 -hold_margin 10 \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
set_dont_use $dont_use_cells
