source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_design $out/eco.odb

set reports $out/reports

# LAST SWAPS
# Timed on the ECO's extraction of the same wires. In R23 the ECO's routing of 598 nets left 13 pins up to 6.2 ps over
# the slew limit at SS, after its last electrical round, and sign-off read hold on two scan links 1.3 ps under the
# ECO's figure (-0.8 ps at FF against +0.5 ps). Flavour swaps repair such misses without moving a pin or a wire: the
# driver of a pin over its slew limit becomes faster (RVT to LVT, LVT to SLVT), and each cell of a path with less
# than last_hold_target of hold at SS or FF, its launching register included, becomes slower (LVT to RVT) where its
# outputs keep last_setup_room of setup at SS. The capturing register and the clock tree are left alone.
read_spef $out/eco.spef
read_constraints
# A cell swap marks its nets for the global router, which must be set up for incremental work first, or its callback
# stops the session (as in the ECO stage). The swaps move no wire, so nothing is routed again.
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock [join $clock_layers -]
global_route -start_incremental
set last_hold_target 4.0                              ;# ps, at SS and FF
set last_setup_room 100.0                             ;# ps at SS
set dont_use [split [string trim [read [open $::env(CELLS)/dont_use.txt]]] "\n"]
proc flavour_twin {master flavour} {
  global dont_use
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem] || $flavour eq ""} {
    return ""
  }
  set name $stem$flavour
  if {$name eq $master || $name in $dont_use || [llength [get_lib_cells -quiet */$name]] == 0} {
    return ""
  }
  return $name
}
proc output_setup_room {inst} {
  set room 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set room [expr {min($room, $slack)}]
    }
  }
  return $room
}
set log [open $reports/final_swaps.txt w]
puts $log "start[format { ss setup %.1f ss hold %.1f ff hold %.1f} [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]] slew violations [sta::max_slew_violation_count]"
# Slew: the driver of each pin over its limit.
set drivers {}
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    puts $log "slew $name: not a pin of a cell, left"
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1 || [[sta::sta_to_db_inst [$driver instance]] getMaster] eq "NULL" ||
      [[[sta::sta_to_db_inst [$driver instance]] getMaster] isBlock]} {
    puts $log "slew $name: no cell drives it, left"
    continue
  }
  dict set drivers [get_full_name [$driver instance]] [$driver instance]
}
dict for {name inst} $drivers {
  set master [get_property $inst ref_name]
  set faster [flavour_twin $master [dict get {R L L SL SL {}} [regsub {.*_} $master {}]]]
  if {$faster eq ""} {
    puts $log "slew driver $name $master: no faster approved twin, left"
    continue
  }
  replace_cell $inst [lindex [get_lib_cells */$faster] 0]
  puts $log "slew driver $name $master to $faster"
}
# Hold: the cells of each path under the target.
set top [sta::top_instance]
# Every path is read before any slack is asked for, since a timing update drops the paths found.
set candidates {}
foreach scene {ss ff} {
  foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max $last_hold_target -group_path_count 1000 \
                 -endpoint_path_count 1] {
    puts $log [format "hold %s at %s %.1f ps" [get_full_name [$end pin]] $scene [sta::time_sta_ui [$end slack]]]
    foreach pin [lrange [[$end path] pins] 1 end] {
      set inst [$pin instance]
      if {$inst eq $top} break
      dict set candidates [get_full_name $inst] $inst
      if {[string equal -nocase [get_property $pin lib_pin_name] clk]} break
    }
  }
}
set chosen {}
dict for {name inst} $candidates {
  set master [get_property $inst ref_name]
  if {[string match *_ASAP7_75t_L $master] && ![string match ICG* $master] &&
      [output_setup_room $inst] >= $last_setup_room} {
    lappend chosen $name $inst
  }
}
foreach {name inst} $chosen {
  set master [get_property $inst ref_name]
  set slower [flavour_twin $master R]
  if {$slower eq ""} continue
  replace_cell $inst [lindex [get_lib_cells */$slower] 0]
  puts $log "hold $name $master to $slower"
}
puts $log "end[format { ss setup %.1f ss hold %.1f ff hold %.1f} [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]] slew violations [sta::max_slew_violation_count]"
close $log

# FILL
# Plain fillers only, because decap cells added after routing can break spacing to the wires. Each gap takes a
# filler of its neighbours' threshold-voltage implant, so every flavour is offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# FINAL CHECKS
check_placement -verbose
check_supply
check_constraints
check_antennas -report_file $reports/final_antenna.txt

# NET NAMES
# A net keeps a port's name when the port moves to a buffer of its own (the scan outputs at the clock-tree stage),
# and the netlist writer then joins it to the port, which gets two drivers (R25: scan_out[1] and scan_out[2], after
# a repair buffer on each). Such a net is renamed.
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] $bterm
}
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  if {[dict exists $ports $name] && [[dict get $ports $name] getNet] ne $net} {
    $net rename [string trimright [regsub -all {[][]} $name _] _]_internal
  }
}

# FINAL VIEWS
# Written ahead of extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/final.v

# EXTRACTED TIMING
# The kit has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
# The SDC is read again on the extracted clock tree, so that the port budgets count from its mean arrival.
read_constraints
report_corners $reports/final_slack.txt
report_clock_skew -setup > $reports/final_skew.txt
report_clock_skew -hold >> $reports/final_skew.txt
report_clock_latency >> $reports/final_skew.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area > $reports/final_area.txt
