# Usage: LEVEL=name DEF=placed.def START_DEF=scan.def SETTINGS=settings.tcl
#        [BLOCK_LEFS="a.lef b.lef"] openroad -exit -no_init scripts/check_floorplan.tcl

set failures 0
proc verdict {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}
proc finish {} {
  if {$::failures > 0} {
    puts "check_floorplan $::level: $::failures failed"
    exit 1
  }
  puts "check_floorplan $::level: all passed"
  exit 0
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# targets of the floorplan and scan plan, by level
set required {
  mll_flit {
    utilisation 0.52 signal_top M6 supply_top M6 chains {core_clk 8}
    sides {ctrl_* top xbar_* bottom}
  }
  mll_lane_pair {
    utilisation 0.52 signal_top M6 supply_top M6 chains {core_clk 4}
    sides {phy_* bottom xbar_* top}
  }
  mll_top {
    utilisation {} signal_top M7 supply_top M9 chains {core_clk 7 apb_pclk 1}
    sides {phy_* bottom ctrl_* top apb_* left scan_* right}
  }
}
set utilisation_tolerance 0.015
set max_chain 1000

foreach name {LEVEL DEF SETTINGS} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
if {![dict exists $required $level]} {
  puts "FAIL no targets for level $level"
  exit 1
}
set target [dict get $required $level]
source $::env(SETTINGS)
if {[info exists ::env(BLOCK_LEFS)] && $::env(BLOCK_LEFS) ne ""} {
  set block_lefs $::env(BLOCK_LEFS)
}
foreach file [concat $::env(DEF) [expr {[info exists ::env(START_DEF)] ? $::env(START_DEF) : ""}]] {
  if {![file exists $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}
source [file dirname [info script]]/../flow/common/lef.tcl

# utilisation of a design: cells, taps and macros over the core
proc utilisation {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  return [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
}

# the start figure is read in a session of its own, from the checkpoint before placement
if {[info exists ::env(CHECK_START_ONLY)]} {
  read_def $::env(DEF)
  puts [format "START_UTILISATION %.4f" [utilisation]]
  exit 0
}
if {[info exists ::env(START_DEF)]} {
  set output [exec env CHECK_START_ONLY=1 DEF=$::env(START_DEF) [info nameofexecutable] -exit -no_init [info script] 2>@1]
  if {![regexp {START_UTILISATION ([0-9.]+)} $output -> start]} {
    puts $output
    verdict 0 "start utilisation could not be measured"
  } else {
    set wanted [dict get $target utilisation]
    if {$wanted eq ""} {
      puts [format "INFO start utilisation %.1f%% (the top has no target)" [expr {100 * $start}]]
    } else {
      verdict [expr {abs($utilisation - $wanted) < 1e-9}] \
        [format "settings utilisation %.2f, target %.2f" $utilisation $wanted]
      verdict [expr {abs($start - $wanted) <= $utilisation_tolerance}] \
        [format "start utilisation %.1f%%, target %.0f%%" [expr {100 * $start}] [expr {100 * $wanted}]]
    }
  }
}

read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
puts [format "INFO placed utilisation %.1f%%" [expr {100 * [utilisation]}]]

# keep-outs: no row within the halo of a macro or partition
set halo [expr {[info exists macro_halo] ? $macro_halo : $block_halo}]
set margin [ord::microns_to_dbu [expr {$halo - 0.01}]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] > 0}] "[llength $macros] macros or partitions placed"
foreach inst $macros {
  set box [$inst getBBox]
  set intruders 0
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMax] > [$box xMin] - $margin && [$r xMin] < [$box xMax] + $margin &&
        [$r yMax] > [$box yMin] - $margin && [$r yMin] < [$box yMax] + $margin} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] "keep-out of $halo um round [$inst getName] ($intruders rows inside)"
}

# pin sides by interface, in the settings and in the layout
foreach {pattern side} [dict get $target sides] {
  set given ""
  foreach {setting_pattern setting_side} $pin_sides {
    if {$setting_pattern eq $pattern} {
      set given $setting_side
    }
  }
  verdict [expr {$given eq $side}] "settings put $pattern on the $side edge"
}
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  lassign [$bterm getFirstPinLocation] ok x y
  if {!$ok} {
    return unplaced
  }
  set distances [list [expr {$x - [$die xMin]}] left [expr {[$die xMax] - $x}] right \
    [expr {$y - [$die yMin]}] bottom [expr {[$die yMax] - $y}] top]
  return [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
}
set wrong {}
set unassigned {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  if {$expected eq ""} {
    lappend unassigned $name
  } elseif {[pin_edge $bterm] ne $expected} {
    lappend wrong "$name on [pin_edge $bterm], wanted $expected"
  }
}
verdict [expr {[llength $unassigned] == 0}] "every port has a side ([llength $unassigned] without: [lrange $unassigned 0 4])"
verdict [expr {[llength $wrong] == 0}] "pins on their sides ([llength $wrong] wrong: [lrange $wrong 0 4])"

# buses in lane or slot order, west to east
foreach {bus group} $pin_order {
  set previous -1
  set ordered 1
  for {set first 0} {[$block findBTerm "$bus\[$first\]"] ne "NULL"} {incr first $group} {
    set low 1e12
    set high -1e12
    for {set bit $first} {$bit < $first + $group} {incr bit} {
      set bterm [$block findBTerm "$bus\[$bit\]"]
      if {$bterm eq "NULL"} {
        continue
      }
      lassign [$bterm getFirstPinLocation] ok x y
      set low [expr {min($low, $x)}]
      set high [expr {max($high, $x)}]
    }
    if {$low < $previous} {
      set ordered 0
    }
    set previous $high
  }
  verdict [expr {$ordered && $first > 0}] "$bus in order of its $group-bit groups, west to east"
}

# macro orientation: the pin edge of each SRAM faces the cells it connects to
foreach inst $macros {
  set master [$inst getMaster]
  if {[info exists block_pin_sides] && [dict exists $block_pin_sides [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set pin_x 0.0
  set pin_y 0.0
  set cell_x 0.0
  set cell_y 0.0
  set pins 0
  set cells 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set pin_y [expr {$pin_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr pins
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] ne $inst} {
        set cell [[$other getInst] getBBox]
        set cell_x [expr {$cell_x + ([$cell xMin] + [$cell xMax]) / 2.0}]
        set cell_y [expr {$cell_y + ([$cell yMin] + [$cell yMax]) / 2.0}]
        incr cells
      }
    }
  }
  if {$pins == 0 || $cells == 0} {
    verdict 0 "[$inst getName] has no connected pins"
    continue
  }
  set facing [expr {($pin_x / $pins - $centre_x) * ($cell_x / $cells - $centre_x) +
                    ($pin_y / $pins - $centre_y) * ($cell_y / $cells - $centre_y)}]
  verdict [expr {$facing > 0}] "[$inst getName] ([$inst getOrient]) has its pins toward its logic"
}

# partitions: one orientation per master, and their interfaces on their sides
if {[info exists block_pin_sides]} {
  foreach {master_name sides} $block_pin_sides {
    set orients {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] ne $master_name} {
        continue
      }
      lappend orients [$inst getOrient]
      set box [$inst getBBox]
      foreach {pattern side} $sides {
        set sum 0.0
        set count 0
        foreach iterm [$inst getITerms] {
          if {[string match $pattern [[$iterm getMTerm] getName]]} {
            set pin [$iterm getBBox]
            set sum [expr {$sum + ($side in {top bottom} ? [$pin yMin] + [$pin yMax] : [$pin xMin] + [$pin xMax]) / 2.0}]
            incr count
          }
        }
        set middle [expr {$side in {top bottom} ? ([$box yMin] + [$box yMax]) / 2.0 : ([$box xMin] + [$box xMax]) / 2.0}]
        set mean [expr {$count ? $sum / $count : $middle}]
        set ok [expr {$count > 0 && ($side in {top right} ? $mean > $middle : $mean < $middle)}]
        verdict $ok "[$inst getName] $pattern pins on its $side side"
      }
    }
    verdict [expr {[llength [lsort -unique $orients]] == 1}] "$master_name copies share one orientation ([lsort -unique $orients])"
  }
}

# scan chains, traced from each scan_in through buffers and inverters
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found port:[$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
          lappend found $inst
        } elseif {[$inst getMaster] ne "" && [[$inst getMaster] isBlock]} {
          lappend found block:[$inst getName]/$pin
        } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set chained 0
set chain_counts {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    verdict 0 "scan_in\[$bit\] is not connected"
    continue
  }
  set hops [scan_successors $net]
  if {[llength $hops] == 1 && [string match block:* [lindex $hops 0]]} {
    set pin [string range [lindex $hops 0] 6 end]
    verdict [string match *scan_in* $pin] "scan_in\[$bit\] reaches partition pin $pin"
    continue
  }
  set length 0
  set clocks {}
  set last ""
  set end ""
  while {[llength $hops] > 0} {
    set flops {}
    foreach hop $hops {
      if {[string match port:scan_out* $hop] || [string match block:*/scan_in* $hop]} {
        set end $hop
      } elseif {![string match port:* $hop] && ![string match block:* $hop]} {
        lappend flops $hop
      }
    }
    if {[llength $flops] != 1 || $length > 100000} {
      break
    }
    set last [lindex $flops 0]
    incr length
    lappend clocks [clock_port $last]
    set hops [scan_successors [[$last findITerm QN] getNet]]
  }
  set clocks [lsort -unique $clocks]
  set ok [expr {$length > 0 && $length < $max_chain && [llength $clocks] == 1 && $end eq "port:scan_out\[$bit\]"}]
  verdict $ok "chain $bit: $length flops on [join $clocks ,], ends at [string range $end 5 end]"
  if {$last ne ""} {
    verdict [expr {![string match *stage1* [$last getName]]}] "chain $bit does not end on a synchroniser's first stage"
  }
  if {$ok} {
    incr chained $length
    dict incr chain_counts [lindex $clocks 0]
  }
}
foreach {clock count} [dict get $target chains] {
  set found [expr {[dict exists $chain_counts $clock] ? [dict get $chain_counts $clock] : 0}]
  verdict [expr {$found == $count}] "$found chains on $clock, $count wanted"
}
# spare flops stay off the chains until a metal change uses them
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![regexp {^spare[0-9][0-9]_flop_[0-9]+$} [$inst getName]]} {
    incr scan_flops
  }
}
verdict [expr {$scan_flops == $chained && $scan_flops > 0}] "$chained of $scan_flops scan flops on the level's own chains"

# routing layers
set tech [ord::get_db_tech]
set signal_top [lindex [split $signal_layers -] 1]
verdict [expr {$signal_top eq [dict get $target signal_top]}] "signal routing up to $signal_top, [dict get $target signal_top] wanted"
set highest 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
set signal_level [[$tech findLayer [dict get $target signal_top]] getRoutingLevel]
set supply_level 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    foreach wire [list [$net getWire]] {
      if {$wire ne "NULL"} {
        verdict 0 "placed design already holds signal wires on [$net getName]"
        break
      }
    }
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set supply_level [expr {max($supply_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
verdict [expr {$highest <= $signal_level}] "signal ports up to M$highest, [dict get $target signal_top] at most"
verdict [expr {$supply_level == [[$tech findLayer [dict get $target supply_top]] getRoutingLevel]}] \
  "supply grid up to M$supply_level, [dict get $target supply_top] wanted"

finish
