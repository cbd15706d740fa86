set flow_dir [file normalize [file dirname [info script]]/..]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir

source $flow_dir/$level/settings.tcl
foreach name {block_lefs block_libs} {
  if {[info exists ::env([string toupper $name])]} {
    set $name $::env([string toupper $name])
  }
}
source $flow_dir/common/pins.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/area.tcl
