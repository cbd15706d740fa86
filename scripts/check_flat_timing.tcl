source [file dirname [info script]]/check_flat_design.tcl

# drivers of a net with loads that carries no parasitics; unloaded outputs
# (the carry-out of an adder, an unread input) are left out
proc unannotated_loaded {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers} $text]} {
    return -1
  }
  set found 0
  foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] > 0} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {[llength $net] == 0 || $net eq "NULL"} {
      continue
    }
    set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    if {$ends > 1} {
      incr found
    }
  }
  return $found
}

set session "$mode $corner"
set failed 0
if {!$::clock_tree_built && $parasitics ne "estimate"} {
  incr failed
  puts "FAIL $session: extracted timing needs a built clock tree"
}
set unannotated [unannotated_loaded]
if {$unannotated != 0} {
  incr failed
  puts "FAIL $session: parasitics missing on [expr {$unannotated < 0 ? "an unknown number of" : $unannotated}] loaded nets"
} else {
  puts "PASS $session parasitics: every loaded net carries them"
}

# A register without a clock would be left out of both figures. Spare
# flip-flops whose clock the plan ties are the only exception.
set registers [all_registers -clock_pins]
set unclocked 0
set tied_spares 0
foreach pin $registers {
  if {[llength [get_property $pin clocks]] == 0} {
    if {[regexp {(^|/)spare[0-9][0-9]_(flop|dff)_[0-9]+/CLK$} [get_full_name $pin]]
        && [sta::pin_sim_logic_value $pin] in {0 1}} {
      incr tied_spares
    } else {
      incr unclocked
    }
  }
}
if {$tied_spares > 0} {
  puts "NOTE $session: $tied_spares spare flip-flops with a tied clock left out"
}
if {$unclocked > 0 || [llength $registers] == 0} {
  incr failed
  puts "FAIL $session: $unclocked of [llength $registers] register clock pins carry no clock"
}

foreach {kind sense} {setup max hold min} {
  set wns [sta::worst_slack -$sense]
  set tns [sta::total_negative_slack -$sense]
  set wns_ps [format %.1f $wns]
  set tns_ps [format %.1f $tns]
  if {$wns > 1e6} {
    incr failed
    puts "FAIL $session $kind: no timed path"
  } elseif {$wns < 0} {
    incr failed
    puts "FAIL $session $kind: WNS $wns_ps ps, TNS $tns_ps ps"
    report_checks -path_delay $sense -group_path_count 3 -format end -digits 1
  } else {
    puts "PASS $session $kind: WNS $wns_ps ps, TNS $tns_ps ps"
  }
}
# the five worst setup paths, start and end, for the run records
puts "worst setup paths:"
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format summary -digits 1
report_checks -path_delay max -digits 1 -fields {slew cap}
# the worst path to a PHY output, for the PHY output table of the clock budget
puts "worst PHY output path:"
report_checks -path_delay max -to [get_ports {phy_tx_data[*] phy_lane_enable[*]}] -digits 1 -format full_clock_expanded
report_checks -path_delay min -digits 1
if {$failed > 0} {
  puts "FAIL check_flat_timing $session: $failed items failed"
  exit 1
}
puts "PASS check_flat_timing $session"
