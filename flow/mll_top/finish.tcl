source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/corners.tcl
read_db $build_dir/6_vt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/common/timing.tcl
source $flow_dir/common/clock.tcl
set_propagated_clock [all_clocks]

# Fill without decaps: a decap placed after routing can break spacing to wires.
# The sequencer's placement region has done its work. The placement check of
# sign-off stops with an index error on a DEF that holds a region, so the
# final database goes without it.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

filler_placement $fill_cells
global_connect
check_placement -verbose

# the DEF goes out before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $netlist_skip_cells $build_dir/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts [format "clock at %s/core_clk: late %.1f ps at SS" [$inst getName] \
      [pin_clock_arrival [get_pins [$inst getName]/core_clk] max [slow_corner]]]
  }
}
report_checks -path_delay max -group_path_count 3 -digits 1 -format full_clock_expanded
report_checks -path_delay min -corner [fast_corner] -group_path_count 3 -digits 1 -format full_clock_expanded
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_hold_buffers
