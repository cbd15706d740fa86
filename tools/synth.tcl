set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# slow corner libraries, LVT and SLVT
# The sequential file goes first because the first library sets the units
# (ps and fF, as the constraints are written).
set kit [file join $env(FLOW_HOME) platforms asap7 lib NLDM]
foreach vt {LVT SLVT} {
  read_liberty [file join $kit asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
  read_liberty [file join $kit asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz]
  read_liberty [file join $kit asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [file join $kit asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [file join $kit asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}

# macros and partition views last
foreach macro {fakeram7_64x256 fakeregfile_64x64} {
  read_liberty [file join $kit $macro.lib]
}
foreach view $env(SYNTH_VIEWS) {
  read_liberty $view
}

# cells the layout cannot use
# Plain flops must have a scan twin, because placement swaps every one of them
# for SDFH, and the fractional sizes have no pin access in the router.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# registers as written
# Constant and duplicate registers stay, and every flop stores the RTL value,
# so that the netlist pairs register by register with the RTL in sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# four-state simulation of the netlist knows what the RTL knows where the arms
# of a choice agree under an unknown select, as right after power-up
set_design_rules -needed_arms
set_reset_inputs $env(SYNTH_RESETS)

set blackboxes {}
foreach module $env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
set includes {}
if {[info exists env(SYNTH_INCDIRS)]} {
  foreach dir $env(SYNTH_INCDIRS) {
    lappend includes -include $dir
  }
}
read_rtl -top $top {*}$blackboxes {*}$includes {*}$env(SYNTH_FILES)

# a level's constraints may source another level's from the same folder
read_sdc -read_dir /opt/signoff -read_dir [file dirname [file dirname [file normalize $env(SYNTH_SDC)]]] $env(SYNTH_SDC)

synthesize -stages [file join $out stages]

report_results > [file join $out results.rpt]
report_cell_usage > [file join $out cells.rpt]
report_estimate > [file join $out estimate.rpt]
report_checks -path_count 4 > [file join $out paths.rpt]
report_self_check > [file join $out self_check.rpt]
write_register_record [file join $out registers.tsv]
write_netlist [file join $out synth.v]
