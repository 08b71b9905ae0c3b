# Slow and fast corner timing of the cells and macros
# Setup is timed at ss and hold at both. The macros have a typical view only, which serves
# both corners under the doubled derate of the constraints.

define_corners ss ff
set lib_dir $platform_dir/lib/NLDM
foreach {corner tag} {ss SS ff FF} {
  foreach vt $vt_tags {
    foreach group {AO OA SIMPLE INVBUF SEQ} {
      foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*] {
        read_liberty -corner $corner $lib
      }
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}
