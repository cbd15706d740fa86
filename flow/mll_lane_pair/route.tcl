source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/corners.tcl
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/common/timing.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/ports.tcl
set_propagated_clock [all_clocks]

# the shift bound, as at the clock tree
set_input_delay -min -add_delay 0 {*}[at_mean_arrival core_clk] [get_ports $shift_bound_inputs]


# global route, with a share of every layer held back for the detailed router
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $build_dir/6_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on the global route's parasitics
global_route -start_incremental
repair_design_all_nets
repair_timing -setup -setup_margin $setup_margin
hold_input_buffers [list core_clk] 0
repair_hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
hold_input_buffers [list core_clk]
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/6_congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 3 -digits 1 -format full_clock_expanded
report_checks -path_delay min -corner [fast_corner] -group_path_count 3 -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
write_db $build_dir/6_groute.odb

repair_antennas
check_antennas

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
hold_input_buffers [list core_clk] 0
repair_hold -hold_margin $routed_hold_margin -max_buffer_percent $hold_buffer_percent
hold_input_buffers [list core_clk]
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
