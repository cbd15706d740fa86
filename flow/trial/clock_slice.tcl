source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/liberty.tcl
read_db $::env(PLACED_ODB)
source $flow_dir/trial/clock_common.tcl
source $flow_dir/trial/slice_constraints.tcl
slice_constraints
source $flow_dir/common/timing.tcl

# PHY output registers: traced back from each phy_tx_data and
# phy_lane_enable port through buffers and inverters
set block [ord::get_db_block]
proc driving_register {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "no driver on [$net getName]"
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  error "no register within 8 cells of $port"
}
set phy_registers {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend phy_registers [driving_register "phy_tx_data\[$bit\]"]
}
foreach lane {0 1} {
  lappend phy_registers [driving_register "phy_lane_enable\[$lane\]"]
}
puts "PHY output registers: [llength $phy_registers]"

# Roots side by side under the pin: one for each lane's PHY branch, one for
# the ordinary tree and one for the clock gates. A single branch root for both
# lanes drove 38 fF and cost 9 ps. The gates sit a level above the tree's
# leaves, so that the registers behind them land with the rest instead of a
# gate and a subtree later.
set branch_root_cell BUFx16f_ASAP7_75t_SL
set tree_root_cell BUFx12f_ASAP7_75t_L
set clock_net [[$block findBTerm core_clk] getNet]
lassign [[$block findBTerm core_clk] getFirstPinLocation] found pin_x pin_y
set pin_x [ord::dbu_to_microns $pin_x]
set pin_y [ord::dbu_to_microns $pin_y]
set branch_roots {}
foreach lane {0 1} offset {-2.0 -1.0} {
  lappend branch_roots [clock_buffer phy_branch_root$lane $branch_root_cell [expr {$pin_x + $offset}] [expr {$pin_y - 3.0}] $clock_net]
}
set tree_root [clock_buffer tree_root $tree_root_cell [expr {$pin_x + 1.0}] [expr {$pin_y - 3.0}] $clock_net]
set gate_root [clock_buffer gate_root $tree_root_cell [expr {$pin_x + 3.0}] [expr {$pin_y - 3.0}] $clock_net]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] in {phy_branch_root0 phy_branch_root1 tree_root gate_root} || $inst in $phy_registers} {
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    move_sink $iterm [lindex $gate_root 1]
  } else {
    move_sink $iterm [lindex $tree_root 1]
  }
}

# branch leaves: the PHY registers in groups along the south edge, west to
# east, the western half on lane a's root
set branch_leaf_cell BUFx12f_ASAP7_75t_SL
set branch_leaves 8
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
  foreach item $members {
    move_sink [[lindex $item 2] findITerm CLK] [lindex $buffer 1]
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match phy_branch_* [$inst getName]] || [$inst getName] in {tree_root gate_root}} {
    $inst setPlacementStatus FIRM
  }
}

# ordinary tree, clock gates' outputs included, or their registers get none
set tree_nets [list [[lindex $tree_root 1] getName]]
foreach iterm [[lindex $gate_root 1] getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tree_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_cells
detailed_placement

# wide rule from the pin to the branch leaves, and clocks on M5 and M6
create_ndr -name clock_wide -width {M2:M6 *2} -spacing {M2:M6 *2}
foreach net $branch_nets {
  assign_ndr -ndr clock_wide -net [$net getName]
}

set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock M5-M6
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion
estimate_parasitics -global_routing

# port budgets follow the built tree
set ::clock_tree_built 1
slice_constraints
set_propagated_clock [all_clocks]

write_db $build_dir/slice_clock.odb
write_def $build_dir/slice_clock.def

# the top's view holds the slice's own tree, not the trunk before it
set_clock_latency -source 0 [get_clocks core_clk]
write_timing_model -library_name mll_lane_pair_clocked $build_dir/mll_lane_pair_clocked.lib
set_clock_latency -source -late $trunk_late [get_clocks core_clk]
set_clock_latency -source -early $trunk_early [get_clocks core_clk]

# insertion from the top's core_clk pin at every sink, as timed and without derates
proc insertion_summary {label file} {
  global phy_registers
  set phy_arrivals {}
  set other_arrivals {}
  set report [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pins [list [$inst getName]/rclk [$inst getName]/wclk]
    } elseif {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
      set pins [list [$inst getName]/CLK]
    } else {
      continue
    }
    foreach name $pins {
      set late [pin_clock_arrival [get_pins $name] max]
      set early [pin_clock_arrival [get_pins $name] min]
      puts $report [format "%s %.1f %.1f" $name $late $early]
      if {$inst in $phy_registers} {
        lappend phy_arrivals $late
      } else {
        lappend other_arrivals $late
      }
    }
  }
  close $report
  set phy_arrivals [lsort -real $phy_arrivals]
  set other_arrivals [lsort -real $other_arrivals]
  set all_arrivals [lsort -real [concat $phy_arrivals $other_arrivals]]
  puts [format "%s: PHY output registers (%d) %.1f to %.1f ps, other sinks (%d) %.1f to %.1f ps, spread %.1f ps" \
    $label [llength $phy_arrivals] [lindex $phy_arrivals 0] [lindex $phy_arrivals end] \
    [llength $other_arrivals] [lindex $other_arrivals 0] [lindex $other_arrivals end] \
    [expr {[lindex $all_arrivals end] - [lindex $all_arrivals 0]}]]
}

puts [format "trunk at the slice pin: late %.1f early %.1f nominal %.1f slew %.1f ps" \
  $trunk_late $trunk_early $trunk_nominal $trunk_slew]
insertion_summary "late, derated" $build_dir/insertion.rpt

report_checks -to [get_ports {phy_tx_data* phy_lane_enable*}] -group_path_count 1 -fields {slew cap} -digits 1 -format full_clock_expanded
report_checks -path_delay max -group_path_count 3 -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew

set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
set_clock_latency -source $trunk_nominal [get_clocks core_clk]
insertion_summary "nominal" $build_dir/insertion_nominal.rpt
