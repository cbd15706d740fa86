source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/corners.tcl
read_db $build_dir/4_place.odb
read_sdc $::env(SDC)
source $flow_dir/common/timing.tcl
source $flow_dir/common/clock.tcl

# partitions and band by query
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set slice_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  switch [[$inst getMaster] getName] {
    mll_lane_pair { lappend slice_pins [list [$inst getName] $iterm] }
    mll_flit { set flit_pin $iterm }
  }
}
set slice_pins [lsort -dictionary -index 0 $slice_pins]
set band_bottom 0
foreach item $slice_pins {
  set band_bottom [expr {max($band_bottom, [[[[lindex $item 1] getInst] getBBox] yMax])}]
}
set band_bottom [ord::dbu_to_microns $band_bottom]
set band_top [ord::dbu_to_microns [[[$flit_pin getInst] getBBox] yMin]]
lassign [port_location core_clk] pin_x pin_y

proc iterm_x {iterm} {
  set box [$iterm getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# trunk: M7 from the pin over the flit partition to a root at the top of the band
set root [clock_buffer trunk_root $trunk_cell $pin_x [expr {$band_top - 2.0}] $clock_net]
set root_net [lindex $root 1]

# spine: one buffer over each pair of slices, each slice pin straight off it
set trunk_nets [list $clock_net $root_net]
set hand_built {trunk_root}
foreach {first second} $slice_pins {
  set x [expr {([iterm_x [lindex $first 1]] + [iterm_x [lindex $second 1]]) / 2}]
  set name spine_[expr {[llength $hand_built] - 1}]
  set spine [clock_buffer $name $spine_cell $x [expr {$band_bottom + 4.0}] $root_net]
  foreach item [list $first $second] {
    move_sink [lindex $item 1] [lindex $spine 1]
  }
  lappend trunk_nets [lindex $spine 1]
  lappend hand_built $name
}

# The flit partition's pin, the top's own registers and its clock gates
# hang on the root through taps. The gates sit a level above the tree's
# leaves, so that the registers behind them land with the rest. Delay
# buffers ahead of the taps bring the top's registers and the flit partition
# to their rows of the clock latency budget. Without them the flit
# partition's replay SRAMs came 102 ps before the latest slice register in
# flat timing, over the skew limit.
set flit_net $root_net
for {set stage 0} {$stage < $flit_delay_stages} {incr stage} {
  set flit_delay [clock_buffer flit_delay_$stage $tap_cell [expr {[iterm_x $flit_pin] + 2.0 * $stage}] [expr {$band_top - 2.0}] $flit_net]
  set flit_net [lindex $flit_delay 1]
  lappend trunk_nets $flit_net
  lappend hand_built flit_delay_$stage
}
set flit_tap [clock_buffer flit_tap $tap_cell [iterm_x $flit_pin] [expr {$band_top - 3.0}] $flit_net]
move_sink $flit_pin [lindex $flit_tap 1]
set middle_y [expr {($band_top + $band_bottom) / 2}]
set register_delay [clock_buffer register_delay $tap_cell $pin_x [expr {$middle_y + 2.0}] $root_net]
set register_tap [clock_buffer register_tap $tap_cell $pin_x $middle_y [lindex $register_delay 1]]
set gate_tap [clock_buffer gate_tap $tap_cell [expr {$pin_x + 2.0}] $middle_y [lindex $register_delay 1]]
lappend trunk_nets [lindex $flit_tap 1] [lindex $register_delay 1]
lappend hand_built flit_tap register_delay register_tap gate_tap
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] in $hand_built || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[is_clock_gate $inst]} {
    move_sink $iterm [lindex $gate_tap 1]
  } else {
    move_sink $iterm [lindex $register_tap 1]
  }
}
detailed_placement
foreach name $hand_built {
  [$block findInst $name] setPlacementStatus FIRM
}

# Ordinary trees below the taps and on apb_pclk, the gates' outputs included.
# The leaves' cell and sink count are given. Left to the tree builder, the
# register branch switched with a small change of placement from 60 BUFx12f
# leaves of about 35 registers to 182 leaves, mostly BUFx4, of about 11,
# which put the top's registers 17 ps later at the tree and 20 ps later at the
# stage's end (signoff-clean-3 against signoff-clean-6). A bound on the count
# alone still let it take BUFx8 leaves of about 24 on the placement with SLVT
# PHY port buffers (6 ps later). With both, the three placements gave
# branches of 105.8 to 111.2, 109.6 to 114.3 and 110.4 to 115.9 ps below the
# register tap at SS.
set tree_nets [list [[lindex $register_tap 1] getName] [[[$block findBTerm apb_pclk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_cells -sink_clustering_size $tree_leaf_sinks -sink_clustering_buffer $tree_leaf_cell -apply_ndr full
detailed_placement

# Trunk nets at twice the width and spacing on every layer: with the rule on
# M4 to M7 only, the router took the spine to M2, at four times M6's resistance.
create_ndr -name clock_wide -width "M2:M7 *2" -spacing "M2:M7 *2"
foreach net $trunk_nets {
  assign_ndr -ndr clock_wide -net [$net getName]
}
set_dont_touch [get_cells $hand_built]
set_routing_layers -signal $signal_layers -clock $clock_route_layers

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/common/timing.tcl
set_propagated_clock [all_clocks]
source $flow_dir/mll_top/shift_bound.tcl

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -corner [fast_corner] -group_path_count 2 -digits 1 -format full_clock_expanded
write_db $build_dir/5_cts_tree.odb

# setup at SS, then hold at FF with a margin
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# partition clock pins
foreach name [concat [lmap item $slice_pins {lindex $item 0}] [[$flit_pin getInst] getName]] {
  puts [format "clock at %s/core_clk: late %.1f ps at SS" $name \
    [pin_clock_arrival [get_pins $name/core_clk] max [slow_corner]]]
}
clock_summary "clock at SS, late" {} [slow_corner] $build_dir/5_cts.insertion.rpt
report_clock_skew
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1 -format full_clock_expanded
report_checks -path_delay min -corner [fast_corner] -group_path_count 3 -digits 1 -format full_clock_expanded
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
report_hold_buffers

write_db $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
