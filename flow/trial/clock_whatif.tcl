source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/liberty.tcl
read_db $::env(CLOCKED_ODB)
source $flow_dir/trial/clock_common.tcl
source $flow_dir/trial/slice_constraints.tcl

# the clocked slice as its own session timed it
slice_constraints
source $flow_dir/common/timing.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock M5-M6
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion
estimate_parasitics -global_routing
set ::clock_tree_built 1
slice_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_checks -to [get_ports phy_tx_data*] -digits 1 -format end

# Inverter and slice port buffer in SLVT and upsized. A larger flop is left
# out: SDFHx3 came out 4 ps slower than SDFHx1 into these loads. The cells
# keep their places, so the figure is an estimate for the data side alone.
set block [ord::get_db_block]
for {set bit 0} {$bit < 128} {incr bit} {
  set net [[$block findBTerm "phy_tx_data\[$bit\]"] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      break
    }
    if {[string match BUF* $master]} {
      replace_cell [$driver getName] BUFx4f_ASAP7_75t_SL
    } elseif {[string match INV* $master]} {
      replace_cell [$driver getName] INVx2_ASAP7_75t_SL
    }
    set net [[$driver findITerm A] getNet]
  }
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_checks -to [get_ports phy_tx_data*] -fields {slew cap} -digits 1 -format full_clock_expanded
