source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/corners.tcl
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/common/timing.tcl
source $flow_dir/common/clock.tcl
set_propagated_clock [all_clocks]
source $flow_dir/mll_top/shift_bound.tcl

# global route, with a share of every layer held back for the detailed router
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $build_dir/6_congestion.rpt -guide_file $build_dir/6_route.guide -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on the global route's parasitics
global_route -start_incremental
repair_design_all_nets
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
file delete $build_dir/6_congestion.rpt
global_route -end_incremental -congestion_report_file $build_dir/6_congestion.rpt

# The congestion report also lists edges at or under their capacity, so only
# those whose usage exceeds it are counted. An entry without figures counts.
proc overflow_edges {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set count 0
  foreach entry [lrange [split [string map {"violation type" \x01} $text] \x01] 1 end] {
    if {![regexp {capacity:(\d+) usage:(\d+)} $entry -> capacity usage] || $usage > $capacity} {
      incr count
    }
  }
  return $count
}

# The incremental pass can leave a few gcell edges a track over the adjusted
# capacity at the crossbar's mouth, so a full route is run once more then.
if {[overflow_edges $build_dir/6_congestion.rpt] > 0} {
  file delete $build_dir/6_congestion.rpt
  global_route -congestion_report_file $build_dir/6_congestion.rpt -guide_file $build_dir/6_route.guide -verbose
}
estimate_parasitics -global_routing

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in {mll_lane_pair mll_flit}} {
    puts [format "clock at %s/core_clk: late %.1f ps at SS" [$inst getName] \
      [pin_clock_arrival [get_pins [$inst getName]/core_clk] max [slow_corner]]]
  }
}
report_clock_skew
report_checks -path_delay max -group_path_count 3 -digits 1 -format full_clock_expanded
report_checks -path_delay min -corner [fast_corner] -group_path_count 3 -digits 1 -format full_clock_expanded
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
report_hold_buffers

write_def $build_dir/6_groute.def

# detailed routing starts only from a clean global route with timing nearly met
set overflow_edges [overflow_edges $build_dir/6_congestion.rpt]
set wns [sta::worst_slack -max]
puts [format "global route: %d gcell edges over capacity, setup WNS %.1f ps" $overflow_edges $wns]
if {$overflow_edges > 0 || $wns < $groute_wns_limit} {
  error "global route not clean enough for detailed routing"
}

repair_antennas
check_antennas
write_db $build_dir/6_groute.odb
