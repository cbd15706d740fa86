source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/lef.tcl
source $flow_dir/common/liberty.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

# outline from the netlist area
lassign [netlist_area] cell_area macro_area
set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set core_height [snap [expr {sqrt($core_area / $aspect)}] 0.27]
set core_width [snap [expr {$core_area / $core_height}] 0.054]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# one deskew regfile in each north corner, over its own lane, pins facing the
# lane's logic. A regfile set further in would leave row pieces under 14 um
# beside it, which get no taps.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set regfiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend regfiles [$inst getName]
  }
}
set regfiles [lsort -dictionary $regfiles]
if {[llength $regfiles] != 2} {
  error "expected two regfiles, found [llength $regfiles]"
}
set master [[$block findInst [lindex $regfiles 0]] getMaster]
set regfile_width [ord::dbu_to_microns [$master getWidth]]
set regfile_height [ord::dbu_to_microns [$master getHeight]]

# pins sit on the M4 tracks when the regfile's origin is on the 48 nm grid
set y [expr {floor(($core_top - $regfile_height) / 0.048) * 0.048}]
place_macro -macro_name [lindex $regfiles 0] -location [list $core_left $y] -orientation MY
place_macro -macro_name [lindex $regfiles 1] -location [list [expr {$core_right - $regfile_width}] $y] -orientation R0

# rows cut around the regfiles with a halo, then taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# PHY pins south and crossbar pins north, lane a west and lane b east
set die_right [expr {$core_width + 2 * $core_margin}]
set half [expr {$die_right / 2}]
set gap [expr {$centre_pins * $die_right / 2}]
foreach lane {0 1} from [list 1.0 [expr {$half + $gap}]] to [list [expr {$half - $gap}] [expr {$die_right - 1.0}]] {
  set low [expr {64 * $lane}]
  set high [expr {64 * $lane + 63}]
  set south {}
  foreach rx [bus_bits phy_rx_data $low $high] tx [bus_bits phy_tx_data $low $high] {
    lappend south $rx $tx
  }
  lappend south phy_rx_lane_ok\[$lane\] phy_lane_enable\[$lane\]
  spread_pins $south bottom $from $to $pin_layer_vertical
  set north {}
  foreach tx [bus_bits xbar_tx_data $low $high] rx [bus_bits xbar_rx_data $low $high] {
    lappend north $tx $rx
  }
  lappend north xbar_rx_marker\[$lane\]
  spread_pins $north top $from $to $pin_layer_vertical
}

# sequencer, clock, reset and scan pins in the middle of the north edge
set middle [concat [ports_matching {seq_*}] core_clk core_rst_n [ports_matching {lane_base* scan_*}]]
spread_pins $middle top [expr {$half - $gap}] [expr {$half + $gap}] $pin_layer_vertical

set_routing_layers -signal $signal_layers -clock $clock_layers
report_design_area

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
