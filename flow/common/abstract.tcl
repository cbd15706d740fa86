source [file dirname [info script]]/setup.tcl
source $flow_dir/common/liberty.tcl
read_db $::env(PLACED_ODB)

read_sdc $::env(ABSTRACT_SDC)
source $flow_dir/common/rc.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
write_timing_model -library_name ${design}_ss $build_dir/${design}_ss.lib
