source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/lef.tcl
source $flow_dir/common/liberty.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

# partitions by query: four slices sorted by lane, one flit partition
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    mll_lane_pair { lappend slices [$inst getName] }
    mll_flit { set flit [$inst getName] }
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 4 || ![info exists flit]} {
  error "expected four slices and one flit partition"
}
set db [ord::get_db]
set slice_width [ord::dbu_to_microns [[$db findMaster mll_lane_pair] getWidth]]
set slice_height [ord::dbu_to_microns [[$db findMaster mll_lane_pair] getHeight]]
set flit_width [ord::dbu_to_microns [[$db findMaster mll_flit] getWidth]]
set flit_height [ord::dbu_to_microns [[$db findMaster mll_flit] getHeight]]

# outline: slices in a row along the PHY edge, the band, the flit partition,
# then the strip for the controller port buffers
set core_width [snap [expr {4 * $slice_width + 3 * $slice_channel}] 0.054]
set core_height [snap [expr {$phy_strip + $slice_height + $crossbar_band + $flit_height + $ctrl_strip}] 0.27]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um, aspect %.2f" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# slices in lane order west to east, all R0: PHY pins south, crossbar pins north
set slice_bottom [expr {$core_margin + $phy_strip}]
set index 0
foreach name $slices {
  set x [expr {$core_margin + $index * ($slice_width + $slice_channel)}]
  place_macro -macro_name $name -location [list $x $slice_bottom] -orientation R0
  incr index
}

# Flit partition in the middle of the north edge, below the controller strip:
# controller pins north, crossbar pins south. Placed flush with the core edge,
# it left the controller port buffers no rows but those of the band, and every
# controller net crossed the partition twice on M7.
set flit_left [expr {($die_width - $flit_width) / 2}]
set flit_bottom [expr {$core_margin + $core_height - $ctrl_strip - $flit_height}]
place_macro -macro_name $flit -location [list $flit_left $flit_bottom] -orientation R0

# rows cut around the partitions, then taps; channel rows are too short to tap and are dropped
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $block_halo -halo_width_y $block_halo -row_min_width $row_min_width

# PHY and controller ports straight across from the partition pins they feed
# ctrl_tx_ready and ctrl_rx_valid pass one reset gate at the top, so a port may
# reach its partition pin through the inputs of the cell that drives it
# A net that reaches several partitions, such as the registered reset, names
# no single pin, so it gives no position.
proc block_pin_x {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend found [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  return {}
}

proc partition_pin_x {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set x [block_pin_x $net]
  if {$x ne {}} {
    return $x
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set x [block_pin_x [$input getNet]]
        if {$x ne {}} {
          return $x
        }
      }
    }
  }
  error "port $port reaches no partition pin"
}
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_vertical]]
lassign [$track_grid getGridPatternX 0] track_origin track_count track_pitch
set track_origin [ord::dbu_to_microns $track_origin]
set track_pitch [ord::dbu_to_microns $track_pitch]
set pin_depth 0.1
foreach {patterns edge y} [list {phy_*} bottom [expr {$pin_depth / 2}] {ctrl_*} top [expr {$die_height - $pin_depth / 2}]] {
  foreach port [ports_matching $patterns] {
    set x [expr {$track_origin + round(([partition_pin_x $port] - $track_origin) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x $y] -pin_size [list 0.024 $pin_depth]
  }
}

# clock and reset enter mid-north on M7, above the controller pins
set centre [expr {$die_width / 2}]
spread_pins {core_clk core_rst_n} top [expr {$centre - 0.5}] [expr {$centre + 0.5}] $clock_pin_layer

# APB on the west flank, scan and test on the east flank
set flank_bottom [expr {$slice_bottom + $slice_height + $crossbar_band / 2}]
set flank_top [expr {$die_height - 1.0}]
spread_pins [ports_matching apb_*] left $flank_bottom $flank_top $pin_layer_horizontal
spread_pins [ports_matching {scan_*}] right $flank_bottom $flank_top $pin_layer_horizontal

set_routing_layers -signal $signal_layers -clock $clock_layers
report_design_area

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
