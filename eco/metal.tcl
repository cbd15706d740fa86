source [file dirname [info script]]/../flow/common/setup.tcl
source $flow_dir/common/corners.tcl
source $::env(ECO_SETTINGS)
read_db $::env(BASE_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/common/timing.tcl
source $flow_dir/common/clock.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set touched_nets {}
set new_nets {}

proc patch_find {kind name} {
  set object [[ord::get_db_block] find$kind $name]
  if {$object eq "NULL"} {
    error "patch: no $kind $name in the base"
  }
  return $object
}

proc patch_expect_driver {net_name inst_name pin} {
  set net [patch_find Net $net_name]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$drivers ne [list "$inst_name/$pin"]} {
    error "patch: $net_name is driven by $drivers, not $inst_name/$pin"
  }
}

# a net driven through one buffer, checked by the buffer's input
proc patch_expect_load {net_name inst_name input_net} {
  set inst [patch_find Inst $inst_name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  if {[lsearch -exact $nets $input_net] < 0} {
    error "patch: $inst_name does not read $input_net"
  }
  if {[lsearch -exact [lmap iterm [[patch_find Net $net_name] getITerms] {[$iterm getInst] getName}] $inst_name] < 0} {
    error "patch: $inst_name is not on $net_name"
  }
}

# Spare cells and their tie nets are dont_touch, which odb enforces on
# connections: it is lifted for the edit alone.
proc patch_connect {inst_name pin net_name} {
  global touched_nets
  set block [ord::get_db_block]
  set inst [patch_find Inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: $inst_name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    lappend ::new_nets $net_name
    puts "patch: new net $net_name"
  }
  set old [$iterm getNet]
  set held [list $inst $net]
  if {$old ne "NULL"} {
    lappend held $old
    lappend touched_nets [$old getName]
  }
  set states {}
  foreach object $held {
    lappend states [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held state $states {
    $object setDoNotTouch $state
  }
  lappend touched_nets $net_name
  puts [format "patch: %s/%s from %s to %s" $inst_name $pin [expr {$old eq "NULL" ? "none" : [$old getName]}] $net_name]
}

# timing of the base
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/8_metal_base.spef
read_spef $build_dir/8_metal_base.spef
puts [format "metal: base, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# patch, then route only the nets whose pins changed
set_routing_layers -signal $metal_signal_layers -clock $clock_route_layers
global_route -start_incremental
source $::env(PATCH)
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal: nets to route [llength $touched_nets]: $touched_nets"

# Layers that the patch must not touch are blocked on their free tracks round
# the patched pins, for the routing alone: guides on the lower layers still
# let the router jog on M4 where the group's M2 tracks are taken.
set held_blockages {}
if {[info exists metal_held_layers]} {
  set xs {}
  set ys {}
  foreach name $touched_nets {
    foreach iterm [[$block findNet $name] getITerms] {
      set frame [[$iterm getInst] getBBox]
      lappend xs [$frame xMin] [$frame xMax]
      lappend ys [$frame yMin] [$frame yMax]
    }
  }
  set margin [expr {round($metal_hold_margin * [$block getDbUnitsPerMicron])}]
  set area [list [expr {[::tcl::mathfunc::min {*}$xs] - $margin}] [expr {[::tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[::tcl::mathfunc::max {*}$xs] + $margin}] [expr {[::tcl::mathfunc::max {*}$ys] + $margin}]]
  foreach {layer_name gds_layer track_offset track_pitch end_gap} $metal_held_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set file $build_dir/8_metal_hold_$layer_name.txt
    puts [exec $::env(PYTHON_EXE) [file dirname [info script]]/hold_layer.py $::env(BASE_GDS) $design $gds_layer $layer_name \
      {*}$area $track_offset $track_pitch [$layer getWidth] $end_gap [$layer getSpacing] $file]
    set handle [open $file]
    foreach line [split [string trim [read $handle]] \n] {
      lassign $line name box_x0 box_y0 box_x1 box_y1
      lappend held_blockages [odb::dbObstruction_create $block $layer $box_x0 $box_y0 $box_x1 $box_y1]
    }
    close $handle
  }
  puts "metal: [llength $held_blockages] blockages hold [lmap {layer_name gds_layer track_offset track_pitch end_gap} $metal_held_layers {set layer_name}] in $area"
}
global_route -end_incremental
# The detailed router keeps the whole stack, or it finds no access to the
# partitions' pins; the global route's guides hold the patched nets down.
detailed_route -output_drc $build_dir/8_metal_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer -verbose 1
foreach blockage $held_blockages {
  odb::dbObstruction_destroy $blockage
}
global_connect
check_placement -verbose

# the DEF goes out before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $netlist_skip_cells $build_dir/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
puts [format "metal: final, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
# the patched paths at SS and FF
foreach name $new_nets {
  report_checks -through [get_nets $name] -path_delay max -digits 1 -format full_clock_expanded
  report_checks -through [get_nets $name] -path_delay min -corner [fast_corner] -digits 1 -format full_clock_expanded
}
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -corner [fast_corner] -group_path_count 3 -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
