source [file dirname [info script]]/check_kit.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set parasitics $::env(PARASITICS)
set copies {u_lane_pair0 mll_lane_pair u_lane_pair1 mll_lane_pair u_lane_pair2 mll_lane_pair
  u_lane_pair3 mll_lane_pair u_flit mll_flit}

# PARTITION names one partition to be read alone, from its own clock pin
set partition [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : ""}]
set levels [expr {$partition eq "" ? {mll_lane_pair mll_flit mll_top} : $partition}]
set netlists {}
set spefs {}
foreach level $levels {
  lappend netlists $::env(NETLIST_$level)
  dict set spefs $level $::env(SPEF_$level)
}
require_files [concat $netlists [dict values $spefs] $::env(SDC)]

if {$parasitics eq "estimate"} {
  puts "NOTE parasitics estimated from placement, not extracted"
}

read_kit_liberty $corner
foreach netlist $netlists {
  read_verilog $netlist
}
if {$partition eq ""} {
  link_design mll_top
  read_spef [dict get $spefs mll_top]
  foreach {instance level} $copies {
    read_spef -path $instance [dict get $spefs $level]
  }
} else {
  link_design $partition
  read_spef [dict get $spefs $partition]
}

# A tree is taken as built when no net drives more than 100 register clock
# pins. The port budgets then count from the built clock, as in sign-off.
proc largest_clock_net {} {
  set count {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict incr count [get_full_name [get_nets -of_objects $pin]]
  }
  set largest {"" 0}
  dict for {net sinks} $count {
    if {$sinks > [lindex $largest 1]} {
      set largest [list $net $sinks]
    }
  }
  return $largest
}
lassign [largest_clock_net] clock_net clock_net_sinks
set ::clock_tree_built [expr {$clock_net_sinks <= 100}]
if {!$::clock_tree_built} {
  puts "NOTE no clock tree: net $clock_net drives $clock_net_sinks register clock pins, so clocks stay ideal"
}

read_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# the memory views are typical only, so sign-off's margin goes on them
foreach macro $macro_masters {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells] > 0} {
    set_timing_derate -cell_delay -early 0.90 $cells
    set_timing_derate -cell_delay -late 1.10 $cells
  }
}
