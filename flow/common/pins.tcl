# Spread pins in the given order over one stretch of a die edge, each on a
# routing track of its layer: x from and to on top or bottom, y on left or right.
proc spread_pins {names edge from to layer} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set routing_layer [$tech findLayer $layer]
  set width [ord::dbu_to_microns [$routing_layer getWidth]]
  set depth [expr {max(4 * $width, 0.1)}]
  if {$edge in {top bottom}} {
    set grid [$block findTrackGrid $routing_layer]
    set origin [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]]
    set pitch [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]
  } else {
    set grid [$block findTrackGrid $routing_layer]
    set origin [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 0]]
    set pitch [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 2]]
  }
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]
  if {$step < 2 * $pitch} {
    error "spread_pins: $count pins do not fit between $from and $to on $edge"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    switch $edge {
      top {
        set location [list $along [expr {[ord::dbu_to_microns [$die yMax]] - $depth / 2}]]
        set size [list $width $depth]
      }
      bottom {
        set location [list $along [expr {[ord::dbu_to_microns [$die yMin]] + $depth / 2}]]
        set size [list $width $depth]
      }
      left {
        set location [list [expr {[ord::dbu_to_microns [$die xMin]] + $depth / 2}] $along]
        set size [list $depth $width]
      }
      right {
        set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $depth / 2}] $along]
        set size [list $depth $width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# Ports of a bus, lowest bit first.
proc bus_bits {bus from to} {
  set names {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend names "${bus}\[$bit\]"
  }
  return $names
}

# Every port whose name matches one of the patterns, in netlist order.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}
