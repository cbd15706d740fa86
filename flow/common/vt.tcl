source [file dirname [info script]]/setup.tcl
source $flow_dir/common/corners.tcl
read_db $build_dir/6_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/common/timing.tcl
source $flow_dir/common/clock.tcl
set_propagated_clock [all_clocks]
if {$level eq "mll_top"} {
  source $flow_dir/mll_top/shift_bound.tcl
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_vt_before.spef
read_spef $build_dir/6_vt_before.spef

# Vt by slack: a cell whose worst setup path at SS keeps vt_swap_slack_ps
# takes the next higher Vt of the same footprint (SLVT to LVT, LVT to RVT),
# so the routing stands. Clock network cells, spares, tie cells and the
# cells named in vt_keep stay as they are. A swapped cell whose worst path
# then falls under vt_keep_slack_ps is swapped back, until none is left.
# Slacks are in the constraints' unit, ps.
set block [ord::get_db_block]
set db [ord::get_db]

proc next_vt_master {master} {
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} next]} {
    return $next
  }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} next]} {
    return $next
  }
  return ""
}

# Buffers, inverters and clock gates reached from a clock source or a clock
# net. Not every net of the tree is marked as a clock net, so the tree is
# traced.
proc clock_network_cells {} {
  set block [ord::get_db_block]
  set queue {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend queue $net
    }
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
  }
  set cells {}
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      dict set cells [$inst getName] 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $cells
}

# Worst setup slack over an instance's pins. A register's data pins count
# too, since a slower register has a longer setup time.
proc instance_slack {inst} {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || !([$iterm isOutputSignal] || [$iterm isInputSignal])} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc leakage_uw {} {
  sta::redirect_string_begin
  report_power -corner [slow_corner] -digits 6
  set text [sta::redirect_string_end]
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage]} {
    error "no total in report_power"
  }
  return [expr {$leakage * 1e6}]
}

# timing on a fresh extraction after a round of swaps
proc extract_again {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build_dir/6_vt.spef
  read_spef $::build_dir/6_vt.spef
}

set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set leakage_before [leakage_uw]

set clock_cells [clock_network_cells]
puts "vt: [dict size $clock_cells] clock network cells held"

# A register's clock pin loads its leaf of the tree, so a register swapped
# beside one whose path keeps less than the kept slack would move that
# register's clock. Registers on such a leaf stay as they are, and with
# vt_registers 0 every register does.
proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      return $iterm
    }
  }
  return ""
}
# For the same reason the cells that load a net of such a path stay, and the
# cells that drive its other inputs, since the timer takes the slowest input
# slew of a gate for its output.
set held_leaves {}
set side_loads {}
foreach inst [$block getInsts] {
  set iterm [clock_iterm $inst]
  if {[instance_slack $inst] >= $vt_keep_slack_ps} {
    continue
  }
  if {$iterm ne ""} {
    dict set held_leaves [[$iterm getNet] getName] 1
  }
  foreach pin [$inst getITerms] {
    if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "SIGNAL" || $pin eq $iterm} {
      continue
    }
    foreach other [[$pin getNet] getITerms] {
      if {[$pin isOutputSignal] && [$other isInputSignal] || [$pin isInputSignal] && [$other isOutputSignal]} {
        dict set side_loads [[$other getInst] getName] 1
      }
    }
  }
}
puts "vt: [dict size $held_leaves] clock leaf nets and [dict size $side_loads] neighbours of paths under the kept slack"

# A partition's port paths are timed here against budgets that stand for
# the top, and flat timing can leave them less (a scan input path ran 20 ps
# short once its delay cells had swapped). The cells between the ports and
# the first registers stay as they are.
proc is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {CLK GCLK}} {
      return 1
    }
  }
  return 0
}

proc port_cone_cells {} {
  set block [ord::get_db_block]
  set cells {}
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "SIGNAL"} {
      lappend queue [list [$bterm getNet] [$bterm getIoType]]
    }
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net direction
    set key "[$net getName] $direction"
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set forward [expr {$direction eq "INPUT" && [$iterm isInputSignal]}]
      set backward [expr {$direction eq "OUTPUT" && [$iterm isOutputSignal]}]
      if {!($forward || $backward) || [is_sequential $inst]} {
        continue
      }
      dict set cells [$inst getName] 1
      foreach next [$inst getITerms] {
        if {[$next getNet] eq "NULL" || [[$next getNet] getSigType] ne "SIGNAL"} {
          continue
        }
        if {$forward && [$next isOutputSignal] || $backward && [$next isInputSignal]} {
          lappend queue [list [$next getNet] $direction]
        }
      }
    }
  }
  return $cells
}
set port_cells {}
if {$level ne "mll_top"} {
  set port_cells [port_cone_cells]
}
puts "vt: [dict size $port_cells] cells between ports and registers held"

set candidates {}
set skipped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set next [next_vt_master $master]
  if {$next eq "" || [$db findMaster $next] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  if {[$inst isDoNotTouch] || [string match TIE* $master] || [dict exists $clock_cells $name]} {
    incr skipped
    continue
  }
  set kept 0
  foreach pattern $vt_keep {
    if {[string match $pattern $name]} {
      set kept 1
      break
    }
  }
  set iterm [clock_iterm $inst]
  if {($iterm ne "" && (!$vt_registers || [dict exists $held_leaves [[$iterm getNet] getName]]))
      || [dict exists $side_loads $name]
      || [dict exists $port_cells $name]} {
    set kept 1
  }
  if {$kept} {
    incr skipped
    continue
  }
  if {[instance_slack $inst] >= $vt_swap_slack_ps} {
    lappend candidates [list $inst $master $next]
  }
}
puts "vt: [llength $candidates] cells to swap, $skipped held"

set swapped {}
foreach item $candidates {
  lassign $item inst master next
  replace_cell [$inst getName] [get_lib_cells */$next]
  dict set swapped [$inst getName] $master
}
extract_again

# swap back where the worst path lost its slack
for {set round 1} {$round <= 20} {incr round} {
  set back {}
  dict for {name master} $swapped {
    set inst [$block findInst $name]
    if {[instance_slack $inst] < $vt_keep_slack_ps} {
      lappend back $name
    }
  }
  if {![llength $back]} {
    break
  }
  foreach name $back {
    replace_cell $name [get_lib_cells */[dict get $swapped $name]]
    dict unset swapped $name
  }
  extract_again
  puts "vt: round $round, [llength $back] cells swapped back"
}
if {$round > 20} {
  error "vt: swapped cells still under the kept slack after 20 rounds"
}

# Side effects of the swap (load and slew on the worst path) are taken back
# along that path: every swapped cell that loads one of its nets, or shares a
# clock leaf with its registers, returns, until the worst slack is back.
# the database's name of an instance that the timer names with escapes
proc db_name {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    if {[$block findInst $candidate] ne "NULL"} {
      return $candidate
    }
  }
  return $name
}

proc path_neighbours {delay} {
  set names {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set nets {}
    foreach pin [[$path_end path] pins] {
      lappend nets [get_nets -quiet -of_objects $pin]
    }
    # the registers at both ends, through the clock leaves that they share
    foreach end [list [get_pins -quiet [$path_end startpoint]] [$path_end pin]] {
      set cell [get_cells -quiet -of_objects $end]
      if {$cell ne ""} {
        lappend nets [get_nets -quiet -of_objects [get_pins -quiet [get_full_name $cell]/CLK]]
      }
    }
    foreach net $nets {
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net] {
        set cell [get_cells -quiet -of_objects $load]
        if {$cell ne ""} {
          dict set names [db_name [get_full_name $cell]] 1
        }
      }
    }
  }
  return [dict keys $names]
}
set floor [expr {min($setup_before, $vt_keep_slack_ps) - 0.5}]
for {set round 1} {$round <= 50 && [sta::worst_slack -max] < $floor} {incr round} {
  set back {}
  foreach name [path_neighbours max] {
    if {[dict exists $swapped $name]} {
      lappend back $name
    }
  }
  if {![llength $back]} {
    break
  }
  foreach name $back {
    replace_cell $name [get_lib_cells */[dict get $swapped $name]]
    dict unset swapped $name
  }
  extract_again
  puts [format "vt: worst path round %d, %d cells swapped back, setup WNS %.1f ps" $round [llength $back] \
    [sta::worst_slack -max]]
}

# The same for hold at FF, where a swapped register's hold time can grow.
set hold_floor [expr {min($hold_before, $vt_keep_hold_ps) - 0.2}]
for {set round 1} {$round <= 50 && [sta::worst_slack -min] < $hold_floor} {incr round} {
  set back {}
  foreach name [path_neighbours min] {
    if {[dict exists $swapped $name]} {
      lappend back $name
    }
  }
  if {![llength $back]} {
    break
  }
  foreach name $back {
    replace_cell $name [get_lib_cells */[dict get $swapped $name]]
    dict unset swapped $name
  }
  extract_again
  puts [format "vt: worst hold path round %d, %d cells swapped back, hold WNS %.1f ps" $round [llength $back] \
    [sta::worst_slack -min]]
}

set counts {}
dict for {name master} $swapped {
  dict incr counts [expr {[string match *_SL $master] ? "SLVT to LVT" : "LVT to RVT"}]
}
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
set leakage_after [leakage_uw]
puts [format "vt: %d cells swapped (%s)" [dict size $swapped] $counts]
puts [format "vt: setup WNS %.1f -> %.1f ps at SS, hold WNS %.1f -> %.1f ps" \
  $setup_before $setup_after $hold_before $hold_after]
puts [format "vt: leakage at SS %.1f -> %.1f uW" $leakage_before $leakage_after]
# A swapped cell's new input load can slow a neighbouring path slightly.
if {$setup_after < min($setup_before, $vt_keep_slack_ps) - 1.0 || $hold_after < min($hold_before, $vt_keep_hold_ps) - 0.5} {
  report_checks -path_delay max -group_path_count 2 -digits 1 -format full_clock_expanded
  error "vt: the swap left timing worse than it found it"
}

set out [open $build_dir/6_vt.csv w]
puts $out "instance,from,to"
dict for {name master} $swapped {
  puts $out "$name,$master,[[[$block findInst $name] getMaster] getName]"
}
close $out

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $build_dir/6_vt.odb
write_def $build_dir/6_vt.def
