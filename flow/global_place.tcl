source $::env(FLOW_DIR)/load.tcl
load_design $out/scan.odb

set block [ord::get_db_block]

# GLOBAL PLACEMENT
# Each timing-driven pass rebuffers the whole netlist (eight minutes at 60,000 cells), so only one is run.
global_placement -timing_driven -routability_driven -density $place_density \
  -timing_driven_net_reweight_overflow [list $td_reweight_overflow]

# SCAN CHAINS
source $::env(FLOW_DIR)/crossing.tcl

# Flops of one clock, ordered for the given number of chains: vertical strips, each run up its west
# half and down its east half, so that every chain starts and ends near the scan pins on the south edge.
proc order_chains {flops count} {
  set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
  set chains {}
  set total [llength $by_x]
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $by_x [expr {$total * $chain / $count}] [expr {$total * ($chain + 1) / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -decreasing -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} [lrange $strip $half end]]
    lappend chains [concat $up $down]
  }
  return $chains
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL drives scan_out from a constant, which is removed with any buffer between them.
proc free_output {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      break
    }
    set inst [$driver getInst]
    set inputs [cell_inputs $inst]
    if {[llength $inputs] > 1 || [is_register $inst]} {
      error "$name is driven by [$inst getName], not by a constant"
    }
    set upstream [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set flops_by_clock {}
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    dict lappend flops_by_clock [clock_root [$inst findITerm CLK]] $inst
  }
}
set report [open $out/reports/scan_chains.txt w]
set order [open $out/scan_chains.txt w]
set index 0
foreach {clock count} $scan_chains {
  if {![dict exists $flops_by_clock $clock]} {
    error "no scan flop is clocked by $clock"
  }
  foreach chain [order_chains [dict get $flops_by_clock $clock] $count] {
    # A chain must not end on a synchronizer's first stage, so the nearest flop before it that takes no
    # crossing is moved to the end instead.
    set last [expr {[llength $chain] - 1}]
    while {[takes_crossing [lindex $chain $last]]} {
      incr last -1
      if {$last < 0} {
        error "every flop of chain $index takes a crossing"
      }
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set previous [port_net "scan_in\[$index\]"]
    foreach flop $chain {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    free_output "scan_out\[$index\]"
    [$block findBTerm "scan_out\[$index\]"] connect $previous

    puts $report "chain $index clock $clock length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
    foreach flop $chain {
      puts $order "$index [[$flop getMaster] getName] [$flop getName]"
    }
    incr index
  }
}
close $report
close $order
if {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
  error "scan_in\[$index\] exists, but the settings name only $index chains"
}

# CHECKS AND CHECKPOINT
# The timing-driven pass and the stitching add and remove cells, whose supply pins need connecting.
# Cells are not on their rails until detailed placement.
global_connect
check_supply 0
check_constraints
write_db $out/global_place.odb
