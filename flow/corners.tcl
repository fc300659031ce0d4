# FAST CORNER
# load.tcl reads the slow libraries. Hold is closed at FF in the same session, so the FF libraries are read
# beside them and each corner gets a scene of its own. The SRAMs' typical view serves both scenes.
suppress_message STA 1111
foreach vt $vt_flavours {
  set name [dict get $vt_names $vt]
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${name}_FF_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${name}_FF_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${name}_FF_nldm_220123.lib
}
set slow_libraries {}
set fast_libraries {}
set typical_libraries {}
foreach library [get_libs *] {
  set name [get_name $library]
  if {[string match *_FF_* $name]} {
    lappend fast_libraries $name
  } elseif {[string match *_SS_* $name]} {
    lappend slow_libraries $name
  } elseif {[string match *_TT_* $name]} {
    lappend typical_libraries $name
  } else {
    lappend slow_libraries $name
    lappend fast_libraries $name
    lappend typical_libraries $name
  }
}
define_scene ss -mode default -liberty $slow_libraries
define_scene ff -mode default -liberty $fast_libraries
# A stage that has read the typical libraries gets a TT scene as well.
if {[llength $typical_libraries] > [llength $macro_masters]} {
  define_scene tt -mode default -liberty $typical_libraries
}

# SLACK BY CORNER
proc report_corners {file {scenes {ss ff}}} {
  set out [open $file w]
  foreach scene $scenes {
    foreach side {max min} {
      set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
      set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
      puts $out [format "%s %s wns %.1f tns %.1f" $scene [dict get {max setup min hold} $side] \
        [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
    }
  }
  close $out
}
