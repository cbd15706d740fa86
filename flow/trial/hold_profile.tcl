# Hold profile of a clocked database before hold repair: for each register
# input whose hold slack at the fast corner is under HOLD_LIMIT, the launch
# and capture clock arrivals, the data path and the gate that clocks each end.
# Trial only: HOLD_ODB names the database, the result goes to BUILD_DIR.
source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/corners.tcl
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/common/timing.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set limit [expr {([info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : 0.0) * 1e-12}]

# the clock gate (or the root) above each register's clock pin
proc clock_source {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 20} {incr depth} {
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
      return root
    }
    set inst [get_cells -of_objects [lindex $drivers 0]]
    set master [get_property $inst ref_name]
    if {[string match ICG* $master]} {
      return [get_full_name $inst]
    }
    set in [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
    set net [get_nets -of_objects $in]
  }
  return deep
}

set out [open $::env(BUILD_DIR)/hold_profile.csv w]
puts $out "endpoint,startpoint,slack,launch_clock,capture_clock,data,launch_gate,capture_gate"
set ends [find_timing_paths -path_delay min -corner [fast_corner] -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $limit]
foreach pe $ends {
  set path [$pe path]
  set endpin [get_full_name [$pe endpoint]]
  set startpin [$pe startpoint]
  # the search works in seconds
  set slack [expr {[$pe slack] * 1e12}]
  set launch [expr {[$pe source_clk_latency] * 1e12}]
  set capture [expr {[$pe target_clk_delay] * 1e12}]
  set data [expr {[$pe data_arrival_time] * 1e12 - $launch}]
  set lgate ""
  set cgate ""
  set sinst [get_cells -of_objects $startpin]
  if {[llength $sinst]} {
    set ck [get_pins -quiet -of_objects $sinst -filter "is_clock"]
    if {[llength $ck]} { set lgate [clock_source [lindex $ck 0]] }
  }
  set einst [get_cells -of_objects [$pe endpoint]]
  if {[llength $einst]} {
    set ck [get_pins -quiet -of_objects $einst -filter "is_clock"]
    if {[llength $ck]} { set cgate [clock_source [lindex $ck 0]] }
  }
  puts $out [format "%s,%s,%.1f,%.1f,%.1f,%.1f,%s,%s" $endpin [get_full_name $startpin] \
    $slack $launch $capture $data $lgate $cgate]
}
close $out
puts "hold profile: [llength $ends] endpoints under $limit ps"
