# Slow corner timing of the cells and macros

set lib_dir $platform_dir/lib/NLDM
foreach vt $vt_tags {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${lib_corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
