source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/corners.tcl
read_db $build_dir/6_groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/common/timing.tcl
source $flow_dir/common/clock.tcl
set_propagated_clock [all_clocks]
source $flow_dir/mll_top/shift_bound.tcl
set_routing_layers -signal $signal_layers -clock $clock_route_layers

detailed_route -output_drc $build_dir/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer -verbose 1

# Repair once more on extracted parasitics, and route the changes. The hold
# margin is kept for this round alone, where the wires are known.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_route.spef
read_spef $build_dir/6_route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $routed_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer -verbose 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_route.spef
read_spef $build_dir/6_route.spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_hold_buffers

write_db $build_dir/6_route.odb
write_def $build_dir/6_route.def
