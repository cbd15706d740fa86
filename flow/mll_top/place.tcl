source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/liberty.tcl
read_db $build_dir/3_scan.odb
read_sdc $::env(SDC)
source $flow_dir/common/timing.tcl
source $flow_dir/common/ports.tcl
set_max_fanout $max_fanout [current_design]

# The buffer that buffer_ports put on each port whose name matches a pattern
# takes the given cell, the input's only load or the output's driver, and is
# held, since repair otherwise sizes buffers with slack down (to BUFx2 LVT on
# the PHY outputs in signoff-clean-6).
proc size_port_buffers {patterns cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "no cell $cell"
  }
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      if {([$bterm getIoType] eq "INPUT" && ![$iterm isOutputSignal]) ||
          ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal])} {
        set buffer $inst
      }
    }
    if {$buffer eq ""} {
      error "no port buffer on $name"
    }
    $buffer swapMaster $master
    $buffer setDoNotTouch 1
    incr count
  }
  puts "port buffers sized to $cell: $count"
}

# one buffer on each port, in the PHY strip for the PHY lanes; those of the
# PHY outputs are SLVT, as the PHY output budget takes them (a BUFx2 LVT buffer
# took 31.7 ps on the top's binding output path in signoff-clean-6). The PHY
# inputs keep about 270 ps of setup slack at SS and need hold delay in scan
# shift, so theirs are the plain port buffer.
buffer_ports
size_port_buffers {phy_tx_* phy_lane_enable*} $phy_port_buffer_cell
size_port_buffers {phy_rx_*} $port_buffer_cell

# The sequencer's registers are held to the east flank beside the flit
# partition, so that its buses to the partitions stay out of the middle of
# the band, where the crossing lanes need every track. Its gates follow them.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mll_flit"} {
    set flit_box [$inst getBBox]
  }
}
set core [$block getCoreArea]
set flank_left [expr {[$flit_box xMax] + [ord::microns_to_dbu [expr {$block_halo + 2.0}]]}]
set flank_bottom [expr {[$flit_box yMin] - [ord::microns_to_dbu [expr {$crossbar_band / 2}]]}]
set region [odb::dbRegion_create $block sequencer]
odb::dbBox_create $region $flank_left $flank_bottom [$core xMax] [$flit_box yMax]
set group [odb::dbGroup_create $region sequencer]
set held 0
foreach inst [$block getInsts] {
  if {[string match $sequencer_pattern [$inst getName]]} {
    $group addInst $inst
    incr held
  }
}
puts "sequencer region: $held registers"

global_placement -timing_driven -density $place_density

# chains by location, the partitions' chains already on their own ports
foreach {clock bits} $scan_chains {
  scan_stitch $clock $bits $scan_max_length
}

# spare groups, on no scan chain
source $flow_dir/common/spares.tcl
insert_spares $design $::env(SPARES) $::env(SPARE_CELLS)

estimate_parasitics -placement
repair_design_all_nets
detailed_placement
fix_spares
estimate_parasitics -placement

# Setup repair may take an input's port buffer out again, which left
# apb_paddr[5] wired straight to logic in one run, so bare inputs get theirs
# back and every input's buffer is held for the later stages.
repair_timing -setup
buffer_bare_inputs $port_buffer_cell [list core_clk apb_pclk]
hold_input_buffers [list core_clk apb_pclk]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def

# the checkpoint stays for inspection, but the stage fails past the limit
set wns [sta::worst_slack -max]
if {$wns < $wns_limit} {
  error [format "setup WNS %.1f ps is below the %.0f ps limit" $wns $wns_limit]
}
