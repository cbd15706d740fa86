# Earliest data arrival at each partition input group in flat timing, counted
# from the partition's mean register clock, at one corner and mode: the
# figure that a partition's minimum input delay stands for. Trial only; run
# by make trial-port-minima.
source [file dirname [info script]]/../../scripts/check_flat_design.tcl

proc arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set found {}
  foreach {all clock early late} [regexp -all -inline {\((\S+) [\^v]\) [rf] ([-0-9.]+):([-0-9.]+)} $text] {
    lappend found $early
  }
  return $found
}

set origin [lindex [arrivals [get_ports core_clk]] 0]
set groups {
  mll_flit {controller ctrl_tx_* crossbar {xbar_* seq_*} reset core_rst_n scan scan_*}
  mll_lane_pair {crossbar {xbar_* seq_* lane_base*} reset core_rst_n phy phy_* scan scan_*}
}

set out [open $::env(OUT) w]
puts $out "copy,group,bits,mean_clock_ps,earliest_ps,minimum_from_mean_ps"
foreach {copy level} $copies {
  set clocks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match $copy/* $name]} {
      set value [lindex [arrivals $pin] 0]
      if {[string is double -strict $value]} {
        lappend clocks [expr {$value - $origin}]
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$clocks] / [llength $clocks]}]
  foreach {group patterns} [dict get $groups $level] {
    set earliest ""
    set bits 0
    foreach pattern $patterns {
      foreach net [get_nets -quiet $copy/$pattern] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          if {![string match $copy/* [get_full_name $load]]} {
            continue
          }
          foreach value [arrivals $load] {
            if {![string is double -strict $value]} {
              continue
            }
            set value [expr {$value - $origin}]
            if {$earliest eq "" || $value < $earliest} {
              set earliest $value
            }
          }
        }
        incr bits
      }
    }
    if {$earliest eq ""} {
      puts "$copy $group: no arrivals"
      continue
    }
    puts $out [format "%s,%s,%d,%.1f,%.1f,%.1f" $copy $group $bits $mean $earliest [expr {$earliest - $mean}]]
    puts [format "%s %s: %d bits, mean clock %.1f ps, earliest %.1f ps, %.1f ps from the mean" \
      $copy $group $bits $mean $earliest [expr {$earliest - $mean}]]
  }
}
close $out
