set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram7_64x256 fakeregfile_64x64}
# the platform's releases of each library; the kit holds two of RVT SIMPLE at FF
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

proc read_kit_lefs {{block_lefs {}}} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach tag {L SL R} {
    read_lef $::platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $::macro_masters {
    read_lef $::platform/lef/$macro.lef
  }
  foreach abstract $block_lefs {
    read_lef $abstract
  }
}

# one corner a session: ss or ff
proc read_kit_liberty {corner {block_libs {}}} {
  set tag [string toupper $corner]
  if {[info commands suppress_message] ne ""} {
    source $::platform/liberty_suppressions.tcl
  }
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [glob -nocomplain $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_[dict get $::library_dates $group].lib*]
      if {[llength $files] != 1} {
        error "no single $group $vt library at $tag"
      }
      read_liberty [lindex $files 0]
    }
  }
  foreach macro $::macro_masters {
    read_liberty $::platform/lib/NLDM/$macro.lib
  }
  foreach model $block_libs {
    read_liberty $model
  }
}

proc require_files {files} {
  foreach file $files {
    if {![file exists $file]} {
      puts "FAIL missing input $file"
      exit 1
    }
  }
}
