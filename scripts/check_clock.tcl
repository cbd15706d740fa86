source [file dirname [info script]]/check_kit.tcl
package require csv

set budget_file $::env(BUDGET)
set tolerance 25.0
set insertion_limit 595.0
set skew_limit 100.0
set order_file $::env(ORDER)
require_files [list $budget_file $order_file]

set rows {}
set handle [open $budget_file]
gets $handle
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [csv::split $line] level what top_ps own_ps selection
  if {![string is double -strict $top_ps] || ![string is double -strict $own_ps] || [llength $selection] < 2} {
    puts "FAIL check_clock: budget row not understood: $line"
    exit 1
  }
  lappend rows [list $level $what $top_ps $own_ps {*}$selection]
}
close $handle

# Order for hold: each row names two budget rows ("level: sinks") and the
# margin by which the first row's latest sink must come before the second
# row's earliest, in flat timing.
set orders {}
set handle [open $order_file]
gets $handle
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [csv::split $line] earlier later margin
  if {![string is double -strict $margin] || $earlier eq "" || $later eq ""} {
    puts "FAIL check_clock: order row not understood: $line"
    exit 1
  }
  foreach name [list $earlier $later] {
    set known 0
    foreach row $rows {
      if {"[lindex $row 0]: [lindex $row 1]" eq $name} {
        set known 1
      }
    }
    if {!$known} {
      puts "FAIL check_clock: order row names no budget row '$name'"
      exit 1
    }
  }
  lappend orders [list $earlier $later $margin]
}
close $handle

# a partition's own-pin figure is its top-pin figure less that of its clock pin
set pin_budget {}
foreach row $rows {
  set patterns [lassign $row level what top_ps own_ps kind scope]
  if {$kind eq "clock_pin"} {
    dict set pin_budget $scope $top_ps
  }
}
foreach row $rows {
  set patterns [lassign $row level what top_ps own_ps kind scope]
  set base 0.0
  if {$kind ne "clock_pin" && [dict exists $pin_budget $scope]} {
    set base [dict get $pin_budget $scope]
  }
  if {$kind ne "clock_pin" && $own_ps != $top_ps - $base} {
    puts "FAIL check_clock: budget row '$level $what' gives $own_ps ps at its own pin, but $top_ps - $base ps"
    exit 1
  }
}

source [file dirname [info script]]/check_flat_design.tcl
if {!$::clock_tree_built} {
  puts "FAIL check_clock: no clock tree to measure"
  exit 1
}

# Clock arrival at a pin, early and late, in ps from the clock port's own
# arrival. The run is at one corner, so report_arrival gives one early:late
# pair for the rising edge.
set origin {0.0 0.0}
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  lassign $::origin early_origin late_origin
  return [list [expr {$early - $early_origin}] [expr {$late - $late_origin}]]
}
set origin [arrival [get_ports core_clk]]
puts [format "core_clk port: arrival %.1f ps early, %.1f ps late, taken off every figure" {*}$origin]

# A partition read alone stands for its first copy.
set standin [dict get {"" "" mll_lane_pair u_lane_pair0 mll_flit u_flit} $partition]
proc level_of {name} {
  if {$::standin ne ""} {
    return $::standin
  }
  if {[regexp {^(u_lane_pair[0-9]+|u_flit)/} $name -> copy]} {
    return $copy
  }
  return top
}

# sinks: register clock pins of core_clk and the memories' clock pins
set macro_sinks {}
set macro_cells {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  dict set macro_cells [get_full_name $cell] 1
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[string match *clk [get_name $pin]]} {
      dict set macro_sinks [get_full_name $pin] [get_full_name $cell]
    }
  }
}
set sinks {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $macro_cells $cell]} {
    dict set sinks $cell [get_full_name $pin]
  }
}
if {[dict size $sinks] == 0 || [dict size $macro_sinks] == 0} {
  puts "FAIL check_clock: [dict size $sinks] register and [dict size $macro_sinks] memory clock pins found"
  exit 1
}

set arrivals {}
foreach pin [concat [dict values $sinks] [dict keys $macro_sinks]] {
  dict set arrivals $pin [arrival [get_pins $pin]]
}

# whole domain
set earliest {"" 1e9}
set latest_mid {"" -1e9}
set latest {"" -1e9}
dict for {pin pair} $arrivals {
  lassign $pair early late
  set middle [expr {($early + $late) / 2.0}]
  if {$middle < [lindex $earliest 1]} { set earliest [list $pin $middle] }
  if {$middle > [lindex $latest_mid 1]} { set latest_mid [list $pin $middle] }
  if {$late > [lindex $latest 1]} { set latest [list $pin $late] }
}
set skew [expr {[lindex $latest_mid 1] - [lindex $earliest 1]}]
set failed 0
proc verdict {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failed
  }
}
puts "core_clk sinks: [dict size $sinks] registers, [dict size $macro_sinks] memory clock pins"
set insertion_text [format "insertion %.1f ps (late) at %s, limit %.0f ps" [lindex $latest 1] [lindex $latest 0] \
  $insertion_limit]
set skew_text [format "skew %.1f ps, from %s (%.1f) to %s (%.1f), limit %.0f ps" $skew \
  [lindex $earliest 0] [lindex $earliest 1] [lindex $latest_mid 0] [lindex $latest_mid 1] $skew_limit]
if {$partition eq ""} {
  verdict [expr {[lindex $latest 1] <= $insertion_limit}] $insertion_text
  verdict [expr {$skew <= $skew_limit}] $skew_text
} else {
  # figures from the partition's own pin, which the domain's limits do not bound
  puts "NOTE $partition alone, $insertion_text"
  puts "NOTE $partition alone, $skew_text"
}

# partition clock pins, taken at the first cells on the net inside
set pin_arrival {}
set clock_nets {u_lane_pair0 u_lane_pair0/core_clk u_lane_pair1 u_lane_pair1/core_clk
  u_lane_pair2 u_lane_pair2/core_clk u_lane_pair3 u_lane_pair3/core_clk u_flit u_flit/core_clk}
if {$partition ne ""} {
  set clock_nets [list $standin core_clk]
}
foreach {copy net} $clock_nets {
  set loads [get_pins -quiet -of_objects [get_nets -quiet $net] -filter "direction == input"]
  if {[llength $loads] == 0} {
    puts "FAIL check_clock: no cells on the clock net inside $copy"
    exit 1
  }
  set first 1e9
  foreach load $loads {
    lassign [arrival $load] early late
    set first [expr {min($first, ($early + $late) / 2.0)}]
  }
  dict set pin_arrival $copy $first
}

# Budget rows are matched in the order of the table, and a rest row takes
# the sinks of its level that no other row took.
proc select_sinks {kind scope patterns} {
  set members {}
  switch $kind {
    registers {
      dict for {cell pin} $::sinks {
        if {[level_of $cell] eq "top" && [string match $scope $cell]} {
          lappend members $pin
        }
      }
    }
    port_registers {
      set ports {}
      foreach pattern $patterns {
        if {$::partition eq ""} {
          lappend ports {*}[get_pins -quiet $scope/$pattern]
        } else {
          lappend ports {*}[get_ports -quiet $pattern]
        }
      }
      if {[llength $ports] == 0} {
        error "no partition pins $scope/$patterns"
      }
      set cells {}
      set outward [filter_pins $ports output]
      set inward [filter_pins $ports input]
      if {[llength $outward] > 0} {
        foreach pin [get_fanin -to $outward -startpoints_only -flat] {
          lappend cells [cell_name $pin]
        }
      }
      if {[llength $inward] > 0} {
        foreach pin [get_fanout -from $inward -endpoints_only -flat] {
          lappend cells [cell_name $pin]
        }
      }
      foreach cell [lsort -unique $cells] {
        if {[dict exists $::sinks $cell]} {
          lappend members [dict get $::sinks $cell]
        }
      }
    }
    partition_registers {
      dict for {cell pin} $::sinks {
        set copy [level_of $cell]
        if {$copy eq "top" || ![string match $scope $copy]} {
          continue
        }
        set local [expr {$::partition eq "" ? [regsub {^[^/]+/} $cell {}] : $cell}]
        foreach pattern $patterns {
          if {[string match $pattern $local]} {
            lappend members $pin
            break
          }
        }
      }
    }
    macros {
      dict for {pin cell} $::macro_sinks {
        if {[string match $scope [level_of $cell]]} {
          lappend members $pin
        }
      }
    }
    rest {
      dict for {cell pin} $::sinks {
        if {[string match $scope [level_of $cell]] && ![dict exists $::taken $pin]} {
          lappend members $pin
        }
      }
    }
    default {
      error "unknown selection $kind"
    }
  }
  return $members
}

# the cell of a pin, or nothing for a port
proc cell_name {pin} {
  if {[catch {get_cells -quiet -of_objects $pin} cell] || [llength $cell] == 0} {
    return ""
  }
  return [get_full_name $cell]
}

proc filter_pins {pins direction} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

# a partition read alone is held to its own rows, from its own pin
proc row_applies {kind scope} {
  if {$::partition eq ""} {
    return 1
  }
  return [expr {$kind ni {clock_pin registers} && [string match $scope $::standin]}]
}

set taken {}
set members {}
foreach pass {first rest} {
  set index 0
  foreach row $rows {
    set patterns [lassign $row level what top_ps own_ps kind scope]
    if {($kind eq "rest") == ($pass eq "rest") && $kind ne "clock_pin" && [row_applies $kind $scope]} {
      if {[catch {select_sinks $kind $scope $patterns} found]} {
        puts "FAIL check_clock: budget row '$what': $found"
        exit 1
      }
      set found [lmap pin $found { expr {[dict exists $taken $pin] ? [continue] : $pin} }]
      foreach pin $found {
        dict set taken $pin 1
      }
      dict set members $index $found
    }
    incr index
  }
}

# each sink against its row, from the top pin and from the partition's own pin
puts "clock pins: [join [lmap {copy value} $pin_arrival {format "%s %.1f" $copy $value}] {, }] ps"
puts [format "%-6s %-52s %6s %6s %6s %7s %7s %6s" level sinks count budget min max own_err outside]
set ranges {}
set index 0
foreach row $rows {
  set patterns [lassign $row level what top_ps own_ps kind scope]
  if {![row_applies $kind $scope]} {
    incr index
    continue
  }
  set values {}
  if {$kind eq "clock_pin"} {
    dict for {copy value} $pin_arrival {
      if {[string match $scope $copy]} {
        lappend values [list $value $value]
      }
    }
  } else {
    foreach pin [dict get $members $index] {
      lassign [dict get $arrivals $pin] early late
      set middle [expr {($early + $late) / 2.0}]
      set copy [level_of $pin]
      set own [expr {$copy eq "top" ? $middle : $middle - [dict get $pin_arrival $copy]}]
      lappend values [list $middle $own]
    }
  }
  if {[llength $values] == 0} {
    verdict 0 "budget row '$what': no sinks found"
    incr index
    continue
  }
  set outside 0
  set low 1e9
  set high -1e9
  set own_worst 0.0
  foreach pair $values {
    lassign $pair middle own
    set shown [expr {$partition eq "" ? $middle : $own}]
    set low [expr {min($low, $shown)}]
    set high [expr {max($high, $shown)}]
    set own_error [expr {$own - $own_ps}]
    if {abs($own_error) > abs($own_worst)} {
      set own_worst $own_error
    }
    if {($partition eq "" && abs($middle - $top_ps) > $tolerance) || abs($own_error) > $tolerance} {
      incr outside
    }
  }
  dict set ranges "$level: $what" [list $low $high]
  puts [format "%-6s %-52s %6d %6.0f %6.1f %7.1f %+7.1f %6d" $level [string range $what 0 51] \
    [llength $values] [expr {$partition eq "" ? $top_ps : $own_ps}] $low $high $own_worst $outside]
  if {$partition eq ""} {
    verdict [expr {$outside == 0}] [format "budget %s, %s: %d of %d sinks more than %.0f ps from %.0f ps" \
      $level $what $outside [llength $values] $tolerance $top_ps]
  } else {
    verdict [expr {$outside == 0}] [format "budget %s, %s: %d of %d sinks more than %.0f ps from %.0f ps at its own pin" \
      $level $what $outside [llength $values] $tolerance $own_ps]
  }
  incr index
}

# order of rows for hold, in flat timing only
if {$partition eq ""} {
  foreach order $orders {
    lassign $order earlier later margin
    if {![dict exists $ranges $earlier] || ![dict exists $ranges $later]} {
      verdict 0 "order '$earlier' before '$later': a row has no sinks"
      continue
    }
    set latest [lindex [dict get $ranges $earlier] 1]
    set earliest [lindex [dict get $ranges $later] 0]
    verdict [expr {$earliest - $latest >= $margin}] [format \
      "order %s (latest %.1f ps) before %s (earliest %.1f ps): %+.1f ps, at least %.0f ps" \
      $earlier $latest $later $earliest [expr {$earliest - $latest}] $margin]
  }
}

# sinks that no row names
set unnamed [expr {[dict size $arrivals] - [dict size $taken]}]
verdict [expr {$unnamed == 0}] "every core_clk sink belongs to a budget row ($unnamed left)"

set scope [expr {$partition eq "" ? "flat" : "$partition alone"}]
if {$failed > 0} {
  puts "FAIL check_clock $scope: $failed items failed"
  exit 1
}
puts "PASS check_clock $scope"
