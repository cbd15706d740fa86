source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/liberty.tcl
read_db $build_dir/3_scan.odb
read_sdc $::env(SDC)
source $flow_dir/common/timing.tcl
set_max_fanout $max_fanout [current_design]

# outputs leave through a buffer, so the top sees one drive strength at every pin
buffer_ports -outputs

global_placement -timing_driven -density $place_density

# chains by location
foreach {clock bits} $scan_chains {
  scan_stitch $clock $bits $scan_max_length
}

# spare groups, on no scan chain
source $flow_dir/common/spares.tcl
insert_spares $design $::env(SPARES) $::env(SPARE_CELLS)

estimate_parasitics -placement
repair_design_all_nets
detailed_placement
fix_spares
estimate_parasitics -placement

# setup repair for paths that placement alone leaves long
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# PHY output margin against the output budget
report_checks -path_delay max -to [get_ports {phy_tx_data[*]}] -fields {slew cap} -digits 1 -format full_clock_expanded

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def

# the checkpoint stays for inspection, but the stage fails past the limit
set wns [sta::worst_slack -max]
if {$wns < $wns_limit} {
  error [format "setup WNS %.1f ps is below the %.0f ps limit" $wns $wns_limit]
}
