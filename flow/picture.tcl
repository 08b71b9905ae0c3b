# Picture of a layout from its DEF

source [file dirname [info script]]/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(DEF)

# Cells, macros and pins without the power grid, which hides them
save_image -width $picture_width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M9 false} \
  $::env(IMAGE)
