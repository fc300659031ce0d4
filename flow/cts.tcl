source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl
load_design $out/place.odb

set block [ord::get_db_block]
set reports $out/reports
set cells_before [llength [$block getInsts]]

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, balanced apart from the registers that talk to them.
# Their clock pins are taken off the clock net here and hung on the register tree below, once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not on a clock port's net"
    }
    lappend sram_clock_pins [list $iterm [[lindex [$net getBTerms] 0] getName]]
    $iterm disconnect
  }
}

# CLOCK TREE
# LVT buffers from the approved list. load.tcl estimates the clock wires on M5.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets

# REGISTER TREE LEAVES
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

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

proc has_register_clock {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
      return 1
    }
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![has_register_clock $net]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
  set root [buffered_from $net]
  if {$root ne ""} {
    dict lappend leaves $root [list $net [lrange [$driver getAvgXY] 1 2]]
  }
}

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM gets a leaf buffer of its own, fed from the net that drives the register leaf buffer nearest to
# its clock pin. A clock pin of an SRAM loads as much as 40 flops, so hung directly on a register leaf it
# delayed every flop on that leaf by about 150 ps.
set sram_leaf_buffer BUFx8_ASAP7_75t_L
set sram_pins {}
set sram_ports {}
foreach entry $sram_clock_pins {
  lassign $entry iterm port
  dict lappend sram_pins [[$iterm getInst] getName] $iterm
  dict set sram_ports [[$iterm getInst] getName] $port
}

set hung [open $reports/cts_sram_clocks.txt w]
dict for {name iterms} $sram_pins {
  set iterm [lindex $iterms 0]
  set port [dict get $sram_ports $name]
  if {![dict exists $leaves $port]} {
    error "no leaf net of the $port register tree was found"
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf [dict get $leaves $port] {
    lassign $leaf net location
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  lassign $best leaf distance
  set parent [[[[driver_of $leaf] getInst] findITerm A] getNet]
  set pins {}
  foreach iterm $iterms {
    $iterm connect $parent
    lappend pins [get_pins "$name/[[$iterm getMTerm] getName]"]
  }
  insert_buffer -buffer_cell $sram_leaf_buffer -net [get_nets [$parent getName]] -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_sram_[llength [$block getInsts]] -net_name clknet_sram_[llength [$block getInsts]]
  puts $hung [format "%s fed from %s, beside leaf %s at %.1f um" $name [$parent getName] [$leaf getName] \
    [ord::dbu_to_microns $distance]]
}
close $hung

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, so the SDC is read again now that it exists.
set ::clock_tree_built 1
read_constraints
check_constraints

# LEGALIZATION
detailed_placement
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
repair_timing -hold -hold_margin $hold_margin -verbose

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
