source $flow_dir/common/rc.tcl
# RVT cells serve only as hold delay cells, which each level frees in its
# hold_cells list
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}

# SS with on-chip variation
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]

# the SRAM views are typical only: add sign-off's margin on them
foreach macro $macro_masters {
  set_timing_derate -cell_delay -late [expr {1.0 + $macro_derate}] [get_lib_cells */$macro]
}

# The modes hold the test ports by case analysis, and timing computes no slew
# on a constant net, so the scan enable tree would go unrepaired while sign-off
# checks its slew. Electrical repair and its check therefore free the test
# ports, and the functional mode holds them again afterwards.
proc free_test_ports {} {
  foreach port [get_ports -quiet {scan_en scan_mode}] {
    unset_case_analysis $port
  }
}

proc hold_test_ports {} {
  foreach port [get_ports -quiet {scan_en scan_mode}] {
    set_case_analysis 0 $port
  }
}

# The kit's delay cells serve hold repair alone. Freed for every repair, they
# replaced port and repair buffers by the smallest buffer of the kit.
proc repair_hold {args} {
  unset_dont_use $::hold_cells
  repair_timing -hold {*}$args
  set_dont_use $::hold_cells
}

proc repair_design_all_nets {args} {
  free_test_ports
  repair_design {*}$args
  hold_test_ports
}

