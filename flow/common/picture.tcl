set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/$::env(LEVEL)/settings.tcl
if {[info exists ::env(BLOCK_LEFS)]} {
  set block_lefs $::env(BLOCK_LEFS)
}
source $flow_dir/common/lef.tcl
read_def $::env(DEF)

# cells, macros and pins only: the grid and the nets would hide the placement
save_image -width $::env(WIDTH) \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false} \
  $::env(PICTURE)
