proc read_table {file} {
  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set header [split [lindex $lines 0] ,]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set row {}
    foreach key $header value [split $line ,] {
      dict set row $key $value
    }
    lappend rows $row
  }
  return $rows
}

# Spare groups of this level, as doc/spares.csv places them and
# doc/spare_cells.csv fills them. Each group has its own tie cells: flops and
# the clock gate sit on the low one, the gates on the high one. Flip-flops
# hang on their domain's clock net, or are tied where the plan says so, and
# are left free, since the tree builder stops on a dont_touch sink. The clock
# gate's own clock input is tied, so that it needs no branch of the tree
# until it is used.
proc insert_spares {level groups_file cells_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set kinds {}
  foreach row [read_table $cells_file] {
    if {[dict get $row Level] eq $level} {
      lappend kinds [list [dict get $row Kind] [dict get $row Cell] [dict get $row {Per group}]]
    }
  }
  set row_height [ord::microns_to_dbu 0.27]
  set placed 0
  set area 0.0
  foreach group [read_table $groups_file] {
    if {[dict get $group Level] ne $level} {
      continue
    }
    set prefix spare[dict get $group Group]
    set clock_net [[$block findBTerm [dict get $group Clock]] getNet]
    set low_net [odb::dbNet_create $block ${prefix}_low]
    set high_net [odb::dbNet_create $block ${prefix}_high]
    set cells {}
    foreach kind $kinds {
      lassign $kind name cell count
      set master [$db findMaster $cell]
      if {$master eq "NULL"} {
        error "spares: no cell $cell"
      }
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${prefix}_${name}_$index]
        lappend cells $inst
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          set signal [expr {[$iterm getSigType] in {SIGNAL CLOCK}}]
          if {$name eq "tielo" && $pin eq "L"} {
            $iterm connect $low_net
          } elseif {$name eq "tiehi" && $pin eq "H"} {
            $iterm connect $high_net
          } elseif {!$signal || [$iterm getIoType] ne "INPUT"} {
            continue
          } elseif {$pin eq "CLK" && $name in {flop dff} && [dict get $group {Flop clock}] eq "tree"} {
            $iterm connect $clock_net
          } elseif {$name in {flop dff icg}} {
            $iterm connect $low_net
          } else {
            $iterm connect $high_net
          }
        }
      }
    }

    # a few rows centred on the planned place, legalised later
    set x0 [ord::microns_to_dbu [dict get $group {X um}]]
    set y0 [ord::microns_to_dbu [dict get $group {Y um}]]

    # A group planned inside a placement region joins it, or legalisation
    # would push it out of the region.
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x0 > [$box xMin] && $x0 < [$box xMax] && $y0 > [$box yMin] && $y0 < [$box yMax]} {
          foreach inst $cells {
            [lindex [$region getGroups] 0] addInst $inst
          }
        }
      }
    }
    set rows 3
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    set row_width [expr {$width / $rows + [ord::microns_to_dbu 1.0]}]
    set x [expr {$x0 - $row_width / 2}]
    set y [expr {$y0 - $row_height * $rows / 2}]
    foreach inst $cells {
      if {$x + [[$inst getMaster] getWidth] > $x0 + $row_width / 2} {
        set x [expr {$x0 - $row_width / 2}]
        incr y $row_height
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
      if {![string match *flop* [$inst getName]] && ![string match *dff* [$inst getName]]} {
        $inst setDoNotTouch 1
      }
      incr placed
    }
    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1
  }
  global_connect
  puts [format "spares: %d cells, %.2f um2" $placed $area]
  return $placed
}

# Spares keep the place that the first legalisation gave them.
proc fix_spares {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}
