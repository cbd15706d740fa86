source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/corners.tcl
read_db $build_dir/4_place.odb
read_sdc $::env(SDC)
source $flow_dir/common/timing.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/ports.tcl

# Input ports get a buffer each, as the outputs got theirs at placement, so
# that the top sees one load at every pin. The scan outputs were stitched
# after that and get theirs here.
buffer_ports -inputs
buffer_bare_outputs $port_buffer_cell
# An input that placement's repair had already given a buffer is skipped by
# buffer_ports, and repair after the tree may then remove that buffer, which
# left ctrl_tx_valid wired straight to an AND2 in run mends-1. Bare inputs get
# a buffer, and every input's buffer is held for the later stages, apart from
# hold repair, which may make it a delay cell.
buffer_bare_inputs $port_buffer_cell [list core_clk]
hold_input_buffers [list core_clk]
global_connect
detailed_placement

# One tree from the clock pin through the clock gates. Nearly every register
# sits behind one of the seven gates, and trees built apart on each gate's
# output came out up to 26 ps apart and 60 ps after the ungated registers.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set ram_clocks [detach_macro_clocks $clock_net]
clock_tree_synthesis -buf_list $tree_cells -root_buf $tree_root_cell -apply_ndr full
hang_macro_clocks $ram_clocks [root_buffer_net $clock_net] $macro_clock_cell

detailed_placement

reorder_chains_by_leaf

create_ndr -name clock_wide -width "M2:M6 *2" -spacing "M2:M6 *2"
assign_ndr -ndr clock_wide -net [$clock_net getName]
set_routing_layers -signal $signal_layers -clock $clock_route_layers

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/common/timing.tcl
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -corner [fast_corner] -group_path_count 2 -digits 1 -format full_clock_expanded
write_db $build_dir/5_cts_tree.odb

# setup at SS, then hold at FF with a margin
repair_timing -setup -setup_margin $setup_margin
hold_input_buffers [list core_clk] 0
repair_hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
hold_input_buffers [list core_clk]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

clock_summary "clock at SS, late" {} [slow_corner] $build_dir/5_cts.insertion.rpt
report_clock_skew
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1 -format full_clock_expanded
report_checks -path_delay min -corner [fast_corner] -group_path_count 3 -digits 1 -format full_clock_expanded
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
