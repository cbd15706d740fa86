# The slice is timed alone, as the top feeds it: its clock pin gets the
# trunk's arrival and slew, and each PHY output the top's port buffer as an
# extra delay and load. Without drivers in the SDC, the inputs other than the
# clock get theirs here.
set trunk [open $::env(TRUNK_REPORT)]
set pattern "$::env(SLICE_INSTANCE) late (\\S+) early (\\S+) nominal (\\S+) slew (\\S+)"
if {![regexp $pattern [read $trunk] -> trunk_late trunk_early trunk_nominal trunk_slew]} {
  error "no trunk figures for $::env(SLICE_INSTANCE) in $::env(TRUNK_REPORT)"
}
close $trunk

# a first pass, before the top has timed its side, leaves the PHY outputs at the SDC's budget
set top_side {}
if {$::env(TOP_SIDE_REPORT) ne ""} {
  set report [open $::env(TOP_SIDE_REPORT)]
  while {[gets $report line] >= 0} {
    lappend top_side {*}$line
  }
  close $report
}

proc slice_constraints {} {
  global trunk_late trunk_early trunk_slew top_side
  read_sdc $::env(SDC)
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" {phy_* xbar_* seq_* lane_base* core_rst_n scan_*}]
  set_input_transition $trunk_slew [get_ports core_clk]
  set_clock_latency -source -late $trunk_late [get_clocks core_clk]
  set_clock_latency -source -early $trunk_early [get_clocks core_clk]
  # the PHY's 650 ps count from the top pin, where the trunk has not yet begun
  foreach {port delay load} $top_side {
    set_output_delay -clock core_clk -max -source_latency_included [expr {650 + $delay}] [get_ports $port]
    set_load $load [get_ports $port]
  }
}
