source $::env(FLOW_DIR)/settings.tcl
set_thread_count $threads

set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
suppress_message STA 1212

# PHYSICAL VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# TIMING VIEWS
# Standard cells first, so that the SDC is read in their ps and fF.
# The SRAMs have one typical view, which stands in at every corner.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set vt_names {L LVT R RVT SL SLVT}
foreach vt $vt_flavours {
  set name [dict get $vt_names $vt]
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${name}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# APPROVED CELLS
# Everything off the approved list, and every SLVT sequential cell, is kept from the resizer and the tree builder.
proc apply_dont_use {} {
  set names [split [string trim [read [open $::env(CELLS)/dont_use.txt]]] "\n"]
  if {[llength $names] < 100} {
    error "dont_use list from $::env(CELLS) is implausibly short"
  }
  set_dont_use [get_lib_cells $names]
}

# CONSTRAINTS
# A warning while the SDC is read (a name that matches nothing) stops the flow, as does any finding of check_setup.
proc read_constraints {} {
  utl::redirectStringBegin
  read_sdc $::env(SDC)
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {[regexp {WARNING|ERROR} $messages]} {
    error "reading $::env(SDC) gave warnings"
  }
}

proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose
  set messages [utl::redirectStringEnd]
  if {[string trim $messages] ne ""} {
    puts $messages
    error "check_setup is not clean"
  }
}

# SLEW VIOLATIONS
# The pins over their slew limit, by name, from report_check_types; a line that is not understood stops the stage.
proc slew_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] ||
        [regexp {^-+$} $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      error "unparsed line in the slew report: $line"
    }
    lappend pins $name
  }
  return $pins
}

# SUPPLY
# Every supply pin must be on its net, and with legal placement every net's shapes must reach the grid.
proc check_supply {{legal 1}} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $type]} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are not on their net, for example [lrange $loose 0 4]"
  }
  if {!$legal} {
    return
  }
  foreach net {VDD VSS} {
    utl::redirectStringBegin
    set failed [catch {check_power_grid -net $net} message]
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    if {$failed || ![regexp {PSM-0040} $messages] || [regexp {WARNING|ERROR} $messages]} {
      error "the $net grid is not fully connected $message"
    }
  }
}

# DESIGN
proc load_design {odb} {
  read_db $odb
  read_constraints
  apply_dont_use
  set_rc
}

# PARASITIC ESTIMATES
proc set_rc {} {
  source $::platform/setRC.tcl
  # The platform's clock wire estimate (51 ohm/um) is M4's; the tree is routed on M5 and above.
  set_wire_rc -clock -layer M5
  # M8 and M9 carry only supply straps, but the drop analysis needs their resistance.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}
