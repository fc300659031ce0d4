source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_design $out/route.odb

set block [ord::get_db_block]
set reports $out/reports

# EXTRACTED TIMING
# The routing stage extracted its database after saving it, because extraction drops the router's patches.
read_spef $out/route.spef
report_corners $reports/eco_start_slack.txt

# THRESHOLD-VOLTAGE ECO
# Only the threshold-voltage flavour of a cell changes here. The kit draws the flavours alike but for the implant,
# so every pin and wire stays where it was routed and the router is not run again. Inserted buffers needed
# incremental routing, and that stopped on pins without access points (DRT-1231) in R07. The resizer is not used:
# its flavour swaps left 142 nets without wires in R08, while swaps by replace_cell kept every wire.
set dont_use [split [string trim [read [open $::env(CELLS)/dont_use.txt]]] "\n"]

# The same cell in another flavour, if it is approved; empty otherwise.
proc twin {master flavour} {
  global dont_use
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem]} {
    return ""
  }
  set name $stem$flavour
  if {$name eq $master || $name in $dont_use || [[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# A swap marks the cell's nets for the global router, which must be set up for incremental work first, or the
# callback crashes. No net is routed again.
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock [join $clock_layers -]
global_route -start_incremental

# SWAP ROUNDS
# A path's pins run from its endpoint back through the data path to the launching register's clock pin, and on
# through the clock tree. Only the data path's cells are swapped: not the capturing register, and not the clock
# tree, whose slower buffers made hold worse in a trial (SS -85.5 to -100.8 ps on R07's database). A cell is
# swapped only where the other check leaves it room, since several cells of one path can change in one round.
# Every cell is judged before any is swapped, so that timing is updated once a round.
set top [sta::top_instance]

proc path_cells {side scenes} {
  global top
  set cells {}
  foreach scene $scenes {
    foreach end [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 -group_path_count 5000 \
                   -endpoint_path_count 1] {
      foreach pin [lrange [[$end path] pins] 1 end] {
        set inst [$pin instance]
        if {$inst eq $top} break
        dict set cells [get_full_name $inst] $inst
        if {[string equal -nocase [get_property $pin lib_pin_name] clk]} break
      }
    }
  }
  return [dict values $cells]
}

proc room {inst property} {
  set room 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack]} {
      set room [expr {min($room, $slack)}]
    }
  }
  return $room
}

# moves: pairs of flavours, from and to. Returns the number of cells swapped.
proc swap_round {side scenes moves other_room} {
  set property [dict get {max slack_min min slack_max} $side]
  set chosen {}
  foreach inst [path_cells $side $scenes] {
    set master [get_property $inst ref_name]
    foreach {from to} $moves {
      if {![string match *_$from $master]} continue
      set name [twin $master $to]
      if {$name ne "" && [room $inst $property] >= $other_room} {
        lappend chosen $inst $name
      }
      break
    }
  }
  foreach {inst name} $chosen {
    replace_cell $inst [lindex [get_lib_cells */$name] 0]
  }
  return [expr {[llength $chosen] / 2}]
}

proc slack_line {} {
  set line ""
  foreach {scene side} {ss max ss min ff min} {
    append line [format " %s %s %.1f/%.1f" $scene [dict get {max setup min hold} $side] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]]
  }
  return $line
}

# Setup: failing setup paths at SS get faster flavours (RVT to LVT, LVT to SLVT) where hold keeps 20 ps.
# Hold: failing hold paths at SS and FF get RVT for LVT where setup at SS keeps 100 ps. With 60 ps, setup fell
# from 0 to -37.8 ps in the first round (trial on R07's database).
set setup_hold_room 20.0                              ;# ps of hold slack through a cell to be sped up
set hold_setup_room 100.0                             ;# ps of setup slack through a cell to be slowed
set rounds 8
set swaps {setup 0 hold 0}
set log [open $reports/eco_swaps.txt w]
puts $log "start[slack_line]"
foreach {step side scenes moves other_room} [list \
    setup max ss {R L L SL} $setup_hold_room \
    hold min {ss ff} {L R} $hold_setup_room \
    setup max ss {R L L SL} $setup_hold_room] {
  for {set round 1} {$round <= $rounds} {incr round} {
    set count [swap_round $side $scenes $moves $other_room]
    dict incr swaps $step $count
    puts $log [format "%s round %d swapped %d%s" $step $round $count [slack_line]]
    flush $log
    if {$count == 0} break
  }
}
close $log

# LAYOUT UNCHANGED
# Every cell must be where it was, with the same cell in the same or another flavour, and every net that joins two
# pins must keep its wires, or the routing is void.
if {[llength [$block getInsts]] != [dict size $masters_before]} {
  error "the ECO added or removed cells"
}
foreach inst [$block getInsts] {
  set before [dict get $masters_before [$inst getName]]
  set after [[$inst getMaster] getName]
  regsub {_(L|R|SL)$} $before {} stem_before
  regsub {_(L|R|SL)$} $after {} stem_after
  if {$stem_before ne $stem_after} {
    error "[$inst getName] changed from $before to $after"
  }
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets lost their wires, for example [lrange $unrouted 0 4]"
}

# REPORTS
report_corners $reports/eco_slack.txt
set flavours {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set file [open $reports/eco_summary.txt w]
puts $file "swaps $swaps"
puts $file "cells by flavour $flavours"
close $file

write_db $out/eco.odb
