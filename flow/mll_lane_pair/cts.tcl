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

# PHY output registers, traced back from the ports
set block [ord::get_db_block]
set phy_registers {}
foreach port [ports_matching {phy_tx_data* phy_lane_enable*}] {
  lappend phy_registers [driving_register $port]
}
set phy_registers [lsort -unique $phy_registers]
puts "PHY output registers: [llength $phy_registers]"

# Scan flops are barred from sizing, so repair can never strengthen these.
# SDFHx1's QN alone left the PHY outputs 5 ps short of their budget.
set phy_master [[ord::get_db] findMaster $phy_register_cell]
foreach inst $phy_registers {
  $inst swapMaster $phy_master
}
detailed_placement

# Roots side by side under the clock pin: one PHY branch root a lane, one
# root for the ordinary tree and one for the clock gates. The gates hang a
# level above the tree's leaves, so that the registers behind them land with
# the rest and not a gate and a subtree later.
set clock_net [[$block findBTerm core_clk] getNet]
set regfile_clocks [detach_macro_clocks $clock_net]
lassign [port_location core_clk] pin_x pin_y
set branch_roots {}
foreach lane {0 1} offset {-2.0 -1.0} {
  lappend branch_roots [clock_buffer phy_branch_root$lane $branch_root_cell \
    [expr {$pin_x + $offset}] [expr {$pin_y - 3.0}] $clock_net]
}
set tree_root [clock_buffer tree_root $tree_root_cell [expr {$pin_x + 1.0}] [expr {$pin_y - 3.0}] $clock_net]
set gate_root [clock_buffer gate_root $tree_root_cell [expr {$pin_x + 3.0}] [expr {$pin_y - 3.0}] $clock_net]
set hand_built {phy_branch_root0 phy_branch_root1 tree_root gate_root}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] in $hand_built || $inst in $phy_registers} {
    continue
  }
  if {[is_clock_gate $inst]} {
    move_sink $iterm [lindex $gate_root 1]
  } else {
    move_sink $iterm [lindex $tree_root 1]
  }
}

# branch leaves: PHY registers in groups along the south edge, west to east,
# the western half on lane a's root
set keyed {}
foreach inst $phy_registers {
  lassign [inst_center $inst] x y
  lappend keyed [list $x $y $inst]
}
set keyed [lsort -integer -index 0 $keyed]
set group_size [expr {([llength $keyed] + $branch_leaves - 1) / $branch_leaves}]
set branch_nets [list $clock_net [lindex $branch_roots 0 1] [lindex $branch_roots 1 1]]
for {set leaf 0} {$leaf < $branch_leaves} {incr leaf} {
  set members [lrange $keyed [expr {$leaf * $group_size}] [expr {($leaf + 1) * $group_size - 1}]]
  set sum_x 0
  set sum_y 0
  foreach item $members {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  set x [ord::dbu_to_microns [expr {$sum_x / [llength $members]}]]
  set y [ord::dbu_to_microns [expr {$sum_y / [llength $members]}]]
  set root [lindex $branch_roots [expr {2 * $leaf / $branch_leaves}] 1]
  set buffer [clock_buffer phy_branch_leaf$leaf $branch_leaf_cell $x $y $root]
  lappend hand_built phy_branch_leaf$leaf
  foreach item $members {
    move_sink [[lindex $item 2] findITerm CLK] [lindex $buffer 1]
  }
}
detailed_placement
foreach name $hand_built {
  [$block findInst $name] setPlacementStatus FIRM
}

# ordinary tree, the clock gates' outputs included, or their registers get none
set tree_nets [list [[lindex $tree_root 1] getName]]
foreach iterm [[lindex $gate_root 1] getITerms] {
  set inst [$iterm getInst]
  if {[is_clock_gate $inst]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_cells -apply_ndr full
hang_macro_clocks $regfile_clocks [lindex $tree_root 1] $macro_clock_cell

detailed_placement

reorder_chains_by_leaf

# wide rule from the pin to the branch leaves
create_ndr -name clock_wide -width "M2:M6 *2" -spacing "M2:M6 *2"
foreach net $branch_nets {
  assign_ndr -ndr clock_wide -net [$net getName]
}
set_dont_touch [get_cells $hand_built]
set_routing_layers -signal $signal_layers -clock $clock_route_layers

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/common/timing.tcl
set_propagated_clock [all_clocks]

# Scan shift times the PHY inputs from the mean clock with a minimum of 0,
# below their functional minimum, so hold repair is given that bound as well.
# The inputs from the top's registers and chains keep their minimum in shift.
set_input_delay -min -add_delay 0 {*}[at_mean_arrival core_clk] [get_ports $shift_bound_inputs]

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

set groups [dict create phy_out [lmap inst $phy_registers {$inst getName}]]
clock_summary "clock at SS, late" $groups [slow_corner] $build_dir/5_cts.insertion.rpt
report_clock_skew
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1 -format full_clock_expanded
report_checks -path_delay min -corner [fast_corner] -group_path_count 3 -digits 1 -format full_clock_expanded
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
