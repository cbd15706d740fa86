source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/lef.tcl
source $flow_dir/common/liberty.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

# outline from the netlist area
lassign [netlist_area] cell_area macro_area
set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set core_width [snap [expr {$core_area / $core_height}] 0.054]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# replay SRAMs at the two ends, pins facing the logic or the column between a pair
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set west_ram_right $core_left
set east_ram_left $core_right
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set place {}
  foreach {pattern side slot orientation} $sram_places {
    if {[string match $pattern [$inst getName]]} {
      set place [list $side $slot $orientation]
    }
  }
  if {$place eq {}} {
    error "unexpected macro [$inst getName]"
  }
  lassign $place side slot orientation
  set step [expr {$slot * ($width + $sram_column)}]
  if {$side eq "west"} {
    set x [expr {$slot == 0 ? $core_left : $core_left + $step}]
    set west_ram_right [expr {max($west_ram_right, $x + $width)}]
  } else {
    set x [expr {$slot == 0 ? $core_right - $width : $core_right - $width - $step}]
    set east_ram_left [expr {min($east_ram_left, $x)}]
    if {$slot == 0} {
      set east_outer_left $x
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orientation
}
set logic_left [expr {$west_ram_right + $macro_halo}]
set logic_right [expr {$east_ram_left - $macro_halo}]

# rows cut around the SRAMs with a halo, then taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# controller pins north, in payload bit order over the logic
set north [list ctrl_tx_valid ctrl_tx_ready]
foreach tx [bus_bits ctrl_tx_payload 0 447] rx [bus_bits ctrl_rx_payload 0 447] {
  lappend north $tx $rx
}
lappend north ctrl_rx_valid ctrl_link_up
set north_span [list $logic_left $logic_right]
if {[info exists top_north_span]} {
  # straight under the top's controller pins, with the partition centred in the top
  set offset [expr {($top_width - $die_width) / 2}]
  set north_span [list [expr {[lindex $top_north_span 0] - $offset}] [expr {[lindex $top_north_span 1] - $offset}]]
}
spread_pins $north top {*}$north_span $pin_layer_vertical

# crossbar pins south in flit-slot order, clock and reset between slots 3 and 4
set centre [expr {($logic_left + $logic_right) / 2}]
set centre_gap 3.0
set slot_width [expr {($logic_right - $logic_left - $centre_gap) / 8}]
for {set slot 0} {$slot < 8} {incr slot} {
  set names {}
  foreach tx [bus_bits xbar_tx_flit [expr {64 * $slot}] [expr {64 * $slot + 63}]] \
          rx [bus_bits xbar_rx_flit [expr {64 * $slot}] [expr {64 * $slot + 63}]] {
    lappend names $tx $rx
  }
  set from [expr {$logic_left + $slot * $slot_width + ($slot >= 4 ? $centre_gap : 0)}]
  spread_pins $names bottom $from [expr {$from + $slot_width}] $pin_layer_vertical
}
spread_pins {xbar_tx_ready core_clk core_rst_n xbar_rx_valid} bottom \
  [expr {$centre - $centre_gap / 2}] [expr {$centre + $centre_gap / 2}] $pin_layer_vertical

# sequencer and scan pins under the east SRAM, toward the sequencer's flank
spread_pins [concat [ports_matching seq_*] scan_en [bus_bits scan_in 0 7] [bus_bits scan_out 0 7]] bottom \
  $east_outer_left [expr {$core_right - 1.0}] $pin_layer_vertical

set_routing_layers -signal $signal_layers -clock $clock_layers
report_design_area

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
