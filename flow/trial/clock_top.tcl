source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/liberty.tcl
read_db $::env(PLACED_ODB)
read_sdc $::env(SDC)
source $flow_dir/common/timing.tcl
source $flow_dir/trial/clock_common.tcl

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
lassign [[$block findBTerm core_clk] getFirstPinLocation] found pin_x pin_y
set pin_x [ord::dbu_to_microns $pin_x]

# trunk: M7 from the pin over the flit partition to a root buffer at the top of the band
set trunk_cell BUFx16f_ASAP7_75t_SL
set spine_cell BUFx12f_ASAP7_75t_SL
set root [clock_buffer trunk_root $trunk_cell $pin_x [expr {$band_top - 2.0}] $clock_net]
set root_net [lindex $root 1]

# spine: one buffer over each pair of slices, each slice pin straight off it
set pair_nets {}
foreach {first second} $slice_pins {
  set x [expr {([pin_x [lindex $first 1]] + [pin_x [lindex $second 1]]) / 2}]
  set spine [clock_buffer spine_[llength $pair_nets] $spine_cell $x [expr {$band_bottom + 4.0}] $root_net]
  foreach item [list $first $second] {
    move_sink [lindex $item 1] [lindex $spine 1]
  }
  lappend pair_nets [lindex $spine 1]
}

# flit partition's pin and the top's own registers hang on the root
set tap_cell BUFx12f_ASAP7_75t_SL
set flit_tap [clock_buffer flit_tap $tap_cell [pin_x $flit_pin] [expr {$band_top - 3.0}] $root_net]
move_sink $flit_pin [lindex $flit_tap 1]
set register_tap [clock_buffer register_tap $tap_cell $pin_x [expr {($band_top + $band_bottom) / 2}] $root_net]
foreach iterm [$clock_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock] && [[$iterm getInst] getName] ne "trunk_root"} {
    move_sink $iterm [lindex $register_tap 1]
  }
}
detailed_placement
foreach name {trunk_root spine_0 spine_1 flit_tap register_tap} {
  [$block findInst $name] setPlacementStatus FIRM
}

# the top's own registers get an ordinary tree below their tap
set tree_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets [[lindex $register_tap 1] getName] -buf_list $tree_cells
detailed_placement

# Trunk nets at twice the width and spacing, and clocks on M6 and M7. The
# rule covers the low layers too: with it on M4 to M7 only, the router took
# the spine to M2, at four times M6's resistance.
create_ndr -name clock_wide -width {M2:M7 *2} -spacing {M2:M7 *2}
foreach net [concat [list $clock_net $root_net] $pair_nets [list [lindex $flit_tap 1] [lindex $register_tap 1]]] {
  assign_ndr -ndr clock_wide -net [$net getName]
}

set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock M6-M7
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion
estimate_parasitics -global_routing

write_db $build_dir/trunk.odb

# arrival and slew at each partition clock pin, for the slice's own session
set partitions {}
foreach item $slice_pins {
  lappend partitions [lindex $item 0]
}
lappend partitions [[$flit_pin getInst] getName]
set trunk {}
foreach name $partitions {
  set pin [get_pins $name/core_clk]
  dict set trunk $name [list [pin_clock_arrival $pin max] [pin_clock_arrival $pin min] [pin_slew $pin max]]
}
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
set report [open $build_dir/trunk.rpt w]
foreach name $partitions {
  lassign [dict get $trunk $name] late early slew
  puts $report [format "%s late %.1f early %.1f nominal %.1f slew %.1f" $name $late $early \
    [pin_clock_arrival [get_pins $name/core_clk] max] $slew]
}
close $report

# the top's own core_clk registers, without derates
set arrivals {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  # registers of apb_pclk have no core_clk arrival
  if {![catch {pin_clock_arrival [get_pins [$inst getName]/CLK] max} arrival]} {
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
puts [format "top core_clk registers (%d), nominal: %.1f to %.1f ps" [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]

set_timing_derate -early -cell_delay [expr {1.0 - $derate}]
set_timing_derate -late -cell_delay [expr {1.0 + $derate}]
set_timing_derate -early -net_delay [expr {1.0 - $derate}]
set_timing_derate -late -net_delay [expr {1.0 + $derate}]

# top side of each PHY output of the first slice: delay from the slice pin to
# the port, and the load the slice pin sees
set slice [lindex $slice_pins 0 0]
set report [open $build_dir/phy_top_side.rpt w]
set slice_ports {}
foreach pin [get_pins "$slice/phy_tx_data* $slice/phy_lane_enable*"] {
  set name [get_full_name $pin]
  set end [find_timing_paths -through $pin -to [all_outputs] -path_delay max]
  set from ""
  foreach point [get_property $end points] {
    if {[get_full_name [get_property $point pin]] eq $name} {
      set from [get_property $point arrival]
    }
    set to [get_property $point arrival]
  }
  lappend slice_ports [get_full_name [get_property $point pin]]
  set net [get_nets -of_objects $pin]
  puts $report [format "%s %.2f %.3f" [string range $name [string length $slice/] end] \
    [expr {$to - $from}] [get_property $net capacitance]]
}
close $report

report_clock_skew
report_checks -to [get_ports {phy_tx_data[0] phy_tx_data[127]}] -fields {slew cap} -digits 1 -format full_clock_expanded
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The top's PHY port buffers in SLVT at the budget's drive. Placed cells keep
# their places, so this is an estimate for the top side alone.
report_checks -to [get_ports $slice_ports] -group_path_count 3 -digits 1 -format end
foreach pin [get_pins "$slice/phy_tx_data* $slice/phy_lane_enable*"] {
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    replace_cell [get_full_name [get_cells -of_objects $load]] BUFx4f_ASAP7_75t_SL
  }
}
estimate_parasitics -global_routing
report_checks -to [get_ports $slice_ports] -group_path_count 3 -digits 1 -format end
