source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/corners.tcl
read_db $build_dir/final.odb

# the constraints come without driving cells (SDC_NO_DRIVERS), which would
# otherwise add their delay to every arc of the view
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final_$::env(VIEW_CORNER).spef
read_spef $build_dir/final_$::env(VIEW_CORNER).spef

set corner [lindex $timing_corners 0]
write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
