source [file dirname [info script]]/setup.tcl
source $flow_dir/common/corners.tcl
read_db $build_dir/6_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/common/timing.tcl
source $flow_dir/common/clock.tcl
set_propagated_clock [all_clocks]
if {$level eq "mll_top"} {
  source $flow_dir/mll_top/shift_bound.tcl
} else {
  if {[llength $shift_bound_inputs]} {
    set_input_delay -min -add_delay 0 {*}[at_mean_arrival core_clk] [get_ports $shift_bound_inputs]
  }
}
set_routing_layers -signal $signal_layers -clock $clock_route_layers

# timing on the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_eco_before.spef
read_spef $build_dir/6_eco_before.spef
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
free_test_ports
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
hold_test_ports
puts [format "eco: before, setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d load misses" \
  $setup_before $hold_before $slew_before $cap_before]

# A routed database that meets timing passes through unchanged. Otherwise the
# misses are repaired in place, only new and resized cells move, and the
# router patches the nets that changed.
if {$setup_before < 0 || $hold_before < 0 || $slew_before > 0 || $cap_before > 0} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked [$inst getName]
    }
  }

  global_route -start_incremental
  if {$slew_before > 0 || $cap_before > 0} {
    repair_design_all_nets
  }
  repair_timing -setup -setup_margin $setup_margin
  repair_hold -hold_margin $routed_hold_margin -max_buffer_percent $hold_buffer_percent

  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/6_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer -verbose 1

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/6_eco.spef
  read_spef $build_dir/6_eco.spef
}

free_test_ports
set slew_after [sta::max_slew_violation_count]
set cap_after [sta::max_capacitance_violation_count]
hold_test_ports
puts [format "eco: after, setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d load misses" \
  [sta::worst_slack -max] [sta::worst_slack -min] $slew_after $cap_after]
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -corner [fast_corner] -group_path_count 3 -digits 1
report_tns -digits 1
report_hold_buffers

write_db $build_dir/6_eco.odb
write_def $build_dir/6_eco.def
