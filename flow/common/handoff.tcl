source [file dirname [info script]]/setup.tcl
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# The platform's extraction rules hold one process model, so a single SPEF
# serves every timing corner.
set spef $views_dir/${design}_nominal.spef

if {![info exists ::env(VIEW_CORNER)]} {
  read_db $build_dir/final.odb

  # netlist with supply pins
  write_verilog -include_pwr_gnd -remove_cells $netlist_skip_cells $views_dir/${design}_pg.v

  # parasitics
  set platform $::env(FLOW_HOME)/platforms/asap7
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef

  # abstract, where the level has no view of its own
  if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  }
} else {
  # A driving cell in the constraints would be counted into every arc of the
  # model, so a session without SDC_NO_DRIVERS stops here.
  if {![info exists ::env(SDC_NO_DRIVERS)]} {
    error "handoff: timing views need SDC_NO_DRIVERS set"
  }

  # one corner a session
  source $flow_dir/common/corners.tcl
  read_db $build_dir/final.odb

  # Parasitics go in before the constraints, so that the mean-arrival
  # reference of the port delays is picked on extracted wires.
  read_spef $spef

  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  set corner [lindex $timing_corners 0]
  write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
}
