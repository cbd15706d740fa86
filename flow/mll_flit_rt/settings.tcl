# The extended-reach flit partition takes the base partition's settings and
# changes only these.
source [file dirname [info script]]/../mll_flit/settings.tcl
set design mll_flit_rt

# floorplan
# Each half's two SRAMs face a column between them, which holds that half's
# write data, bank select and read stages.
set sram_places {
  *u_ram_low* west 0 MY
  *u_bank1_low* west 1 R0
  *u_bank1_high* east 1 MY
  *u_ram_high* east 0 R0
}
set sram_column 20.0

# controller pins straight under the base top's, which the top keeps
set top_width 438.696
set top_north_span {151.626 287.082}
