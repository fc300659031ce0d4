source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_design $out/cts.odb

set block [ord::get_db_block]
set reports $out/reports

# ROUTING LAYERS
# M1 holds the cells' pins and rails, so global routing starts on M2, as in the kit's own flow.
# M8 and M9 carry only the supply straps.
set top_signal_layer [lindex $signal_layers 1]
set_routing_layers -signal M2-$top_signal_layer -clock [join $clock_layers -]
# M5 to M7 keep more of their tracks than the lower layers. With 0.25 on every layer, 33 clock nets detoured round
# the crowded west edge and hold at global route was -107.5 / -99.5 ps (SS / FF). With 0.1 above M4, 5 nets did and
# hold was -9.5 / -50.5 ps, with no overflow (trial on R08's clock tree).
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-$top_signal_layer 0.10

# Parasitics from the global routes. A net whose route misses one of its pins is timed on a broken tree, so the
# estimate stops the stage instead of warning (EST-0026).
proc estimate_from_routes {} {
  utl::redirectStringBegin
  set failed [catch {estimate_parasitics -global_routing} message]
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {$failed} {
    error $message
  }
  set missing [regexp -all {EST-0026} $messages]
  if {$missing} {
    error "$missing pins have no global route"
  }
  # The port budgets count from the register nearest the mean clock arrival, which the SDC chooses when it is
  # read. Read at load, before any parasitics, it chose a register that is early on the routed clock wires, so
  # every input path read short at FF: on R18's clock tree with placement estimates, hold at FF was -23.3 ps
  # (TNS -7,333.8 ps) against the register chosen at load and -9.5 ps (TNS -336.9 ps) once the SDC was read
  # again, and the stage's hold repair had added one or two buffers behind most input pins (R17: 2,568 to 3,368).
  # So the SDC is read again on each new set of routes.
  read_constraints
}

# GLOBAL ROUTE
global_route -congestion_report_file $reports/route_congestion_first.rpt -verbose
estimate_from_routes
report_corners $reports/global_route_pre_repair.txt

# REPAIR ON GLOBAL ROUTES
# Only the nets that the repair and legalization change are routed again, and every other net keeps the route
# that the repair was timed on. Routing the whole netlist again took back 90 ps of setup that the repair had met
# (R11), and moved hold as far.
set cells_before [llength [$block getInsts]]

# Port nets take no repair buffer. Their port buffers sit beside the pins and are sized to the wire; a hold buffer
# on the port side of one drove the 47.6 fF port wire at 394 ps and cost that input 108.8 ps of setup (trial on
# R13's clock tree). Hold on an input path is repaired behind the port buffer.
set port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  $net setDoNotTouch 1
  incr port_nets
}
puts "port nets kept from repair: $port_nets"

# A hold repair that stops improving is ended after this many iterations: in R13 it stayed at the same TNS for
# about 2,850 iterations on an endpoint that it never buffered. What it leaves goes to the routed ECO.
set hold_iterations 600

# The cells that drive the clock tree's nets: its buffers and the clock gates, as placed by the tree builder.
proc clock_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend cells $inst
        break
      }
    }
  }
  if {[llength $cells] == 0} {
    error "no cell drives a clock net"
  }
  puts "clock cells kept in place: [llength $cells]"
  return $cells
}

proc repair_round {round {hold 1}} {
  global block reports route_slew_margin route_cap_margin route_setup_margin route_hold_margin hold_iterations
  global_route -start_incremental

  # Electrical repair first, on the routed wire lengths: 148 pins were over the slew limit after detailed routing
  # in R10, where only the placement estimates had been repaired.
  # scan_en is freed as in the placement and clock-tree stages, since the resizer leaves a constant net alone: with
  # the clock gates spread by their padding, 50 test-enable pins of reverse-map clock gates were at up to 355 ps
  # (trial V6 on R14's placement).
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin -verbose
  set_case_analysis 0 [get_ports scan_en]

  # Setup, then hold. Hold repair keeps the setup margin, so no hold buffer gives back what setup repair gained.
  repair_timing -setup -setup_margin $route_setup_margin -max_passes 50 -verbose
  # A cap of 3% ended the hold repair on R11's tree with -21.7 ps left at FF (RSZ-0060), so the cap is 5%.
  if {$hold} {
    set hold_buffer_percent 5.0
    set capped [catch {repair_timing -hold -hold_margin $route_hold_margin -setup_margin $route_setup_margin \
      -max_buffer_percent $hold_buffer_percent -max_iterations $hold_iterations -verbose} message]
    if {$capped && ![string match *RSZ-0060* $message]} {
      error $message
    }
  }
  report_corners $reports/global_route_round_${round}_repaired.txt

  # Every cell is legalized, not only the new and resized ones. With the others locked, new cells moved up to 19 um
  # and setup fell from +10.3 to -113.7 ps once their nets were routed (trial on R11's clock tree).
  # The clock buffers and gates are the exception: they stay where the tree put them, so that no net of the tree
  # is routed again. A gate or buffer moved by half a micron had its net routed again in the crowded reverse-map
  # window, and the second round then left slot gates (ICGx1) driving a detoured net: slot 102 of bank 0 clocked
  # 163 ps late (trial T8), slot 49 at 382 ps of slew (trial T9).
  set clock_cells [clock_cells]
  foreach inst $clock_cells {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $clock_cells {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental -verbose
  estimate_from_routes
  report_corners $reports/global_route_round_${round}.txt
}

# Two rounds with hold repair. Legalization after the first repair moved cells, and routing their nets again took
# the repair's own figures (+10.3 ps setup, -10.7 ps FF hold) to -5.7 and -36.7 ps (R13). The second round repairs
# on those routes and changes far fewer nets (2,270 against 31,639 in the trial on R13's clock tree), so little
# moves after it.
repair_round 1

# SCAN-ENABLE FANOUT
# Between the first and second repair rounds, so that the rounds after it repair what the new cells and the
# legalization change: run after the third round in trial T7, these edits left 9 slew pins over the limit and
# -1.2 ps of hold at FF that no round repaired.
# The repair builds scan_en's distribution as a chain of large buffers, each driving 35 to 85 scan-enable pins of
# reverse-map slots and the next buffer, and after detailed routing those pins were over the slew limit (93 at SS
# in R20). A net of the distribution with more than scan_enable_fanout loads is split here, while its wires are
# still global routes, so that the routed database needs no fanout repair.
source $::env(FLOW_DIR)/fanout.tcl
set split_cell BUFx6f_ASAP7_75t_R
set scan_link_cell BUFx2_ASAP7_75t_R
set dont_use [split [string trim [read [open $::env(CELLS)/dont_use.txt]]] "\n"]
foreach cell [list $split_cell $scan_link_cell] {
  if {$cell in $dont_use || [llength [get_lib_cells */$cell]] == 0} {
    error "$cell is not approved"
  }
}
proc scan_enable_nets {} {
  set nets {}
  set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL" && ![dict exists $nets [[$output getNet] getName]]} {
        lappend pending [$output getNet]
      }
    }
  }
  return $nets
}

# Only a net whose worst load is over scan_enable_slew at SS on the global routes is split: splitting every net
# over scan_enable_fanout loads put 912 buffers on 420 nets into the reverse-map windows in trial T8, beside the
# slots' clock buffers. The routed slews of R20 came out up to 60% over the global-route estimate.
set scan_enable_slew 160.0                            ;# ps at SS, half the Liberty limit
proc worst_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Only the new cells are legalized, with every other cell locked where it is, so that no clock buffer or gate of
# the crowded reverse-map windows moves (trial T8: slot 102 clocked 163 ps late after a full legalization).
proc legalize_new_cells {} {
  global block cells_before_edit
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before_edit [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

set cells_before_edit {}
foreach inst [$block getInsts] {
  dict set cells_before_edit [$inst getName] 1
}
unset_case_analysis [get_ports scan_en]
set split_nets {}
dict for {name net} [scan_enable_nets] {
  if {[llength [$net getITerms]] - 1 > $scan_enable_fanout && [worst_load_slew $net] > $scan_enable_slew} {
    dict set split_nets $name $net
  }
}
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
set split_count 0
set log [open $reports/global_route_scan_enable.txt w]
dict for {name net} $split_nets {
  if {[$net isDoNotTouch]} {
    error "scan_en net $name drives [expr {[llength [$net getITerms]] - 1}] loads but is kept from repair"
  }
  puts $log [join [split_fanout $net $scan_enable_fanout $split_cell scan_enable split_count] "\n"]
}
puts $log "buffers added $split_count"
close $log

# SCAN LINKS ACROSS DISTANT CLOCKS
# A scan link whose capturing flop is clocked much later than its launching flop loses hold between the global
# routes and extraction, as the clock wires of the two subtrees settle differently. In R20 the link from
# u_walker.g_walk[14].fault_q into u_rmap.g_bank[1].g_slot[3].value_q[0]/SI, with the capture clock about 112 ps
# after the launch at SS, met hold here and missed it by 22.0 ps at SS after routing, with no cell between the two
# flops. Such links keep a larger margin, by an RVT buffer ahead of SI for each round in which they lack it. The
# buffers cost the shift path little: it has 10 ns at 100 MHz, and the functional mode holds scan_en low.
set scan_link_skew 40.0                               ;# ps at SS, capture clock after launch clock
set scan_link_margin 30.0                             ;# ps of hold at SS and FF
set scan_link_rounds 2
proc clock_pin_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict size $times] != 1} {
    return ""
  }
  return [expr {[dict get [lindex [dict values $times] 0] ss] * 1e12}]
}
proc distant_scan_links {} {
  global scan_link_skew scan_link_margin
  set top [sta::top_instance]
  set links {}
  foreach scene {ss ff} {
    foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max $scan_link_margin \
                   -group_path_count 20000 -endpoint_path_count 1] {
      set pin [$end pin]
      if {[$pin instance] eq $top || [get_property $pin lib_pin_name] ne "SI"} continue
      set launch ""
      foreach path_pin [lrange [[$end path] pins] 1 end] {
        if {[$path_pin instance] eq $top} break
        if {[string equal -nocase [get_property $path_pin lib_pin_name] clk]} {
          set launch $path_pin
          break
        }
      }
      if {$launch eq ""} continue
      set capture [get_pins -of_objects [$pin instance] -filter "lib_pin_name == CLK"]
      set launch_time [clock_pin_arrival $launch]
      set capture_time [clock_pin_arrival $capture]
      if {$launch_time eq "" || $capture_time eq "" || $capture_time - $launch_time <= $scan_link_skew} continue
      dict set links [get_full_name $pin] [list $pin [sta::time_sta_ui [$end slack]] \
        [expr {$capture_time - $launch_time}]]
    }
  }
  return $links
}

set scan_link_buffers 0
set log [open $reports/global_route_scan_links.txt w]
for {set round 1} {$round <= $scan_link_rounds} {incr round} {
  if {$round > 1} {
    global_route -start_incremental
  }
  set links [distant_scan_links]
  dict for {name link} $links {
    lassign $link pin slack skew
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    incr scan_link_buffers
    insert_buffer -buffer_cell $scan_link_cell -load_pins $pin -buffer_name scan_link_buffer_$scan_link_buffers \
      -net_name scan_link_net_$scan_link_buffers -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    puts $log [format "round %d %s hold %.1f ps, capture %.1f ps after launch" $round $name $slack $skew]
  }
  puts $log "round $round buffers [dict size $links]"
  flush $log
  legalize_new_cells
  global_route -end_incremental -verbose
  estimate_from_routes
  if {[dict size $links] == 0} break
}
puts $log "buffers added $scan_link_buffers"
close $log
report_corners $reports/global_route_scan_links_slack.txt

# SECOND AND THIRD ROUNDS
repair_round 2
# A third round repairs setup and slew only, on the second round's routes, and adds no hold buffer. In R16 the
# hold buffers on the miss inputs of port 2 (from the clock-tree stage and the second round) took detoured routes
# of 35 to 39 fF, and setup went from the repair's +10.4 ps to -191.1 ps once they were routed; a third round
# without hold repair sized and buffered those nets, for -30.9 ps on one endpoint and hold unchanged (trial G1 on
# R16's clock tree).
repair_round 3 0
global_connect
check_supply

# REPORTS
estimate_from_routes
report_corners $reports/global_route_slack.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/global_route_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/global_route_hold.txt
report_checks -path_delay min -scenes ss -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 >> $reports/global_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.txt
set file [open $reports/global_route_slack.txt a]
puts $file "cells added [expr {[llength [$block getInsts]] - $cells_before}]"
puts $file "slew violations [sta::max_slew_violation_count]"
puts $file "capacitance violations [sta::max_capacitance_violation_count]"
puts $file "fanout violations [sta::max_fanout_violation_count]"
close $file
report_clock_skew -setup > $reports/global_route_skew.txt
report_clock_skew -hold >> $reports/global_route_skew.txt
report_clock_latency >> $reports/global_route_skew.txt
write_db $out/global_route.odb
