source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/ports.tcl
load_design $out/clock_tree.odb

set block [ord::get_db_block]
set reports $out/reports

# SRAM CLOCK PINS
# Written by the tree-building session (clock_tree.tcl), which took them off the clock net: instance, pin, port.
set sram_clock_pins {}
set file [open $out/clock_tree_srams.txt]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line name pin port
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [llength $line] != 3} {
    error "clock_tree_srams.txt: cannot read '$line'"
  }
  lappend sram_clock_pins [list [$inst findITerm $pin] $port]
}
close $file
if {[llength $sram_clock_pins] == 0} {
  error "clock_tree_srams.txt lists no SRAM clock pin"
}
set file [open $out/clock_tree_cells.txt]
set cells_before [string trim [read $file]]
close $file

# REGISTER TREE NETS
source $::env(FLOW_DIR)/crossing.tcl

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The clock port behind a net, through buffers only; empty where a clock gate or other cell intervenes.
proc buffered_from {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
  set root [buffered_from $net]
  if {$root ne "" && [string match *${root}_regs [$net getName]]} {
    dict lappend tree_nets $root [list $net [$driver getInst] [lrange [$driver getAvgXY] 1 2]]
  }
}

# FIRST LEVEL OF THE SMALL GATED SUBTREES
# The tree builder gives each reverse-map slot gate (nine flops) a buffer that drives two leaf buffers, and 267 of
# the 289 clock buffers in the crowded west window x 0-20, y 20-40 um stood behind clock gates (R19's tree). The
# first buffer is removed where it drives at most two leaf buffers and at most gated_top_sinks registers, and the
# gate drives the leaf buffers itself: on R19's tree (probe, placement estimates) the slot flops' median arrival at
# SS went from 487.3 to 487.4 ps and the worst slew at a slot flop from 48.0 to 51.3 ps, for 512 clock buffers and
# nets fewer. Driving the flops from the gate alone gave 130.8 ps of slew.
set gated_top_sinks 16
proc subtree_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      incr count [subtree_sinks [[$inst findITerm Y] getNet]]
    } else {
      incr count
    }
  }
  return $count
}
proc input_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
set gated_top_removed 0
foreach gate [$block getInsts] {
  set gclk [$gate findITerm GCLK]
  if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} continue
  set net [$gclk getNet]
  set loads [input_iterms $net]
  if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} continue
  set top [[lindex $loads 0] getInst]
  set below_net [[$top findITerm Y] getNet]
  if {$below_net eq "NULL"} continue
  set below [input_iterms $below_net]
  if {[llength $below] == 0 || [llength $below] > 2} continue
  set leaf_buffers 1
  foreach iterm $below {
    if {![is_buffer [$iterm getInst]]} {
      set leaf_buffers 0
    }
  }
  if {!$leaf_buffers || [subtree_sinks $below_net] > $gated_top_sinks} continue
  foreach iterm $below {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $top
  odb::dbNet_destroy $below_net
  incr gated_top_removed
}
puts "gated subtrees' first buffers removed: $gated_top_removed"

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, so the SDC is read again now that it exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
sta::worst_slack_cmd max

# CLOCK BUFFER SIZES
# The tree builder gives most of its buffers the root buffer's size, BUFx12, also on the gated subtrees of the
# reverse-map slots, whose nets drive a few flops: in R14, 2,731 of the 3,398 clock buffers were BUFx12, 1,541 clock
# buffers stood on slot clocks, and in the most crowded 10 um bin 87 of them stood among 127 flops. Each buffer behind
# a clock gate is set to the smallest of clock_buffers that keeps the slew at every pin that it drives within
# clock_buffer_slew at SS. The buffers ahead of the gates stay as built: sized down as well on R14's tree, they took
# the mean arrival at SS from 424.6 to 499.5 ps. The gated registers were clocked before the others (median at SS,
# 420 against 450 ps), so later gated subtrees narrow the spread: sized behind the gates only on R14's tree (2,782
# buffers smaller, 348 um2 less), the gated median went to 432 ps and the spread of all arrivals at FF (1st to 99th
# percentile) from 51 to 47 ps.
set clock_buffer_slew 35.0                            ;# ps at SS; sign-off's clock slew limit is 60 ps at TT

proc sta_name {inst} {
  return [string map {[ \\[ ] \\]} [string map {\\ {}} [$inst getName]]]
}

proc load_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [sta_name $inst]/Y]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# True for a buffer whose input comes from a clock gate through buffers only.
proc behind_gate {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      return 1
    }
    if {![is_buffer $inst]} {
      return 0
    }
  }
}

set sized_clock_buffers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![behind_gate $inst]} continue
  set master [[$inst getMaster] getName]
  set position [lsearch -exact $clock_buffers $master]
  if {$position <= 0} continue
  set cell [get_cells [sta_name $inst]]
  foreach candidate [lrange $clock_buffers 0 [expr {$position - 1}]] {
    replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
    if {[load_slew $inst] <= $clock_buffer_slew} {
      dict incr sized_clock_buffers "$master $candidate"
      set master ""
      break
    }
  }
  if {$master ne ""} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
  }
}
set file [open $reports/cts_clock_buffers.txt w]
dict for {change count} $sized_clock_buffers {
  puts $file "$change $count"
}
close $file
estimate_parasitics -placement
sta::worst_slack_cmd max

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM gets a leaf buffer of its own on the register tree. Its feed net is chosen by measured arrival so
# that the SRAM is clocked 20 to 40 ps at SS ahead of the earliest register that drives its data and control
# inputs, which the 50 ps hold of the SRAM inputs needs. The choice is measured and corrected twice.
set sram_leaf_buffer BUFx8_ASAP7_75t_L
set sram_lead 30                                      ;# ps at SS, aimed ahead of the earliest feeding register
set sram_lead_window {20 40}
set sram_buffer_delay 50                              ;# ps at SS, first guess of the leaf buffer's stage

proc arrival_ps {pin_name scene} {
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  if {[llength $pin] != 1} {
    error "$pin_name names [llength $pin] pins"
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict size $times] != 1} {
    error "$pin_name has [dict size $times] clocks"
  }
  return [expr {[dict get [lindex [dict values $times] 0] $scene] * 1e12}]
}

proc feeding_clock_pins {name} {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {![string match *clk [get_property $pin lib_pin_name]]} {
      lappend inputs $pin
    }
  }
  set pins {}
  foreach cell [get_fanin -to $inputs -flat -only_cells -startpoints_only] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
    lappend pins "[get_full_name $cell]/CLK"
  }
  if {[llength $pins] == 0} {
    error "no register feeds $name"
  }
  return $pins
}

proc feed_net {candidates x y wanted} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net inst location
    if {[string match clknet_sram* [$net getName]] || [string match clknet_port* [$net getName]]} continue
    set error [expr {abs([arrival_ps [$inst getName]/Y ss] - $wanted)}]
    set distance [ord::dbu_to_microns [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]]
    set score [expr {$error + 0.1 * $distance}]          ;# 0.1 ps per um breaks ties towards short wires
    if {$best eq "" || $score < [lindex $best 1]} {
      set best [list $net $score]
    }
  }
  return [lindex $best 0]
}

set sram_pins {}
set sram_ports {}
foreach entry $sram_clock_pins {
  lassign $entry iterm port
  dict lappend sram_pins [[$iterm getInst] getName] $iterm
  dict set sram_ports [[$iterm getInst] getName] $port
}

set sram_buffers {}
set sram_count 0
dict for {name iterms} $sram_pins {
  set port [dict get $sram_ports $name]
  if {![dict exists $tree_nets $port]} {
    error "no net of the $port register tree was found"
  }
  set feeders [feeding_clock_pins $name]
  set earliest [tcl::mathfunc::min {*}[lmap pin $feeders {arrival_ps $pin ss}]]
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set parent [feed_net [dict get $tree_nets $port] $x $y [expr {$earliest - $sram_lead - $sram_buffer_delay}]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_leaf_buffer] clkbuf_sram_$sram_count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block clknet_sram_$sram_count]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  foreach iterm $iterms {
    $iterm connect $leaf
  }
  incr sram_count
  dict set sram_buffers $name [list $buffer $feeders]
}

# Measured stage delays replace the guess, and a buffer whose SRAM is outside the window moves to a better net.
foreach round {1 2} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set moves 0
  dict for {name entry} $sram_buffers {
    lassign $entry buffer feeders
    set clock_pin "$name/[[[lindex [dict get $sram_pins $name] 0] getMTerm] getName]"
    set earliest [tcl::mathfunc::min {*}[lmap pin $feeders {arrival_ps $pin ss}]]
    set lead [expr {$earliest - [arrival_ps $clock_pin ss]}]
    if {$lead >= [lindex $sram_lead_window 0] && $lead <= [lindex $sram_lead_window 1]} continue
    set input [$buffer findITerm A]
    set stage [expr {[arrival_ps $clock_pin ss] - [arrival_ps "[[[driver_of [$input getNet]] getInst] getName]/Y" ss]}]
    lassign [$buffer getLocation] x y
    set parent [feed_net [dict get $tree_nets [dict get $sram_ports $name]] $x $y \
      [expr {$earliest - $sram_lead - $stage}]]
    if {$parent ne [$input getNet]} {
      $input disconnect
      $input connect $parent
      incr moves
    }
  }
  if {$moves == 0} break
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set hung [open $reports/cts_sram_clocks.txt w]
puts $hung [format "%-32s %-34s %8s %10s %10s %10s %8s %8s" sram feed_net feeders first_ss mean_ss sram_ss lead_ss lead_ff]
dict for {name entry} $sram_buffers {
  lassign $entry buffer feeders
  set clock_pin "$name/[[[lindex [dict get $sram_pins $name] 0] getMTerm] getName]"
  set times {}
  foreach scene {ss ff} {
    set arrivals [lmap pin $feeders {arrival_ps $pin $scene}]
    dict set times $scene first [tcl::mathfunc::min {*}$arrivals]
    dict set times $scene mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set times $scene sram [arrival_ps $clock_pin $scene]
  }
  puts $hung [format "%-32s %-34s %8d %10.1f %10.1f %10.1f %8.1f %8.1f" $name [[[$buffer findITerm A] getNet] getName] \
    [llength $feeders] [dict get $times ss first] [dict get $times ss mean] [dict get $times ss sram] \
    [expr {[dict get $times ss first] - [dict get $times ss sram]}] \
    [expr {[dict get $times ff first] - [dict get $times ff sram]}]]
}
close $hung
read_constraints
check_constraints

# PORT REGISTERS NEAR THE MEAN ARRIVAL
# A register on a port path must be clocked within 62.5 ps of its clock's mean arrival. The memory command
# registers were the latest sinks of the tree, 114 ps after the mean at SS (R09). Port registers on a leaf of the
# register tree more than 40 ps from the mean at SS leave that leaf, and those of one leaf get a leaf buffer of
# their own, fed like the SRAMs' from the tree net whose measured arrival suits them. Input port registers are left
# to the next step.
set port_window 40.0                                  ;# ps at SS
set port_leaf_buffer BUFx4_ASAP7_75t_L
set port_buffer_delay 35.0                            ;# ps at SS, first guess of the leaf buffer's stage

set port_flops [port_registers]
set input_flops {}
dict for {flop ports} $port_flops {
  set input 1
  foreach port $ports {
    if {[get_property [get_ports $port] direction] ne "input"} {
      set input 0
    }
  }
  if {$input} {
    dict set input_flops $flop 1
  }
}

# Port registers outside the window, by leaf net; those behind a clock gate stay where they are.
proc late_port_leaves {} {
  global port_flops port_window input_flops
  set leaves {}
  set gated 0
  set means {}
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins corner_means
    set mean [expr {[dict get $corner_means ss] * 1e12}]
    dict set means $name $mean
    dict for {pin corners} $pins {
      set arrival [expr {[dict get $corners ss] * 1e12}]
      set flop [get_full_name [$pin instance]]
      if {abs($arrival - $mean) <= $port_window || ![dict exists $port_flops $flop] || [dict exists $input_flops $flop]} continue
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {[buffered_from $net] eq ""} {
        incr gated
        continue
      }
      dict lappend leaves [$net getName] [list $iterm $name $arrival]
    }
  }
  return [list $leaves $gated $means]
}

# Mean arrival at SS of the registers on a port leaf buffer's net.
proc leaf_mean {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend arrivals [arrival_ps "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" ss]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

estimate_parasitics -placement
lassign [late_port_leaves] port_leaves gated_port_flops port_means
set port_buffers {}
set port_count 0
dict for {leaf_name entries} $port_leaves {
  set root [buffered_from [$block findNet $leaf_name]]
  set x 0
  set y 0
  foreach entry $entries {
    lassign [[lindex $entry 0] getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $entries]}]
  set y [expr {$y / [llength $entries]}]
  set mean [dict get $port_means [lindex $entries 0 1]]
  set parent [feed_net [dict get $tree_nets $root] $x $y [expr {$mean - $port_buffer_delay}]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_leaf_buffer] clkbuf_port_$port_count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block clknet_port_$port_count]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  foreach entry $entries {
    [lindex $entry 0] connect $leaf
  }
  incr port_count
  dict set port_buffers [$buffer getName] [list $root $mean $leaf_name [llength $entries] \
    [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / [llength $entries]}]]
}

# Measured stage delays replace the guess, as for the SRAMs.
foreach round {1 2} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set moves 0
  dict for {name entry} $port_buffers {
    lassign $entry root mean
    set buffer [$block findInst $name]
    set input [$buffer findITerm A]
    set output_net [[$buffer findITerm Y] getNet]
    set arrival [leaf_mean $output_net]
    if {abs($arrival - $mean) <= $port_window / 2} continue
    set stage [expr {$arrival - [arrival_ps "[[[driver_of [$input getNet]] getInst] getName]/Y" ss]}]
    lassign [$buffer getLocation] x y
    set parent [feed_net [dict get $tree_nets $root] $x $y [expr {$mean - $stage}]]
    if {$parent ne [$input getNet]} {
      $input disconnect
      $input connect $parent
      incr moves
    }
  }
  if {$moves == 0} break
}

# A leaf buffer whose registers all left drives nothing now and is removed.
set removed_leaves 0
foreach leaf_name [dict keys $port_leaves] {
  set old_leaf [$block findNet $leaf_name]
  if {[llength [$old_leaf getITerms]] > 1} continue
  odb::dbInst_destroy [[driver_of $old_leaf] getInst]
  odb::dbNet_destroy $old_leaf
  incr removed_leaves
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set hung [open $reports/cts_port_clocks.txt w]
puts $hung "port registers [dict size $port_flops], outside the window behind clock gates $gated_port_flops"
puts $hung "leaf buffers left without registers and removed $removed_leaves"
puts $hung [format "%-18s %-34s %-34s %6s %10s %10s %10s" buffer feed_net old_leaf flops mean_ss before_ss after_ss]
dict for {name entry} $port_buffers {
  lassign $entry root mean leaf_name count before
  set buffer [$block findInst $name]
  puts $hung [format "%-18s %-34s %-34s %6d %10.1f %10.1f %10.1f" $name [[[$buffer findITerm A] getNet] getName] \
    $leaf_name $count $mean $before [leaf_mean [[$buffer findITerm Y] getNet]]]
}
close $hung
read_constraints
check_constraints

# INPUT PORT REGISTERS AHEAD OF THE MEAN
# An input's minimum delay counts from the reference register's early latency, and its register's hold from its own
# late latency. The two clock paths part at the clock port, so there is no reconvergence credit, and an input
# register clocked at the mean needs some 45 ps of data path at FF: R16's tree had 3,526 hold buffers between the
# input pins and their registers, three to six behind each pin, crowding the pin edges. Input port registers are
# clocked input_lead ps at SS ahead of the mean instead, within the 62.5 ps that a port register may be from it.
# Each group (the registers behind a clock gate of their own, which move with the gate, or the free input registers
# of one leaf net) is fed from the net one or more buffers up its own branch of the tree. Each round predicts every
# group's arrival from the measured arrivals at those buffers, and one timing update then measures them all. Leaf
# buffers fed from register-tree nets by a guessed stage delay missed the target by up to 70 ps for both kinds
# (trial C1, and trial T1 on R16's placement).
set input_lead 25.0                                   ;# ps at SS
set input_window 8.0                                  ;# ps at SS either side of the target
set input_gate_share 0.75                             ;# of a gate's registers, at least
set input_levels 3                                    ;# buffers up the branch, at most

proc gate_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
        lappend sinks "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc sinks_mean {sinks scene} {
  set arrivals [lmap pin $sinks {expr {[catch {arrival_ps $pin $scene} time] ? [continue] : $time}}]
  if {[llength $arrivals] == 0} {
    error "no clock reaches [lindex $sinks 0]"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# A clock net and the nets above it through buffers, with the SS arrival at each net's driver.
proc branch_nets {net levels} {
  set branch {}
  for {set level 0} {$level <= $levels} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    lappend branch [list $net [arrival_ps "[string map {\\ {}} [[$driver getInst] getName]]/Y" ss]]
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} break
  }
  return $branch
}

# Registers that the timer sees unclocked (a gate whose enable is tied) are left out.
estimate_parasitics -placement
sta::worst_slack_cmd max
set input_groups {}
foreach inst [$block getInsts] {
  if {[$inst findITerm GCLK] eq "NULL"} continue
  set sinks [lmap pin [gate_sinks $inst] {expr {[catch {arrival_ps $pin ss}] ? [continue] : $pin}}]
  set inputs [llength [lmap pin $sinks {expr {[dict exists $input_flops [file dirname $pin]] ? 1 : [continue]}}]]
  if {[llength $sinks] == 0 || $inputs < $input_gate_share * [llength $sinks]} continue
  set net [[$inst findITerm CLK] getNet]
  set root [buffered_from $net]
  set branch [branch_nets $net $input_levels]
  if {$root eq "" || [llength $branch] < 2} continue
  dict set input_groups [$inst getName] [list [list [$inst findITerm CLK]] $sinks $root $branch]
}
set free_leaves {}
dict for {flop found} $input_flops {
  set inst [$block findInst [string map {[ \\[ ] \\]} $flop]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $flop]
  }
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
  set iterm [$inst findITerm CLK]
  if {[buffered_from [$iterm getNet]] eq "" || [catch {arrival_ps $flop/CLK ss}]} continue
  dict lappend free_leaves [[$iterm getNet] getName] [list $iterm $flop/CLK]
}
dict for {leaf entries} $free_leaves {
  set net [$block findNet $leaf]
  set branch [branch_nets $net $input_levels]
  if {[llength $branch] < 2} continue
  dict set input_groups $leaf [list [lmap entry $entries {lindex $entry 0}] [lmap entry $entries {lindex $entry 1}] \
    [buffered_from $net] $branch]
}

set input_means {}
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins corner_means
  dict set input_means $name [dict map {scene value} $corner_means {expr {$value * 1e12}}]
}

# Each entry: clock pins that move, registers, clock, branch, SS and FF arrival before, and the branch level used.
dict for {name entry} $input_groups {
  lassign $entry iterms sinks
  dict set input_groups $name [concat $entry [list [sinks_mean $sinks ss] [sinks_mean $sinks ff] 0]]
}
foreach round {1 2 3} {
  set moves 0
  dict for {name entry} $input_groups {
    lassign $entry iterms sinks root branch before before_ff level
    set target [expr {[dict get $input_means $root ss] - $input_lead}]
    set arrival [sinks_mean $sinks ss]
    if {abs($arrival - $target) <= $input_window} continue
    set feed [lindex $branch $level 1]
    set best $level
    for {set other 0} {$other < [llength $branch]} {incr other} {
      set guess [expr {$arrival + [lindex $branch $other 1] - $feed}]
      set best_guess [expr {$arrival + [lindex $branch $best 1] - $feed}]
      if {abs($guess - $target) < abs($best_guess - $target)} {
        set best $other
      }
    }
    if {$best == $level} continue
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect [lindex $branch $best 0]
    }
    dict set input_groups $name [lreplace $entry 6 6 $best]
    incr moves
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  if {$moves == 0} break
}

# A group fed from high up can land further ahead than its prediction, since the wire from that buffer is long.
# One whose earliest register is more than input_limit ps ahead of the mean at SS or FF steps back down its branch.
# The limit leaves room for the drift to the global routes: with 50 ps and a lead of 35 ps, u_miss.port_full[7]
# went from -60.7 ps at SS after this stage's legalization and repair to -69.9 ps on the global routes (trial T2).
# A group also steps back where its feed net is now over input_slew_limit at any sink: in R21, 19 groups of free
# pt_rsp_* registers (62 flops) were fed from one register-tree net beside three SRAM leaf buffers, whose slew was
# 391.7 ps at this stage and 683.8 ps on the global routes, and the staging SRAMs were clocked 230 ps late.
set input_limit 40.0                                  ;# ps, against the 62.5 ps port skew limit
set input_slew_limit 80.0                             ;# ps at SS, at the sinks of a feed net
proc earliest {sinks scene} {
  return [tcl::mathfunc::min {*}[lmap pin $sinks {expr {[catch {arrival_ps $pin $scene} time] ? [continue] : $time}}]]
}
proc feed_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set input_steps_back 0
foreach round {1 2 3} {
  set moves 0
  dict for {name entry} $input_groups {
    lassign $entry iterms sinks root branch before before_ff level
    if {$level == 0} continue
    set lead_ss [expr {[dict get $input_means $root ss] - [earliest $sinks ss]}]
    set lead_ff [expr {[dict get $input_means $root ff] - [earliest $sinks ff]}]
    if {$lead_ss <= $input_limit && $lead_ff <= $input_limit &&
        [feed_slew [lindex $branch $level 0]] <= $input_slew_limit} continue
    incr level -1
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect [lindex $branch $level 0]
    }
    dict set input_groups $name [lreplace $entry 6 6 $level]
    incr moves
  }
  incr input_steps_back $moves
  if {$moves == 0} break
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# A leaf buffer whose registers all moved up drives nothing now and is removed.
set removed_input_leaves 0
foreach leaf [dict keys $free_leaves] {
  set net [$block findNet $leaf]
  if {$net eq "NULL" || [llength [$net getITerms]] > 1} continue
  odb::dbInst_destroy [[driver_of $net] getInst]
  odb::dbNet_destroy $net
  incr removed_input_leaves
}
estimate_parasitics -placement
sta::worst_slack_cmd max

set hung [open $reports/cts_input_gates.txt w]
puts $hung "steps back down $input_steps_back, leaf buffers left without registers and removed $removed_input_leaves"
puts $hung [format "%-42s %5s %8s %9s %9s %9s %9s %9s %5s  %s" group flops mean_ss before_ss after_ss before_ff after_ff earliest level feed_net]
dict for {name entry} $input_groups {
  lassign $entry iterms sinks root branch before before_ff level
  set mean [dict get $input_means $root ss]
  set mean_ff [dict get $input_means $root ff]
  puts $hung [format "%-42s %5d %8.1f %9.1f %9.1f %9.1f %9.1f %9.1f %5d  %s" $name [llength $sinks] $mean [expr {$before - $mean}] \
    [expr {[sinks_mean $sinks ss] - $mean}] [expr {$before_ff - $mean_ff}] [expr {[sinks_mean $sinks ff] - $mean_ff}] \
    [expr {[earliest $sinks ss] - $mean}] $level [[lindex $branch $level 0] getName]]
}
close $hung
read_constraints
check_constraints

# SCAN CHAINS BY CLOCK ARRIVAL
# Flops that neighbour each other in a chain see the difference of their clock arrivals on their scan hold path.
# Each chain keeps its flops, but is reordered so that few links run to a flop clocked later than the one before
# it.
proc chain_flops {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set found [scan_successor $net "scan_out\[$index\]"]
    if {$found eq "port"} break
    if {$found eq "NULL"} {
      error "chain $index breaks after [llength $flops] flops"
    }
    lappend flops $found
    set net [[$found findITerm QN] getNet]
  }
  return $flops
}

# The next flop's SI, or the scan output, on a net or behind the buffers that placement repair put on it.
proc scan_successor {net port} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[is_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

proc leaf_changes {flops} {
  set changes 0
  for {set position 1} {$position < [llength $flops]} {incr position} {
    if {[[[lindex $flops $position] findITerm CLK] getNet] ne [[[lindex $flops $position-1] findITerm CLK] getNet]} {
      incr changes
    }
  }
  return $changes
}

# The net behind the scan input's port buffer, where the chain's first flop is joined.
proc scan_source {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {[llength [$net getITerms]] == 1} {
    set iterm [lindex [$net getITerms] 0]
    if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} break
    set net [[[$iterm getInst] findITerm Y] getNet]
  }
  return $net
}

# Clock arrival of a flop found in the database, whose name holds escaped brackets, at SS unless a scene is named.
proc flop_arrival {flop {scene ss}} {
  return [arrival_ps "[string map {\\ {}} [$flop getName]]/CLK" $scene]
}

# Nearest neighbour over the flops, from the chain's first flop. A link between two flops of one leaf net never took
# a hold buffer, while a link between leaves did in 12 to 19% of cases even where the two arrivals were within 2 ps at
# FF, and in 64 to 69% where the capturing flop was clocked more than 2 ps later (R14's clock tree and trial V4). A step
# to another leaf therefore costs leaf_change_cost um of distance, plus later_leaf_cost um for each ps that the next
# flop is clocked later at FF. R14 visited the flops leaf net by leaf net, which lengthened the chains from 50.3 mm
# (placement order) to 89.6 mm, since a reverse-map slot's flops lie far apart; nearest neighbour with only the
# arrival cost (V2, V4) kept them short but doubled the scan inputs that took hold buffers (837 to 1,615 and 1,872).
# Evaluated on R14's clock tree, this order gives 73.6 mm, 4,019 leaf changes and 86 links to a leaf clocked more
# than 2 ps later at FF, against 89.6 mm, 3,583 and 799 by leaf.
set leaf_change_cost 20.0                             ;# um of distance for a link to another leaf net
set later_leaf_cost 10.0                              ;# um of distance for each ps of later clock at FF

proc order_by_leaf_and_arrival {flops first} {
  global leaf_change_cost later_leaf_cost
  set change [expr {$leaf_change_cost * [ord::microns_to_dbu 1.0]}]
  set penalty [expr {$later_leaf_cost * [ord::microns_to_dbu 1.0]}]
  set xs {}
  set ys {}
  set arrivals {}
  set leaves {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend arrivals [flop_arrival $flop ff]
    lappend leaves [[[$flop findITerm CLK] getNet] getName]
  }
  set index [lsearch -exact $flops $first]
  if {$index < 0} {
    error "the chain's first flop is not among its flops"
  }
  set order {}
  set remaining {}
  for {set position 0} {$position < [llength $flops]} {incr position} {
    if {$position != $index} {
      lappend remaining $position
    }
  }
  set here $index
  lappend order [lindex $flops $index]
  while {[llength $remaining]} {
    set here_x [lindex $xs $here]
    set here_y [lindex $ys $here]
    set here_arrival [lindex $arrivals $here]
    set here_leaf [lindex $leaves $here]
    set best_position 0
    set best_cost -1
    set position 0
    foreach candidate $remaining {
      set cost [expr {abs([lindex $xs $candidate] - $here_x) + abs([lindex $ys $candidate] - $here_y)}]
      if {[lindex $leaves $candidate] ne $here_leaf} {
        set cost [expr {$cost + $change + $penalty * max(0.0, [lindex $arrivals $candidate] - $here_arrival)}]
      }
      if {$best_cost < 0 || $cost < $best_cost} {
        set best_cost $cost
        set best_position $position
      }
      incr position
    }
    set here [lindex $remaining $best_position]
    set remaining [lreplace $remaining $best_position $best_position]
    lappend order [lindex $flops $here]
  }
  return $order
}

# The flop behind the scan input is a port register, so it must be clocked near the mean arrival of its
# clock's registers. The chain starts at the flop nearest the scan input pin among those within 10 ps of that
# mean at SS. Flops behind a clock gate are taken only where no flop on the register tree lies within twice that:
# the clocks of gated subtrees move most from here to the global routes. In R18 the first flops of chains 1 and 2, in one
# reverse-map slot, were chosen 1.7 ps from the mean and were 30.4 ps after it at the end of this stage and 64.7 ps
# after it on the global routes (over the 62.5 ps port skew limit), while the register-tree starts moved by 15 ps
# at most.
set start_window 10.0                                 ;# ps

# The flop before the scan output is a port register as well, and is chosen in the same way among the flops that
# take no crossing. In R20 the last flop of chain 0, kept from placement, was 67.5 ps from the mean at SS on the
# extracted tree, the worst of the port registers. Without a candidate, the chain keeps the given default.
proc chain_start {flops port mean {default ""} {end 0}} {
  global start_window
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set arrivals [lmap flop $flops {flop_arrival $flop}]
  set gated [lmap flop $flops {expr {[buffered_from [[$flop findITerm CLK] getNet]] eq ""}}]
  # Register-tree flops within the window, then within twice the window, then any flop within the window.
  foreach {window register_tree} [list $start_window 1 [expr {2 * $start_window}] 1 $start_window 0] {
    set candidates {}
    foreach flop $flops arrival $arrivals behind_gate $gated {
      if {abs($arrival - $mean) > $window || ($register_tree && $behind_gate)} continue
      lassign [$flop getLocation] x y
      lappend candidates [list $flop [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    }
    foreach candidate [lsort -integer -index 1 $candidates] {
      set flop [lindex $candidate 0]
      if {!$end || ![takes_crossing $flop]} {
        return $flop
      }
    }
  }
  return [expr {$default eq "" ? [lindex $flops 0] : $default}]
}

# Links to another leaf whose capturing flop is clocked more than 2 ps after the launching one at FF.
proc later_links {flops} {
  set count 0
  set previous ""
  set previous_leaf ""
  foreach flop $flops {
    set arrival [flop_arrival $flop ff]
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous_leaf && $arrival > $previous + 2.0} {
      incr count
    }
    set previous $arrival
    set previous_leaf $leaf
  }
  return $count
}

proc chain_length {flops} {
  set total 0
  for {set position 1} {$position < [llength $flops]} {incr position} {
    lassign [[lindex $flops $position] getLocation] x1 y1
    lassign [[lindex $flops $position-1] getLocation] x0 y0
    incr total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [ord::dbu_to_microns $total]
}

set chain_count [expr {[llength $scan_chains] ? [tcl::mathop::+ {*}[lmap {clock count} $scan_chains {set count}]] : 0}]
set chain_file [open $out/scan_chains_cts.txt w]
set chain_report [open $reports/cts_scan_chains.txt w]
set chain_clocks {}
foreach {clock count} $scan_chains {
  lappend chain_clocks {*}[lrepeat $count $clock]
}
set clock_arrivals {}
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set flops [chain_flops $index]
  lappend chains $flops
  foreach flop $flops {
    dict lappend clock_arrivals [lindex $chain_clocks $index] [flop_arrival $flop]
  }
}
for {set index 0} {$index < $chain_count} {incr index} {
  set flops [lindex $chains $index]
  set arrivals [dict get $clock_arrivals [lindex $chain_clocks $index]]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set last [chain_start $flops "scan_out\[$index\]" $mean [lindex $flops end] 1]
  set rest [lsearch -all -inline -exact -not $flops $last]
  set first [chain_start $rest "scan_in\[$index\]" $mean]
  set order [order_by_leaf_and_arrival $rest $first]
  lappend order $last
  if {[llength $order] != [llength $flops]} {
    error "chain $index lost flops while reordering"
  }
  set before [leaf_changes $flops]
  set previous [scan_source "scan_in\[$index\]"]
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    puts $chain_file "$index [[$flop getMaster] getName] [$flop getName]"
  }
  # A new last flop takes the scan output, and buffers left behind on the old one's side are removed below.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$last ne [lindex $flops end]} {
    $scan_out disconnect
    $scan_out connect $previous
  }
  puts $chain_report [format "chain %d length %d leaf changes %d -> %d later links %d -> %d length %.0f -> %.0f um" \
    $index [llength $order] $before [leaf_changes $order] [later_links $flops] [later_links $order] \
    [chain_length $flops] [chain_length $order]]
  puts $chain_report [format "chain %d first %s at %.1f ps, last %s at %.1f ps, mean %.1f ps" $index \
    [[lindex $order 0] getName] [flop_arrival [lindex $order 0]] [$last getName] [flop_arrival $last] $mean]
}
close $chain_file

# SCAN OUTPUT BUFFERS
# The last flop of each chain drives its scan output directly, and a port must meet a buffer, not logic (R08).
# Each scan output gets a buffer at its pin, on a net of its own.
set scan_out_buffer [[ord::get_db] findMaster $port_buffer]
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set net [$bterm getNet]
  set driver [driver_of $net]
  if {$driver eq "NULL" || [is_buffer [$driver getInst]]} continue
  set buffer [odb::dbInst_create $block $scan_out_buffer scan_out_buffer_$index]
  set port_net [odb::dbNet_create $block scan_out_net_$index]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
}

# Buffers that fed only scan inputs now drive nothing.
set removed 1
set unloaded 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst] || [string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    incr unloaded
  }
}
puts $chain_report "unloaded buffers removed $unloaded"
close $chain_report

# ELECTRICAL REPAIR
# The reordered chains have longer links than the placement stage repaired. scan_en is freed for the repair as
# in the placement stage.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# LEGALIZATION
# The tree builder puts each clock gate, and the first buffers of its subtree, in the middle of the flops that it
# clocks, and the gates of a bank's reverse-map slots meet at a few points: with the padding at placement and the
# smaller clock buffers, the densest bins were still at 93 to 97% cell area, with 16 to 27 um2 of clock gates each
# (trial V2 on R14's placement). Clock gates and the clock buffers' cells are legalized with clock_cell_padding free
# sites on each side, which spreads such a group over more rows. Padding by instance changed nothing (trial V5), so
# it is set by cell, and logic buffers of those cells get it too. It is released before hold repair, whose buffers
# may take those sites.
set clock_cell_padding 4                              ;# sites on each side
set clock_cell_masters [lsort -unique [concat $clock_buffers [lmap cell [get_lib_cells */ICGx*] {get_name $cell}]]]
set_placement_padding -masters $clock_cell_masters -left $clock_cell_padding -right $clock_cell_padding
detailed_placement
set_placement_padding -masters $clock_cell_masters -left 0 -right 0
estimate_parasitics -placement
report_clock_skew -setup > $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt
report_clock_latency >> $reports/cts_skew.txt
report_corners $reports/cts_pre_repair.txt

# TIMING REPAIR
# Setup at SS and hold at both corners, with the scenes in one session, so that no hold buffer costs SS setup.
# The approved list has no HB delay cells, so hold is mended with buffers.
set hold_margin 10                                    ;# ps, for the routed parasitics and flat timing at the top
set hold_before 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_before
  }
}
repair_timing -setup -setup_margin $setup_margin -verbose

# Hold is repaired in steps of about a thousand buffers, at most six, and stopped early once a step gains less
# than 2 ns of hold TNS over both corners, since the misses left then are ones that buffers do not mend.
proc hold_tns {} {
  expr {[sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] min]] +
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ff] min]]}
}
set hold_step_percent 1.5
set hold_steps 6
set hold_min_gain 2000                                ;# ps of hold TNS a step
set hold_log [open $reports/cts_hold_steps.txt w]
set tns [hold_tns]
puts $hold_log [format "step 0 hold tns %.1f" $tns]
for {set step 1} {$step <= $hold_steps} {incr step} {
  set capped [catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_step_percent -verbose} message]
  if {$capped && ![string match *RSZ-0060* $message]} {
    close $hold_log
    error $message
  }
  set gain [expr {[hold_tns] - $tns}]
  set tns [hold_tns]
  puts $hold_log [format "step %d hold tns %.1f gain %.1f%s" $step $tns $gain [expr {$capped ? " (step cap)" : ""}]]
  flush $hold_log
  if {!$capped || $gain < $hold_min_gain} break
}
close $hold_log

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply
check_constraints

# REPORTS
estimate_parasitics -placement
report_corners $reports/cts_slack.txt
set hold_buffers [expr {-$hold_before}]
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
set file [open $reports/cts_slack.txt a]
puts $file "hold buffers $hold_buffers"
puts $file "cells added [expr {[llength [$block getInsts]] - $cells_before}]"
close $file
report_clock_skew -setup >> $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt
report_clock_latency >> $reports/cts_skew.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_area > $reports/cts_area.txt

write_db $out/cts.odb
