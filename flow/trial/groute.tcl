source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/liberty.tcl
read_db $::env(PLACED_ODB)
read_sdc $::env(SDC)
source $flow_dir/common/rc.tcl

# a quarter of every layer is held back for vias, straps and the detailed router
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

file delete -force $build_dir/congestion.rpt
global_route -allow_congestion -verbose \
  -congestion_report_file $build_dir/congestion.rpt \
  -guide_file $build_dir/route.guide

write_db $build_dir/5_groute.odb
write_def $build_dir/5_groute.def

# band between the slices' north edges and the flit partition
set block [ord::get_db_block]
set band_bottom 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "mll_lane_pair"} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  } elseif {$master eq "mll_flit"} {
    set band_top [[$inst getBBox] yMin]
  }
}
puts [format "band: y %.2f to %.2f um" [ord::dbu_to_microns $band_bottom] [ord::dbu_to_microns $band_top]]

# Crossings of vertical cuts through the band, by layer, from the guides.
# A net counts once a layer and cut; the tracks are those of the layer
# inside the band before the adjustment.
set tech [ord::get_db_tech]
set die [$block getDieArea]
set cuts {}
foreach share {0.25 0.5 0.75} {
  lappend cuts [expr {round([$die xMin] + $share * ([$die xMax] - [$die xMin]))}]
}
set report [open $build_dir/band.rpt w]
puts $report [format "%-6s %8s %8s %8s %8s" layer cut_um nets tracks usage]
foreach layer_name {M2 M4 M6} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks 0
  foreach y [$grid getGridY] {
    if {$y > $band_bottom && $y < $band_top} {
      incr tracks
    }
  }
  foreach cut $cuts {
    set crossing 0
    foreach net [$block getNets] {
      foreach guide [$net getGuides] {
        if {[$guide getLayer] ne $layer} {
          continue
        }
        set box [$guide getBox]
        if {[$box xMin] < $cut && [$box xMax] > $cut && [$box yMax] > $band_bottom && [$box yMin] < $band_top} {
          incr crossing
          break
        }
      }
    }
    puts $report [format "%-6s %8.1f %8d %8d %7.0f%%" $layer_name [ord::dbu_to_microns $cut] $crossing $tracks \
      [expr {100.0 * $crossing / max($tracks, 1)}]]
  }
}
close $report
puts [read [open $build_dir/band.rpt]]

# The band must carry its wires without overflow. The router lists every
# overflowing gcell in its congestion report, and writes none without overflow.
set band_overflow 0
if {[file exists $build_dir/congestion.rpt]} {
  set file [open $build_dir/congestion.rpt]
  set text [read $file]
  close $file
  set pattern {bbox = \([-0-9.]+, ([-0-9.]+)\) - \([-0-9.]+, ([-0-9.]+)\)}
  foreach {match y1 y2} [regexp -all -inline $pattern $text] {
    set y [ord::microns_to_dbu [expr {($y1 + $y2) / 2}]]
    if {$y > $band_bottom && $y < $band_top} {
      incr band_overflow
    }
  }
}
puts "overflowing gcells in the band: $band_overflow"
if {$band_overflow > 0} {
  error "global route overflows in the crossbar band ($band_overflow gcells)"
}
