set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# slow corner only: one corner a session
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
# RVT for the hold delay cells alone (timing.tcl holds the rest back)
read_liberty [lindex [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*] 0]
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
foreach model $block_libs {
  read_liberty $model
}
