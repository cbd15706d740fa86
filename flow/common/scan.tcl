# Registers of the reset synchronisers stay plain flops: their release must not
# depend on the scan path, and scan_mode bypasses them.
set scan_keep_plain {*stage1_n* *stage2_n*}

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_excluded {inst_name} {
  foreach pattern $::scan_keep_plain {
    if {[string match $pattern $inst_name]} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Replace each plain flop by its scan twin under the same name, with SE on
# scan_en and SI left open for stitching.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net scan_en]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} {
      continue
    }
    set name [$inst getName]
    if {[scan_excluded $name]} {
      incr kept
      continue
    }
    set twin [$db findMaster $twin_name]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  }
  puts "scan swap: $swapped flops swapped, $kept kept plain"
}

# The clock port that drives a register, traced back through buffers,
# inverters and clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Stitch every scan flop of one clock into the chains on the given scan_in
# and scan_out bits. The flops are cut into bands across the edge that holds
# the scan ports, one band a chain. Each chain runs away from that edge in
# one half of its band and back in the other, so both of its ends lie near
# the ports and no functional flop drives a long scan wire.
proc scan_stitch {clock bits max_length} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_root $inst] eq $clock} {
      lappend flops $inst
    }
  }
  set count [llength $flops]
  set chains [llength $bits]
  if {$count == 0} {
    error "scan stitch: no scan flops on $clock"
  }
  set length [expr {($count + $chains - 1) / $chains}]
  if {$length > $max_length} {
    error "scan stitch: $count flops on $clock need chains of $length, over $max_length"
  }

  # the edge of the scan ports sets the axes
  set die [$block getDieArea]
  set port [$block findBTerm scan_out\[[lindex $bits 0]\]]
  lassign [$port getFirstPinLocation] ok port_x port_y
  set distances [list \
    [expr {$port_x - [$die xMin]}] left [expr {[$die xMax] - $port_x}] right \
    [expr {$port_y - [$die yMin]}] bottom [expr {[$die yMax] - $port_y}] top]
  set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  set keyed {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    switch $edge {
      top { lappend keyed [list $x [expr {-$y}] $inst] }
      bottom { lappend keyed [list $x $y $inst] }
      left { lappend keyed [list $y $x $inst] }
      right { lappend keyed [list $y [expr {-$x}] $inst] }
    }
  }
  set keyed [lsort -integer -index 0 $keyed]

  set chain 0
  foreach bit $bits {
    set band [lrange $keyed [expr {$chain * $length}] [expr {min($count, ($chain + 1) * $length) - 1}]]
    set middle [expr {[llength $band] / 2}]
    set members {}
    foreach item [lsort -integer -index 1 [lrange $band 0 [expr {$middle - 1}]]] {
      lappend members [lindex $item 2]
    }
    foreach item [lsort -integer -decreasing -index 1 [lrange $band $middle end]] {
      lappend members [lindex $item 2]
    }

    # a chain must not end on a synchroniser's first stage
    if {[string match *stage1* [[lindex $members end] getName]]} {
      for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
        set swap [lindex $members $index]
        if {![string match *stage1* [$swap getName]]} {
          set members [lreplace $members $index $index]
          lappend members $swap
          break
        }
      }
    }

    set net [port_net scan_in\[$bit\]]
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $net
      }
    }

    # scan_out is tied off in the netlist: move it onto the last flop
    set out [$block findBTerm scan_out\[$bit\]]
    set old [$out getNet]
    if {$old ne "NULL"} {
      $out disconnect
      if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set tie [[lindex [$old getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }
    $out connect $net
    puts "scan chain $bit on $clock from the $edge edge: [llength $members] flops"
    incr chain
  }
}
