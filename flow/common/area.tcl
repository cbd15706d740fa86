# Cell and macro area of the netlist in um2, each plain flop counted at its
# scan twin, so that the outline holds the scan netlist at the set utilisation.
proc netlist_area {} {
  set db [ord::get_db]
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![scan_excluded [$inst getName]]} {
      set master [$db findMaster $twin]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
