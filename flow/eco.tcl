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
# Only the threshold-voltage flavour of a cell changes here. The flavours share one layout, so every pin and
# wire stays where it was routed and the router is not run again. Inserted buffers needed incremental routing,
# and that stopped on pins without access points (DRT-1231) in R07 and R08.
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

# Swaps an STA instance to another flavour; 0 where it has no approved twin.
proc swap_flavour {inst flavour} {
  set name [twin [get_property $inst ref_name] $flavour]
  if {$name eq ""} {
    return 0
  }
  replace_cell $inst [lindex [get_lib_cells */$name] 0]
  return 1
}

set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# A swap marks the cell's nets for the global router, which must be set up for incremental work first, or the
# callback crashes. No net is routed again.
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock [join $clock_layers -]
global_route -start_incremental

# SETUP
# Faster flavours on the worst paths. Every other move of the resizer changes a footprint or a connection.
set swap_only [list -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down]
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup {*}$swap_only -max_passes 100 -verbose
}

# HOLD
# Cells on each failing hold path take the slower RVT flavour where the slow corner leaves room for it. Several
# cells of one setup path can be slowed in one round, so a cell is slowed only where its setup slack at SS is
# above 100 ps. With 60 ps, setup fell from 0 to -37.8 ps in the first round (R08 trial on the R07 database).
set hold_setup_room 100.0                             ;# ps of setup slack through a cell to be slowed
set hold_rounds 8
set hold_swaps 0
set hold_log [open $reports/eco_hold.txt w]
set top [sta::top_instance]
for {set round 1} {$round <= $hold_rounds} {incr round} {
  # A path's pins run from its endpoint back through the data path to the launching register's clock pin, and on
  # through the clock tree. The capturing register and the clock tree are left alone.
  set candidates {}
  foreach scene {ss ff} {
    foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max 0 -group_path_count 5000 \
                   -endpoint_path_count 1] {
      foreach pin [lrange [[$end path] pins] 1 end] {
        set inst [$pin instance]
        if {$inst eq $top} break
        dict set candidates [get_full_name $inst] $inst
        if {[string equal -nocase [get_property $pin lib_pin_name] clk]} break
      }
    }
  }
  # Every cell is judged before any is swapped, so that timing is updated once a round.
  set chosen {}
  foreach inst [dict values $candidates] {
    if {![string match *_L [get_property $inst ref_name]]} continue
    set room 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack]} {
        set room [expr {min($room, $slack)}]
      }
    }
    if {$room >= $hold_setup_room} {
      lappend chosen $inst
    }
  }
  set swaps 0
  foreach inst $chosen {
    incr swaps [swap_flavour $inst R]
  }
  incr hold_swaps $swaps
  puts $hold_log [format "round %d cells %d swapped %d hold wns/tns ss %.1f/%.1f ff %.1f/%.1f setup ss %.1f" \
    $round [dict size $candidates] $swaps \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] min]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ff] min]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]]
  flush $hold_log
  if {$swaps == 0} break
}
close $hold_log

# Setup paths that the hold swaps slowed get faster flavours back.
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup {*}$swap_only -max_passes 100 -verbose
}

# LAYOUT UNCHANGED
# Every cell must be where it was, with the same cell in the same or another flavour, or the routing is void.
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

# REPORTS
report_corners $reports/eco_slack.txt
set flavours {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set file [open $reports/eco_summary.txt w]
puts $file "hold swaps to RVT $hold_swaps"
puts $file "cells by flavour $flavours"
close $file

write_db $out/eco.odb
