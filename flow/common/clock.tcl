# New clock buffer at about (x, y) um on the given input net; returns the
# instance and its output net.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return [list $inst $output]
}

proc move_sink {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc port_location {name} {
  lassign [[[ord::get_db_block] findBTerm $name] getFirstPinLocation] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The register that drives an output port, traced back through buffers and
# inverters.
proc driving_register {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "no driver on [$net getName]"
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  error "no register within 8 cells of $port"
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Macro clock pins come off the clock net before the tree is built, since
# the tree builder would put them on a macro tree of their own, clocked far
# ahead of the registers that write them.
proc detach_macro_clocks {net} {
  set detached {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [is_macro_clock_gate $inst]} {
      lappend detached $iterm
      $iterm disconnect
    }
  }
  return $detached
}

# clock gate whose output clocks macros alone
proc is_macro_clock_gate {inst} {
  if {![is_clock_gate $inst]} {
    return 0
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    return 0
  }
  set macros 0
  foreach iterm [$gated getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $inst} {
      continue
    }
    if {![[$sink getMaster] isBlock]} {
      return 0
    }
    incr macros
  }
  return [expr {$macros > 0}]
}

# Each macro gets a clock buffer of its own beside its clock pins, fed from
# the given net near the root. The memory is then clocked well ahead of the
# registers that write it, which covers its long hold time (50 ps in its
# view) without buffers on its data pins, and its pin load and wire stay off
# the register tree. A clock gate that clocks macros alone takes the place of
# that buffer, on the same net.
proc hang_macro_clocks {iterms tap_net cell} {
  set by_inst {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      set gated [[$inst findITerm GCLK] getNet]
      set sum_x 0
      set sum_y 0
      set pins 0
      foreach sink [$gated getITerms] {
        if {[$sink getInst] eq $inst} {
          continue
        }
        set box [$sink getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr pins
      }
      $inst swapMaster [[ord::get_db] findMaster $::macro_clock_gate_cell]
      $inst setLocation [expr {$sum_x / $pins}] [expr {$sum_y / $pins}]
      $inst setPlacementStatus PLACED
      $iterm connect $tap_net
      puts [format "macro clock gate %s (%s) beside its macro, from %s" [$inst getName] \
        $::macro_clock_gate_cell [$tap_net getName]]
      continue
    }
    dict lappend by_inst [$inst getName] $iterm
  }
  set count 0
  dict for {name pins} $by_inst {
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      set box [$iterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set x [ord::dbu_to_microns [expr {$sum_x / [llength $pins]}]]
    set y [ord::dbu_to_microns [expr {$sum_y / [llength $pins]}]]
    set buffer [clock_buffer macro_clock_$count $cell $x $y $tap_net]
    foreach iterm $pins {
      $iterm connect [lindex $buffer 1]
    }
    puts [format "macro clock %s on macro_clock_%d at (%.1f, %.1f) from %s" $name $count $x $y [$tap_net getName]]
    incr count
  }
}

# output net of the buffer that the clock port drives
proc root_buffer_net {port_net} {
  foreach iterm [$port_net getITerms] {
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL"} {
      return [$output getNet]
    }
  }
  error "no buffer on [$port_net getName]"
}

# rising clock arrival at a pin in one corner, early (min) or late (max), in ps
proc pin_clock_arrival {pin min_max corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner [get_full_name $pin]
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]: $text"
  }
  return [expr {$min_max eq "min" ? $early : $late}]
}

# Clock arrival of every sink in one corner, by group. Groups are a dict of
# name to instance names; other registers and the macros' clock pins form
# groups of their own. Writes one line a sink to the file.
proc clock_summary {label groups corner file} {
  set block [ord::get_db_block]
  set group_of {}
  dict for {group names} $groups {
    foreach name $names {
      dict set group_of $name $group
    }
  }
  set arrivals {}
  set report [open $file w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pins {}
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm getIoType] eq "INPUT"} {
          lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
      set group macros
    } elseif {[$inst findITerm CLK] ne "NULL" && ![is_clock_gate $inst]} {
      lappend pins [$inst getName]/CLK
      set group [expr {[dict exists $group_of [$inst getName]] ? [dict get $group_of [$inst getName]] : "registers"}]
    } else {
      continue
    }
    foreach name $pins {
      if {[catch {pin_clock_arrival [get_pins $name] max $corner} late]} {
        continue
      }
      puts $report [format "%s %s %.1f" $group $name $late]
      dict lappend arrivals $group $late
    }
  }
  close $report

  set all {}
  dict for {group values} $arrivals {
    lappend all {*}$values
  }
  set all [lsort -real $all]
  puts [format "%s: %d sinks %.1f to %.1f ps, spread %.1f ps" $label \
    [llength $all] [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
  dict for {group values} $arrivals {
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts [format "  %-10s %5d  %6.1f to %6.1f ps, mean %6.1f ps" $group [llength $values] \
      [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}]]
  }
}

# Area of the hold repair's cells against the standard cells, fill, taps and
# macros left out.
proc report_hold_buffers {} {
  set hold_area 0.0
  set hold_count 0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  puts [format "hold buffers: %d cells, %.1f um2, %.1f%% of %.1f um2 of cells" $hold_count $hold_area \
    [expr {100.0 * $hold_area / $cell_area}] $cell_area]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# The scan flop whose SI a net reaches, straight or through the buffers and
# inverter pairs that repair put on the way.
proc next_scan_flop {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 6 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach here $frontier {
      foreach iterm [$here getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [$iterm getInst]
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return ""
}

# What a chain's last flop drives to reach its scan output: the port's own
# buffer, or the port when it sits on the flop's net.
proc path_to_port {net name} {
  set frontier [list $net]
  for {set depth 0} {$depth < 6 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach here $frontier {
      foreach bterm [$here getBTerms] {
        if {[$bterm getName] eq $name} {
          if {$here eq $net} {
            return $bterm
          }
          foreach iterm [$here getITerms] {
            if {[$iterm isOutputSignal]} {
              return [[$iterm getInst] findITerm A]
            }
          }
        }
      }
      foreach iterm [$here getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  error "no path from [$net getName] to $name"
}

# Chains were stitched by place, before the tree existed, so a hop between
# two flops on different leaves of the tree carries their skew and needed a
# hold buffer. Each chain keeps its flops and ends, and is reordered leaf by
# leaf: the leaves in the order in which the chain first visited them, the
# flops of one leaf in their old order.
proc reorder_chains_by_leaf {} {
  set block [ord::get_db_block]
  set hops 0
  set flops 0
  set lengths {}
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} {
      continue
    }
    set out_name [string map {scan_in scan_out} [$bterm getName]]
    set flop [next_scan_flop [$bterm getNet]]
    if {$flop eq ""} {
      continue
    }
    set head [[$flop findITerm SI] getNet]
    set members {}
    while {$flop ne "" && $flop ni $members} {
      lappend members $flop
      set flop [next_scan_flop [[$flop findITerm QN] getNet]]
    }
    # The last flop stays last. Repair may have buffered its output for
    # functional loads and the scan output together, so moving the chain's
    # end would rewire those loads to another flop.
    set last [lindex $members end]
    set order {}
    set leaves {}
    set index 0
    foreach inst [lrange $members 0 end-1] {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {![dict exists $leaves $leaf]} {
        dict set leaves $leaf [llength [dict keys $leaves]]
      }
      lappend order [list [dict get $leaves $leaf] $index $inst]
      incr index
    }
    set sorted {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $order]] {
      lappend sorted [lindex $item 2]
    }
    lappend sorted $last

    set net $head
    foreach inst $sorted {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
    }
    incr hops [expr {[llength [dict keys $leaves]] - 1}]
    incr flops [llength $members]
    dict set lengths [$bterm getName] [llength $members]
  }

  # repeaters left driving nothing, spares aside
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![is_repeater $inst] || [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
          odb::dbNet_destroy $input
        }
        incr removed
        set again 1
      }
    }
  }
  puts "scan chains reordered by leaf: $flops flops, $hops hops between leaves, $removed idle repeaters removed"

  # each chain traced again from its input to its output
  dict for {name length} $lengths {
    set flop [next_scan_flop [[$block findBTerm $name] getNet]]
    set count 0
    set last ""
    while {$flop ne "" && $count <= $length} {
      incr count
      set last $flop
      set flop [next_scan_flop [[$flop findITerm QN] getNet]]
    }
    if {$count != $length} {
      error "chain on $name holds $count flops after reordering, $length before"
    }
    path_to_port [[$last findITerm QN] getNet] [string map {scan_in scan_out} $name]
  }
}
