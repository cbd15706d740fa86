source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/liberty.tcl
read_db $build_dir/1_floorplan.odb
read_sdc $::env(SDC)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5/M6 straps for the top's own cells, M7 to M9 over the whole die.
# The M9 straps are the supply pins, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $m8_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $m9_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# default via arrays above M6 break the cut spacing rules: give every
# connection there its cut pitch, in the partition grid too
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions are joined from M7 straps to their M6 supply pins. Sign-off
# draws a partition's whole current at the middle of each pin, so the drop
# builds up along the pin from the nearest M7 via, and the straps over the
# partitions are twice as dense as over the band.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $block_masters \
  -halo [list $block_halo $block_halo $block_halo $block_halo]
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.256 -pitch $partition_m7_pitch -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
