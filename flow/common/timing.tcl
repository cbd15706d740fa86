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
