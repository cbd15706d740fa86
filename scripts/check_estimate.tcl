source [file dirname [info script]]/check_kit.tcl

set level $::env(LEVEL)
set def $::env(DEF)
set out_dir $::env(OUT_DIR)
set block_lefs {}
set block_libs {}
if {$level eq "mll_top"} {
  set block_lefs $::env(BLOCK_LEFS)
  set block_libs $::env(BLOCK_LIBS)
}
require_files [concat $def $block_lefs $block_libs]
file mkdir $out_dir

read_kit_lefs $block_lefs
read_kit_liberty ss $block_libs
read_def $def
source $::env(FLOW_ROOT)/flow/common/rc.tcl

estimate_parasitics -placement -spef_file $out_dir/$level.spef

# physical cells have no function and no simulation model
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/$level.v
puts "estimate $level: [llength [get_cells *]] instances from $def"
