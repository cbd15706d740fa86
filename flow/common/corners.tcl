set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
# The kit holds two releases of the RVT SIMPLE library at FF. These are the
# releases that the platform names.
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
source $platform/liberty_suppressions.tcl

# Setup is judged at SS and hold at FF, both in one session from the clock
# tree on. The views are written one corner a session (VIEW_CORNER), because
# with several corners loaded every view takes the slow clock-to-output.
if {[info exists ::env(VIEW_CORNER)]} {
  set timing_corners [list [string tolower $::env(VIEW_CORNER)]]
} else {
  set timing_corners {ss ff}
}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}

proc corner_liberty {corner file} {
  if {[llength $::timing_corners] > 1} {
    read_liberty -corner $corner $file
  } else {
    read_liberty $file
  }
}

foreach corner $timing_corners {
  set tag [string toupper $corner]
  # RVT serves the hold delay cells and the Vt stage after routing, and
  # timing.tcl holds it back from every other repair
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      corner_liberty $corner [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_[dict get $library_dates $group].lib*] 0]
    }
  }

  # the SRAM views are typical only, and serve every corner
  foreach macro $macro_masters {
    corner_liberty $corner $lib_dir/$macro.lib
  }

  # partition views follow the corner's name: NAME_ss.lib, NAME_ff.lib
  foreach model $block_libs {
    corner_liberty $corner [regsub {_ss\.lib$} $model "_${corner}.lib"]
  }
}

proc slow_corner {} {
  return [lindex $::timing_corners 0]
}

proc fast_corner {} {
  return [lindex $::timing_corners end]
}
