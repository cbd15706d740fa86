source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/liberty.tcl
read_db $build_dir/2_pdn.odb
read_sdc $::env(SDC)

scan_swap
global_connect
report_design_area

write_db $build_dir/3_scan.odb
write_def $build_dir/3_scan.def
