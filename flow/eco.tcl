source $::env(FLOW_DIR)/load.tcl

# TYPICAL CORNER
# Sign-off checks hold at TT too, so the ECO reads the typical libraries and times a third scene.
foreach vt $vt_flavours {
  set name [dict get $vt_names $vt]
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${name}_TT_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${name}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${name}_TT_nldm_220123.lib
}
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
set scenes {ss tt ff}

load_design $out/route.odb

set block [ord::get_db_block]
set reports $out/reports
set stage_start [clock seconds]
set step_times {}
proc step_done {step} {
  global step_times stage_start
  dict set step_times $step [expr {[clock seconds] - $stage_start}]
}

# Every net that joins two pins must have wires, before the ECO and after it.
proc check_wires {} {
  global block
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "[llength $unrouted] nets have no wires, for example [lrange $unrouted 0 4]"
  }
}
check_wires

# EXTRACTED TIMING
# The routing stage extracted its database after saving it, because extraction drops the router's patches.
read_spef $out/route.spef
# The port budgets count from the register nearest the mean clock arrival, chosen when the SDC is read: read at
# load, without parasitics, it chose a register that is early on the routed clock wires and input paths read short
# at FF (see the global-route stage). So the SDC is read again on the extracted parasitics.
read_constraints
report_corners $reports/eco_start_slack.txt $scenes
step_done timing

# THRESHOLD-VOLTAGE SWAPS
# A swap changes only the implant, since the kit draws the flavours alike, so every pin and wire stays where it
# was routed. The resizer is not used: its flavour swaps left 142 nets without wires in R08, while swaps by
# replace_cell kept every wire.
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

# Every edit marks its nets for the global router, which must be set up for incremental work first, or the
# callback crashes. Nets keep their wires unless a cell on them is added, resized or moved.
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-[lindex $signal_layers 1] 0.10
global_route -start_incremental

# CLOCK FLAVOUR SWAPS
# Two clock figures are judged on the routed tree only: the slew at each clock pin at TT, at most 60 ps, and each
# port register's clock arrival at SS, within 62.5 ps of its clock's mean arrival over all its registers
# (specification, Clocking). A flavour swap of a clock buffer moves no pin or wire, and it comes ahead of the data swaps and the hold
# repair, so that they time the final tree. In R22 the pt_rsp_* input registers on one register-tree branch net were at
# up to 62.5 ps of slew at TT, and the registers of miss ports 0 to 3 on two other branch nets up to 67.8 ps before
# the mean at SS. A probe of R22's final database with sign-off's SS parasitics put the second kind 10.2 ps later once
# the two nets' BUFx12 were RVT in place of LVT.
# The ECO's own extraction read these clock pins 2.7 ps under sign-off's (59.8 against 62.5 ps), hence the margin of
# the slew target. The slower drivers served (R23: earliest port register -57.8 ps at sign-off); the faster ones did
# not bring the far pins of the two branch nets under the limit (62.5 to 61.4 ps), whose slew comes from the wire. A clock net with a pin over clock_slew_target at TT gets a faster driver (RVT to LVT, LVT to SLVT). A port register
# more than port_early_target before the mean at SS gets a slower driver on its clock net (SLVT to LVT, LVT to RVT),
# unless the driver is a clock gate, a slower driver would lift a pin of its net over the slew target, or the driver
# was sped up above. Each driver changes once.
source $::env(FLOW_DIR)/ports.tcl
set clock_slew_target 55.0                            ;# ps at TT, 5 ps under the limit
set port_early_target 57.5                            ;# ps at SS, 5 ps inside the limit
proc clock_latency_ps {pin scene} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict size $times] != 1} {
    return ""
  }
  set corners [lindex [dict values $times] 0]
  if {![dict exists $corners $scene]} {
    error "no $scene latency at [get_full_name $pin]"
  }
  return [expr {[dict get $corners $scene] * 1e12}]
}
proc clock_net_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  set inst [$driver instance]
  if {![string match BUF* [get_property $inst ref_name]]} {
    return ""
  }
  return $inst
}
# The worst slew of a pin, rise or fall, in one scene, in ps.
proc scene_slew_ps {pin scene} {
  set scenes [list [sta::find_scene $scene]]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set text [string trim [$vertex slew_scenes_string $edge $scenes max 0 3]]
      if {![string is double -strict $text]} {
        error "slew of [get_full_name $pin] at $scene is not a number: $text"
      }
      set worst [expr {max($worst, $text)}]
    }
  }
  return $worst
}
proc worst_sink_slew {inst scene} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] \
                 -filter "direction == input"] {
    set worst [expr {max($worst, [scene_slew_ps $pin $scene])}]
  }
  return $worst
}
proc port_clock_pins {} {
  set pins {}
  dict for {name ports} [port_registers] {
    set cell [get_cells $name]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {[llength $pin] != 1} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    dict lappend pins [get_name $clocks] $pin
  }
  return $pins
}
set log [open $reports/eco_clock_swaps.txt w]
set sped {}
# Slew: the TT scene's slews, at every register's and clock gate's clock pin.
set slow_nets {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[scene_slew_ps $pin tt] <= $clock_slew_target} continue
  set driver [clock_net_driver $pin]
  if {$driver ne ""} {
    dict set slow_nets [get_full_name $driver] $driver
  }
}
dict for {name driver} $slow_nets {
  set master [get_property $driver ref_name]
  set faster [twin $master [dict get {R L L SL SL ""} [regsub {.*_} $master {}]]]
  if {$faster eq ""} {
    puts $log "slew $name $master has no faster approved twin"
    continue
  }
  set before [worst_sink_slew $driver tt]
  replace_cell $driver [lindex [get_lib_cells */$faster] 0]
  dict set sped $name 1
  puts $log [format "slew %s %s to %s, worst pin %.1f ps" $name $master $faster $before]
}
# Port skew at SS, against each clock's mean over all its registers, clock gates and SRAMs left out.
proc clock_means {} {
  set means {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set sum 0.0
    set count 0
    dict for {pin corners} $pins {
      if {![dict exists $corners ss]} continue
      set sum [expr {$sum + [dict get $corners ss]}]
      incr count
    }
    if {$count} {
      dict set means $clock [expr {$sum / $count * 1e12}]
    }
  }
  return $means
}
set means [clock_means]
set slowed 0
dict for {clock pins} [port_clock_pins] {
  if {![dict exists $means $clock]} {
    error "no mean clock arrival for $clock"
  }
  set mean [dict get $means $clock]
  set arrivals {}
  foreach pin $pins {
    set latency [clock_latency_ps $pin ss]
    if {$latency ne ""} {
      dict set arrivals [get_full_name $pin] [list $pin $latency]
    }
  }
  puts $log [format "clock %s port registers %d, mean over all registers %.1f ps at SS" $clock [dict size $arrivals] \
    $mean]
  set drivers {}
  dict for {name item} $arrivals {
    lassign $item pin latency
    if {$latency >= $mean - $port_early_target} continue
    set driver [clock_net_driver $pin]
    if {$driver eq ""} {
      puts $log [format "early %s %.1f ps: no buffer drives its clock" $name [expr {$latency - $mean}]]
      continue
    }
    dict set drivers [get_full_name $driver] $driver
    puts $log [format "early %s %.1f ps, clock from %s" $name [expr {$latency - $mean}] [get_full_name $driver]]
  }
  dict for {name driver} $drivers {
    set master [get_property $driver ref_name]
    set slower [twin $master [dict get {SL L L R R ""} [regsub {.*_} $master {}]]]
    if {$slower eq "" || [dict exists $sped $name]} {
      puts $log "early $name $master left: no slower twin, or sped up for slew"
      continue
    }
    replace_cell $driver [lindex [get_lib_cells */$slower] 0]
    if {[worst_sink_slew $driver tt] > $clock_slew_target} {
      replace_cell $driver [lindex [get_lib_cells */$master] 0]
      puts $log "early $name $master left: $slower lifts a pin over the slew target"
      continue
    }
    incr slowed
    puts $log "early $name $master to $slower"
  }
}
# The figures after the swaps.
set means [clock_means]
dict for {clock pins} [port_clock_pins] {
  set values {}
  foreach pin $pins {
    set latency [clock_latency_ps $pin ss]
    if {$latency ne ""} {
      lappend values $latency
    }
  }
  set mean [dict get $means $clock]
  puts $log [format "after: clock %s port registers %d, mean %.1f, earliest %.1f, latest %.1f ps at SS" $clock \
    [llength $values] $mean [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
}
set worst 0.0
foreach pin [get_pins -hierarchical */CLK] {
  set worst [expr {max($worst, [scene_slew_ps $pin tt])}]
}
puts $log [format "after: sped %d, slowed %d, worst clock pin slew %.1f ps at TT" [dict size $sped] $slowed $worst]
close $log
step_done clock_swaps

# A path's pins run from its endpoint back through the data path to the launching register's clock pin, and on
# through the clock tree. Only the data path's cells are swapped: not the capturing register, and not the clock
# tree, whose slower buffers made hold worse in a trial (SS -85.5 to -100.8 ps on R07's database). A cell is
# swapped only where the other check leaves it room, since several cells of one path can change in one round.
# Every cell is judged before any is swapped, so that timing is updated once a round.
set top [sta::top_instance]
source $::env(FLOW_DIR)/fanout.tcl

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
  global scenes
  set line ""
  foreach scene $scenes {
    foreach side {max min} {
      if {$scene ne "ss" && $side eq "max"} continue
      append line [format " %s %s %.1f/%.1f" $scene [dict get {max setup min hold} $side] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]]
    }
  }
  return $line
}

# Setup: failing setup paths at SS get faster flavours (RVT to LVT, LVT to SLVT) where hold keeps 20 ps.
# Hold: failing hold paths get RVT for LVT where setup at SS keeps 100 ps. With 60 ps, setup fell from 0 to
# -37.8 ps in the first round (trial on R07's database).
set setup_hold_room 20.0                              ;# ps of hold slack through a cell to be sped up
set hold_setup_room 100.0                             ;# ps of setup slack through a cell to be slowed
set rounds 8
set swaps {setup 0 hold 0}
set log [open $reports/eco_swaps.txt w]
puts $log "start[slack_line]"
foreach {step side step_scenes moves other_room} [list \
    setup max ss {R L L SL} $setup_hold_room \
    hold min $scenes {L R} $hold_setup_room \
    setup max ss {R L L SL} $setup_hold_room] {
  for {set round 1} {$round <= $rounds} {incr round} {
    set count [swap_round $side $step_scenes $moves $other_room]
    dict incr swaps $step $count
    puts $log [format "%s round %d swapped %d%s" $step $round $count [slack_line]]
    flush $log
    if {$count == 0} break
  }
}
step_done swaps

# SLEW REPAIR
# The driver of every pin over its slew limit moves to the next drive strength of its own cell and flavour. A
# larger cell has its pins elsewhere, so its nets are routed again below.
proc drive_of {text} {
  set value [string map {p .} $text]
  if {[string index $value 0] eq "."} {
    set value 0$value
  }
  return $value
}

set sizes {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {$name in $dont_use || ![regexp {^(.+)x([0-9p]+)f?_ASAP7_75t_(L|R|SL)$} $name -> stem drive flavour]} continue
    dict lappend sizes $stem/$flavour [list [drive_of $drive] $name]
  }
}

proc signal_pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

# The next larger approved drive of the same cell and flavour with the same pins; empty if there is none.
proc larger {master} {
  global sizes
  if {![regexp {^(.+)x([0-9p]+)f?_ASAP7_75t_(L|R|SL)$} [$master getName] -> stem drive flavour] ||
      ![dict exists $sizes $stem/$flavour]} {
    return ""
  }
  set best ""
  foreach candidate [lsort -real -index 0 [dict get $sizes $stem/$flavour]] {
    lassign $candidate size name
    set other [[ord::get_db] findMaster $name]
    if {$size > [drive_of $drive] && [signal_pins $other] eq [signal_pins $master]} {
      set best $name
      break
    }
  }
  return $best
}


# The instance that drives a pin's net; empty for a port or a macro. The report prints names without the
# escapes that the database keeps before brackets.
proc driver_of {name} {
  global block
  set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
  if {$iterm eq "NULL"} {
    return ""
  }
  if {![$iterm isOutputSignal]} {
    set net [$iterm getNet]
    set iterm ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set iterm $other
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return ""
  }
  return $inst
}

# PHYSICAL EDITS
# Fanout splits, larger drivers and hold buffers move cells, so their nets are routed again. Where that routing
# fails (the make recipe runs the stage again with ECO_PHYSICAL=0), the stage keeps the flavour swaps alone, which
# move no wire, and the misses that the edits would have repaired stay for sign-off to report.
set physical [expr {![info exists ::env(ECO_PHYSICAL)] || $::env(ECO_PHYSICAL) ne "0"}]
set split_nets {}
set split_buffers 0
set resized {}
set slew_left {}
set slew_start [llength [slew_violators]]
set hold_buffers 0
set hold_left {}
set clones 0
set clone_nets {}
set clone_moved {}
if {$physical} {
  # FANOUT SPLIT
  # A net over its slew limit with more loads than one buffer of the scan-enable tree may drive is split before
  # any driver is resized: its loads are halved along the longer side of their box until each group holds at most
  # scan_enable_fanout, and each group gets a buffer of its own at its centre, driven by the old driver. In trial
  # T6 the repair built scan_en's distribution at global route as a chain of five BUFx16f, each driving 35 to 85
  # scan-enable pins of reverse-map slots plus the next; after routing the last was still over the limit at 32
  # pins when sized to BUFx24.
  set split_cell BUFx6f_ASAP7_75t_R
  if {$split_cell in $dont_use} {
    error "$split_cell is not approved"
  }
  set split_nets {}
  foreach name [slew_violators] {
    set inst [driver_of $name]
    if {$inst eq ""} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] - 1 > $scan_enable_fanout} {
          dict set split_nets [$net getName] $net
        }
      }
    }
  }
  set split_buffers 0
  set log [open $reports/eco_split.txt w]
  dict for {name net} $split_nets {
    puts $log [join [split_fanout $net $scan_enable_fanout $split_cell fanout split_buffers] "\n"]
  }
  close $log

  set slew_rounds 4
  set resized {}
  set slew_left {}
  set slew_start [llength [slew_violators]]
  set log [open $reports/eco_slew.txt w]
  for {set round 1} {$round <= $slew_rounds} {incr round} {
    set drivers {}
    set slew_left {}
    set violators [slew_violators]
    puts $log "round $round pins over the limit [llength $violators]"
    foreach name $violators {
      set inst [driver_of $name]
      if {$inst eq ""} {
        lappend slew_left $name
        continue
      }
      dict set drivers [$inst getName] $inst
    }
    set count 0
    dict for {name inst} $drivers {
      set bigger [larger [$inst getMaster]]
      if {$bigger eq ""} {
        lappend slew_left $name
        continue
      }
      puts $log "round $round [$inst getName] [[$inst getMaster] getName] to $bigger"
      if {![$inst swapMaster [[ord::get_db] findMaster $bigger]]} {
        error "[$inst getName] could not become a $bigger"
      }
      dict set resized $name $bigger
      incr count
    }
    if {$count == 0} break
  }
  puts $log "pins over the limit after the repair [llength [slew_violators]]"
  foreach name $slew_left {
    puts $log "left $name"
  }
  close $log
  step_done slew

  # HOLD BUFFERS
  # Scan links into the reverse-map slots hold only two flops, and a flavour swap gains too little on them, so
  # each endpoint still missing hold gets an RVT buffer ahead of its pin, one a round, where setup keeps room.
  # The flow's hold at FF read 10 ps worse than sign-off on R10, so the target is small.
  set hold_cell BUFx2_ASAP7_75t_R
  set hold_target 2.0                                   ;# ps, at every scene
  set buffer_setup_room 60.0                            ;# ps of setup slack at the endpoint
  set hold_rounds 6
  set hold_cap 400                                      ;# buffers at most
  if {$hold_cell in $dont_use} {
    error "$hold_cell is not approved"
  }

  proc hold_endpoints {} {
    global scenes hold_target top
    set worst {}
    foreach scene $scenes {
      foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_target -group_path_count 5000 \
                     -endpoint_path_count 1] {
        set pin [$end pin]
        if {[$pin instance] eq $top} continue
        set name [get_full_name $pin]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 1]} {
          dict set worst $name [list $pin $slack]
        }
      }
    }
    return $worst
  }

  set hold_buffers 0
  set hold_left {}
  set log [open $reports/eco_hold_buffers.txt w]
  for {set round 1} {$round <= $hold_rounds} {incr round} {
    set chosen {}
    set hold_left {}
    dict for {name entry} [hold_endpoints] {
      lassign $entry pin slack
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup] || $setup < $buffer_setup_room || $hold_buffers >= $hold_cap} {
        lappend hold_left "$name $slack"
        continue
      }
      lappend chosen $pin $name $slack
    }
    foreach {pin name slack} $chosen {
      set inst [sta::sta_to_db_inst [$pin instance]]
      lassign [$inst getLocation] x y
      incr hold_buffers
      insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name hold_buffer_$hold_buffers \
        -net_name hold_net_$hold_buffers -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      puts $log [format "round %d %s %.1f" $round $name $slack]
    }
    puts $log [format "round %d added %d%s" $round [expr {[llength $chosen] / 3}] [slack_line]]
    flush $log
    if {[llength $chosen] == 0} break
  }
  foreach item $hold_left {
    puts $log "left $item"
  }
  close $log
  step_done hold

  # CLOCK LEAF CLONES
  # A clock net with a pin still over the slew target at TT once its driver is faster is limited by its wire: in
  # R23 an SLVT driver moved the far pins of two register-tree nets only from 62.5 to 61.4 ps at sign-off, and one
  # of them ran 33 um from its driver to the nearest of its loads. Its loads are halved along the longer side of
  # their box. The half farther from the driver gets a copy of the driver at its centre, fed from the driver's own
  # input net, so that those registers gain no buffer stage, and the driver moves to the centre of the other half.
  # A driver of fewer than four loads only moves to their centre.
  # The clones are off (ECO_CLOCK_CLONES=1 turns them on). In R26 they split 84 nets and moved 93 drivers, most of
  # them leaf buffers of reverse-map slot gates. Each gate's ICGx1 then drove its copies over up to 57 um, its
  # registers were clocked up to 153 ps later at FF, and hold fell to -262 ps at SS.
  set clock_leaf_clones [expr {[info exists ::env(ECO_CLOCK_CLONES)] && $::env(ECO_CLOCK_CLONES) eq "1"}]
  set clone_drivers {}
  set clock_pins {}
  if {$clock_leaf_clones} {
    set clock_pins [get_pins -hierarchical */CLK]
  }
  foreach pin $clock_pins {
    if {[scene_slew_ps $pin tt] <= $clock_slew_target} continue
    set driver [clock_net_driver $pin]
    if {$driver ne ""} {
      dict set clone_drivers [get_full_name $driver] $driver
    }
  }
  set clones 0
  set log [open $reports/eco_clock_clones.txt w]
  dict for {name driver} $clone_drivers {
    set source_net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
    set clock_net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]
    set loads {}
    foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend loads [list $pin $x $y]
    }
    if {[llength $source_net] != 1 || [llength $loads] == 0} {
      puts $log [format "%s %.1f ps left: %d loads" $name [worst_sink_slew $driver tt] [llength $loads]]
      continue
    }
    set db_driver [sta::sta_to_db_inst $driver]
    lassign [$db_driver getLocation] driver_x driver_y
    set centres {}
    set limit [expr {[llength $loads] < 4 ? [llength $loads] : ([llength $loads] + 1) / 2}]
    foreach group [load_groups $loads $limit] {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      lappend centres [list $group $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    lassign [lsort -integer -index 3 $centres] near far
    lassign $near - near_x near_y
    set before [worst_sink_slew $driver tt]
    $db_driver setLocation $near_x $near_y
    $db_driver setPlacementStatus PLACED
    dict set clone_moved [$db_driver getName] $db_driver
    if {$far eq ""} {
      puts $log [format "%s %.1f ps: moved to its %d loads at %.1f %.1f" $name $before [llength $loads] \
        [ord::dbu_to_microns $near_x] [ord::dbu_to_microns $near_y]]
      continue
    }
    lassign $far group x y
    incr clones
    set master [get_property $driver ref_name]
    set clone [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_clone_buffer_$clones]
    set net [odb::dbNet_create $block clock_clone_net_$clones]
    $net setSigType CLOCK
    [$clone findITerm A] connect [sta::sta_to_db_net $source_net]
    [$clone findITerm Y] connect $net
    set old_net [sta::sta_to_db_net $clock_net]
    dict set clone_nets [$old_net getName] $old_net
    foreach load $group {
      set iterm [sta::sta_to_db_pin [lindex $load 0]]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    puts $log [format "%s %s %.1f ps: moved to %.1f %.1f, clock_clone_buffer_%d takes %d of %d loads at %.1f %.1f" \
      $name $master $before [ord::dbu_to_microns $near_x] [ord::dbu_to_microns $near_y] $clones [llength $group] \
      [llength $loads] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  close $log
  step_done clock_clones
}

# LEGALIZATION
# Every cell that was there and kept its size and place is locked, so that only added, resized and moved cells
# move and no other wire loses its pin.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict exists $resized $name] || [dict exists $clone_moved $name]} {
    dict set changed $name $inst
  }
}
set cells_added [expr {[llength [$block getInsts]] - [dict size $masters_before]}]
set routed_again {}

# ROUTER VIOLATIONS LEFT BY THE ROUTING STAGE
# The routing stage ends after a fixed number of router iterations (R13 stayed at 7 then 3 violations for over
# four hours from the 37th). The nets that its report names lose their wires and are routed again here, on their
# old guides, with every other wire kept. That serves a few markers only: with 2,125 left (trial E1), routing the
# named nets again gave 17,522 violations after the router's first iteration and 4,997 after its fourth. Above
# reroute_net_limit named nets the wires stay, and the router repairs the markers where they are.
set reroute_net_limit 200
proc marker_nets {report} {
  global block
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set source [open $report]
  set text [read $source]
  close $source
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {![string match "srcs:*" $line]} continue
    foreach item [lrange [split [regsub -all {\s+} $line " "] " "] 1 end] {
      if {$item eq ""} continue
      set net NULL
      if {[regexp {^net:(.+)$} $item -> name]} {
        set net [$block findNet $name]
      } elseif {[regexp {^(iterm|inst|bterm|obs|blockage|PIN|pin):} $item]} {
        set iterm [$block findITerm [regsub {^[a-z]+:} $item {}]]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      } else {
        set net [$block findNet $item]
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}
set stage_markers 0
if {[file exists $reports/route_drc.rpt]} {
  set source [open $reports/route_drc.rpt]
  set stage_markers [regexp -all -line {^\s*violation type:} [read $source]]
  close $source
}
set violation_nets [marker_nets $reports/route_drc.rpt]
if {$stage_markers && [dict size $violation_nets] == 0} {
  error "the routing stage left $stage_markers violations but its report names no net"
}
# The swaps-only form (ECO_PHYSICAL=0) leaves them where they are, for sign-off's routing and DRC checks to judge,
# since it runs no router.
if {$physical && [dict size $violation_nets] <= $reroute_net_limit} {
  dict for {name net} $violation_nets {
    dict set routed_again $name $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set violation_net_count [dict size $routed_again]
set edited_nets 0
set split_pins {}
set router_runs 0
set full_reroute 0
set markers 0
if {[dict size $changed] || ($physical && [dict size $violation_nets])} {
  set placement {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set placement $name [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $changed $name]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $changed $name]} {
      $inst setPlacementStatus PLACED
      continue
    }
    lassign [dict get $placement $name] status location orient
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
    }
  }
  if {$moved} {
    error "legalization moved $moved locked cells"
  }
  check_placement -verbose
  step_done placement

  # NETS ROUTED AGAIN
  dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set routed_again [$net getName] $net
    }
  }
  dict for {name net} $clone_nets {
    dict set routed_again $name $net
  }
  set edited_nets [expr {[dict size $routed_again] - $violation_net_count}]

  # PINS JOINED ACROSS A ROUTER WINDOW
  # The detailed router's first pass works in windows of 7 by 7 gcells. Where a kept wire touches a scan flop's
  # M2 pin bar on both sides of a window edge and the pin's access point lies on one side only, the window on
  # the other side takes the pin in through that wire, finds no access point inside itself and stops with
  # DRT-1231. On R10's routed database 534 pins are joined so, among them the three that stopped the router.
  # Their nets lose their wires as well and are routed again on their old guides, which still fit, since no
  # cell of theirs moved.
  set grid [[$block getGCellGrid] getGridX]
  set window_size [expr {7 * ([lindex $grid 1] - [lindex $grid 0])}]
  proc window {x y} {
    global window_size
    return [expr {$x / $window_size}],[expr {$y / $window_size}]
  }
  # A master's pin box placed with its instance: x0 y0 x1 y1.
  proc pin_box {inst geometry} {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set xs [list [$geometry xMin] [$geometry xMax]]
    set ys [list [$geometry yMin] [$geometry yMax]]
    if {[$inst getOrient] in {MY R180}} {
      set xs [list [expr {$width - [lindex $xs 1]}] [expr {$width - [lindex $xs 0]}]]
    }
    if {[$inst getOrient] in {MX R180}} {
      set ys [list [expr {$height - [lindex $ys 1]}] [expr {$height - [lindex $ys 0]}]]
    }
    return [list [expr {$x + [lindex $xs 0]}] [expr {$y + [lindex $ys 0]}] [expr {$x + [lindex $xs 1]}] \
      [expr {$y + [lindex $ys 1]}]]
  }

  set bars_by_net {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[window [$box xMin] [$box yMin]] eq [window [$box xMax] [$box yMax]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne "NULL" && [[$geometry getTechLayer] getName] eq "M2"} {
            dict lappend bars_by_net [$net getName] [list $iterm [pin_box $inst $geometry]]
          }
        }
      }
    }
  }
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set split_pins {}
  dict for {name bars} $bars_by_net {
    set net [$block findNet $name]
    set wire_boxes {}
    set iterator [odb::new_dbWirePathItr]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set layers [list [[[$shape getTechVia] getBottomLayer] getName] [[[$shape getTechVia] getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        if {"M2" in $layers} {
          lappend wire_boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    odb::delete_dbWirePathItr $iterator
    foreach bar $bars {
      lassign $bar iterm pin
      lassign $pin x0 y0 x1 y1
      lassign [[$iterm getInst] getLocation] x y
      set access {}
      foreach point [$iterm getPrefAccessPoints] {
        lassign [$point getPoint] dx dy
        dict set access [window [expr {$x + $dx}] [expr {$y + $dy}]] 1
      }
      foreach wire_box $wire_boxes {
        lassign $wire_box a0 b0 a1 b1
        if {$a0 > $x1 || $x0 > $a1 || $b0 > $y1 || $y0 > $b1} continue
        set low [window [expr {max($a0, $x0)}] [expr {max($b0, $y0)}]]
        set high [window [expr {min($a1, $x1)}] [expr {min($b1, $y1)}]]
        if {$low ne $high && !([dict exists $access $low] && [dict exists $access $high])} {
          dict set split_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $net
        }
      }
    }
  }
  dict for {name net} $split_pins {
    dict set routed_again [$net getName] $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  step_done window_pins

  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt -verbose
  step_done global_route

  # DETAILED ROUTE
  # The router can stop with DRT-1231 (a pin without access point) on a pin whose net it did not touch: in R25
  # the first run stopped so in its third iteration, twice, on a scan-enable pin beside two split buffers. Giving
  # that net alone to the next run left it stuck at 813 to 854 violations. So after such a stop, or a run that
  # leaves more violations than reroute_net_limit nets, every net loses its wires and the next run routes the
  # whole block again on the guides that the incremental global route kept and updated. Fewer violations left go
  # to the next run by their nets.
  proc destroy_all_wires {} {
    global block routed_again
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      dict set routed_again [$net getName] $net
      odb::dbWire_destroy [$net getWire]
    }
  }
  set attempts 3
  for {set router_runs 1} {$router_runs <= $attempts} {incr router_runs} {
    set route_log $reports/eco_route_$router_runs.log
    file delete $reports/eco_route_drc.rpt
    set command [list detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $route_end_iter -verbose 1]
    if {![catch {tee -file $route_log $command} message]} {
      set left [marker_nets $reports/eco_route_drc.rpt]
      if {[dict size $left] == 0 || $router_runs == $attempts} {
        break
      }
      if {[dict size $left] > $reroute_net_limit && !$full_reroute} {
        destroy_all_wires
        set full_reroute $router_runs
        continue
      }
      dict for {name net} $left {
        dict set routed_again $name $net
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      continue
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read [open $route_log]]]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0 || $router_runs == $attempts} {
      error "detailed routing failed, see $route_log: $message"
    }
    foreach {line name} $pins {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "DRT-1231 names $name, which is not a connected pin"
      }
    }
    if {!$full_reroute} {
      destroy_all_wires
      set full_reroute $router_runs
      continue
    }
    foreach {line name} $pins {
      set net [[$block findITerm $name] getNet]
      dict set routed_again [$net getName] $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  if {[file exists $reports/eco_route_drc.rpt]} {
    set source [open $reports/eco_route_drc.rpt]
    foreach line [split [read $source] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $source
  }
  # Violations still left after the last router run are written to the summary and stay for the sign-off DRC to
  # judge on the GDS; the stage does not stop on them.
  if {$markers} {
    puts "WARNING: detailed routing left $markers violations, see $reports/eco_route_drc.rpt"
  }
  step_done detailed_route
}

# LAYOUT CHECK
# No cell may be lost or change its cell other than by flavour or by slew repair, every added cell must be
# approved, and every net that joins two pins must have wires.
dict for {name before} $masters_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the ECO removed $name"
  }
  set after [[$inst getMaster] getName]
  regsub {_(L|R|SL)$} $before {} stem_before
  regsub {_(L|R|SL)$} $after {} stem_after
  if {$stem_before ne $stem_after && !([dict exists $resized $name] && [dict get $resized $name] eq $after)} {
    error "$name changed from $before to $after"
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $masters_before [$inst getName]] && [[$inst getMaster] getName] in $dont_use} {
    error "[$inst getName] is a [[$inst getMaster] getName], which is not approved"
  }
}
check_wires

write_db $out/eco.odb
step_done checkpoint

# EXTRACTED TIMING AFTER THE ECO
# After the checkpoint, because extraction drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
read_spef $out/eco.spef
read_constraints
report_corners $reports/eco_slack.txt $scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
set violations {}
foreach section {slew capacitance fanout} {
  dict set violations $section 0
}
set section ""
foreach line [split [read [open $reports/eco_electrical.txt]] "\n"] {
  if {[regexp {^max (slew|capacitance|fanout)$} [string trim $line] -> section]} continue
  if {[string match "*(VIOLATED)" $line]} {
    if {$section eq ""} {
      error "violation outside a section in $reports/eco_electrical.txt"
    }
    dict incr violations $section
  }
}
step_done extraction

# SUMMARY
set flavours {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set file [open $reports/eco_summary.txt w]
puts $file "physical edits $physical"
puts $file "swaps $swaps"
puts $file "slew pins at start $slew_start"
puts $file "nets split [dict size $split_nets] with $split_buffers buffers"
puts $file "resized [dict size $resized]"
puts $file "slew pins left unrepaired [llength $slew_left]"
puts $file "hold buffers $hold_buffers"
puts $file "hold endpoints left [llength $hold_left]"
puts $file "clock leaf clones $clones, clock drivers moved [dict size $clone_moved]"
puts $file "cells added $cells_added"
puts $file "nets of added or resized cells $edited_nets"
puts $file "pins joined across a router window [dict size $split_pins]"
puts $file "routing stage violations $stage_markers on [dict size $violation_nets] nets"
puts $file "nets routed again [dict size $routed_again]"
puts $file "detailed route runs $router_runs"
puts $file "whole block routed again after run $full_reroute"
puts $file "router violations $markers"
puts $file "violations after the ECO $violations"
puts $file "cells by flavour $flavours"
puts $file "seconds at end of step $step_times"
close $file
