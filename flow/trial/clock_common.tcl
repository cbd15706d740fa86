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

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# rising clock arrival at a pin, early (min) or late (max), in ps
proc pin_clock_arrival {pin min_max} {
  sta::redirect_string_begin
  report_arrival [get_full_name $pin]
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]: $text"
  }
  return [expr {$min_max eq "min" ? $early : $late}]
}

proc pin_slew {pin min_max} {
  return [get_property $pin slew_$min_max]
}
