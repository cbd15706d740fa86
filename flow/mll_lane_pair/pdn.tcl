source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/liberty.tcl
read_db $build_dir/1_floorplan.odb
read_sdc $::env(SDC)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513

# Rows beside a regfile end at its halo. Where no strap stands near that end,
# the last few um of row hang on the 18 nm rails alone (1% of drop at 5 um),
# so an extra pair is set just inside that end.
set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set pair_half 0.096
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set box [$inst getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  if {$left - $core_left < 1.0} {
    set row_end [expr {$right + $macro_halo}]
    set inward 1
  } else {
    set row_end [expr {$left - $macro_halo}]
    set inward -1
  }

  # nearest regular pair on the rows' side of the end
  set first [expr {$core_left + $m5_offset + $pair_half}]
  set k [expr {round(($row_end - $first) / $m5_pitch)}]
  set nearest Inf
  foreach step {-1 0 1} {
    set distance [expr {$inward * ($first + ($k + $step) * $m5_pitch - $row_end)}]
    if {$distance > 0 && $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $row_end_gap} {
    set centre [expr {$row_end + $inward * ($row_end_inset + $pair_half)}]
    puts [format "row end at %.3f um: extra pair at %.3f um, regular pair %.2f um in" $row_end $centre $nearest]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch \
      -offset [format %.3f [expr {$centre - $pair_half - $core_left}]] -number_of_straps 1
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The regfile draws most of the slice's current (7.5 mW each in sign-off)
# into 18 M4 bars a net. Dense M5 straps of 0.216 um take each bar up at
# several points through bar-shaped cuts and carry it to every M6 strap.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid regfile -layer M5 -width 0.216 -spacing 0.072 -pitch $regfile_m5_pitch -offset 0.3
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

pdngen
source $flow_dir/common/grid.tcl
if {[llength [trim_bar_vias 96]] == 0} {
  error "no via on the memories' supply bars"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
